===============================================
Slice: rebuild with the wider bank channel
===============================================

The slice was rebuilt from synthesis (``make slice-handoff``, 8 threads) at
commit 7327b82, with the synthesis script that keeps register arrays and
state encodings, and three changes that the first whole sign-off run called
for (``slice_signoff.rst``). ``signoff run signoff/ses_slice.toml -j 6`` then
ran whole on the routed slice.

1. Changes
===============================================

The first whole run put every router violation, deck marker and short at the
outlet of the channel between the west bank stacks, and its worst drop in the
same channel, where the rails had only one M5 strap between the halos. Most
clock pins over the 60 ps slew limit at TT were the merger's gated registers.

.. code-block:: text

    fail drop/VSS: 1.4676 % (at most 0.6), 10.3 mV at clkbuf_4_11__f_u_merger.stage_clk (75.87, 50.76)
    fail slew/func/TT: 425.42 ps (at most 60), u_merger.g_last[0].data[38]_reg/CLK; 717 of 10864 pins over

The table below lists the changes.

=====================  ===================  ===================
Item                   Before               After
=====================  ===================  ===================
bank channel           12.0 um              16.0 um
outlet placement cap   none                 40% over 24 x 12 um
M5 strap pitch         5.4 um               2.7 um
clock leaves           24 sinks, 40 um      16 sinks, 25 um
=====================  ===================  ===================

The outline stays 152.9 x 118.8 um, since its width follows the cell area.
The outlet cap is a partial placement blockage. The legaliser takes the rows
under such a blockage as blocked (DPL-0004 on the taps and end caps there),
so placement removes it after global placement.

2. Flow figures
===============================================

Synthesis gave 41,048 cells. Placement met the clock within 2.8 ps (TNS
-33.7 ps). After the clock tree, hold repair inserted 7,123 delay cells (74%
utilization), and the slice has 51,577 cells after routing.

.. code-block:: text

    [INFO RSZ-0046] Found 7176 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7123 hold buffers.
    Total          1869209        923080           49.38%            11 / 13 / 1627

Global routing overflowed by 1,627 (1,739 before), and detailed routing left
940 markers after five passes (694 before), in 69 minutes on 8 threads that
shared the machine with the top's runs:

=====  ===========
Pass   Violations
=====  ===========
0      35,610
1      10,143
2      8,554
3      1,675
4      940
=====  ===========

The overflow and the markers moved east by about 8 um with the channel's
edge. They now sit over the top-left corner of the east stack and in the band
above it, at (80-95, 80-110) um, where the address, data and BIST wires of
the two east banks leave the channel and turn east. Widening the channel
spread the wires over more vertical tracks, but the horizontal tracks of the
band above the stack still take them all.

3. Sign-off
===============================================

``signoff run signoff/ses_slice.toml -j 6`` ran whole in 100 minutes:

.. code-block:: text

    SIGNOFF FAIL ses_slice (not signed off): 20 passed; failed: ir; open: rtl,
    routing, drc, lvs, slack, clocks, electrical, record; not applicable:
    frozen, antenna, rebuilt, levels, faults

The drop check fails only because its pending row no longer has a miss under
it, and the row is now removed. Every other miss is open under its pending
row. The table below compares the two whole runs. Figures are at SS unless a
corner is named; drop and power rest on the typical-only SRAM view and are
estimates.

=============  ==============================  ==============================
Check          First run (b67d273)             This run (7327b82)
=============  ==============================  ==============================
structure      fail (test_mode unread)         pass, 7 of 7
ir             1.47% VSS, 1.43% VDD            0.44% VSS, 0.48% VDD (max 0.6%)
clocks         port skew 122 ps (398 of 475),  port skew 97.2 ps (66 of 473),
               clock slew 425 ps at TT         clock slew 511.8 ps at TT
               (717 pins)                      (676 pins)
slack, setup   -420.9 ps, 5,482 endpoints      -394.4 ps, 2,732 endpoints,
                                               184.1 ns TNS
slack, hold    -112.6 ps at FF                 -109.4 ps at FF
feedthrough    -324.7 ps                       -325.4 ps
electrical     924 pins over 320 ps            999 pins over 320 ps
routing        668 rule violations             938 rule violations
drc            73 markers in 9 rules           125 markers in 10 rules
lvs            78 shorts                       78 shorts
rtl            157 RTL registers unmatched     3 RTL registers unmatched
power (TT)     54.8 mW                         55.5 mW
=============  ==============================  ==============================

The worst setup path is inside the merger, from the store read pointer to
the head registers. The worst hold path runs from a bank's read data register
into the merger's store entries, and the minimum pulse width fails (-66.2 ps)
on the same gated store entries whose clock slew is the worst. Routing, drc,
lvs and the slew tail share the spot of section 2.

The rtl check now matches every register but three: synthesis merged
``u_presorter.sort_move[4]`` with the equal move bits of its exchange partners,
since the two slots of a pair always move together. The next states that read
those bits cannot be matched, so 455 of 10,889 next states stay unproved,
390 of them sort slot registers. Storing each pair's move once in the RTL
removes both the duplicate registers and the unmatched points.

4. Open
===============================================

- The band above the east bank stack needs horizontal room for the channel's
  wires, or fewer of them: moving the bank wrappers' read registers out of the
  channel, or a taller band.
- The repair round after routing (``slice_eco.rst``) has its extraction fixed
  and still has to show that its routing converges.
- Hold repair still needs over 7,000 delay cells. The clock gates stand on the
  tree builder's second tree, apart from the registers.
- The move bits of the presorter's exchange pairs are to be stored once.
