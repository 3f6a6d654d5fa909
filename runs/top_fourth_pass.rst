===============================================
Both levels: fourth pass, from synthesis to sign-off
===============================================

Both levels were rebuilt from synthesis at commit c981203 on a new machine,
since the third pass's databases were lost with the old one. Each stage ran
on 8 threads. ``signoff run`` ran whole at both levels, side by side (slice
on 5 cores with ``-j 5``, top on 10 with ``-j 10``).

1. Change
===============================================

The slice's second whole run (``slice_rebuild.rst``) reported:

.. code-block:: text

    synthesis merged u_presorter.sort_move[4] with the equal move bits of its
    exchange partners; 3 RTL registers unmatched, 455 of 10,889 next states

The presorter now stores each exchange pair's move once (``pair_move``), and
both slots of the pair read it. The slice bench passes on the new RTL
(4 of 4, coverage 3 of 3, mutants 26 of 30 and 17 of 20), and so does the
top's (16 of 16). The rtl check of this pass matches every register; its
pending row is removed.

2. Slice flow
===============================================

=====================  ===================  ===================
Figure                 7327b82              c981203
=====================  ===================  ===================
synthesis cells        41,048               40,967
WNS after placement    -2.8 ps              -3.5 ps
hold cells (tree)      7,123                6,960
global route overflow  1,627                798
router violations      940 (five passes)    177 (five passes)
latency SS (final)     265.0 ps             277.3 ps
=====================  ===================  ===================

Detailed routing: 32,804 / 8,980 / 7,378 / 722 / 177 violations, 26 minutes.
The remaining ones stay at the band above the east bank stack,
(80-90, 83-110) um.

3. Top flow, and the views it read
===============================================

To start the top before the slice was routed, the top was floorplanned and
placed on views written from the slice's placement database, its clock tree
and global route read the views of the slice's clock tree stage, and routing,
the final stage and GDS read the routed slice's views. This schedule was run
by hand; ``make top-gds`` reads the final views at every stage.

Two misses follow from it. The tree was balanced to the clock-tree-stage
latency of the slice (364.3 ps at SS, estimated parasitics), and the routed
slice's is 277.3 ps, so the slices are clocked about 87 ps earlier than the
tree intended; the top's worst hold paths run from the slices' egress outputs
(-335.8 ps at SS). The macros check finds 10 differences between the LEF the
layout was made with and the routed slice's (obstructions on the Vt layers,
M1 and others).

==========================  ===================
Stage                       Figure
==========================  ===================
placement                   22 min, WNS -268.1 ps, TNS -0.60 ns
clock tree                  21 min, 4 delay buffers on the slice trunk, 7,739 hold cells
global route                3 min, overflow 1,355, WNS -694.4 ps, hold -265.2 ps (FF)
detailed route              28 min, nine passes, 26,481 to 12 violations
final                       4 min; GDS with no errors
==========================  ===================

4. Sign-off
===============================================

.. code-block:: text

    SIGNOFF FAIL ses_slice (not signed off): 21 passed; failed: rtl; open:
    routing, drc, lvs, slack, clocks, electrical, record

    SIGNOFF FAIL ses_top (not signed off): 18 passed; failed: structure,
    macros, routing, ir, drc, clocks, goals; open: lvs, slack, electrical,
    levels, record

The slice's rtl, and the top's structure and goals, fail only because their
pending rows no longer have a miss under them; the rows are removed. The
top's macros, routing, ir, drc and clocks had no pending row and now have
one. Figures are at SS unless a corner is named; power and drop rest on the
typical-only SRAM view and are estimates.

=============  ==================================  ==================================
Check          ses_slice                           ses_top
=============  ==================================  ==================================
slack, setup   -336.5 ps, 2,282 endpoints          -456.6 ps, 1,964 endpoints
slack, hold    -93.7 ps at FF                      -335.8 ps (slice outputs)
clocks         port skew 79.6 ps, slew 355.1 ps    port skew 213.6 ps, slew 178.7 ps
               at TT                               at TT
electrical     1,062 pins over 320 ps              1,515 pins over 320 ps
routing        171 violations, 45 shorts           12 violations, 2 shorts to VSS
drc            5 markers in 3 rules                53,980 V6.S.1 in the grid's via
                                                   arrays, 10 others
lvs            29 shorts                           5 shorts
ir             0.48% VDD, 0.43% VSS (pass)         2.53% VDD; VSS stops at a bump on
                                                   no VSS wire
power (TT)     54.9 mW                             33.3 mW (own cells)
cell area      8,619.4 um2, macros 4,213.4 um2     8,436.1 um2 placed cells
=============  ==================================  ==================================

The top's V6 markers sit in the grid's via arrays (the deck asks for a wider
cut pitch in ``add_pdn_connect``), and the VSS bump at (32.08, 295.46) on M9
lies on no VSS wire: the committed bump list predates this grid.

5. Own checks
===============================================

On the routed netlists of c981203: scan shift through every chain of the
slice (29 s) and of the top (163 s) passes, MBIST in simulation passes in
5,308 core cycles, the four-state reset run passes (25,591 samples). Vt mix
passes (SLVT 0.00%), stitching wire 2.85% (slice) and 3.61% (top) of the
routed wirelength. Utilization is 55.15% but the outline 2.34:1 fails. Flat
timing fails: worst setup -656.3 ps (func SS), hold -246.1 ps (func FF). The
power comparison stopped with a tool error: it reads a memory model that no
make target writes in a fresh build, so it was not measured.
