=========================================
Sort-and-seal sender: integration notes
=========================================

1 Block
=======

``ses_top`` is the sort-and-seal exchange sender of the query-offload NIC, built
in ASAP7 for a 1.1 GHz core clock. It contains eight placed copies of one
hardened partition, ``ses_slice``, and the shared top logic around them
(ingest and router, egress arbiter, AHB-Lite registers, TAP and BIST
sequencer). Each slice holds six ``fakeram_256x64`` SRAM macros, so the block
holds 48. It has full scan, March C- memory BIST on every macro, an IEEE
1149.1 TAP and one supply (VDD and VSS). Ports and registers are defined in
the interface specification (Sort-and-seal sender: interface).

2 Outline and pins
==================

2.1 Outline
-----------

The outline is derived in the specification, section 7.1. Its main sizes are
listed below.

==================================  ==========================================
Item                                Size
==================================  ==========================================
die                                 646.272 x 324.0 um (209,392 um2), 1.995:1
core margin, each edge              1.08 um
slice outline                       141.264 x 146.88 um
slice columns, lower-left x         17.08, 162.664, 308.248, 453.832 um
slice rows, lower y                 17.28 um (row 0, R0), 176.04 um (row 1, MX)
strips, west, east and south        16.0, 50.0 and 16.2 um
channels                            4.32 um between columns, 11.88 um between rows
SRAM macro                          16.72 x 42.0 um, six in each slice
==================================  ==========================================

Slice ``s`` stands at row ``s div 4`` and column ``s mod 4``, as instance
``g_row[r].g_column[c].u_slice``. Slices route on M1 to M6 and the top on M1
to M7. M8 and M9 carry only the power mesh.

2.2 Pins
--------

Each pin group is constrained to an edge or a stretch of one
(``flow/top/floorplan.tcl``), and the pin placer sets the final positions at
least four tracks apart, so the LEF view gives the exact locations. Pins on
the west and east edges are on M4, and those on the south edge on M5. The
groups are listed below.

=====  ===============================================  ====  ======================================
Edge   Ports                                            Pins  Span
=====  ===============================================  ====  ======================================
west   ``ingest_*``                                     262   y = 17.28 to 322.92 um
east   ``egress_*``                                     271   y = 17.28 to 322.92 um
south  ``clk``                                          1     x = 323.148 um, the middle
south  ``scan_in[1:0]``                                 2     x = 1.08 to 37.08 um
south  ``scan_in[7:2]``                                 6     x = 595.19 to 645.19 um, east strip
south  ``scan_out[7:0]``                                8     x = 510.34 to 538.59 um, slice (0,3)
south  ``rst_n``, ``hclk``, ``hresetn``, ``ahb_*``,     96    anywhere on the south edge
       ``tap_*``, ``test_mode``, ``scan_en``
=====  ===============================================  ====  ======================================

3 Clocks and resets
===================

3.1 Clocks
----------

The three clocks are asynchronous to each other and are listed below. Every
crossing between them passes a two-flop synchronizer, or a handshake built from
one, inside the block.

=========  ==========  =========  ================================================
Clock      Port        Frequency  Use
=========  ==========  =========  ================================================
clk        clk         1.1 GHz    core, slices, BIST and scan (section 6.1)
hclk       hclk        500 MHz    AHB-Lite registers, in functional mode only
tck        tap_tck     50 MHz     TAP, MBIST_CTRL and MBIST_STATUS
=========  ==========  =========  ================================================

``clk`` rises from the south pin to a balanced trunk between the rows that
feeds the eight slices. In the test modes the hclk registers run on ``clk``
through a test clock mux. Setup uncertainty is 27 ps and hold uncertainty 8 ps
on every clock.

The external delays of the ports are listed below. Each counts from the
clock's arrival at a reference register inside the block, whose latency at
each corner is given in the banner of the resolved SDC (section 7).

============  ========  ======================================================
Interface     Clock     Input and output delay
============  ========  ======================================================
ingest        clk       410 ps
egress        clk       590 ps
AHB-Lite      hclk      800 ps
TAP           tck       10 ns, ``tap_tdo`` from the falling edge of ``tap_tck``
scan, rst_n   clk       40% of the period in the test modes, 4 ns in shift
============  ========  ======================================================

3.2 Resets
----------

Each clock domain has its own reset, asserted low. A reset of one domain clears
only that domain, as listed below. The interface specification, section 7,
gives what the other domains then see.

==========  ===========================================  ========================================
Reset       Clears                                       Timing
==========  ===========================================  ========================================
rst_n       ingest, router, the slices (queues, runs,    Two-flop synchronizer on both edges.
            mergers, BIST controllers and their          Port flops change at the third ``clk``
            results), egress and link credits            edge and the core at the fourth, so
                                                         ``clk`` must run for four edges.
                                                         Low for at least two ``clk`` edges.
hresetn     the AHB-Lite registers (CTRL, a flush        Synchronous to a running ``hclk``, as
            request not yet passed to the core)          AHB-Lite specifies.
