===============================================
Top: third pass, from synthesis to GDS
===============================================

The top was rebuilt from synthesis at commit 7327b82 after the RTL and
floorplan changes that the second pass called for (``top_route.rst``).
Synthesis, floorplan and placement read the views of the previous slice
(database of b67d273), and so did the clock tree, which was started while the
rebuilt slice was still routing. Routing, the final stage and sign-off read
the rebuilt slice's views. The two views have the same outline, pins and
blockages. The rebuilt slice's registers sit 265.0 ps behind its clock pin at
SS, against 248.4 ps in the views that the tree was balanced to, so the slices
are clocked about 17 ps later than the tree intended.

1. Changes
===============================================

The table below lists each change with the line that called for it.

====================================  ====================================================
Change                                Report line of the second pass
====================================  ====================================================
a reset register for each egress      ``core_rst_n_east_reg/QN to
stream, and the middle reset copy     u_egress.read_position_q[1][22]_reg/D``, -643.5 ps;
kept in synthesis                     ``core_rst_n_east_reg`` to ``u_ahb_regs.seal_max_q``,
                                      -592.6 ps
FIFO write enable from two            ``u_egress.count_q[1][3]_reg`` to
registers (write position and         ``g_entry[0].word_q[114]_reg``, -497.5 ps after the
fill kept a cycle ahead)              tree
reset in test mode through the        ``rst_n to g_row[0].g_column[0].u_slice/rst_n``,
synchronizer's first stage            -682.8 ps in capture
west strip 8 to 16 um                 2,032 ingest and router cells in the west end of
                                      the row channel, 1,950 overflow regions there
row channel held to 25% placement     5,868 cells in the row channel, overflow 13,444 at
density, gap 10.26 to 11.88 um        both of its ends
====================================  ====================================================

The die is 692.9 x 296.5 um (2.34:1), the south strip 44.4 um. Synthesis gave
38,359 cells (5,910 um2), against 38,593 before. The function checks pass on
the new RTL (bench 16 of 16, coverage 3 of 3, mutants 27 of 30 and 17 of 20).

2. Placement
===============================================

Global placement left 1,883 cells in the row channel, against 5,868, and none
of its ends overflowed. Placement took 59 minutes. The worst path after
repair is the ingest ready flag, whose logic now spreads over the height of
the wider west strip:

.. code-block:: text

    Startpoint: u_ingest.marker_slot_q_reg
    Endpoint: u_ingest.ready_q_reg
    -268.1   slack (VIOLATED)
    worst slack max -268.05
    tns max -1342.58

=====================  ===================  ===================
Figure                 Second pass          Third pass
=====================  ===================  ===================
cells in row channel   5,868 (routed)       1,883 (placed)
WNS after placement    -233.2 ps            -268.1 ps
TNS after placement    -8.45 ns             -1.34 ns
=====================  ===================  ===================

3. Clock tree
===============================================

The balance loop put four delay buffers on the slice trunk (slice registers
806.3 ps, top registers 808.6 ps at SS). The tree builder spread the top's
own registers widely: by the placement estimate, the west strip's registers
average 843 ps (up to 972 ps) and the east strip's 803 ps (down to 642 ps),
with every leaf eleven buffers from the root. Smaller clusters, buffers every
60 um on the long wires, or ``-balance_levels`` did not narrow the spread: in
a run of the tree alone for each, the strips' registers spread over 330 ps
(leaves of 24 sinks over 40 um as built, and with balanced levels), 373 ps
(60 um) and 399 ps (16 sinks and 25 um). Hold repair then needed
8,779 delay cells, mostly on the ingest inputs, whose registers are the latest
of the tree:

.. code-block:: text

    [INFO RSZ-0046] Found 5903 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8779 hold buffers.
    worst slack max -402.51
    worst slack min -79.03

The worst setup path is again ``ahb_hrdata`` launched through the test clock
mux, which only the flow times. The worst functional path is the ingest ready
flag at -186.3 ps; the egress paths of the second pass no longer show.

4. Global route
===============================================

Global routing took 8 minutes and overflowed by 1,719, against 13,444:

.. code-block:: text

    Total          8811966       1204777           13.67%             3 /  2 / 1719
    [INFO GRT-0018] Total wirelength: 805860 um
    worst slack max -691.45
    worst slack min -342.08

Both worst figures are in the west strip: the ingest ready flag for setup and
the ingest key inputs for hold at FF, behind the late leaves of section 3.

5. Detailed routing and GDS
===============================================

Detailed routing read the rebuilt slice's views and ran four passes on
13 threads in 48 minutes, leaving 57 violations:

=====  ===========
Pass   Violations
=====  ===========
0      26,370
1      4,030
2      2,896
3      100
4      57
=====  ===========

The final stage took 506 seconds, and the GDS was written with no errors.

6. Sign-off
===============================================

The three parts of the whole sign-off run had started on this pass when the
machine stopped; none of them finished, and no figure of them stands. The
databases were lost with the machine, so the pass is repeated from synthesis
in the fourth pass (``top_fourth_pass.rst``), which also carries the slice's
presorter change.
