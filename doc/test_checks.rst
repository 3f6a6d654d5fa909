=========================================
Sort-and-seal sender: simulation checks
=========================================

Four simulation checks cover what the sign-off command does not: a scan shift
through every chain of a level's netlist, MBIST started and read back through
the TAP on the netlists of both levels together, and a four-state reset run in
Icarus, of the RTL and of the netlists of both levels together. Each is a make target that prints one PASS or FAIL line and
exits non-zero on a fail, a missing file or a tool error. Each has a second
target that feeds it faulty inputs and passes only when every one of them
fails.

The scan chain file of each level, which chip integration takes with the
level's netlist, is written by ``make scan-chains`` from the trace of section
2.1. The scan shift reads its chains from that file, so every file that passes
the shift has been checked against the netlist in simulation.

The targets are listed below.

=================  ================================  ====================================
Target             Reads                             Simulator
=================  ================================  ====================================
scan-chains        top and slice netlists            none, trace in Python
scan-shift-slice   slice netlist and chain file      Verilator, two-state, no delays
scan-shift-top     top and slice netlists, top       Verilator, two-state, no delays
                   chain file
mbist-gate         top and slice netlists            Verilator, two-state, no delays
reset-x            RTL of ses_top and the slice      Icarus, four-state
reset-x-gate       top and slice netlists            Icarus, four-state, no delays
scan-chains-bad    a slice netlist with one chain    as scan-chains
                   cut
scan-shift-bad     faulty copies of the slice        as scan-shift-slice
                   netlist
mbist-gate-bad     faulty SRAM models                as mbist-gate
reset-x-bad        a faulty copy of ses_egress.sv    as reset-x
reset-x-gate-bad   a top netlist whose egress link   as reset-x-gate
                   register has a floating input
=================  ================================  ====================================

The netlists default to ``build/ses_slice/final.v`` and ``build/ses_top/final.v``.
``SLICE_NETLIST`` and ``TOP_NETLIST`` name others, and ``make sim-netlist
SIM_DB=... SIM_NETLIST=...`` writes the netlist of any database with OpenROAD.
Each chain file is written as ``scan_chains.json`` beside its netlist, and
``SLICE_CHAINS`` and ``TOP_CHAINS`` name others. All other output goes to
``build/sim``.

1 Models
========

1.1 Cells
---------

The combinational ASAP7 cells are taken from the kit's Verilog models, which
describe them with gate primitives. Their timing blocks are removed, and each
model is copied for the L and SL threshold voltages, since the kit ships RVT
models only. The kit describes flops, latches and clock gates with UDP tables,
which Verilator cannot read, so these come from the testbench's own models
(``tb/gate/asap7_seq_cells.v``). The cells modelled there are listed below.

=======================  ======================================================
Cells                    Function
=======================  ======================================================
DFFHQNx1 to x3           QN takes the inverse of D at the rising edge
DFFASRHQNx1              as DFFHQN, SETN low forces QN low and wins over RESETN
                         low, which forces QN high
SDFHx1 to x4             QN takes the inverse of SI when SE is high, else of D
DLLx1 to x3              transparent while CLK is low
DHLx1 to x3              transparent while CLK is high
ICGx1 to ICGx8DC         latch of ENA or SE, transparent while CLK is low, ANDed
                         with CLK
=======================  ======================================================

Tap, filler and decap cells are empty modules.

1.2 SRAM
--------

The kit's model of ``fakeram_256x64`` ORs the write data into the old word, so
March C- could never write a 0 over a 1. ``tb/gate/fakeram_256x64.v`` replaces
the word. It reads the old word during a write, registers the read, and gives
an unknown read while ``ce_in`` is low, as the kit's model does. Its plusargs
make the faulty banks of section 3.3.

1.3 Netlist names
-----------------

The scan stitch names the nets of its inverters and lockup latches after the
cells (``scan_invert_N``, ``scan_lockup_N``). A net and an instance of one name
in one module is illegal Verilog, and both simulators refuse the netlist.
Each check therefore simulates a copy in which those nets are renamed
(``scripts/sim_netlist_names.py``). The stitch should name the nets apart.

2 Scan chains and shift
=======================

2.1 Chain trace
---------------

