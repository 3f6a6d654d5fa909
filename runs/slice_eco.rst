===============================================
Slice: repair round on the routed database
===============================================

The routed slice (``route_unfilled.odb``, 51,755 nets, 694 router markers)
gets one round of repair in ``flow/slice/eco.tcl``: extraction, slew and
capacitance repair, setup repair with scan_en and test_mode held low, hold
repair, legalisation with the unchanged cells locked, new wires for every
net whose pins changed, incremental global routing and detailed routing.
The runs below used a copy of the routed database, 4 threads and the
functional SDC.

1. Cause
===============================================

The first trial repaired as expected and then stalled in detailed routing.
Its first pass reported 620,389 markers after 30% of the die and had reached
40% after 22 minutes, against 30,551 markers for the whole first pass of the
original route:

.. code-block:: text

    eco: 5268 nets lost their wires, 3281 nets are new
    Completing 30% with 620389 violations.
    elapsed time = 00:15:56, memory = 12064.82 (MB).

A round with 101 hold buffers and no extraction routed normally (832 markers
after one pass), so the router keeps the wires of untouched nets, and
incremental global routing left the guides of unchanged nets alone. The
difference was the extraction that the trial ran in the same session before
repair. Extraction puts every wire into tree order in place, and in doing so
it drops the router's patch shapes and changes the geometry of the wire
ends. A DEF written before and after ``extract_parasitics`` on the routed
database shows it:

=====================  ===========  ===========
Net section            Before       After
=====================  ===========  ===========
DEF lines              1,429,372    309,338
RECT patches           97,393       0
Vias (VIA12 to VIA56)  693,634      693,634
=====================  ===========  ===========

The router's own check on the extracted database found at least 10,000
markers of each of Short, Metal Spacing, Min Area, Rect Only, Corner
Spacing, EOL, EOL keep-out and via enclosure (the report stops at 10,000 a
type), where the routing stage had left 694. In the repair round those
markers sit on nets that the router does not rip up in its first three
passes, which only route nets without wires.

2. Fix
===============================================

Each extraction now runs in a session of its own on the saved database and
only writes the SPEF, which the repair session reads for both corners. The
routed wires in the repair session are never reordered. The database after
the round is saved, with and without fill, before its own extraction, so
that ``eco.odb`` keeps the router's patches as well. The final stage already
extracts only after it has saved its database, for the same reason.

3. Run with the fix
===============================================

The fixed round ran once on 4 threads with two detailed-routing passes
requested (``ECO_PASSES=1``), to stay within the time set for this work. Its
repairs equal those of the trial, because both start from the same wires and
the same extraction (51,755 nets, 627,049 resistors). Repair found 247 slew
violations and 5,891 failing setup endpoints, resized 1,691 cells (686 up,
1,005 to another Vt), cloned 73 and inserted 3,208 buffers, of which 3,082
repair hold:

.. code-block:: text

    final |       0 |    1691 |       19 |     73 |   102 |    +0.3% | -295.898 |   -25264.9 |   -28869.2 |    812 | egress_out_handle[221]
    final |       0 |    3082 |            0 |    +2.4% | -15.461 | -24.388 | u_egress.own_key[39]_reg/D
    eco: 5268 nets lost their wires, 3281 nets are new

The table below gives the timing before the round, from extraction with
test_mode and scan_en free, and the repair's own figures at its start and
end, with both held low for setup. Setup is at SS, hold at FF.

==========================  ============  ============  ============
Figure                      Extracted     Repair start  Repair end
==========================  ============  ============  ============
Setup WNS (ps)              -420.9        -324.7        -295.9
Setup TNS (ns)              -485.7        -456.8        -28.9
Hold WNS (ps)               -112.6        -131.5        -15.5
Hold TNS (ns)               --            -44.4         -0.02
Slew, cap and fanout pins   940           --            --
==========================  ============  ============  ============

Each repair step warned that it had no estimated parasitics for the nets
that it changed (EST-0027) and used wire-load models, so the figures at the
end of repair are optimistic until the round is extracted.

The stages took the following time on 4 threads. Pin access runs again in
every new routing session, whatever the size of the change.

==============================  ============
Stage                           Time (min)
==============================  ============
Extraction in its own session   2
Timing and electrical report    2
Repair and legalisation         27
Pin access                      15.7
Track assignment                0.7
First routing pass              39.9
==============================  ============

The first pass is compared with the trial and with the small round:

=======================================  =================  ============
Round                                    After 30% of die   After pass
=======================================  =================  ============
Trial, extraction in session             620,389            --
101 hold buffers, no extraction          323                832
Fixed round                              23,733             70,735
Original route, first pass (14 threads)  7,179              30,551
=======================================  =================  ============

The fixed round's first pass ended with these markers:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 70735.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0   2106      0   1559      0    349      0
    EOL                  0   1493      0   1504      0   1078      0    275      0     38
    Metal Spacing        4   1440      0   2215      0    952      0    230      0     53
    Recheck              1   1366      0   1465      0   1198      0    498      0     94
    Short                0  12694    832   7920    172   6886    180   1118     72    635
    eolKeepOut           0   7575      0   5888      0   7040      0   1536      0    261

That is more than twice the first pass of the original route, although
only 8,549 of 55,036 nets had to be routed. The router's first three passes
on a database with wires route only the nets without wires and take the
others as fixed, so the new nets pack against wires that cannot move. Rip-up
of the untouched nets near markers starts with the fourth pass, which is why
the stage asks for seven passes (``ECO_PASSES``, default 6). The run was
stopped after the first pass to keep to the time set for this work, so the
round has not yet been routed to the end, and its database and extracted
timing were not written.

4. Not checked
===============================================

Convergence of the round is not shown. The passes from the fourth on, the
marker count against the 694 before the round, the extracted timing after
it and the electrical count after it are all still to be run, on 8 threads
if possible, since one pass took 40 minutes on 4.

Of the 5,268 nets that lost their wires, many belong to cells that repair
only moved to another Vt (1,005 cells). If the kit's Vt flavours share
their pin shapes, which was not checked, comparing pin geometry instead of
master names would keep those wires and shorten the first passes.

The router's check of the unextracted database did not finish, so the
comparison above uses the routing stage's own count of 694. Every figure
from extraction here is an estimate until sign-off.
