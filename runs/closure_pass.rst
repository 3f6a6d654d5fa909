===============================================
Closure pass: credit select, rowless channels
===============================================

This pass fixed the slice's last setup misses of the eighth run
(``runs/eco_pass.rst``, section 5) in the RTL, and the top's misses of its
rebuild in the flow: rows, straps, global-route effort, an ECO edit and the
constraints of the scan hops. Every flow stage ran on 8 threads, the slice
on CPUs 8 to 14 and the top on CPUs 0 to 7, side by side.

1. Changes
===============================================

Slice (7d1e49a):

- Stream credit counter (-17.8 ps, 7 endpoints): the counter now forms both
  candidate next values, with the credit kept and with the credit returned,
  reset folded in, and the credit input drives one select cell a bit
  (``ses_late_select``, mapped to an inverter and an AO22 by the flow's cell
  map; specification, section 5.5).
- Status counts are registered where they arrive at the AHB block, so the
  snapshot of the top no longer starts at a slice port (interface, status
  snapshot).

Top (7d1e49a to b12b83e):

- No rows or taps in the three channels between slice columns (3,264 rows,
  6,528 taps destroyed by the floorplan stage). Hold repair had put delay
  cells on nets there, which legalisation moved out of the channel. A
  placement blockage could not serve: the placer counts it into the east
  fence's fixed area (GPL-0301 at 109.75%).
- M8 and M9 straps of 2.0 um every 12.5 um (were 1.6 um every 25 um), and the
  bumps of ``signoff/ses_top_power.toml`` regenerated from that grid (91 VDD
  and 78 VSS bumps).
- Global routing with fifty congestion iterations: with ten, all 1,541
  overflow regions lay over slices, on 8 nets crossing one (scan_out[3] and
  [4] from the north pins of slice (0,3) to the south ports, and wire
  buffers in the row gaps driving the south strip); with fifty the overflow
  was 0 (2,637 with ten), in 2,809 s.
- ECO edit ahead of repair: buffers on nets between abutting slices are
  removed (220 on the global-route database of the rebuild) and those nets
  are held from repair (4,268 nets). On that database the worst functional
  path (-2,788 ps) ran through such buffers, one of which drove 102.4 fF.
- The setup of the scan hops between slices and into the top lockup latches
  is timed in shift only (the hold stays timed in every mode). The chain
  file generator's scan-only check shows that a slice's scan_out and each
  lockup latch reach only scan inputs, latch data pins and scan_out ports;
  outside shift, scan_en is low. The hop was timed in func against half a
  cycle, from the falling-edge lockup latch (-412 ps in the rebuild).

2. Slice, ninth run (7d1e49a)
===============================================

The ninth run carried a 50 um wire limit into repair. At global route its
worst slack was -15.2 ps; in the repair round the worst was -68.5 ps before
repair and -67.75 ps (TNS -13.0 ns) after it and a full reroute, all on
egress feedthroughs: egress_in_key[90] to egress_out_key[154] took 227.8 ps
against its 160 ps bound through a string of BUFx2 wire buffers. OpenROAD
warned (RSZ-0065) that a limit under 178 um adds delay, and the repair round
timed the new nets on wire load (EST-0027). The stream credit path no longer
appeared among the misses. The run was stopped and the limit removed from
both levels (bdf2df4, b12b83e).

3. Slice, tenth run (b12b83e)
===============================================

The tenth run is the slice flow of b12b83e from synthesis, in a new build
folder. Its stage times on CPUs 8 to 14 (wall): synthesis 94 s, global
placement 224 s, placement 96 s, clock tree 247 s, global route 565 s,
detailed route 1,723 s, repair round 1,659 s, final 69 s.

=======================================  ==================  ==================
Stage                                    Setup (ps)          Hold (ps)
=======================================  ==================  ==================
placement, after repair                  +0.9                not timed
clock tree, after repair                 -5.2                -6.6 (7,497 cells)
global route, after repair               -5.4                +9.4 (8,332 cells)
detailed route (extracted)               -17.6               -6.5
repair round, after its reroute          -1.2                -0.2
=======================================  ==================  ==================

Global routing had no overflow (35% of the resources used). Detailed
routing went from 23,436 markers to 0 in eight passes. The repair round
resized 961 cells, inserted 23 slew buffers and 59 hold buffers, and routed
every net again; the router left no marker.

The whole ``signoff run`` of this database (``-j 7``) passed every check
but slack, and found one miss of each kind, in func, shift, capture and
mbist:

.. code-block:: text

    OPEN  slack        64 of 72 items passed, 697 s
            fail output_setup/func/SS: -0.0012 ns (at least 0), egress_in_key[104] to egress_out_key[168]; 1 of 872 endpoints miss, by 0.0012 ns in all
            fail hold/func/SS: -0.000242 ns (at least 0), g_bank[4].u_bank.read_data[6]_reg/QN to u_merger.g_store_side[0].g_store_entry[3].data[6]_reg/D; 1 of 23627 endpoints miss, by 0.000242 ns in all

The feedthrough goes through three buffers; the middle one (BUFx12f) drives
24.6 fF of wire, and the output buffer's stage takes 81.3 ps with that wire.
The flow's extraction after the round gave both misses to within 0.1 ps.
Since the first round routes every net again, its last misses come from the
new wires, so a second round (``flow/slice/touchup.tcl``) now repairs on that
database and routes only the nets whose pins change.

The second round on this database (the first run of ``touchup.tcl``) moved
the two misses to +2.4 ps setup and +3.1 ps hold in the flow's extraction,
with 73 changed and 14 new nets routed again. Its sign-off was not run: the
slice's clock check had failed on the tenth run as well (below), and the
clock tree was rebuilt first.

The tenth run's sign-off also failed clocks in every mode:

.. code-block:: text

    fail port_skew/func/SS/clk: 0.054844 ns (at most 0.04545), u_presorter.g_collector[5].g_slot[0].tag[26]_reg/CLK at 0.4681, mean 0.4133; 1 of 475 port registers over
    fail slew/func/TT: 113.59 ps (at most 60), g_bank[4].u_bank.func_wdata_q[35]_reg/CLK; 1 of 11553 pins over