The chains are traced through the netlist itself by
``scripts/write_scan_chains.py``, with the pin directions of the kit's LEF
views. From the net of ``scan_in[i]`` the trace passes buffers and inverters to
the next element, which must be exactly one of the following: the SI pin of a scan flop, whose
QN net it then follows; the D pin of a latch, whose Q it follows; an AND2 whose
other input carries ``scan_en``, which is the output gate; the ``scan_in[j]``
pin of a slice instance, where the slice's own chain ``j`` is inserted and the
trace goes on from the instance's ``scan_out``; or the port ``scan_out[i]``.

The chain length is the number of scan flops. A lockup latch is open while
``clk`` is low and is sampled at the next rising edge, so it adds no cycle.
The inversion is the parity of the QN stages and inverters on the path. The
trace fails on any of the following: a chain that ends or forks, a loop,
``scan_in[i]`` reaching another ``scan_out``, a scan flop in no chain, chain
lengths whose maximum exceeds the minimum by more than 2%, a slice chain or
top segment that does not end on a lockup latch, and, at the top, a chain that
does not pass its own top segment and then chain ``i`` of every slice in the
order (0,0), (1,0), (1,1), (0,1), (0,2), (1,2), (1,3), (0,3) as (row, column).
For the top the slice netlist is traced as well, and the trace fails when the
slice's chain file lists other cells. A trace that fails writes no file and
removes an older one, so that no stale chains reach the hand-off.

2.2 Chain file
--------------

The chain file is JSON. Its top-level keys are listed below.

====================  ================================================================
Key                   Content
====================  ================================================================
level                 ``ses_slice`` or ``ses_top``
netlist               the netlist traced, and ``netlist_sha256`` its SHA-256
slice_chains          top only: the slice's chain file, and ``slice_netlist_sha256``
                      the SHA-256 of the slice netlist
scan_clock            ``clk``, which shifts and captures every scanned register
modes                 ``test_mode`` and ``scan_en`` in shift (1, 1) and capture (1, 0)
scan_flops            scan flops in the level's own netlist
chains                one entry per chain, as below
====================  ================================================================

Each chain entry holds the keys below. Names are instance names of the level's
netlist, without the escape character.

====================  ================================================================
Key                   Content
====================  ================================================================
chain                 chain number i
scan_in, scan_out     the ports ``scan_in[i]`` and ``scan_out[i]``
length                scan flops from ``scan_in`` to ``scan_out``, slices included
inverting             whether the data leaves ``scan_out`` inverted (never, as
                      stitched)
cells                 scan flops and lockup latches in shift order, the one next to
                      ``scan_in`` first; at the top, the top segment alone
lockup_latches        the lockup latches among ``cells``
top_length            top only: scan flops in the top segment
slices                top only: in shift order, each slice instance with the number
                      and length of the slice chain it passes, which is an entry of
                      the slice's chain file
====================  ================================================================

Every ``scan_out`` is gated by ``scan_en`` after the chain's last lockup latch,
so it is low in capture. The ``scan_chains.txt`` reports that the flow writes
while it stitches and regroups the chains are not hand-off views.

2.3 Shift
---------

The lengths and inversions are read from the level's chain file. The file
holds the SHA-256 of the netlists it was written from, and the shift fails when
they differ from the netlists it simulates. The level is held with
``test_mode`` = 1, ``scan_en`` = 1 and ``rst_n`` = 1 on a 10 ns ``clk``. At the top the TAP is held in reset, because it is not scanned.
``scan_in`` changes 2.5 ns after a rising edge, and ``scan_out`` is sampled 2.5 ns
before the next one. Each chain first takes zeros for 64 cycles more than the
longest chain, then a pattern of 512 bits (a 1, then bits of a 16-bit LFSR
seeded per chain), then zeros again.

The measured length is the cycle in which ``scan_out`` first changes after the
pattern starts, counted from the cycle in which its first bit was driven. The
measured inversion is the value seen while zeros fill the chain. All 512 bits
are then compared at the measured length. A chain passes when its measured
length and inversion equal those of the chain file and no bit differs.

2.4 Results
-----------

The results on the final netlists of run record "Closure pass on the 2:1
outline" (the slice of section 14, RTL of 612366d, flow of 2b3e204; the top
of section 16, RTL of 7922875, flow of bad929a) are given below.

