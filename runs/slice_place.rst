===============================================
Slice: placement within 5% of the period
===============================================

The slice flow was run from synthesis to detailed placement (``make
slice-place``, 8 threads) on the RTL of commit 3cad72e, after the timing work
of ``slice_quick_placement.rst``. Scan flops were swapped in at the floorplan,
eight chains stitched after global placement, and clock gates came from
synthesis, so the figures include them. Timing is at SS with 5% derates and
27 ps setup uncertainty, with ideal clocks and estimated parasitics.

The first pass of this run (database kept as ``place_run2``) gave:

.. code-block:: text

    worst slack max -86.22
    tns max -683.35
    -86.2 Startpoint: scan_lockup_7 (negative level-sensitive latch clocked by clk)
          Endpoint: scan_out[7] (output port clocked by clk)

The worst paths ran from each chain's lockup latch, which opens on the falling
edge, to its ``scan_out`` port under the functional output budget. The scan
output carries nothing outside shift, so the stitch script now gates each
chain's output with ``scan_en``. Case analysis then makes ``scan_out``
constant in func and capture, and only the shift mode (10 ns) times the path.
The worst register path of that pass was -6.1 ps
(``u_presorter.write_pair[0]_reg/D``), and the SRAM address pins had +26 ps.

After the change:

.. code-block:: text

    scan chains: 8, lengths 1357 1357 1357 1357 1357 1357 1357 1357
    worst slack max -6.13
    tns max -71.58
    Design area 11373 um^2 65% utilization.
    cells 40928: RVT 38472, LVT 2456, SLVT 0 (0.0%)

The table below compares the placed runs of the slice.

=========================  ===========  ===========  ==========  =========
Run                        WNS (ps)     TNS (ps)     Area (um2)  Cells
=========================  ===========  ===========  ==========  =========
first flow run (d474c93)   -209.6       -283,373     11,754      47,226
registered RTL, pass 1     -86.2        -683         11,373      40,920
scan_out gated             -6.1         -72          11,373      40,928
=========================  ===========  ===========  ==========  =========

The floorplan check (``make check-floorplan``) passed on this database: 64.7%
utilization, no cell in the 2 um bank keep-out, a 33.6 um macro-free band,
bank pins facing channels of 12.0, 12.0 and 39.8 um, 1,601 pins on their
planned edges and level with their partners, eight chains of 1,357 flops, and
routing on M1 to M6. The outline is 152.9 x 118.8 um.

The remaining misses are egress feedthroughs of about 2 ps over their 160 ps
bound and a handful of register paths within 7 ps. Hold is not timed before
the clock tree, and the SRAM inputs have 26 ps of setup slack left for the
hold buffers that they will need.
