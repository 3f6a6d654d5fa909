===============================================
Merger: the stall path
===============================================

The merger was synthesized alone (``abc -D 909``, RVT SS), placed in a scratch
outline and buffered by ``repair_design`` before timing, because Yosys alone
leaves fanouts of several hundred unbuffered.

The head compare and dequeue select loop closed: 766 ps arrival, 107 ps of
slack. The worst path was elsewhere:

.. code-block:: text

    _15599_/D (DFFHQx4_ASAP7_75t_R)  873.47 1303.87 -430.40 (VIOLATED)

It ran from ``out_valid`` and ``stream_ready`` through the stall signal
(``advance``) to the head and pick registers, about 1,000 loads behind two
buffer chains. A one-entry hold register now stands behind the output register,
so ``advance`` is a register (the hold register is empty), and the select loop
has its own registered copy. Five further paths then came up one after another
and were fixed at their cause, as listed below.

=========================================================  ========  =======================================
Path                                                       Before    Fix
=========================================================  ========  =======================================
out_valid, stream_ready, advance, select, head registers   -430.4    hold register, registered advance
store_read_ptr (fanout 256), following key, head compare   -178.4    one-hot copy of the read pointer
out_unit, area_start, unit_place, out_row                  -43.7     output place stepped in a register
merge_read_ptr, descriptor room, walk_pass                 -25.6     fill level counted in a register
remain_a, left_a, take, store_count                        -14.6     units left kept in registers
done_pass, raw_clear, read_valid, grant, cursor_unit       -19.3     read check computed a cycle ahead
=========================================================  ========  =======================================

The merger alone then closed with +20.7 ps (9,353 cells, 2,648 flops). The seal
time of a 128-tag run in the unit's own test stayed at 272 to 275 cycles. The
method uses ideal clocks and no timing repair, and repeated runs of the same
logic moved by about 40 ps.
