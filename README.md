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

The routed top, coloured by unit: ingest and router green, egress orange, the
eight slices dark grey, fill light grey. The routed slice is in
`runs/ses_slice_route.png` (presorter blue, merger red, run table purple, queue
and ingest green, seal monitor yellow, egress orange, banks dark grey).

## Status

Both levels have been taken from synthesis to GDS at full size. The slice
has had two whole sign-off runs, the last on the rebuild of commit 7327b82.
The top was rebuilt at the same commit and routed, and its sign-off ran in
three parts that together hold every check. The design is not signed off.
Each figure below names the run and commit that made it, and the open items
are listed under Open.

RTL freeze: the RTL was frozen at commit 46d78ee. Since then, the top's two
register arrays that were clock gated became enable registers
(`runs/top_route.rst`, section 2), and at commit 7327b82 each egress stream
got a reset register of its own, the FIFO write enables came from two
registers, and the core reset in test mode passes the synchronizer's first
stage (`runs/top_third_pass.rst`, section 1). Each change names the report
line that called for it. Later RTL changes need a reason from a report, a
review or a failing test.

Closed:

- specification, interface and review table (`doc/`), with the queue model's
  figures (`make model`)
- RTL of every unit at full size: eight slices with six `fakeram_256x64` each
  (48 macros), `GROUP_SIZE` = 8
- self-checking testbench: all runs pass at the top (16 of 16 items); mutants
  27 of 30 at the top and 26 of 30 at the slice (17 of 20 in control logic at
  both), and coverage of 99.2% of lines and 97.6% of branches at the top and
  99.8% and 99.2% at the slice; mutants and coverage run in CI
- SDC of both levels in the modes func, shift, capture and mbist
- scan: eight chains of 1,357 flops in each slice; eight top chains, each its
  top segment followed by the slices in the plan's order, with a lockup latch
  at every crossing between clock trees (`runs/top_cts.rst`)
- slice static drop 0.48% (VDD) and 0.44% (VSS) against 0.6%, with M5 straps
  every 2.7 um (`runs/slice_rebuild.rst`)
- own checks with a make target each, each seen to fail on a bad input: scan
  shift through every chain, MBIST on the netlists, four-state reset run in
  Icarus (`doc/test_checks.rst`), and the physical checks of
  `doc/physical_checks.rst`

Open:

- the top's fourth pass is being built (`runs/top_fourth_pass.rst`)
- the slice's second whole sign-off run (`runs/slice_rebuild.rst`) failed only
  on drop's pending row, which is now removed; it has open slack (setup
  -394.4 ps at SS in the merger, hold -109.4 ps at FF, feedthroughs -325.4 ps),
  clocks (port skew 97.2 ps against 45 ps, clock slew 511.8 ps at TT against
  60 ps), electrical (999 pins over 320 ps), routing (938), drc (125 markers),
  lvs (78 shorts) and rtl (three merged move registers of the presorter);
  each is in `signoff/pending` with its figure
- the slice's routing misses sit over the top-left corner of the east bank
  stack and in the band above it, where the bank channel's wires turn east;
  the 16 um channel moved them by about 8 um and did not remove them
- the slice's repair round after routing (`make slice-eco`) now extracts in a
  session of its own, which cured the router's 620,389 markers; whether its
  routing converges is not yet shown (`runs/slice_eco.rst`)
- the slice's hold repair needs 7,123 delay cells, and the slice is 51,577
  cells after routing, against the planned 24,000 and the limit of 48,000
- the top's clock tree spreads its own registers over about 330 ps (the west
  strip latest), and hold repair needed 8,779 delay cells
  (`runs/top_third_pass.rst`, section 3)
- the slice port `stat_busy` is not used at the top, so its logic serves
  nothing (mutant report); the port is to be removed or connected
- outline: 692.9 x 296.5 um (2.34:1); two rows of slices 152.9 um wide fix the
  width, so about 2:1 cannot be met with this slice
- four-state reset simulation runs on Yosys's elaboration of the RTL, because
  Icarus does not read three constructs of the RTL (`doc/test_checks.rst`)
- CI took 35 minutes on a clean clone at commit 61fe8ae, against an aim of
  20 minutes; the two benches now run side by side

## Targets and results

