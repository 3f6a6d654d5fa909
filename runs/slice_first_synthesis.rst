===============================================
Slice: first synthesis and the group size
===============================================

The first synthesis of ``ses_slice`` at full size (six ``fakeram_256x64``
behind ``ses_bank``, ``GROUP_SIZE`` = 8) was run with the project's Yosys
script, mapped for delay at 909 ps on the RVT and LVT SS libraries. Its
statistics (``build/ses_slice/synth_stat.txt``) read:

.. code-block:: text

    56100 1.14E+04 cells
    10416 3.04E+03   DFFHQNx1_ASAP7_75t_R
     3898  284.164   BUFx2_ASAP7_75t_L
     2893    210.9   BUFx2_ASAP7_75t_R
       88   23.095   ICGx1_ASAP7_75t_R

The buffers (6,791) come from ABC, which places one on almost every register
output because the flops have QN only. The floorplan stage removes them, which
leaves about 47,000 cells; a run of the unit's own script without them gave
47,800. The presorter's collectors (8 destinations x 8 tags x 64 bits = 4,096
flops, each with a two-way write mux) and the merger (2,472 flops) were the
largest parts.

Two RTL changes followed. Collector writes now select by slot parity (two tags
of one destination always land on slots of opposite parity), and the write
buffer, the merger's wide registers and the seal queue are clock-gated rather
than fed back through enable muxes. The slice then mapped to 39,400 cells, and
after the timing work recorded in ``slice_quick_placement.rst`` to 35,249.

The table below gives the counts.

===============================  ========  ======  ===========
Netlist                          Cells     Flops   Clock gates
===============================  ========  ======  ===========
first synthesis, with buffers    56,100    10,416  88
first RTL, buffers left out      47,800    10,416  88
parity writes, clock gates       39,415    10,599  103
registered decisions (frozen)    35,249    --      --
===============================  ========  ======  ===========

Group size. ``GROUP_SIZE`` may be 4 to 16, and 4 misses the seal time. Every
step up doubles the collectors (16 gives about 5,100 more flops), so 8 is the
value nearest to the planned 24,000 cells, and it stays. The slice is still
about 1.5 times the estimate, mainly because the estimate counted the
collectors and stream logic at about 0.1 um2 a cell with no muxing. The outline
is recomputed from the placed slice (``slice_place.rst``).

Not checked here: the count after scan insertion and repair, which the
placement record gives.