tap_trst_n  TAP state, instruction (IDCODE) and          Asynchronous, needs no ``tap_tck``
            MBIST_CTRL                                   edge. Must be asserted at power-up and
                                                         released with ``tap_tms`` high.
==========  ===========================================  ========================================

No order of release is required, because each reset clears only its own
domain and CTRL.ENABLE and MBIST_CTRL both reset to zero. At power-up,
``rst_n`` and ``hresetn`` are both low across at least three ``hclk`` edges:
the AHB registers clear the status snapshot that they copy from the ``clk``
domain only while ``hresetn`` is low and ``hclk`` has seen ``rst_n`` low, which
takes two ``hclk`` edges. With shorter resets the first reads of the
``clk``-domain registers can return power-up values. The usual power-up order is the following:

1. Assert all three resets, with ``clk`` and ``hclk`` running, and keep
   ``rst_n`` and ``hresetn`` low across at least three ``hclk`` edges.
2. Release ``tap_trst_n`` with ``tap_tms`` high. MBIST_CTRL.SELECT is then
   known to be low, so the banks stay with the slices.
3. Release ``rst_n``. ``egress_link_up`` rises at the third ``clk`` edge.
4. Release ``hresetn``. The first AHB transfer after it is taken.
5. Write CTRL.ENABLE = 1. ``ingest_ready`` can rise once ENABLE has crossed to
   the ``clk`` domain.

4 Egress receiver
=================

The egress port has no ready signal, so the receiver must take every beat
presented with ``egress_valid`` high and pace the sender by credits, under the
rules of the interface specification, section 4.2. It must do the following:

- Own a buffer of at most 64 beats and grant it by pulses of
  ``egress_credit``, one ``clk`` cycle high for each beat, in consecutive
  cycles if it wishes.
- Grant only while ``egress_link_up`` is high, and never more than 64 credits
  in all. Pulses while it is low are ignored, and a credit above 64 is
  dropped and sets STATUS.CREDIT_ERROR.
- Treat a fall of ``egress_link_up`` as the loss of every credit and of every
  run whose last beat has not arrived, discard those runs, and grant its whole
  buffer again once the output is high.
- Sort beats into runs by ``egress_dest``, since beats of different runs
  interleave. A run starts with ``egress_first`` and ends with ``egress_last``.
- Expect the beat that a credit pays for at most four ``clk`` edges after the
  edge that captured the credit. A buffer of 64 beats keeps the link at one
  beat per cycle while the whole credit round trip, those four edges
  included, stays within 64 cycles.

``egress_link_up`` is also low while ``test_mode`` is high, and from
MBIST_CTRL.SELECT until the next core reset, so a receiver never counts scan
or BIST data as beats.

5 Power
=======

