===============================================
Slice: whole-slice timing before the flow
===============================================

With the merger closed, the whole slice was synthesized flat and placed in its
118.8 um outline with three bank stacks, buffered by ``repair_design`` and
timed at SS with ideal clocks. The first run was 1,217 ps short:

.. code-block:: text

    base  39415   -1217.0   u_ingest.read_ptr -> u_presorter.sort_tag

The queue's read pointer fanned out to about 1,000 loads and drove a 16-to-1
head mux straight into the presorter's collectors, and the presorter's pop
decision fed back into the same pointer. Fourteen runs followed, each fixing
the worst path at its cause. The main changes are listed below.

=====================================================  ========  ========  ================================================
Path                                                   Before    After     Change
=====================================================  ========  ========  ================================================
queue read_ptr to presorter collectors                 -1217.0   +80.2     registered head with pop fields and a one-hot
                                                                           destination; tags read by a one-hot pointer
presorter accept to pop_count to read_ptr              -923      +44.5     accept from registered full and room flags
presorter sort_stage, take_select to sort_tag          -674.2    +33.8     lowest ready destination and load registered
seal_sweep to run-table queue write                    -512.8    +24.2     run table registers each commit
write_dest through the bank scheduler to SRAM pins     -629.8    +35.8     write place stepped in registers (wd pin)
run-table queue_read_ptr to merger cursors             -178.9    +71.3     registered run start pulse (+1 seal cycle)
seal monitor count to maximum                          -450      +70.3     maxima taken a cycle after the count
=====================================================  ========  ========  ================================================

The last run (r13) left 18 failing register-to-register endpoints with a TNS
of -29.6 ps, the worst -6.5 ps in the merger's head compare. The SRAM pins had
+154 (ce), +173 (we), +125 (addr) and +36 ps (wd). Seal time of a 128-tag run
rose from 272-275 to 273-276 cycles; the equal-key test peaks at 295.

A register at the bank inputs (read latency 3) was tried and taken out again,
because it raised the equal-key seal time to 323 cycles, over the limit of 320.

These runs are noisy: one RTL change moved the worst slack by 100 to 300 ps,
since ABC restructures the netlist each time. They use ideal clocks and no scan
flops, so the placed run in the flow is the figure that counts.