Both came from the tree's structure. The bank register's clock pin was left
by the tree builder on a net between levels (clknet_4_7_0_clk_regs, a
BUFx12f driving 14 loads over 65 um, leaf buffers among them), so it saw
that net's whole wire. The port register sat behind a buffer that the leaf
split had put below its leaf (clock_split_40, 49.5 ps at SS), one level
deeper than the other port registers. The clock tree stage now moves every
register left between levels to the nearest leaf of the same net, and splits
a long leaf by a copy of its leaf buffer on the same input net, so that both
halves stay at the leaves' level (62 copies in the slice).

4. Slice, eleventh run (clock tree of this pass)
===============================================

The eleventh run is the slice flow from the new clock tree stage on. Stage
times (wall): clock tree 258 s, global route 304 s, detailed route 1,533 s,
first repair round 1,841 s, second round 794 s, final 73 s. In the flow's
extraction the first round ended at -4.8 ps setup and -4.1 ps hold, and the
second at +0.2 ps setup and -4.0 ps hold. The whole ``signoff run``
(``-j 7``):

.. code-block:: text

    PASS  clocks       20 of 20 items passed, 1809 s
            fail hold/func/FF: -0.001251 ns (at least 0), egress_credit_in[0] to u_egress.credits[2]_reg/D; 1 of 23627 endpoints miss, by 0.001251 ns in all
    SIGNOFF OPEN ses_slice (not signed off): 27 passed; open: slack, record

Clocks, electrical, routing, drc, lvs, ir and the rest pass; setup is met
in every mode. One hold miss of 1.25 ps remains at FF, on the stream credit
input, whose minimum input delay is 0 against the mean-arrival register:
the second round's hold repair stopped with RSZ-0064 at this endpoint (it
keeps 25 ps of setup slack, which the input's path through the credit
select does not have). Its slice latency at SS is 253.2 ps (256.3 in the
tenth run; 352.6 ps estimated at the clock tree stage).

Open: the hold miss at the credit input. The next step is a delay cell
placed by ``insert_buffer -load_pins`` on that register's data pin in the
second round, with its setup checked on the extracted wires.

5. Top (b12b83e)
===============================================

The top was built from synthesis in the new build folder: placement on the
slice's clock-tree-stage views (tenth run), WNS -59.9 ps at the egress
output registers (egress_handle[20]: the scan flop drives 10.5 fF, a
1.3 ps input budget short). The slice's routed latency turned out 96 ps
below its clock-tree-stage estimate (256.3 against 352.6 ps at SS), so the
top's clock tree was built again on the tenth run's routed views, on the
same placement (``make -o build/ses_top/place.odb``; a clean make runs every
stage on the routed views). After the tree's repair: setup -70.0 ps (the
core reset register to two slices' rst_n, across the die through three
wire buffers) and hold -6.2 ps, with 856 hold cells; 1,673 s. Global
routing with fifty iterations ended with no overflow (23.4% of the
resources used), and detailed routing with 9 violations (2,303 s).

The repair round, on the eleventh run's views, stopped after 112 s:

.. code-block:: text

    worst slack max -3338.36
    worst slack min -63.30
    before repair: 682 electrical violations
    eco: 339 buffers on nets between slices
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Removing buffers from routed nets inside ``global_route -start_incremental``
leaves the router with wires whose ends no longer meet a pin. The edit must
destroy those nets' wires before the incremental route (as the round does
for changed nets after repair), or run ahead of detailed routing. The
routed top's -3,338 ps comes through those buffers, as on the rebuild of
the previous pass. No final database, GDS or sign-off of the top exists in
this pass.

6. Slice, twelfth run: SIGNOFF PASS (44f7f06)
===============================================

The twelfth run is the eleventh run's database from its first repair round
on, with the second round (``flow/slice/touchup.tcl``) run again under
44f7f06. Only the second round changed, so the first round's database was
kept (``make -o build/ses_slice/eco.odb slice-gds slice-views``, since
``flow/eco.tcl`` changed in ways that the slice's first round does not use:
the hook ahead of the incremental global route, the clock-port exclusion
and the delay-cell step). A clean make runs every stage.

Diagnosis. In the eleventh run, sign-off read hold -1.25 ps at FF from
egress_credit_in[0] to u_egress.credits[2] (the flow read -4.0 ps), with
24.8 ps of setup at SS (28.4 in the flow). Hold repair puts its delay
cells on the driver's net ahead of every load, where a cell of about 9 ps
at FF costs about 20 ps at SS; it left the endpoint with RSZ-0064 under a
setup margin of 25 ps, and again under 8 ps (first try of this pass, 703 s).

Fix. ``flow/mend_hold.tcl`` gives each endpoint below 2 ps of hold one delay
cell in front of one load pin of its fastest path, chosen by trial among
BUFx2 (low and regular threshold) and HB1xp67, where setup through the new
cell keeps 8 ps. Its trial lines in the second round:

.. code-block:: text

    mend_hold: 1 endpoints below 2 ps of hold
    mend_hold:   BUFx2_ASAP7_75t_L before u_egress.credits[2]_reg/D: hold 5.2 ps, setup 9.2 ps
    mend_hold:   BUFx2_ASAP7_75t_R before u_egress.credits[2]_reg/D: hold 7.0 ps, setup 1.5 ps
    mend_hold:   HB1xp67_ASAP7_75t_R before u_egress.credits[2]_reg/D: hold 7.5 ps, setup 0.1 ps
    mend_hold:   BUFx2_ASAP7_75t_L before input3/A: hold 8.5 ps, setup 0.1 ps
    mend_hold: u_egress.credits[2]_reg/D, hold -4.1 ps, BUFx2_ASAP7_75t_L before u_egress.credits[2]_reg/D: hold 5.2 ps, setup 9.2 ps (estimated)

