# Lindsborg-SES: sort-and-seal exchange sender

The sort-and-seal exchange sender is the sending side of a query-offload NIC in
a distributed join. It takes row tags (a 32-bit key and a 32-bit row handle)
four per cycle, routes each tag by the CRC-32 of its key to one of 64
destinations, and sends each destination's tags as sorted runs of up to 128 tags
on a credit link, so that receivers only merge. It is built in ASAP7 at
1.1 GHz as eight hardened sort slices (`ses_slice`, six 256x64 SRAMs each)
around shared top logic (`ses_top`), with full scan, March C- MBIST and an
IEEE 1149.1 TAP.

![Routed top](runs/ses_top_route.png)

The routed top of section 16 of `runs/closure_pass.rst` (RTL of 7922875), coloured by unit: ingest and router green, egress orange, the
eight slices dark grey, fill light grey. The routed slice is in
`runs/ses_slice_route.png` (presorter blue, merger red, run table purple, queue
and ingest green, seal monitor yellow, egress orange, banks dark grey).

## Status

The design is not signed off. Every miss stands in `signoff/pending` with its
best figure. The top was built again from synthesis on the RTL of 7922875
with the flow of bad929a (`runs/closure_pass.rst`, section 16); the
slice's RTL and netlist did not change, so its layout is that of section 14
(RTL of 612366d, flow of 2b3e204). Every figure below that names no other
commit comes from these builds. The slice is signed off: its whole
`signoff run`, repeated on the RTL and bench of 7922875, gave SIGNOFF PASS
(29 checks), and its figures are in `runs/signoff.csv`. The top's whole
sign-off run, repeated once the stale pending row of section 15's crossings
failure was taken off, gave SIGNOFF OPEN with 25 checks passing, among them
drc, lvs, ir, equiv, gatesim, mutants and now the 18 crossings. Setup passes
in every mode (+4.2 ps at SS). Open: hold misses by 6.7 ps at FF at
`egress_credit` (one endpoint); 17 pins miss the slew limit at SS; port
skew misses by 2.5 ps in capture at FF (20 AHB registers); and routing
finds 8 markers at the east edges of slices (0,2) and (0,1). Earlier builds
and their runs (sections 1 to 15) are kept in the record. The layout
picture is that of section 16.

RTL freeze: the RTL was frozen at commit c981203. Changes since then, each
with its reason: the register stage at the bank pins (e082ae9), for the
slice's worst path from the merger through the grant and address select to
the SRAM pins; the slice busy bits in STATUS[15:8] (5163087), for the unused
`stat_busy` port; each bank's own copy of the BIST mux select (bb2423f), for
the capture and mbist setup miss of one select driving six banks; and the
flush request registered at ingest (21c9f72), for the top's ingest ready path;
and, in the egress FIFO, a registered write enable for each entry and four
copies of the read selects and bank swap (685a84f), for the east strip's
setup misses after global route (`runs/closure_pass.rst`, section 11), and
the FIFO's next write position computed without the cycle's pops
(febd3d5), for the path from the FIFO words through the arbiter into the
enables (section 12); and the reset crossings, the BIST's hold on the banks
and the TAP's update edge (612366d), for the faults C1 to C6 of the design
review, section 5, each with a bench run that fails on the RTL before it,
together with ENABLE and SELECT registered on arrival at ingest, for the
ingest ready register's setup miss of section 13; and the reset of both
domains seen on the `rst_n` pin in the AHB registers, with the snapshot
clear held seven `hclk` cycles, and the BIST claim on the port reset
(79e7d5f), for the faults C8 and C9 of the design review, section 5, each
with a bench run that fails on the RTL before it; and the two synchronizers
that the snapshot clear held cleared on the reset of both domains alone,
their outputs masked through the clear (7922875), for the crossings check.
The first two were reviewed (design review, sections 3 and 4); those of
612366d and 79e7d5f answer the faults of its section 5, and 7922875 keeps
the values of 79e7d5f cycle for cycle; the others were run through the
top's bench, mutants and coverage, not reviewed.

Closed:

- specification, interface, integration notes with the BIST access procedure,
  and review table (`doc/`); review findings B1 to B4 of the bank access
  stage are closed (design review, section 4)
- queue model with the RTL's presorter steps and its six-cycle prefetch
  credit loop, within 1.2% of the bench (`make model`, specification,
  section 6)
- outline at 2:1: slice 141.264 x 146.88 um, die 646.272 x 324.0 um (1.995:1,
  209,392 um2)
