===============================================
Testbench: first sign-off runs
===============================================

``signoff run signoff/ses_top.toml --only lock,design,bench`` on the RTL of
commit 476ea01 and later gave:

.. code-block:: text

    PASS  design       14 of 14 items passed, 5 s
    FAIL  bench        12 of 16 items passed, 129 s
      fail run/test=reset_core: BENCH FAIL: reset_core: cycle 3527 (3206.0 ns):
        ingest_ready or egress_link_up still high two edges after rst_n fell
    figures: bench_tags_per_cycle=3.297 bench_seal_cycles=279
             bench_seal_wait_cycles=1545 bench_column3_tags_per_cycle=1.112

Seven of eleven runs passed. The four failures (credit_link, reset_core,
reset_tap, tap_mbist) all came from one check: the bench modelled the core
reset as taking effect at the second clk edge after ``rst_n`` falls, as the
interface then said.

The design had changed on purpose. The port flops (``ingest_ready``,
``egress_link_up``, ``egress_valid``) were gated by combinational ANDs with the
synchronized reset, so the reset tree had to reach the east pins inside the
590 ps output budget, and a second reset synchronizer had been added there.
Two synchronizers can resolve a cycle apart, so that was replaced: the port
flops now take the synchronizer's output as data, and the core takes a register
copy of it one cycle later. The ports then change at the third edge and the
core at the fourth, and no port takes or sends a transfer in a cycle whose edge
resets the logic behind it. The interface specification was updated to that
timing, and the bench's reset model follows the new text.

The throughput run gave 3.297 tags per cycle over 12,000 cycles after 6,000 of
warm-up (3.31 to 3.33 with other windows), against 3.0. MBIST took 5,313 core
cycles through the TAP, against 30,000.