The targets and the measured results are listed below. Timing is at SS
(0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty. Figures resting
on the typical-only SRAM view, or on the slice views of its clock tree stage,
are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, uniform hashing | at least 3.0 tags per cycle | 3.257 | bench workload, fd11674 |
| Seal time (bank time) | at most 320 cycles | 280 | bench workload, fd11674 |
| MBIST, all 48 macros, through the TAP | at most 30,000 core cycles | 5,313 (RTL); 5,308 (routed netlists of both levels) | bench tap_mbist, fd11674; `make mbist-gate`, 6d03991 |
| Slice placed WNS / TNS | within 5% of 909 ps (-45 ps) | -6.1 ps / -72 ps | `runs/slice_place.rst`, 76b62d8 |
| Slice after the clock tree, setup / hold | met | -141.6 ps (scan_out under the functional budget, flow only) / -25.7 ps at FF | `runs/slice_cts.rst`, 46d78ee |
| Top placed WNS / TNS | within 5% of 909 ps (-45 ps) | -233.2 ps / -8.45 ns | `runs/top_route.rst`, fd11674 |
| Top after the clock tree, setup / hold | met | -497.5 ps functional (egress FIFO write enables) / -126.2 ps | `runs/top_route.rst`, f279a6c, estimate |
| Slice global route overflow | none | 1,739 | `runs/slice_route.rst`, be0b2b5 |
| Slice detailed route markers | none | 694 after five passes; 668 rule violations in sign-off | `runs/slice_route.rst`, d8c953d; `runs/slice_signoff.rst` |
| Top global route overflow | none | 13,444 (first pass 58,243) | `runs/top_route.rst`, f279a6c |
| Top detailed route violations | none | 7,336 after nine passes | `runs/top_route.rst`, f279a6c |
| Stitching wirelength | at most 5% | 2.88% slice, 3.36% top (routed wire) | `doc/physical_checks.rst` |
| BIST against workload power | the greater one known | workload 451 mW, BIST 344 mW (placed netlists, estimate); the run on the routed netlists had not finished | `doc/physical_checks.rst` |
| Slice cells | planned 24,000, limit 48,000 | 51,279 after the clock tree | `runs/slice_cts.rst` |
| Top own cells | planned 15,000, limit 30,000 | 48,735 after routing (fill, taps and decap left out) | `runs/top_route.rst` |
| SLVT share | at most 32% of cells | 0% (both levels, routed) | `doc/physical_checks.rst` |
| Scan chains, slice | 8, lengths within 2% | 8 x 1,357 flops; shift simulation passes on the routed netlist | `runs/slice_place.rst`, `doc/test_checks.rst` |
| Scan chains, top | 8, lengths within 2% | 12,152 to 12,154 flops (0.016%); shift simulation passes on the routed netlists (24,948 cycles, no bit error) | `runs/top_cts.rst`, `doc/test_checks.rst` |
| Outline | about 2:1 at 54% | 685.2 x 296.5 um, 2.3:1, 55.47% of the core | `runs/top_route.rst` |
| Channels between slices | at most 12 um | 4.3 um vertical, 10.25 um between rows | `runs/top_place.rst` |
| Macro-free band in the slice | at least 30 um | 33.6 um | `runs/slice_place.rst` |
| Slice routed setup / hold | met | -420.9 ps at SS / -112.6 ps at FF, sign-off's extraction | `runs/slice_signoff.rst`, b67d273 |
| Slice slew | at most 320 ps | 924 pins over, worst 900 ps | `runs/slice_signoff.rst`, b67d273 |
| Static IR drop | 0.6% slice, 1.8% top | slice 1.47% (VSS), 1.43% (VDD); top not finished | `runs/slice_signoff.rst`, `runs/top_route.rst` |
| Sign-off in four modes | SIGNOFF PASS | slice: SIGNOFF FAIL, 19 checks pass, 8 fail, 2 open; top: function and logic checks pass but structure (now listed), lvs 42 shorts, levels, goals and record; slack fails (func setup -643.5 ps at SS, hold -247.8 ps at FF), electrical fails (1,613 pins over); clocks, sdc, constrained, exceptions, routing, drc, power and drop had not finished | `runs/slice_signoff.rst`, `runs/top_route.rst` |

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
| `make slice-eco` | one repair round on the routed slice, a trial outside the chain |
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
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `signoff/` | sign-off configuration and the specification's limits |
| `designs/` | design files read by the sign-off command |
| `scripts/` | the project's own checks and generators |
| `checks/` | make rules of the own checks |
| `runs/` | table of runs and records of the runs that decided something |