The round then ended at +0.18 ps setup and +3.96 ps hold in the flow's
extraction, with no routing marker and no electrical miss (781 s; final
68 s). The whole ``signoff run --record`` (``-j 7``, 1,859 s):

.. code-block:: text

    PASS  slack        72 of 72 items passed, 716 s
    PASS  clocks       20 of 20 items passed, 1856 s
    figures: ... cell_area_um2=8957.9 ... power_mw=55.208 period_ns=0.909 setup_slack_ns=0.000178 hold_slack_ns=0.005037 timed_endpoints=98098 ...
    SIGNOFF PASS ses_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

At sign-off the credit register has 2.3 ps of setup at SS and 9.0 ps of
hold at FF. The worst setup is the feedthrough egress_in_key[164] to
egress_out_key[228], +0.18 ps at SS in every mode; the worst hold +5.0 ps
at FF, at an SRAM write data pin. Clock port skew 28.6 ps at SS (limit
45.45), clock pin slew 38.8 ps at TT (limit 60); static drop 0.36% of VSS
and 0.24% of VDD (limit 0.6%, an estimate on the SRAM's typical view);
power 55.2 mW. The views' mean register latency is 253.2 ps at SS, 176.9
at TT and 133.6 at FF. The figures are in ``runs/signoff.csv``.

Margins this thin (0.18 ps of setup at a feedthrough) leave no room for a
change of the slice: any change reruns this sign-off.

7. Top repair round, routing again, first whole run of this pass (44f7f06)
===============================================

The top's repair round ran on the routed top of section 5 (slice tenth-run
views up to routing) with the slice's eleventh-run views
(``make -o build/ses_top/route.odb top-eco``). The buffers between abutting
slices now come off before the incremental global route starts
(``eco_edits_before_routing``), every net between slices loses its wires,
and each of them has a load pin taken off and put back once the route has
started, so that the router gives it new guides. GRT-0703 did not recur.
The round, from its log (3,054 s on 8 threads):

.. code-block:: text

    worst slack max -3338.36
    worst slack min -63.30
    before repair: 682 electrical violations
    eco: 339 buffers on nets between slices
    eco: 4268 nets between slices, 4268 of them lost their wires
    [INFO RSZ-0034] Found 497 slew violations.
    final |  0 | 1402 |  0 | 19 | 372 | +0.0% | -211.630 | -35566.8 | -9352.5 | 283 | u_egress.g_stream\[4\].g_bank\[0\].g_entry\[0\].word_q\[126\]_reg/D
    eco: clk misses -211.6 ps, clock_entry moved beside its pin
    [INFO RSZ-0032] Inserted 320 hold buffers.
    eco: 4119 nets changed their pins, 573 nets are new
    worst slack max -303.17
    worst slack min -51.06
    after repair: 147 electrical violations

The port-buffer step took the clock port for a missed input, since a clock
port's slack is the worst of every path that its clock launches, and moved
the top's clock entry buffer 1 um onto its pin. Clock ports are left out of
that step from 44f7f06 on; this database still has the move.

The round routes only changed nets, in eight passes, and ended with 13,717
violations (6,823 shorts, 4,404 end-of-line keep-outs, 943 spacing), the
last two passes 24 apart; 10,800 of them lay in the east strip (x from 600
to 646 um), between signal nets, where the egress unit takes the eight
slices' streams and where the round put most of its cells. The new top
touchup stage (``flow/top/touchup.tcl``) takes every signal net's wires off
(52,610 nets), keeps the guides and routes the top again in eight passes
(``make -o build/ses_top/eco.odb top-touchup``; 1,986 s):

.. code-block:: text

    34856 12257 10779 977 239 116 48 18 12      violations after each pass
    12 markers: 10 metal spacing, 2 shorts

Final 186 s, GDS with no error, on the slice's twelfth-run views and GDS.
The worst functional paths after the round, in the flow's extraction at SS,
are structural and are not repaired by sizing:

- u_ahb_regs.u_enable_sync.stage2 (south strip) to u_ingest.ready_q (west
  strip), -303.2 ps: 950 ps of wire buffers across the die, a hold cell of
  141 ps and a BUFx2 driving 39.8 fF (299 ps);
- u_egress.select_q[0][9] to u_egress.out_handle_q (-278 and -272 ps), the
  egress read select fanning out over the east strip;
- u_router.broadcast_key_q and broadcast_handle_q to the slices' inputs
  (-276 and -268 ps), the broadcast crossing the die to every slice.

Hold: -51.1 ps at slice (0,0)'s ingest inputs, against 320 hold cells
inserted within the round's limit.

Own checks on the final netlists (scan-shift-slice, scan-shift-top,
mbist-gate, reset-x; CPUs 12 to 14): all pass. Slice chains 8 of 1,443 to
1,444 flops, top chains 8 of 12,862 to 12,872 flops (26,384 shift cycles,
512 pattern bits a chain, no bit error); MBIST of all 48 macros through the
TAP on both levels' netlists 5,308 core cycles; reset: 25,591 samples of
control outputs, none unknown.

The whole ``signoff run`` of the top (``-j 12``, CPUs 0 to 11, about
3,000 s, drc the last):