==========================  ===============================================
Item                        Final netlists, sections 14 and 16
==========================  ===============================================
slice chains                8 of 1,443 or 1,444 flops, no bit error,
                            scan-shift-slice PASS in 52 s (section 14)
top chains                  12,887 to 12,896 flops (top segments of 1,343
                            to 1,344 and 8 slice chains), max/min 1.0007,
                            no chain inverts, no bit error
verdict                     scan-shift-top PASS in 203 s (section 16;
                            26,432 shift cycles, 512 pattern bits a chain)
==========================  ===============================================

The earlier results below are kept for the netlists they name. The results on
the placed slice are given below. The run time includes the
Verilator build of about 50 s.

==========================  ===============================================
Item                        Placed slice netlist
==========================  ===============================================
scan flops                  10,856, none outside a chain
chains                      8 of 1,357 flops, one lockup latch each
inversions per chain        1,358 (1,357 QN stages and one inverter), so
                            no chain inverts
balance, max/min            1.0000
measured lengths            1,357 on every chain, no bit error
verdict                     scan-shift-slice PASS, 55 s
==========================  ===============================================

The placed top has no chains yet, since its scan flops are not stitched.
scan-shift-top reports its 10,373 scan flops as outside any chain and each
``scan_in`` as ending at the port, and fails in 6 s. The top path of the check
was run once on a copy of the placed top netlist stitched in file order for
this purpose alone, with no inverters and no lockup latches inside the top
segments. Every chain traced and shifted at 12,152 or 12,153 flops (top
segments of 1,296 or 1,297 flops, then 8 x 1,357), with balance 1.0001, the
five odd chains inverting as traced, and no bit error, in 325 s. A copy with
two slices swapped in the order failed the trace.

Both checks were then run on the netlists of the clock tree stage of both
levels (commit cdb6a81, with clock trees, hold buffers and the top's own
stitching), written by ``make sim-netlist``. The results are given below.

==========================  ===============================================
Item                        Clock tree stage netlists
==========================  ===============================================
slice chains                8 of 1,357 flops, no bit error, PASS in 68 s
top chains                  12,152 to 12,154 flops (top segments of 1,296
                            to 1,298 and 8 slice chains), max/min 1.0002
chain ends                  traced and measured lengths equal, no chain
                            inverts, no bit error
verdict                     scan-shift-top PASS, 297 s
==========================  ===============================================

The chain files were first written, and both shifts run from them, on the
netlists of the global placement stage of both levels, written by ``make
sim-netlist``. The slice came from the flow of commit 6bb6ea6, and the top from
commit 0d22793 with the SLICE_BUSY field, placed on the slice's views of its
clock tree stage. The results are given below.

==========================  ===============================================
Item                        Global placement netlists
==========================  ===============================================
slice chain file            10,846 scan flops, 8 chains of 1,355 or 1,356
                            flops, one lockup latch each, none inverting
top chain file              10,447 top scan flops, chains of 12,146 to
                            12,154 flops (top segments of 1,305 or 1,306,
                            then 8 slice chains), one lockup latch in the
                            top segments of seven chains, three in chain 2
stitch report               the top file's segments equal the top's stitch
                            report cell for cell, lockup latches included
scan-shift-slice            lengths of the file measured, no bit error,
                            PASS in 34 s
scan-shift-top              lengths of the file measured, no bit error,
                            PASS in 180 s
==========================  ===============================================

The routed slice netlist (``final.v``) and that of the clock tree stage of the
flow of commit 6bb6ea6 are refused, although the latter traced to the flow's
chain report cell for cell. That flow's port buffers moved each of the 19
buffered ports onto the buffer's inner net (``port_net_N``) and left the net of
the port's name behind the buffer. The Verilog then ties each input port to its
buffer's output and leaves the buffer's input open, so the trace reports
``scan_in[0]`` to ``scan_in[7]``, ``scan_en`` and ``test_mode`` as driven by
``port_buffer_N``, and Verilator refuses the netlist for the shift. The port
buffers keep the port's net from commit ba55dcc on. Its placement stage, run on
the same global placement database, gives a netlist whose chain file is written
and whose shift passes in 54 s, with the same lengths. The routed slice of that
flow and the routed top have not been traced.

2.5 Faulty netlists
-------------------

scan-chains-bad cuts one chain of the slice netlist, and scan-shift-bad makes
two faulty copies of it. Each target passes when every faulty copy fails. The
outcomes on the slice netlist of the global placement stage are given below.

