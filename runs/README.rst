===============================================
Runs
===============================================

Each run that reached a stage is listed below, newest last. Slack is at the SS
corner with 5% derates and 27 ps setup uncertainty; hold is not yet timed,
since no clock tree exists. Area is the placed standard-cell area. A record of
each run that decided something is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice synthesis 1
     - ses_slice
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - --
     - slice_first_synthesis.rst
   * - merger alone
     - ses_merger
     - quick placement
     - -430.4 to +20.7
     - --
     - --
     - --
     - --
     - --
     - merger_timing.rst
   * - slice quick placement
     - ses_slice
     - quick placement
     - -1217.0 to -6.5
     - -2254.5 to -0.03
     - --
     - --
     - --
     - 11,059
     - slice_quick_placement.rst
   * - slice place 1 (d474c93)
     - ses_slice
     - detailed placement
     - -209.6
     - -283.4
     - not timed
     - --
     - --
     - 11,754
     - slice_place_first.rst
   * - top place 1, budget views
     - ses_top
     - detailed placement
     - -423.5
     - -39.3
     - not timed
     - --
     - --
     - --
     - top_place_first.rst
   * - top place 2-5, budget views
     - ses_top
     - detailed placement
     - -55.9 to -15.9
     - -0.22 to -0.03
     - not timed
     - --
     - --
     - --
     - top_place_first.rst
   * - slice place 2 (3cad72e)
     - ses_slice
     - detailed placement
     - -86.2
     - -0.68
     - not timed
     - --
     - --
     - 11,373
     - slice_place.rst
   * - slice place 3 (76b62d8)
     - ses_slice
     - detailed placement
     - -6.1
     - -0.07
     - not timed
     - --
     - --
     - 11,373
     - slice_place.rst
   * - top place 6, slice views
     - ses_top
     - global placement
     - --
     - --
     - --
     - --
     - --
     - --
     - top_place.rst
   * - top place 7, slice views (773913f)
     - ses_top
     - detailed placement
     - -65.4
     - -1.68
     - not timed
     - --
     - --
     - 151,334
     - top_place.rst
   * - top place 8, reset copies (b0f7a1f)
     - ses_top
     - detailed placement
     - -44.6
     - -0.35
     - not timed
     - --
     - --
     - 151,286
     - top_place.rst
   * - slice cts 1, banks on gated leaves
     - ses_slice
     - clock tree (stopped)
     - --
     - --
     - --
     - --
     - --
     - --
     - slice_cts.rst
   * - slice cts 2, BUFx2 hold repair (46d78ee)
     - ses_slice
     - clock tree
     - -141.6
     - -1.35
     - -14.5 (FF)
     - GRT-0229
     - --
     - 12,898
     - slice_cts.rst
   * - slice cts 3, delay cells, no clock NDR (46d78ee)
     - ses_slice
     - clock tree
     - -141.6
     - -1.35
     - -25.7 (FF)
     - --
     - --
     - 12,869
     - slice_cts.rst
   * - slice global route 1, layer adjustment 0.45/0.25/0.35
     - ses_slice
     - global route (stopped at 21 of 50 extra iterations)
     - --
     - --
     - --
     - not reached
     - --
     - 12,869
     - slice_route.rst
   * - slice global route 2, adjustment 0.30/0.15/0.25 (be0b2b5)
     - ses_slice
     - global route
     - -368.6
     - -401
     - -145.1 (FF)
     - 1,739
     - --
     - 12,869
     - slice_route.rst
   * - top pre-run, placed-slice views, new scan pins
     - ses_top
     - detailed placement
     - -152.5
     - -1.20
     - not timed
     - --
     - --
     - --
     - top_cts.rst
   * - top cts 1, trunk and balance (5339c34)
     - ses_top
     - clock tree
     - -413.5
     - -96.6
     - -434.8 (FF)
     - --
     - --
     - 7,210 (top cells)
     - top_cts.rst
   * - top early sign-off on the clock tree database (cdb6a81)
     - ses_top
     - SIGNOFF PARTIAL, no failing item (sdc, constrained, exceptions, taps)
     - --
     - --
     - --
     - --
     - --
     - --
     - top_cts.rst
   * - top global route 1 (5339c34)
     - ses_top
     - global route
     - --
     - --
     - --
     - 58,243
     - --
     - --
     - top_cts.rst
   * - slice detailed route 1, up to 30 passes
     - ses_slice
     - detailed route (stopped in pass 10)
     - --
     - --
     - --
     - 1,739
     - 391 markers after pass 9
     - 12,869
     - slice_route.rst
   * - slice detailed route 2, 7 passes (cdb6a81)
     - ses_slice
     - detailed route, then DPL-0050 in fill
     - --
     - --
     - --
     - 1,739
     - 481 markers
     - 12,869
     - slice_route.rst
   * - top detailed route 1 (cdb6a81)
     - ses_top
     - detailed route (stopped in pass 1)
     - --
     - --
     - --
     - 58,243
     - 290,529 markers after pass 0
     - --
     - top_cts.rst
   * - slice detailed route 3, 5 passes, 14 threads (d8c953d)
     - ses_slice
     - GDS
     - --
     - --
     - --
     - 1,739
     - 694 markers
     - 12,869
     - slice_route.rst
   * - slice sign-off 1, whole run on the b67d273 database
     - ses_slice
     - sign-off
     - -420.9
     - -435.2
     - -112.6 (FF)
     - 1,739
     - 668 rule violations, 73 deck markers
     - 8,574
     - slice_signoff.rst
   * - slice repair round, trial (422ddce)
     - ses_slice
     - repair, route stopped
     - -295.9 (estimate)
     - -28.9 (estimate)
     - -15.5 (estimate)
     - --
     - 620,389 in the first pass
     - --
     - slice_signoff.rst
   * - top place 6, enable registers, 50 um east strip (fd11674)
     - ses_top
     - detailed placement
     - -233.2
     - -8.45
     - not timed
     - --
     - --
     - --
     - top_route.rst
   * - top cts 2, one register tree (f279a6c)
     - ses_top
     - clock tree
     - -506.1
     - -1,086
     - -126.2 (FF)
     - --
     - --
     - --
     - top_route.rst
   * - top route 2 (f279a6c)
     - ses_top
     - GDS
     - -867.6 (global route)
     - -1,221
     - -302.2 (global route)
     - 13,444
     - 7,336 violations after nine passes
     - --
     - top_route.rst
   * - slice repair round, extraction apart (748dd52)
     - ses_slice
     - repair, first routing pass
     - -295.9 (estimate)
     - -28.9 (estimate)
     - -15.5 (estimate)
     - --
     - 70,735 after the first pass
     - --
     - slice_eco.rst
   * - slice rebuild, 16 um bank channel (7327b82)
     - ses_slice
     - GDS
     - -2.8 (placed)
     - -0.03 (placed)
     - -18.1 (clock tree, FF)
     - 1,627
     - 940 markers after five passes
     - 8,641 (routed)
     - slice_rebuild.rst
   * - slice sign-off 2, whole run (7327b82)
     - ses_slice
     - sign-off
     - -394.4
     - -184.1
     - -109.4 (FF)
     - 1,627
     - 938 rule violations, 125 deck markers
     - 8,641
     - slice_rebuild.rst
   * - top place 7, stream resets, 16 um west strip (7327b82)
     - ses_top
     - detailed placement
     - -268.1
     - -1.34
     - not timed
     - --
     - --
     - --
     - top_third_pass.rst
   * - top cts 3 (7327b82)
     - ses_top
     - clock tree
     - -402.5 (flow only); -186.3 functional
     - --
     - -79.0 (FF)
     - --
     - --
     - --
     - top_third_pass.rst
   * - top global route 3 (7327b82)
     - ses_top
     - global route
     - -691.4
     - --
     - -342.1 (FF)
     - 1,719
     - --
     - --
     - top_third_pass.rst
   * - top route 3 (7327b82)
     - ses_top
     - GDS
     - --
     - --
     - --
     - 1,719
     - 57 violations after four passes
     - --
     - top_third_pass.rst
   * - top sign-off 3, three parts (7327b82)
     - ses_top
     - sign-off, cut off by a machine stop
     - --
     - --
     - --
     - --
     - --
     - --
     - top_third_pass.rst
   * - slice bench after the presorter change
     - ses_slice
     - lock, design, bench, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - top_fourth_pass.rst
   * - slice pass 4, presorter pair moves (c981203)
     - ses_slice
     - sign-off
     - -336.5
     - -96.3
     - -93.7 (FF)
     - 798
     - 171 rule violations, 5 deck markers
     - 8,619
     - top_fourth_pass.rst
   * - top pass 4 (c981203)
     - ses_top
     - sign-off
     - -456.6
     - -188.0
     - -335.8
     - 1,355
     - 12 rule violations, 53,990 deck markers
     - 8,436
     - top_fourth_pass.rst
   * - slice run 3, new outline (ba55dcc flow, c981203 RTL)
     - ses_slice
     - sign-off
     - -35.8
     - -0.27
     - -0.03 (FF)
     - 0
     - 3 rule violations, no judged deck marker
     - --
     - outline_pass.rst
   * - slice run 4, bank stage (5163087)
     - ses_slice
     - sign-off
     - -47.4
     - -0.13
     - met
     - 0
     - none
     - 8,900
     - outline_pass.rst
   * - top on the new outline, slice run 3 views (5163087)
     - ses_top
     - detailed route
     - -498.5 (global route)
     - -244.0 (global route)
     - -82.9 (global route)
     - 1,345
     - 329 rule violations
     - --
     - outline_pass.rst
   * - slice run 5, bank select copies and bank clock buffers (bb2423f)
     - ses_slice
     - sign-off
     - -2.9
     - -0.01
     - -24.5
     - 0
     - none
     - 8,916
     - eco_pass.rst
   * - slice run 7, credit pins mid-band, repair round (df84207 without margins)
     - ses_slice
     - sign-off
     - -22.7
     - -0.36
     - met
     - 0
     - none
     - 8,862
     - eco_pass.rst
   * - top on regional clock taps, slice run 5 views (21c9f72)
     - ses_top
     - detailed route
     - -39.4 (placement)
     - -0.08 (placement)
     - -0.34 (global route)
     - 3,743
     - see eco_pass.rst
     - --
     - eco_pass.rst
   * - slice run 8, repair round with setup margins (df84207)
     - ses_slice
     - sign-off
     - -17.8
     - -0.05
     - met
     - 0
     - none
     - 8,913
     - eco_pass.rst
   * - slice run 10, credit select (b12b83e)
     - ses_slice
     - sign-off
     - -1.2
     - -0.00
     - -0.24
     - 0
     - none
     - 9,001
     - closure_pass.rst
   * - slice run 11, clock leaves at one level, second repair round
     - ses_slice
     - sign-off
     - met
     - 0.00
     - -1.25 (FF)
     - 0
     - none
     - 8,958
     - closure_pass.rst
   * - top of the closure pass, slice run 10 views
     - ses_top
     - detailed route
     - -70.0 (clock tree)
     - -0.75 (clock tree)
     - -6.2 (clock tree)
     - 0
     - 9 router violations
     - --
     - closure_pass.rst
   * - slice run 12, one delay cell at the credit input (44f7f06): SIGNOFF PASS
     - ses_slice
     - sign-off
     - +0.18
     - 0.00
     - +5.0 (FF)
     - 0
     - none
     - 8,958
     - closure_pass.rst
   * - top rebuilt on the final slice views (f9a62ea): partial sign-off
     - ses_top
     - sign-off (partial)
     - -2,152.7
     - --
     - -11.1
     - 0
     - 7 router violations
     - 8,249
     - closure_pass.rst
   * - slice rebuilt on a new machine (82233c0): SIGNOFF PASS, same figures
     - ses_slice
     - sign-off
     - +0.18
     - 0.00
     - +5.0 (FF)
     - 0
     - none
     - 8,958
     - closure_pass.rst
   * - top, repeated clock trunk and denser grid (82233c0, a85274a)
     - ses_top
     - global route (stage unfinished)
     - -289.5 (global route after slew repair)
     - --
     - -39.3 (global route)
     - 0
     - --
     - --
     - closure_pass.rst
   * - top, egress registers near their loads (685a84f, flow of a6d84b8)
     - ses_top
     - final database (flow extraction; sign-off not finished)
     - -279.7 (after the repair round); -108.6 at global route
     - -4.69
     - -8.7
     - 0
     - 0 after the touchup stage
     - --
     - closure_pass.rst
   * - top, section 11's sign-off run (685a84f, flow of a6d84b8)
     - ses_top
     - partial sign-off (slack, clocks, electrical, routing, macros, ir)
     - -279.7 (func SS)
     - -4.17
     - -49.3 (shift SS)
     - 0
     - 0 (routing passes)
     - --
     - closure_pass.rst
   * - top, FIFO enables without the cycle's pops, AHB count registers halfway, split leaves, sized round buffers (febd3d5, flow of 546a0f9)
     - ses_top
     - partial sign-off (slack, clocks, electrical, routing, macros, ir)
     - -46.9 (func SS); -79.8 output setup in capture
     - -0.053 (func SS)
     - -38.6 (FF)
     - 0
     - 0 (routing passes)
     - --
     - closure_pass.rst
   * - top, grid halo, gap blockages, port-register moves, capture repair, hold on the routed extraction (febd3d5, flow of 20c92ec)
     - ses_top
     - whole sign-off run (SIGNOFF FAIL: slack, clocks, electrical, levels, record)
     - -8.4 (func SS); -19.5 (capture SS)
     - -0.019 (capture SS)
     - -22.7 (SS)
     - 0
     - 0 (routing and drc pass)
     - 7,555
     - closure_pass.rst
   * - slice, rebuilt from synthesis with scan_en timed in shift and its hold repaired by the second round (RTL of 612366d, flow of 2b3e204)
     - ses_slice
     - whole sign-off run (SIGNOFF PASS, --record)
     - +0.20 (func SS)
     - 0
     - +5.0 (FF)
     - 0
     - 0 (routing and drc pass)
     - 8,958
     - closure_pass.rst
   * - top, reset crossings and BIST isolation, scan_en timed in shift, rebuilt from synthesis (RTL of 612366d, flow of 2b3e204)
     - ses_top
     - whole sign-off run (SIGNOFF FAIL: routing, levels row; open slack, clocks, electrical, record)
     - -6.4 (func SS); -2,369.9 output setup in shift
     - -0.013 (func SS)
     - -20.9 (SS)
     - 0
     - 2 shorts (routing); drc passes
     - 7,538
     - closure_pass.rst
   * - slice, whole sign-off run again on the RTL and bench of 79e7d5f (the slice's netlist and layout of section 14, unchanged)
     - ses_slice
     - whole sign-off run (SIGNOFF PASS, --record)
     - +0.20 (func SS)
     - 0
     - +5.0 (FF)
     - 0
     - 0 (routing and drc pass)
     - 8,958
     - closure_pass.rst
   * - top, power-up reads and link rise mended, scan_en to slice (0,3) through its own buffer, rebuilt from synthesis (RTL of 79e7d5f, flow of b3a076c)
     - ses_top
     - whole sign-off run (SIGNOFF FAIL: crossings; open routing, slack, clocks, electrical, record)
     - -53.3 (func SS); shift +122.8
     - -0.072 (func SS)
     - -17.5 (FF)
     - 0
     - 29 markers on M6 at slice (0,2)'s east edge (routing); drc passes
     - 7,635
     - closure_pass.rst
   * - slice, whole sign-off run again on the RTL and bench of 7922875 (the slice's netlist and layout of section 14, unchanged)
     - ses_slice
     - whole sign-off run (SIGNOFF PASS)
     - +0.20 (func SS)
     - 0
     - +5.0 (FF)
     - 0
     - 0 (routing and drc pass)
     - 8,958
     - closure_pass.rst
   * - top, snapshot clear's synchronizers cleared on the reset of both domains, rebuilt from synthesis (RTL of 7922875, flow of bad929a)
     - ses_top
     - whole sign-off run (SIGNOFF OPEN, with crossings' stale pending row taken off: routing, slack, clocks, electrical, record)
     - +4.2 (func SS); shift +227.5
     - 0
     - -6.7 (FF)
     - 0
     - 8 markers at slices (0,2) and (0,1), east edges (routing); drc passes
     - 7,564
     - closure_pass.rst
