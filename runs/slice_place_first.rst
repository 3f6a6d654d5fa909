===============================================
Slice: first placement in the flow
===============================================

The first run of the slice flow through detailed placement (``make
slice-place``, 8 threads) used the RTL of commit d474c93 and the functional
constraints. Scan flops were swapped in at the floorplan, eight chains were
stitched after global placement, and clock gates came from synthesis. After
``repair_design`` and ``repair_timing`` at SS with 5% derates:

.. code-block:: text

    worst slack max -209.55
    tns max -283373.25
    Design area 11754 um^2 65% utilization
    cells 47226: RVT 44254, LVT 2972, SLVT 0

The two worst paths came from the RTL:

- ``rst_n`` to ``u_merger.raw_clear[1]_reg``, -209.5 ps. The slice's reset was
  budgeted as a registered input (520 ps outside) but passed three reset
  buffers and twelve logic cells inside. The slice now registers ``rst_n`` at
  its edge, and the top drives it from the port-flop stage, so that the top's
  logic and the slices still leave reset on the same edge.
- ``u_presorter.write_dest[1]_reg`` to ``g_bank[1].u_bank.u_ram/addr_in[7]``,
  -204.9 ps: an address carry chain, the bank scheduler and the BIST mux in one
  cycle into the SRAM pins. The write place is now stepped in registers (see
  ``slice_quick_placement.rst``).

The floorplan check passed on this database: 65.3% utilization, a 33.6 um
macro-free band, bank channels of 12, 12 and 41.5 um, every one of 1,601 pins on
its edge and level with its partner, eight chains of 1,324 to 1,325 flops, and
routing on M1 to M6.

One earlier attempt stopped in global placement with
``[ERROR ODB-0440] Attempt to connect iterm scan_lockup_0/Q to a null net``:
``buffer_ports`` had left the ``scan_out`` port without a net. The stitch script
now creates it. A feedthrough (``egress_credit_in[1]`` to
``egress_credit_out[0]``) missed its 160 ps bound by 4.6 ps because buffer
removal had merged the port nets into bare wires; port buffers are now kept.

Run times: synthesis 135 to 196 s, floorplan 12 s, grid 45 to 60 s, global
placement with stitching 769 to 861 s, repair and detailed placement 670 s.