.. code-block:: text

    OPEN  lvs          6 of 7 items passed, 1111 s
    OPEN  electrical   0 of 25 items passed, 1239 s
    OPEN  slack        42 of 72 items passed, 1243 s
    FAIL  macros       6 of 7 items passed, 1264 s
    PASS  power        5 of 5 items passed, 1734 s
    OPEN  clocks       27 of 38 items passed, 2068 s
    OPEN  ir           0 of 2 items passed, 2182 s
    OPEN  routing      4 of 8 items passed, 2850 s
    FAIL  drc          3 of 4 items passed, 2915 s
            fail pending/*: nothing fails under the pending row ses_top:drc: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row ses_top:levels: remove the row
    figures: ... cell_area_um2=8187.6 wire_length_um=8.9238e+05 power_mw=475.56 period_ns=0.909 setup_slack_ns=-0.59223 hold_slack_ns=-0.15306 ... die_aspect=1.9947
    SIGNOFF FAIL ses_top (not signed off): 20 passed; failed: macros, drc, levels; open: routing, ir, lvs, slack, clocks, electrical, record

The drc and levels rows were taken out of ``signoff/pending``: the deck
finds nothing on the top's GDS, and the slice now passes its own level.
Macros fails: the top was placed and routed on the tenth run's slice LEF,
whose occupied-layer obstructions begin at y = 0.085 um, and the twelfth
run's begin at 0.091 um (pins the same). The other misses, with their
figures, are the top rows of ``signoff/pending``: setup -592.1 ps (scan_in
to a top scan flop's SI in func, and the structural paths above), output
setup -526.4 ps at slice (0,3)'s scan_out[6], which drives its port across
82.9 fF with no buffer; hold -153.1 ps in shift at rst_n; 134 slew misses,
the worst at the round's hold cells; clock port skew 90.0 ps and clock pin
slew 157.8 ps; drop 3.35% of VDD inside slice (1,1); 12 router markers and
6 shorts in the east strip.

Own physical checks on these netlists and the sign-off parasitics
(``make flat-timing vt-mix utilization scan-wirelength``, CPUs 12 to 14):
flat timing fails (setup -687.4 ps at func SS, hold -72.3 ps at shift SS
and -40.8 ps at FF, 1,294 s); SLVT 0.00%; utilization 55.23% at 1.99:1 with
channels of at most 12 um; stitching wire 3.87% of the slice's and 2.94% of
the top's signal wire. Power compare (663 s) passes: BIST 395.9 mW below
the workload's 513.6 mW (sign-off's workload figure 475.6 mW); drop basis
642.0 mW (estimates on the SRAM's typical view).

Open, and the next steps, each at its cause: rebuild the top from its
floorplan on the final slice views (macros, and the clock tree balanced to
the routed latency); register or relocate the three die-crossing paths
(enable synchronizer, egress read select, router broadcast); buffer the
scan_out and scan_in hops and take the scan ports' setup outside shift out
by the chain generator's scan-only proof; hold repair in the top round
without cells that drive long wires; the top grid over the slices.

8. Top drop: where it lies, and a grid study (f9a62ea)
===============================================

The top's sign-off IR check (OpenROAD's solver) feeds the current of each
slice into the slice's supply pins, one node at the middle of each pin
shape. A slice's VDD pins are 27 M6 straps, 139 um long at a 5.4 um pitch,
so the 55.2 mW of a slice enter at 27 nodes on one vertical line through its
centre, 2.4 to 3.5 mA each (``ir/VDD.current.csv`` of the run below, the M6
segments at x = 233.304 um in slice (1,1)). The worst drop, 23.4 mV inside
slice (1,1), is at that line; the top's own cells drop at most 8.1 mV. The
drop is therefore the path from the bumps to those nodes: 3.1 um of a
0.288 um M6 strap (0.38 ohm a square), a six-cut V6 array (8.2 ohm a cut),
the M7 strap that collects the whole line, and the M8 and M9 mesh above it.

The bump model first. A bump was fed at three points of the one M9 strap of
its net nearest its centre; ``scripts/bump_sources.tcl`` now treats the
16 um pad as one conductor over its square, feeding every strap of its net
under it at five points 4 um apart (one strap for each VDD bump, two for
each VSS bump). ``signoff run signoff/ses_top.toml --only ir`` on the top of
44f7f06 (``--out build/signoff/ir_try``):

.. code-block:: text

    fail drop/VDD: 3.3376 % (at most 1.8), 23.4 mV at g_row[1].g_column[1].u_slice (233.304, 250.743)
    fail drop/VSS: 2.5724 % (at most 1.8), 18 mV at g_row[1].g_column[3].u_slice (524.472, 251.127)
    note: static, with ideal supplies: VDD at the 455 points of power.sources; VSS at the 780 points of power.sources

against 3.35% and 2.79% with the old feed points: the bumps are not where
the drop lies.

The grid, then. ``scripts/grid_study.sh`` builds variants of
``flow/top/pdn.tcl`` on the top's floorplan database, writes their bumps and
runs ``scripts/grid_whatif.tcl``: the same solver and the same layer and via
resistances as sign-off's check, with each slice at its sign-off power
(55.2 mW) and no other current. On the present grid it gives sign-off's
figure (3.34% of VDD). Drop of each variant, in % of the 0.7 V supply:

=====================================================  =======  =======
Variant (pitch of each VDD and VSS pair)                 VDD      VSS
=====================================================  =======  =======
present: M7 10.8 um, M8 and M9 12.5 um                  3.34     2.57
M7 at 5.4 um                                           2.82     1.87
M8 at 6.25 um                                          2.49     2.19
M8 and M9 at 6.25 um                                   2.14     2.27
M7 at 5.4 um, M8 and M9 at 6.25 um                     1.64     1.52
=====================================================  =======  =======

Only the last is within the top's 1.8%, with 0.16 points of VDD left for the
top's own cells (8.1 mV, 1.2%, at their worst, in the strips and channels
and not at the same place). M8 and M9 carry only the supply, so their
pitch costs no routing; M7 is the top's only signal layer over the slices,
and its straps at 5.4 um take about twice the tracks they take now. The grid
is not changed in the build of this pass, which was under way; the next top
build takes the last variant and is judged at global route for M7
congestion over the slices.

9. Top rebuilt from its floorplan on the final slice views (f9a62ea)
===============================================

``make top-gds`` from the floorplan on, on the slice's twelfth-run views
(LEF, Liberty, latency 253.2 ps at SS) and GDS, 8 threads on CPUs 0 to 7.
The slice's stages were not run again: the hook ``eco_after_hold`` that
f9a62ea adds to ``flow/eco.tcl`` is defined by the top alone, so the
slice's stamps were brought to the new content by hand and its databases
kept. Changes for this build, each at a cause found in section 7:

- each ``scan_out`` port has a BUFx4f at its pin, placed by the stitch (the
  last slice drove the port and its 82.9 fF directly);
- outside shift, the scan ports' setup is cut in every mode, for the flow
  too: each ``scan_in`` reaches only SI pins, lockup latch data pins and
  slice scan inputs (the chain file generator's scan-only check), and each
  ``scan_out`` is gated by ``scan_en`` in its slice; hold stays timed;
- ``rst_n`` is timed on clk in the flow, as in the test modes, so that hold
  repair reaches the synchronizer's first stage;
- the 4,268 nets between slices are kept from repair from the tree stage on
  (``setDoNotTouch``), and the repair round routes again only nets that
  still carry a buffer;
- slew and capacitance are repaired again after each hold repair (tree,
  global route and the round, through the round's new ``eco_after_hold``);
- clock leaves of 16 sinks over 25 um, as in the slice;
- the touchup stage keeps a round that routed clean.

Stages (log excerpts; slack at SS in the flow's estimate):

.. code-block:: text

    global_place  68 s     scan segments: 8, top flops 1320 1318 ... 1318, lockups 10
    place      1,350 s     worst slack max -59.92
    cts        1,706 s     nets between slices kept from repair: 4268
                           slice registers at 780.1 ps, top registers at 799.3 ps, 5 delay buffers
                           hold cells after repair: 965
                           worst slack max -62.70   worst slack min -8.38
    global_route 4,201 s   overflow 0 / 0 / 0 (24.15% usage)
                           worst slack max -142.14  worst slack min -101.46  (before repair)
                           hold cells after repair: 1453
                           [WARNING GRT-0115] Global routing finished with congestion.
                           worst slack max -3763.48 worst slack min -64.28
    route      2,148 s     Number of violations = 0

The tree stage needed 965 delay cells (7,739 in the fourth top pass). At
global route, the 551 further cells that hold repair put in (902 to 1,453),
most in front of the
egress input registers stood at the east edge of the column-3 slices,
beside those slices' 512 egress output pins each, and the incremental
global route after the repair overflowed 17 cells there by one or two
tracks. It sent 324 nets round them: 64.5 mm of wire over twice their pins'
half perimeter plus 50 um. ``g_row[0].g_column[3].egress_out_handle[28]``
took 860 um to a delay cell 48.8 um away, whose output took another 765 um
to ``u_egress.in_handle_q[220]``, and the path missed setup by 3,763.5 ps.
Detailed routing followed those guides.

Why the egress inputs need so much delay: the tree is balanced at SS, and
the two sides do not scale alike. At the global route's FF corner the slice
(1,3)'s clock pin sees the clock at 285.9 ps and its output
``egress_out_key[27]`` switches at 471.3 ps, while the egress input
register is clocked at 538.3 ps, behind the east region's seven 60 um
repeater hops; at SS the same register is clocked 47 ps before the slice's
internal registers (750.8 against 544.7 + 253.2 ps). The trunk's balance is
made of BUFx4 delay cells, whose delay scales with the corner (1.9 times
from FF to SS), and the region's branch of long repeated wires, which
scales 1.4 times. Hold at FF then costs delay cells on every egress input.

The repair round (4,417 s) took the 324 detoured nets' wires off, with the
nets between slices that still carried a buffer (none did), and marked them
for the incremental global route:

.. code-block:: text

    worst slack max -4048.45
    worst slack min -28.34
    before repair: 234 electrical violations
    eco: 324 detoured nets lost their wires
    final |  0 | 1471 |  0 | 23 | 391 | +0.0% | -1439.320 | ... | 345 | u_egress.out_handle_q\[8\]_reg/D
    [INFO RSZ-0032] Inserted 140 hold buffers.
    eco: 3535 nets changed their pins, 362 nets are new
    [INFO DRT-0199]   Number of violations = 4045.
    worst slack max -2152.71
    worst slack min -5.15
    after repair: 84 electrical violations

The round's global route sent the same nets round the same cells again:
``g_row[1].g_column[3].egress_out_handle[28]`` still carries 153.6 fF to its
delay cell (hold7396), and the path to ``u_egress.in_handle_q[476]`` misses
by 2,152.7 ps. Routing the nets again does not cure a crowding that the
delay cells cause; the cause is the clock balance above. The touchup stage
then routed the whole top again on the round's guides (2,219 s; 41,880,
12,762, 10,740, ... 18, 7, 7 violations after its passes), final 207 s,
GDS with no error.

Partial sign-off of this build (``signoff run signoff/ses_top.toml --only
placement,macros,grid,parasitics,corners,slack,clocks,electrical -j 12
--out build/signoff/top_rebuild``); the other checks were not run on it:

.. code-block:: text

    macros      7 of 8 (the only miss: nothing fails under the pending row ses_top:macros)
    slack       52 of 72: setup -2.1527 ns func SS (slice (1,3) egress_out_handle[28] to
                u_egress.in_handle_q[476]), output setup -23.0 ps (egress_handle[18]),
                hold -11.1 ps (egress_credit); the scan ports no longer miss
    clocks      25 of 38: port skew 70.6 ps at SS (was 90.0), clock pin slew 103.1 ps at TT,
                45 pins over (was 157.8 ps, 230 pins)
    electrical  13 of 25: 84 slew misses at SS, worst hold7396/A 3.948 ns (the detoured nets);
                port_buffers passes (scan_out buffered)
    figures: cell_area_um2=8249.4 setup_slack_ns=-2.1527 hold_slack_ns=-0.011251

Own check: ``make scan-shift-top`` passes on this netlist (8 chains of
12,862 flops, 26,384 shift cycles, no bit error, 191 s).

What this build settled: macros passes on the final slice views; the
scan-port misses, the unbuffered scan_out and rst_n's shift hold are gone;
hold is -11.1 ps against -153.1; the tree stage needs 965 delay cells; clock
pin slew and port skew fell but still miss. What it broke: the egress
inputs from column 3, as above. The whole-run figures of the pending rows
stay those of the top of 44f7f06, except where this build is better and
named.

Next, each at its cause: balance the slice trunk against the regions at FF
as well as SS, with a trunk of the same repeated-wire kind as the region
branches instead of BUFx4 delay cells, so that the egress inputs need no
delay cells at the slice edge (or mend their hold ahead of the register
pins, as ``flow/mend_hold.tcl`` does); the grid of section 8; registers on
the three die-crossing paths of section 7; one routing pass in the top's
repair round, since the touchup stage routes the whole top again.

10. Top clock trunk and grid, rebuilt on a new machine (82233c0)
===============================================

The build folder did not survive onto this session's machine, so both
levels were built again from their committed files. The slice's flow was
run unchanged (``make slice-views slice-gds``, 8 threads): its second
repair round ended as in section 6, at +0.18 ps of setup and +3.96 ps of
hold in the flow's extraction with no routing marker, and its views give
the same mean register latency (253.2 ps at SS, 176.9 at TT, 133.6 at FF).
The whole ``signoff run`` of the rebuilt slice (``-j 7``, without
``--record``, out ``build/signoff/slice_rebuild``) gave the figures of
section 6 to the last digit:

.. code-block:: text

    PASS  slack        72 of 72 items passed, 1039 s
    PASS  clocks       20 of 20 items passed, 2475 s
    figures: ... cell_area_um2=8957.9 ... power_mw=55.208 period_ns=0.909 setup_slack_ns=0.000178
             hold_slack_ns=0.005037 timed_endpoints=98098 ...
    SIGNOFF PASS ses_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Tree study. The balance of section 9 was measured at placement estimates
only. A study script (not part of the flow) built the top's trees on a
placed top with the slice's clock-tree-stage views and read each side's
mean clock arrival at SS (late) and FF (early), at placement estimates and
again after a global route of the whole top, with the trunk of section 9
(BUFx4 delay cells between the clock entry and the root) and with the trunk
of this commit (root fed by 60 um repeaters from the entry, further
repeaters while the trunk is more than 60 ps early):

.. code-block:: text

                            placement estimate          global route
                            SS        FF                SS        FF
    BUFx4 trunk   slices    790.0     433.6             807.1     444.4
                  east      799.8     390.5             916.9     466.1
    repeated      slices    825.1     459.1             889.2     502.7
                  east      809.7     394.4             921.2     466.5

    slice-driven top loads below 10 ps of hold at global route (of 1,364):
    BUFx4 trunk 281, worst -91.0 ps (u_egress.in_key_q[485]); repeated 91, worst -26.0 ps

Two findings. First, the trunk of repeated wire keeps the slices later
than the east strip at FF after global route (36 ps) where the BUFx4 trunk
let the east strip overtake them (22 ps), and the egress inputs' hold
misses fall from 281 to 91. Second, global route adds far more delay to
the east region (8,149 registers behind one tap) than to the trunk: 111 ps
at SS and 72 at FF against 64 and 44, and the east region then stands
about 95 ps after the south and west regions at SS, so the placement
estimate on which both loops balance does not hold for the east subtree.
Legalising the tree before the balance changes the estimate by under
20 ps, so the difference is in the routed wire, not in cell positions.

``hold_at_loads`` (``flow/top/hold_loads.tcl``) was tried on the same
study database after global route: 91 delay cells at the load pins took the
worst slice-driven load from -26.0 to +7.4 ps of hold.

Which clock wire model predicts the routed estimate: on the same study tree
(repeated trunk), the placement estimate with other clock wire models
against the global route's arrivals (mean SS/FF in ps):

.. code-block:: text

    model                          east         channel      west         south        slices
    global route                   921.2/466.5  867.9/424.1  827.6/401.5  823.6/383.9  889.2/502.7
    M5 (the flow's)                809.7/394.4  818.6/390.6  804.4/386.7  801.3/370.5  825.1/459.1
    M4                             839.2/409.4  842.6/402.6  829.1/399.1  817.2/378.0  849.7/474.3
    M3                             860.2/443.0  852.1/425.0  841.8/423.3  817.0/389.2  901.7/520.1
    M2                             964.0/510.9  934.5/477.5  926.9/477.5  866.8/420.5  1009.8/595.1
    M5 R doubled                   899.4/466.8  884.0/443.4  874.5/442.8  837.2/400.4  940.4/546.0
    M5 C 1.5 times                 927.9/446.9  916.7/433.4  904.5/431.4  869.8/398.2  910.8/507.8

M3's wire model predicts the trunk, the channel, west and south regions
within about 20 ps at both corners; the east region alone is 61 ps (SS)
and 24 ps (FF) slower at global route than any uniform model that fits
the others. Its delay is local to the east strip (8,149 registers in a
50 um strip, the top's most crowded routing), not a wire model that the
flow could correct as a whole.

The build (``make top-place``, then ``make top-cts`` and the global route
stage, 8 threads on CPUs 0 to 7, final slice views). Stage lines:

.. code-block:: text

    place      1,295 s
    cts        1,747 s     slice trunk: 3 repeaters from the clock entry to its root
                           slice registers at 671.4 ps (FF 356.2), top registers at 690.0 ps (FF 349.0),
                             0 delay buffers, 0 trunk repeaters
                           clock region east: SS 690.1 ps, FF 350.5 ps  (channel 705.5/351.8,
                             west 684.8/343.0, south 681.7/326.7)
                           worst slack max -140.27  worst slack min -115.94  (before repair)
                           hold_at_loads: round 0, 283 pins below 10 ps of hold (worst -46.5 ps)
                           hold_at_loads: round 1, 48 pins below 10 ps of hold (worst -3.3 ps)
                           hold_at_loads: 331 delay cells
                           hold cells after repair: 994
                           worst slack max -62.71   worst slack min -2.13
    global_route  4,904 s  overflow 0 / 0 / 0 after 50 iterations (24.70% usage, M7 21.25%)
                           worst slack max -157.81  tns -56.5 ns  worst slack min -61.83  (before repair)
                           repair_design: 392 slew violations, 461 buffers in 306 nets
                           [WARNING GRT-0115] Global routing finished with congestion.
                           repair_timing -setup: WNS -1565.1 ps at u_egress.in_handle_q[81], -1418.0 after
                           [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

With the repeated trunk the tree stage balanced both sides at both corners
with no delay stage (the slices 19 ps before the top at SS and 7 ps after
it at FF), and the tree stage's hold repair needed 994 delay cells, 331 of
them at the slice-driven loads. The denser grid routed with no overflow.

The global route stage failed twice over. Its hold step called the
estimate inside an incremental route, which the estimator refuses
(EST-0005); the stage's database was not written. Before that, the
incremental route after the slew repair, which reroutes only the 306
repaired nets and the cells that legalising moved and keeps every other
net where it lies, ended with congestion, and setup fell from -157.8 ps to
-1,565 ps at the egress input registers: the same detour as in section 9,
but here before any hold cell was put in. The crowding at the east edges of
the column-3 slices is therefore not made by the hold cells alone; an
incremental route there cannot find room that the first route, with its
fifty congestion iterations, found.

Fix in the flow: after the slew repair the stage routes the whole top
again with the same fifty iterations (about 28 minutes), and the hold
step's rounds read the estimate before each incremental route starts.
The tree stage's database was kept: the change to ``hold_loads.tcl`` adds
the ``none`` option only, and the tree stage's calls take the unchanged
``placement`` path, so its stamp was brought to the new content by hand.

Where the -1,565 ps comes from. A study script ran the stage of 82233c0 on
the same tree database up to its incremental route after the slew repair
and read the path and the detours (guide length over twice the pins' half
perimeter plus 50 um):

.. code-block:: text

    [WARNING GRT-0115] Global routing finished with congestion.
    worst slack max -1565.14   worst slack min -7.98
    detoured nets: 229, 35.4 mm over their half perimeter

    g_row[0].g_column[3].u_slice/egress_out_handle[145]   cap 130.6 fF          986.4
    wire7460/Y (BUFx24_ASAP7_75t_R)                        cap 90.6 fF   1268.4  2254.7
    u_egress.in_handle_q[81]_reg/D                         slew 1739.1   578.8  2833.5

Before the slew repair this path met setup. The slew repair put a
long-wire repeater (``wire7460``) on the net from the column-3 slice's
east edge to the egress input register; the legaliser moved repair
buffers up to 142.3 um (its summary after the repair), so the repeater no
longer lies on the net's way, and the slice's output pin now drives
130.6 fF to it. The detours follow the repeaters, and the incremental route
then has no room left at the slices' east edges. Next fix: keep the nets
from a slice's output to the top's loads out of the slew repair as the
nets between slices are (their slew met the limit before it), and put only
hold cells at their loads.

The stage of a85274a on the same tree database (8 threads, CPUs 0 to 7)
routes the whole top again after the same slew repair (461 buffers in 306
nets, legaliser's largest move 142.3 um):

.. code-block:: text

    global_route (after the slew repair)  overflow 0 / 0 / 0 (25.32% usage, M7 21.13%), 23 min 45 s
    worst slack max -289.48
    worst slack min -39.27

against -1,565 ps and congestion from the incremental route of the same
repair. The stage's setup repair, hold rounds and last routes were still
running when the session ended, so this stage has no database and the top
no routed one; the misplaced repeaters remain (-289.5 ps against -157.8
before the slew repair), which the fix named above removes.

11. Egress registers near their loads, top routed again (685a84f)
===============================================

What the global route of section 10 showed. With the tree of 82233c0 the
worst setup path after the first global route ran inside the east strip:

.. code-block:: text

    u_egress.in_valid_q[4]_reg/CLK                            842.9   (late edge, SS)
    ... wire3859, wire3858 (11 loads), NOR2, six wire buffers, wire1583 163.0 ps
    u_egress.g_stream[4].g_bank[0].g_entry[0].word_q[122]_reg/D   1752.3
    capture clock at the register                             679.8 + 909.0
    clock reconvergence pessimism                              67.9
    slack                                                    -157.8

One ``in_valid_q`` register decoded the write enables of its stream's six
entries (804 loads over the strip), and its 909 ps of data path were mostly
long-wire buffers. The two registers' branches of the east tree also
differed by 95 ps at SS (163 ps between the late and the early edge, less
67.9 ps of common path), where the placement estimate had them even. At the
tree stage the worst paths were the read selects into ``out_handle_q``
(``select_q[0][19]`` to ``out_handle_q[15]``, -62.7 ps): each select drove
134 read terms and the bank swap 268 multiplexers.

RTL change (685a84f, ``ses_egress``; specification, section 5.5):

- each entry's write enable is a register of its own, ``entry_hold_q``,
  loaded from ``stream_valid`` and the next ``write_allowed`` at the edge
  that loads ``in_valid_q`` and ``write_allowed_q``, and low exactly when
  their AND is high. Held active high it mapped to three cells a word bit
  (45,550 cells in synthesis, 6,400 more inverters); active low, to two
  (39,070);
- the read selects and the bank swap are kept in four copies, one for each
  34-bit group of the entry word, one process a copy with the keep
  attribute. With the copies in one process, or as an unpacked array,
  synthesis merged them into one register again (48 select registers and
  one swap register in the netlist); each copy in its own process keeps
  them (192 and 4).

Top bench 16 of 16, mutants 2 of 2 items, coverage 3 of 3
(``make bench-top``, ``build/signoff/bench_ses_top``); throughput 3.268
tags per cycle and seal time 279 cycles, as before. Top synthesis 38,669 to
39,070 cells, 5,960 to 5,810 um2, registers 10,613 to 10,808.

Keeping the slice-driven nets out of the slew repair alone was tried
first, on the tree database of section 10 (RTL before 685a84f): 2,772 nets
kept, 349 slew violations left (392 before), 309 buffers in 263 nets, the
legaliser's largest move still 141.3 um, and after the whole route again
-285.45 ps of setup and -40.28 ps of hold (section 10: -289.48 and
-39.27). The long moves come from other nets; the change stays, since it
keeps the slices' edges free for their own nets, but it is not what moved
setup.

A trial split of the east clock region into halves at the middle of the
slice array, each with its own tap and tree, was stopped at the tree stage:
the northern tap lies nine repeaters from the clock entry against six for
the southern one, so the halves' trees came out at 882.3 and 753.6 ps (SS)
and the region balance needed 37 delay buffers, with the top's registers at
825.7 ps against 690.0 in section 10. The split is not in the flow.

The build (``make top-place``, ``make top-cts``, ``make top-route``, 8
threads on CPUs 0 to 7, final slice views). Stage lines:

.. code-block:: text

    place      1,575 s     worst slack max -10.41 (section 10: -59.92)
    cts          675 s     clock region east: SS 732.3 ps, FF 370.9 ps  (channel 742.5/372.4,
                             west 752.2/374.5, south 746.2/362.6)
                           slice registers: SS 747.3 ps, FF 402.0 ps
                           hold_at_loads: 201 delay cells; hold cells after repair: 988
                           worst slack max -27.51   worst slack min -9.92
    global_route           first route 2 min 20 s: overflow 0 / 0 / 0, 18.92% usage, 785.0 mm
                             (section 10: 24 min 47 s, 24.70%, 1,013.7 mm)
                           worst slack max -118.46  tns -2.90 ns  worst slack min -38.11  (before repair)
                           slew repair, 2,772 slice-driven nets kept: 251 violations, 159 buffers in
                             199 nets, legaliser's largest move 74.5 um (section 10: 142.3 um)
                           second route 2 min 0 s: 19.13%, 795.0 mm; worst slack max -144.93
                           repair_timing -setup: -144.93 to -8.37 ps
                           hold_at_loads after routing: 5, then 1, then 0 pins below 10 ps (6 cells)
                           repair_timing -hold: 148 endpoints, 116 hold buffers, -6.66 ps left at
                             u_egress.link_credit_q; hold cells in all 1,110
                           slew repair after hold, nets from slices kept: 167 violations, 75 buffers
                           last whole route (no overflow in any route of the stage):
                             worst slack max -108.55  tns -1.13 ns  worst slack min -5.28
                             30 pins over the slew limit at SS (worst wire3306/A, 421.9 ps)
    global_route  1,408 s  in all

The first two attempts at this stage stopped. The hold cells that
``hold_at_loads`` names went on from ``hold_load_0`` again, and the tree
stage's cells already held those names (``invalid command name "NULL"``):
names now go on from the last free one; the tree stage's own calls name
the same cells as before, so its database was kept and its stamp brought
to the new content by hand. Then the first repair after the hold rounds
stopped on EST-0104 ("inconsistent parasitics state"), both inside and
after incremental routes: the estimator keeps a list of the nets changed
since its last estimate, the placement estimate empties it and the
global-route estimate does not (as read in a public copy of OpenROAD's
``EstimateParasitics.cc``, which may differ from the installed build), and
``hold_at_loads`` edits the database directly. The stage
now routes the whole top after each repair (about two minutes a route with
this RTL) and estimates for placement before it estimates for global
route.

Where the top stands after the stage, in the flow's global-route estimate:
the egress paths of section 10 are gone, and the worst paths cross the
die:

.. code-block:: text

    u_ingest.tags_in_high_q[22] (west strip) to u_ahb_regs.tags_in_q[30] (south strip)  -108.5
      860 ps of data, 760 of it long-wire buffers (wire2134 196.0 ps, wire3334 199.7 ps)
    u_core_reset.stage1 to u_egress.out_run_end_q                                        -48.7
    u_core_reset.stage1 to the slices (0,0) and (1,0)                                    -40.2
    u_egress word_q[133] of stream 5 to g_stream[7].entry_hold_q[0]                      -38.3

The setup repair had reached -8.37 ps before the hold cells; the last
whole route, after the hold and slew repairs, put the long nets across the
die on other ways, and they came out 100 ps slower with 30 pins over the
slew limit. Repair on such a net at global route does not hold once the
net is routed again. The status counters (``tags_in``, ``runs_in``) and the
core reset need a register stage on their way across the die, in the RTL,
as the egress registers got here.

The stage went on into detailed routing, with setup 100 ps short in the
global-route estimate, so that this build reaches a routed database; the
misses above are the next change, not something the later stages were
expected to mend. Later stages (``make top-route``, then ``make top-final``
with ``TOP_CPUS=0-14 ROUTE_THREADS=14``):

.. code-block:: text

    route      1,676 s     8 passes, violations 3,751 after the first, 0 after the last
    eco        1,813 s     extracted, before repair: worst slack max -70.37  tns -4.38 ns
                             worst slack min -36.82, 72 electrical violations
                           138 detoured nets lost their wires and were routed again
                           slew repair: 271 violations, 134 buffers in 206 nets
                           setup repair: -29.9 ps left at u_egress.g_stream[7].entry_hold_q[2]
                             (the stream-7 enable and write_allowed registers, left as they are)
                           hold repair: 178 endpoints, 178 hold buffers
                           detailed route of the 1,267 changed and 315 new nets: DRT-1231 at
                             u_ingest.input_key_q[77]/D, that net's wires taken off, routed again;
                             439 violations left after the last pass
                           after repair: worst slack max -279.74  tns -4.69 ns  worst slack min -8.74
                             59 electrical violations
    touchup      897 s     every signal net routed again on its guides: 21,828, 4,046, 3,144, 118,
                             3, 0 violations after its passes
    final        258 s     extraction of 52,586 nets

After the round, in the flow's extraction at SS, the worst paths were the
status count from the west strip to the AHB block (``tags_in_high_q[22]``
to ``tags_in_q[30]``, -279.7 ps, against -62.8 ps before the round: the
round's own route had left 439 violations, and the net went round them),
and the reset synchronizer's first stage to the egress output registers
(-190.1 ps). The first stage reaches those registers only through the
test-mode bypass of ``ses_reset_sync``, so that path is timed in the flow,
which leaves ``test_mode`` free, and in the test modes at sign-off, not in
``func``.