=========================  ===========================================================
Fault                      Outcome
=========================  ===========================================================
one link cut               SI of the 1,000th scan flop in file order moves to an
                           undriven net. Chain 1 ends after
                           ``u_ingest.g_entry[9].stored[32]_reg``, 350 flops lie
                           outside any chain, and no chain file is written.
two SI nets swapped        The SI nets of the 101st and 1,901st scan flop in file
                           order are swapped. ``scan_in[2]`` then reaches
                           ``scan_out[4]`` and ``scan_in[4]`` reaches
                           ``scan_out[2]``, with lengths of 1,037 to 1,675, so no
                           chain file is written and nothing is shifted.
one SE tied low            SE of the 501st scan flop is tied low. The chain file is
                           written, and the shift measures chain 7 at 1,242 flops
                           against 1,355 in the file, so the run fails.
=========================  ===========================================================

A chain file given with another netlist than its own fails the shift before
the build. On the top, a link cut at the 500th scan flop (808 flops outside any
chain) and a slice chain file with two cells exchanged were both refused.

3 MBIST on the netlists
=======================

3.1 Run
-------

The testbench ``tb/gate/mbist_tb.sv`` drives the top netlist, with the slice
netlist for each of its eight slices and the SRAM model of section 1.2. The
clocks run at 0.909 ns, 2.0 ns and 20 ns. All resets are asserted at power-up,
TRST with an edge, and released in the order of the testbench's own bring-up,
after which ``egress_link_up`` must be high within 16 cycles. The run then
loads MBIST_CTRL with SELECT, then with SELECT and START, polls MBIST_STATUS.DONE
with one-bit scans, and reads all 50 status bits.

The cycle count runs from the falling TCK edge in Update-DR of the START scan to
the Capture-DR of the scan that returns DONE = 1, counted in ``clk`` cycles as in
the testbench's tap_mbist run. The run passes when DONE is 1, FAIL and every
bank's fail bit are 0, and the count lies between 5,120 (the March C- accesses
of two backgrounds) and 30,000.

3.2 Results
-----------

On the final netlists of the build of run record "Closure pass on the 2:1
outline", section 14, the run gave MBIST_STATUS 0x0000000000001 (DONE alone) after 5,308 core
cycles from START to DONE, and mbist-gate passed in 377 s with the build. On
the final top netlist of section 15 with the slice's of section 14 it gave
the same 5,308 cycles and passed in 354 s, and on that of section 16 it
gave the same 5,308 cycles and passed in 355 s.

The earlier results are given below. The routed netlists did not exist then,
so the run was made on the placed ones.

=======================  ==================================================
Item                     Placed top and slice netlists
=======================  ==================================================
MBIST_STATUS             0x0000000000001 (DONE alone)
core cycles to DONE      5,308
verdict                  mbist-gate PASS
run time                 7 to 8 min to build, 2.5 s to run
=======================  ==================================================