- RTL of every unit at full size: eight slices with six `fakeram_256x64` each
- self-checking testbench: top 12 of 12 runs (19 tests), slice 4 of 4;
  mutants 28 of 30 at the slice (17 of 20 in control logic) and 27 of 30 at
  the top (18 of 20); throughput 3.268 tags per cycle, seal time 279 cycles,
  ordered keys 294
- reset crossings, BIST isolation and the TAP's update edge: faults C1 to C6
  of the design review, section 5, mended, each with a bench run that fails
  on the RTL before the mend; `scan_en` timed in shift at both levels (C7);
  register reads after a power-up (C8, with the limit of integration notes
  3.2: `rst_n` and `hresetn` both low across at least three `hclk` edges)
  and the link rise after a BIST (C9), each with a bench run that fails on
  the RTL before the mend
- SDC of both levels in the modes func, shift, capture and mbist
- slice, whole `signoff run --record` of section 14, repeated on the RTL and
  bench of 7922875 (section 16): SIGNOFF PASS in func,
  shift (with `scan_en` timed), capture and mbist at SS, TT and FF; setup
  +0.20 ps, hold +5.0 ps, clock pin slew 38.8 ps, static drop 0.36% (an
  estimate), power 55.2 mW
- own checks on the final netlists and databases (slice of section 14, top
  of section 16): scan shift through every chain (slice 8 of 1,443 or 1,444
  flops, top 12,887 to 12,896), netlist MBIST (5,308 cycles), four-state
  reset of the RTL and of both netlists, SLVT share (0.00%), utilization
  (54.93% at 1.99:1, channels within 12 um) and stitching wirelength (slice
  3.87%, top 3.99%) pass
- the slice's repair round on the routed database is the flow's stage ahead
  of the final one, and routes the whole slice again on its guides
- scan: eight chains in each slice and eight top chains with lockup latches;
  chain files generated from each level's netlist (`make scan-chains`)
- top of section 16, whole sign-off run: drc, lvs, macros, grid, power, ir
  (VDD 1.64%, VSS 1.52%), equiv, rtl, gatesim, bench, coverage, mutants and
  the 18 crossings pass, among others; setup passes in every mode (+4.2 ps
  at SS, shift +227.5 ps), and every clock pin slew passes
- hand-off views by `make handoff`; `make signoff` runs every level and own
  check and fails at the end naming the parts that failed

Open:

