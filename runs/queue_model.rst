===============================================
Queue model at GROUP_SIZE 8
===============================================

``make model`` (``python3 model/ses_model.py``, seed 1) ran the cycle-level
queue model of the slices, the shared link and the router credits with the
sizes of ``rtl/ses_pkg.sv``: six stream entries, 16 router credits and four
scratch segments. The source offers a full beat every cycle, so tags per cycle
is the rate taken at ingest. Every run sent was checked against the reference
model. The figures it printed are listed below.

=================  ==========  ========  =============  ==========
Scenario           Tags/cycle  Seal max  Seal wait max  Link busy
=================  ==========  ========  =============  ==========
lone run                       284       0
cold start         3.651       285       2,272          83.5%
link shared        3.592       285       2,004          90.0%
after a flush      3.553       285       2,546          89.0%
flush at 127 tags  3.644       286       2,240          77.8%
column 3 only      1.015       285       2,278          20.9%
=================  ==========  ========  =============  ==========

These are the figures after the loop lengths were brought in line with the
RTL (stream credit loop of six cycles, ingest credit round trip of 7 cycles at
column 0 and 13 at column 3, registered queue head, run start one cycle after
the take). The first run, with shorter loops, gave 3.670, 3.614, 3.583 and
3.660 tags per cycle. Over the testbench's own window (cycles 6,000 to 18,000
of a cold start) the model takes 3.681 tags per cycle where the testbench
measures 3.257 to 3.297, so the model is 12 to 13% optimistic; the cause is not
found, and the throughput margin is taken from the testbench.

No scenario deadlocked, and every free list ran empty at some point, so the
stall path was used. With ``GROUP_SIZE`` = 16 the seal time falls to 209 and
ingest limits the block at 3.78 tags per cycle, which does not pay for about
5,100 more flops per slice, so 8 stays.

The model was seen to fail on bad inputs: ``--entries 5`` streams 1.62 tags per
cycle and exits 1 (the RTL measured 0.800 entries per cycle with five credits), and ``--scratch 0`` deadlocks after a flush and with column
3 traffic. ``--credits 8`` lowers ingest capacity to 3.09 tags per cycle, still
a pass, so that check is weak.

The column 3 figure is bounded by two slices' mergers, not by router credits;
no requirement applies to it.
