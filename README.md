# Lindsborg-SES: sort-and-seal exchange sender

The sort-and-seal exchange sender is the sending side of a query-offload NIC in
a distributed join. It takes row tags (a 32-bit key and a 32-bit row handle)
four per cycle, routes each tag by the CRC-32 of its key to one of 64
destinations, and sends each destination's tags as sorted runs of up to 128 tags
on a credit link, so that receivers only merge. It is built in ASAP7 at
1.1 GHz as eight hardened sort slices (`ses_slice`, six 256x64 SRAMs each)
around shared top logic (`ses_top`), with full scan, March C- MBIST and an
IEEE 1149.1 TAP.

![Placed slice](runs/ses_slice_place.png)

The placed slice, coloured by unit: presorter blue, merger red, run table
purple, queue and ingest green, seal monitor yellow, banks dark grey. The placed
top is in `runs/ses_top_place.png`.

## Status

The design is at its trial netlist: specification, model, RTL, testbench,
constraints in four modes, and both levels placed at full size. It is not
signed off. Each figure below names the commit of the run that made it.

Closed:

- specification, interface and review table (`doc/`), with the queue model's
  figures (`make model`)
- RTL of every unit at full size: eight slices with six `fakeram_256x64` each
  (48 macros), `GROUP_SIZE` = 8
- self-checking testbench: all eleven runs pass at the top, and the workload
  run at the slice; mutants run in CI
- SDC of both levels in the modes func, shift, capture and mbist; early
  sign-off gives SIGNOFF PARTIAL with no failing item at both levels
- slice placed with scan flops and clock gates within 5% of the period
  (WNS -6.1 ps at SS), floorplan and scan check passing
- top placed with the slice's views within 5% of the period (WNS -44.6 ps)

Open:

- mutants: 24 of 30 at the slice and 25 of 30 at the top over all modules,
  against 26 (`signoff/pending`); 16 of 20 in control logic at both levels
- the top's placed WNS of -44.6 ps is within the 45 ps (5%) target with no
  margin, and its global placement is wirelength-driven, because the
  timing-driven pass stops with RSZ-2008 on the placed slice's views
  (`runs/top_place.rst`)
- outline: 664.8 x 258.1 um (2.6:1), not the 2:1 of the requirements, because
  the slice is 152.9 um wide against the planned 123 um
- the slice is 40,928 placed cells against the planned 24,000 (limit 48,000)
- not yet built: top scan stitching, clock trees, routing, GDS, hand-off views,
  and every sign-off check after placement; `make signoff` does not exist yet
- CI took 64 minutes on a clean clone, most of it in mutants (about 7 minutes at the
  slice and 25 at the top) and the slice's timing-driven global placement
  (13 minutes), against an aim of 20

## Targets and results

The targets and the measured results are listed below. Timing is at SS
(0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty, before clock tree
synthesis, with estimated parasitics. Figures resting on the typical-only SRAM
view are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput, uniform hashing | at least 3.0 tags per cycle | 3.257 | bench workload, 773913f |
| Seal time (bank time) | at most 320 cycles | 280 | bench workload, 773913f |
| MBIST, all 48 macros, through the TAP | at most 30,000 core cycles | 5,313 | bench tap_mbist, 773913f |
| Slice placed WNS / TNS | within 5% of 909 ps (-45 ps) | -6.1 ps / -72 ps | `runs/slice_place.rst`, 76b62d8 |
| Top placed WNS / TNS | within 5% of 909 ps (-45 ps) | -44.6 ps / -0.35 ns | `runs/top_place.rst`, b0f7a1f |
| Slice cells | planned 24,000, limit 48,000 | 40,928 placed | `runs/slice_place.rst` |
| Top own cells | planned 15,000, limit 30,000 | 22,682 synthesized | `runs/top_place_first.rst` |
| SLVT share | at most 32% of cells | 0% (slice) | `runs/slice_place.rst` |
| Scan chains, slice | 8, lengths within 2% | 8 x 1,357 flops | `runs/slice_place.rst` |
| Outline | about 2:1 at 54% | 664.8 x 258.1 um, 2.6:1, 56.5% | `runs/top_place.rst` |
| Channels between slices | at most 12 um | 4.3 um vertical, 10.25 um between rows | `runs/top_place.rst` |
| Macro-free band in the slice | at least 30 um | 33.6 um | `runs/slice_place.rst` |
| Static IR drop | 0.6% slice, 1.8% top | not run | |
| Sign-off in four modes | SIGNOFF PASS | not run | |

## Build and test

The test command, which CI runs on a clean clone, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
slice flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, macros, supplies), `signoff run --early` on the
placed slice and on the top's netlist, and the floorplan and scan check on the
slice after detailed placement. Other targets:

| Target | What it does |
|---|---|
| `make model` | reference model and queue model (outside CI) |
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | lock, design and bench checks at both levels |
| `make slice-place` | slice synthesis, floorplan, grid, global and detailed placement |
| `make slice-views` | slice LEF and one Liberty view per corner |
| `make top-place` | top synthesis and placement with the slice views |
| `make check-floorplan` | floorplan and scan targets on the placed slice |

Every stage saves a database under `build/` and is redone only when the content
of its inputs changes. `build/` may be a link to a cache folder.

## Tools

The project needs the installed tools only: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Python 3, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ses_pkg.sv` holds `GROUP_SIZE` |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and queue model |
| `doc/` | specification, interface, design review |
| `constraints/` | SDC of each level in the modes func, shift, capture and mbist |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `signoff/` | sign-off configuration and the specification's limits |
| `designs/` | design files read by the sign-off command |
| `scripts/` | the project's own checks |
| `runs/` | table of runs and records of the runs that decided something |