- flat timing fails on the final netlists of section 16 (`make
  flat-timing`): setup -122.0 ps in func and -136.3 ps in capture at SS
  (ingest input and AHB snapshot registers), hold -61.4 ps at FF (709
  endpoints, slice (1,0)'s ingest fed from the top); the power compare was
  not run on the netlists of sections 14 to 16
- top of section 16, whole sign-off run: SIGNOFF OPEN (25 checks pass). Hold
  -6.7 ps at FF, -5.7 ps at TT and -1.4 ps at SS at `egress_credit` into
  `u_egress.link_credit_q` (one endpoint, +46.1 ps of setup at SS); 17
  slew misses at SS (worst 509.4 ps, on wire buffers' nets of about 150 um
  across the slices and inverters' nets from the west strip); port skew
  48.0 ps against 45.45 in capture at FF (20 AHB registers behind the test
  clock mux); no record row
- routing on the top of section 16: 8 markers, net4572 on M6 at slice
  (0,2)'s east edge and a short of net421 (a tie cell to a slice input) at
  slice (0,1)'s east edge; drc and lvs pass on the GDS.
  `flow/top/mend_route.tcl` routes such nets again; both trials, outside
  the build, ended worse (28 markers on section 15's touchup database with
  M6 blocked in the gaps; 9 markers, 7 of them shorts, on section 16's
  released database), and it is not part of the flow
- four-state reset simulation of the RTL runs on Yosys's elaboration,
  because Icarus does not read three constructs of the RTL
  (`doc/test_checks.rst`); the netlist run reads the netlists directly
- CI took 1,403 s on the last landed run, against an aim of 20 minutes

## Targets and results

The targets and the measured results are listed below. Timing is at SS
(0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty. Figures resting
on the typical-only SRAM view, or on the slice views of its clock tree stage,
are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, uniform hashing | at least 3.0 tags per cycle | 3.268 | bench workload, e082ae9 |
| Seal time (bank time) | at most 320 cycles | 279 (uniform), 294 (ordered keys, one slice) | bench workload and keys, bb2423f |
| MBIST, all 48 macros, through the TAP | at most 30,000 core cycles | 5,313 (RTL); 5,308 (final netlists of both levels) | bench tap_mbist, 81e7fa7; `make mbist-gate`, section 16 |
| Slice placed WNS / TNS | within 5% of 909 ps (-45 ps) | -6.1 ps / -72 ps | `runs/slice_place.rst`, 76b62d8 |
| Slice after the clock tree, setup / hold | met | -141.6 ps (scan_out under the functional budget, flow only) / -25.7 ps at FF | `runs/slice_cts.rst`, 46d78ee |
| Top placed WNS / TNS | within 5% of 909 ps (-45 ps) | -233.2 ps / -8.45 ns | `runs/top_route.rst`, fd11674 |
| Top after the clock tree, setup / hold | met | -497.5 ps functional (egress FIFO write enables) / -126.2 ps | `runs/top_route.rst`, f279a6c, estimate |
| Slice global route overflow | none | 0 | `runs/outline_pass.rst`, 5163087 |
| Slice detailed route markers | none | 0 after six passes; routing, drc and lvs find nothing | `runs/outline_pass.rst`, 5163087 |
| Top global route overflow | none | 0 (fifty iterations, on the slice's tenth-run views) | `runs/closure_pass.rst`, section 5, b12b83e |
| Top detailed route violations | none | 8 markers in sign-off's routing check (M6 at slice (0,2)'s east edge, a short at slice (0,1)'s east edge); the drc deck finds none | `runs/closure_pass.rst`, section 16 |
| Stitching wirelength | at most 5% | 3.87% slice (section 14), 3.99% top (section 16), routed wire of the final databases | `make scan-wirelength`, section 16 |
| BIST against workload power | the greater one known | workload 451 mW, BIST 344 mW (placed netlists, estimate); not measured on the routed netlists of c981203 (tool error) | `doc/physical_checks.rst` |
| Slice cells | planned 24,000, limit 48,000 | 42,218 after synthesis (37,830 logic cells); routed cell area 8,912.7 um2 | `runs/eco_pass.rst`, eighth run |
| Top own cells | planned 15,000, limit 30,000 | 48,735 after routing (fill, taps and decap left out) | `runs/top_route.rst` |
| SLVT share | at most 32% of cells | 0% (both levels, routed) | `doc/physical_checks.rst` |
| Scan chains, slice | 8, lengths within 2% | 8 of 1,443 or 1,444 flops (0.07%); shift simulation passes on the final netlist | `runs/closure_pass.rst`, section 14; `doc/test_checks.rst` |
| Scan chains, top | 8, lengths within 2% | 12,887 to 12,896 flops (0.07%); shift simulation passes on the final netlists (26,432 cycles, no bit error) | `runs/closure_pass.rst`, section 16; `doc/test_checks.rst` |
| Outline | 2:1 (1.9 to 2.1), at most 212,000 um2, 54% | 646.272 x 324.0 um, 1.995:1, 209,392 um2; 54.1% of the core on the areas of c981203 | top floorplan stage, 5163087; specification, section 7.1 |
| Channels between slices | at most 12 um | 4.32 um vertical, 11.88 um between rows | top floorplan stage, 5163087 |
| Macro-free band in the slice | at least 30 um | 61.2 um | `make check-floorplan`, 5163087 |
| Slice routed setup / hold | met | +0.20 ps at SS / +5.0 ps at FF, every mode (`scan_en` timed in shift) | `runs/closure_pass.rst`, section 14 |
| Top routed setup / hold | met | +4.2 ps at SS in func, capture and mbist, shift +227.5 ps / -6.7 ps at FF (1 endpoint, egress_credit); port skew 48.0 ps (capture FF only) | `runs/closure_pass.rst`, section 16 |
| Slice slew | at most 320 ps | no pin over | `runs/eco_pass.rst`, seventh and eighth runs |
| Static IR drop | 0.6% slice, 1.8% top | slice 0.36% (section 14); top VDD 1.64%, VSS 1.52% (section 16); estimates | `runs/closure_pass.rst`, sections 14 and 16 |
| Sign-off in four modes | SIGNOFF PASS | slice: SIGNOFF PASS; top: whole run SIGNOFF OPEN, 25 pass; routing, slack, clocks, electrical and record open | `runs/closure_pass.rst`, section 16 |

## Build and test

The test command, which CI runs on a clean clone, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels and, beside it, the slice flow through global placement with its checks
(unconstrained endpoints, constraints that match nothing, macros, supplies),
`signoff run --early` on the placed slice and on the top's netlist, and the
floorplan and scan check on the slice after detailed placement. Other targets:

| Target | What it does |
|---|---|
| `make model` | reference model and queue model (outside CI) |
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | lock, design and bench checks at both levels |
| `make slice-place` | slice synthesis, floorplan, grid, global and detailed placement |
| `make slice-cts`, `slice-route`, `slice-final`, `slice-gds` | slice clock tree, global and detailed routing, final database, netlist, SPEF and GDS |
| `make slice-views` | slice LEF and one Liberty view per corner, each in a session of its own, from the routed slice |
| `make slice-views-cts` | the same views from the slice's clock tree stage, so that the top can start early |
| `make slice-eco`, `slice-touchup` | the repair round on the routed slice, which routes every net again, and a second round on its result, which routes only the changed nets; the second is the stage ahead of the final one |
| `make slice-handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the slice in `build/handoff/ses_slice` |
| `make top-place`, `top-cts`, `top-route`, `top-gds` | top stages with the slice views (`TOP_SLICE_VIEWS` picks them) |
| `make top-bumps` | regenerates the supply bumps of `signoff/ses_top_power.toml` |
| `make check-floorplan` | floorplan and scan targets on the placed slice |
| `make top-check-scan` | top chains from port to port, with slice order, lockups and balance |
| `make sim-checks` | scan shift, MBIST on the netlists, four-state reset run |
| `make check-physical` | flat timing, Vt mix, utilization and channels, scan wirelength, BIST against workload power |
| `make signoff` | every level to GDS, `signoff run` at each level, then the own checks |

Every stage saves a database under `build/` and is redone only when the content
of its inputs changes. `build/` may be a link to a cache folder.

### Hand-off views

`make handoff` writes the views of both levels for chip integration into
`build/handoff/ses_slice` and `build/handoff/ses_top`, and `make slice-handoff`
and `make top-handoff` write one level. The files are listed below, where
LEVEL stands for `ses_slice` or `ses_top`.

| File | Contents | ses_slice | ses_top |
|---|---|---|---|
| `LEVEL.gds` | layout | final GDS, SRAMs as empty cells (the kit's fakeram has no layout) | final GDS with the slice GDS merged |
| `LEVEL.lef` | abstract view | the view that the top reads | `write_abstract_lef` of the final database |
| `LEVEL.v` | netlist without taps, fill and decap | final stage | final stage |
| `LEVEL_SS.lib`, `_TT`, `_FF` | timing model with the arcs of every mode | the views that the top reads | `write_timing_model` with the slice views and extracted parasitics |
| `LEVEL_SS.spef`, `_TT`, `_FF` | parasitics | `extract_parasitics` with the kit's rules | as for the slice |
| `LEVEL_func.sdc`, `_shift`, `_capture`, `_mbist` | constraints of each mode, resolved | `write_sdc` on the final database | as for the slice |

Each SDC is the mode's SDC read on the final database with the SPEF of all
three corners and written out by `write_sdc`, so every value is resolved and
the file needs neither the project's Tcl nor the sign-off command. Its banner
gives the clock periods and, for each clock, the reference register from
which the port delays count and its latency at each corner. Every exception
is preceded by its reason, and the target stops on an exception whose reason
it does not know. The kit's extraction rules hold a single RC corner, so the
three SPEF files of a level are the same. Each corner's SPEF and timing model
come from an OpenROAD session of their own. Like the slice's views, the top's
timing models have no driving cell at the inputs.

The scripts have not yet run on final databases. They were run on the slice
after the clock tree and on a linked top netlist with random placement, both
with placement-estimated parasitics, and each written SDC gave the same worst
setup and hold slack and setup TNS as its source SDC in all four modes.

## Tools

The project needs the installed tools only: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (its `def2stream.py` merges the GDS), and
the sign-off command `signoff`, which is the project's sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ses_pkg.sv` holds `GROUP_SIZE` |
| `tb/` | self-checking top-level testbench; `tb/gate/` benches and cell models of the netlist checks |
| `model/` | reference model and queue model |
| `doc/` | specification, interface, design review |
| `constraints/` | SDC of each level in the modes func, shift, capture and mbist |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules; `flow/top/mend_route.tcl` is a trial stage outside the build (its header gives the two ways it was run, on section 15's touchup database of b3a076c and on section 16's released database of bad929a) |
| `signoff/` | sign-off configuration and the specification's limits |
| `designs/` | design files read by the sign-off command |
| `scripts/` | the project's own checks and generators |
| `checks/` | make rules of the own checks |
| `runs/` | table of runs and records of the runs that decided something |