The same run on the netlists of the clock tree stage of both levels (commit
cdb6a81, with clock trees, hold buffers and the top's scan stitching) also
took 5,308 core cycles from START to DONE and passed, in 525 s with the build.

3.3 Faulty banks
----------------

mbist-gate-bad runs the same build with two faulty SRAM models and passes when
both fail. The outcomes are given below.

======================================  ==========================================
Fault                                   Outcome
======================================  ==========================================
bit 17 reads as 1 in bank 3 of slice 6  MBIST_STATUS 0x0020000000003: DONE, FAIL
                                        and the fail bit of slice 6 bank 3 alone,
                                        FAIL
the kit's OR write in every bank        MBIST_STATUS 0x3FFFFFFFFFFFF: all 48 fail
                                        bits set, FAIL
======================================  ==========================================

4 Four-state reset
==================

4.1 Elaboration
---------------

Icarus 13 (``-g2012``) does not read the RTL. The constructs it refuses are
listed below. The RTL is not changed for it.

=============================  ===================================================
Place                          Construct and message
=============================  ===================================================
ses_merger.sv, line 779        assignment pattern with member names
                               (``'{pad: pad, key: key, side: side}``): syntax error
ses_ingest.sv, line 88         unpacked array localparam ``DEST_MASK``: "sorry:
                               unpacked array parameters are not supported yet"
ses_slice_ingest.sv, line 264  member of an element of an unpacked array of
                               structs (``entry[e].tag``): internal assertion in
                               elab_expr.cc, Icarus aborts
=============================  ===================================================

The third was found on a copy with the first two rewritten, and further
constructs may lie behind it. reset-x tries Icarus on the RTL first and, when
that fails, simulates the RTL as elaborated by Yosys (``read_slang
--keep-hierarchy``, ``proc``, ``write_verilog``) with no optimization, so that
every register keeps its own reset and starts unknown. Note that an ``if``
becomes a multiplexer there, which gives an unknown output on an unknown select
where the RTL would take one branch.

4.2 Run
-------

The run is given below. Inputs are held at their idle values throughout.

====  ======================================================================
Step  Action
====  ======================================================================
1     At 0 ns ``rst_n``, ``hresetn`` and ``tap_trst_n`` are asserted.
2     By 23 ns all three have acted. They are released in turn.
3     64 egress credits are granted once ``egress_link_up`` is high, every
      AHB register is read, and IDCODE and MBIST_STATUS are scanned.
4     At 2.3 us ``rst_n`` alone is asserted for 20 cycles, then 64 credits
      are granted and every register is read.
5     At 2.4 us ``hresetn`` alone is asserted for 8 ``hclk`` cycles, then
      every register is read.
6     At 2.5 us ``tap_trst_n`` alone is asserted for 45 ns, then both TAP
      scans are repeated. The run ends at 4.7 us.
====  ======================================================================

The outputs checked, and the point from which each is checked, are listed
below. From that point on each output is sampled in every cycle of its clock,
through the later resets, and must never be unknown or floating.

====================================================  ============================  =====================
Output                                                From                          Sampled
====================================================  ============================  =====================
tap_tdo                                               1 ns after TRST falls         rising TCK edge
ahb_hreadyout, ahb_hresp                              first ``hclk`` edge in reset  falling ``hclk`` edge
ahb_hrdata                                            data phase of each read       falling ``hclk`` edge
ingest_ready, egress_valid, egress_link_up, scan_out  third ``clk`` edge in reset   falling ``clk`` edge
egress_first, egress_last, egress_lanes, egress_dest  while ``egress_valid`` is 1   falling ``clk`` edge
====================================================  ============================  =====================

4.3 Results
-----------

reset-x passes on the RTL of commit 612366d with 25,591 samples, none
unknown, in 49 s. reset-x-gate runs the same bench on the top and slice
netlists, with the cell models of section 1 and the SRAM model of section
1.2, in Icarus: on the synthesized top of that commit with the final slice
it passed with 25,591 samples, none unknown, in 285 s, and on the final
netlists of both levels of run record "Closure pass on the 2:1 outline",
section 14, it passed with 25,591 samples, none unknown, in 319 s. On the
RTL of 79e7d5f reset-x passed with 25,591 samples, none unknown, in 70 s,
and reset-x-gate, on the final top netlist of section 15 with the slice's of
section 14, with 25,591 samples, none unknown, in 381 s. On the RTL of
7922875 reset-x passed in 46 s, and reset-x-gate, on the final top netlist
of section 16, with 25,591 samples, none unknown, in 322 s.
reset-x-gate-bad leaves the data input of the egress link register of the
top netlist floating; the run then fails with 5,162 of 25,591 samples
unknown, as it must.

reset-x-bad takes a copy of ``ses_egress.sv`` in which the reset of the stream
FIFO pointers and fill counts is removed (``if (!rst_n)`` made ``if (1'b0)``).
``egress_valid`` is then unknown from 60.97 ns, as soon as the first link
credits arrive, and the run fails with 5,087 of 25,591 samples unknown.

5 Open points
=============

The limits of these checks are listed below.

- The simulations have no delays, so they show connection and order, not
  shift hold. A lockup latch at a clock-tree crossing is counted, but whether
  one stands at every crossing is not checked here.
- The shift measures the length and inversion of each chain, not the order of
  its cells. The order in the chain file comes from the trace alone, and make
  does not compare it with the stitch reports.
- Cell models are two-state in Verilator, so an unknown in a netlist shows
  only as a random value.
- The reset run covers the RTL as elaborated by Yosys, not the RTL as read by
  Icarus, and the netlists without delays, with idle inputs only.