The slice grid has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top repeats that grid in the strips and channels, adds M7 straps
over every slice (0.544 um wide, a VDD and VSS pair every 5.4 um), and above
them a mesh of M8 (horizontal) and M9 (vertical) straps, 2.0 um wide (the
kit's widest wire on those layers), with a VDD and VSS pair every 6.25 um. The
top's supply pins are on M9.

The mesh is fed from VDD and VSS bumps. Each rail has a bump every 50 um in x
and y, and the VSS array is offset from the VDD array by 25 um in both. A bump
is a 16 um pad that lands on every M9 strap of its net that it covers, three
straps for a VDD bump and two for a VSS bump, and the analysis feeds each
covered strap at five points 4 um apart under the pad. On the 646.272 x
324.0 um die that gives 91 VDD and 78 VSS bumps, 169 in all.
``make top-bumps`` writes their feed points from the grid into
``signoff/ses_top_power.toml``, which the sign-off IR check reads as ideal
sources. The block's budget therefore covers the drop from the bumps inward,
and the drop in the bumps and package is the chip's.

Static IR drop must stay within 3% per rail at 1.25 times the greater of the
throughput workload and BIST on all slices at once, with 3 mW counted for
every active macro. Drop is linear in current, so the limit is 2.4% at the
workload's power. It is shared as 0.6% in the slice and 1.8% in the top. In
the whole sign-off runs of the builds that are handed off (run record
"Closure pass on the 2:1 outline", section 14 for the slice and section 16
for the top) the slice dropped 0.36%, and the top 1.64% of VDD and 1.52% of
VSS, each within its share. These figures rest on
the typical-only SRAM view and are estimates.

6 Test access
=============

6.1 Scan
--------

Scan is full except the TAP. The top has eight chains. Chain ``i`` runs from
``scan_in[i]`` through its own top segment, a lockup latch and a gate on
``scan_en``, then through chain ``i`` of every slice in the order (0,0), (1,0),
(1,1), (0,1), (0,2), (1,2), (1,3), (0,3) as (row, column), and leaves slice
(0,3) at ``scan_out[i]`` (``flow/top/scan_stitch.tcl``). The final netlists
of the builds that are handed off (the top's of run record "Closure pass
on the 2:1 outline", section 16, the slice's of section 14) have chains of 12,887 to
12,896 flops, with top segments of 1,343 to 1,344 flops and slice chains of
1,443 or 1,444. A full load at 100 MHz therefore takes about 129 us.

The values of the test pins in each mode are listed below.

========  ===========  =========  ==========  ====================================
Mode      test_mode    scan_en    clk         Note
========  ===========  =========  ==========  ====================================
func      0            0          1.1 GHz     ``hclk`` and ``tap_tck`` run
shift     1            1          100 MHz     ``scan_en`` timed with 4 ns
capture   1            0          1.1 GHz     at-speed pulses, ``scan_out`` low
========  ===========  =========  ==========  ====================================

A lockup latch (DLLx1_ASAP7_75t_R, open while its clock is low) stands at every
crossing between clock trees: between the clk and test-muxed hclk runs of a
top segment, at the end of each top segment and at the end of each slice
chain. Each latch is clocked by the tree that launches into it, so it adds no
shift cycle. No chain inverts, since an odd segment carries an inverter ahead
of its latch. Every ``scan_out`` is gated by ``scan_en``, so it is low in
capture.

In the test modes ``rst_n`` reaches the core through the first synchronizer
stage only and is timed on ``clk``, and ``egress_link_up`` is held low.
``test_mode`` is held constant in each mode by case analysis, and it is
changed only while ``rst_n`` is low, so leaving test mode takes a core reset.
``scan_en`` is an input on ``clk`` in shift with the 4 ns budget of the other
scan ports, and is held low in capture. The TAP is not scanned, so ``tap_trst_n`` is held low during scan test,
which keeps MBIST_CTRL at zero.

6.2 TAP and memory BIST
-----------------------

The TAP has a 4-bit instruction register with IDCODE (0001, value 0x15E50001),
MBIST_CTRL (1000), MBIST_STATUS (1001) and BYPASS (1111 and every other code).
MBIST_CTRL starts March C- on all 48 macros at once, and MBIST_STATUS returns
DONE, FAIL and one fail bit per macro. The fields are in the interface
specification, section 6, and the TCK sequence in its section 6.1. A BIST
overwrites every bank, so the core must be reset through ``rst_n`` before
functional use.

7 Hand-off views
================

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/ses_slice`` and ``build/handoff/ses_top``, with the logs in
``build/handoff/logs``. ``make slice-handoff`` and ``make top-handoff`` write
one level. The files of a level are listed below, where LEVEL is
``ses_slice`` or ``ses_top``.

=========================  =====================================================================
File                       Content and use
=========================  =====================================================================
LEVEL.gds                  layout for the chip's merge, DRC and LVS. The top's holds the slice
                           GDS. SRAM cells are empty, as the kit's fakeram has no layout.
LEVEL.lef                  abstract view for chip floorplanning. The top's blocks every layer
                           that it uses over its whole outline (``-bloat_occupied_layers``).
LEVEL.v                    netlist without tap, fill and decap cells. ``ses_top.v`` needs
                           ``ses_slice.v``.
LEVEL_SS.lib, _TT, _FF     timing model with the arcs of every mode, for chip timing with the
                           block as one cell. Inputs have no driving cell.
LEVEL_SS.spef, _TT, _FF    extracted parasitics. The kit's rules hold one RC corner, so the
                           three files are equal.
LEVEL_func.sdc, _shift,    each mode's constraints, resolved by ``write_sdc``, needing no other
_capture, _mbist           script. The banner gives the clock periods and each clock's
                           reference register and latency, and every exception its reason.
=========================  =====================================================================

For chip timing the block is read either as ``ses_top_CORNER.lib`` alone, or
as ``ses_top.v`` and ``ses_slice.v`` with the SPEF of both levels and the
Liberty of the kit and the SRAM. The port budgets of section 3.1 count from
the reference latencies in the SDC banner. Each level's scan chain file
(``scan_chains.json``, every chain's ports, length, lockup latches and cells in
shift order) is written beside its netlist by ``make scan-chains``, not by
``make handoff``. Its keys are given in the simulation checks document
(Sort-and-seal sender: simulation checks), section 2.2.

The hand-off scripts have not yet run on final databases. They were run on the
slice after its clock tree and on a linked top netlist, both with estimated
parasitics, where each written SDC gave the same worst slack as its source.

8 Estimates and status
======================

The SRAM macro has a typical Liberty view only. Every corner reads that view,
and the SDC derates it by 10%, so every timing path to or from a macro pin in
every mode, the SRAM's share of the power, and the IR drop and BIST power
figures that rest on them are estimates.

The slice is signed off. The top is not signed off yet, and every open item
stands in ``signoff/pending`` with its figure. ``scan_en`` reaches every
``scan_out`` within the 4 ns input and output budgets in shift, where the
worst setup path has 227.5 ps to spare at SS (run record "Closure pass on
the 2:1 outline", section 16).
