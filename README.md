# Encaustic-TRE

Encaustic-TRE is a TCP segment reassembly engine for one 200G port of an
inspection processor, implemented in ASAP7 at 1.0625 GHz. It takes the
out-of-order flows that the flow classifier marks, puts their payload back
in sequence order in 2 KB windows, and hands it to the pattern-match engine
on a 256-bit egress stream. Bytes beyond a window leave on a spill stream.
The engine is built as three hardened levels: one aligner partition, four
copies of one lane partition, and the top with its ring node.

![Global-route congestion of the lane, commit 3dd80ad](runs/tre_lane_congestion.png)

## Targets and results

Function figures are from `make sim` and the sign-off function checks at
commit 6b4a97d. Layout figures name their run in `runs/runs.rst`. No level
has a routed and extracted database from the current scripts yet, so
timing is read at the clock tree or global route stage on estimated
wires. The memories have typical views only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | lane +5.7 ps after its tree, -12.2 ps at global route (3dd80ad); aligner +27.1 ps after its tree, +5.8 ps at global route (e665335); top not closed (-211.0 ps after its tree in a trial) | `runs/clock_tree.rst`, `runs/routing.rst` |
| Hold at FF, 8 ps uncertainty | met | lane -59.4 ps at global route (gated registers late at FF, 3dd80ad), aligner +0.8 ps (e665335) | `runs/routing.rst` |
| Throughput | 272 Gb/s | 272.05 Gb/s | bench `test=workload` |
| Lane latency, in-order full beat | at most 8 cycles | 8 (offered in cycle 6) | lane unit bench |
| Ingress to egress latency, idle engine | at most 20 cycles | 18 | bench `test=latency` |
| Utilization on the routed database | lane 50%, aligner 53% | after the tree: lane 49.1% (3dd80ad), aligner 54.0% on the old core (915576d) | `make own-checks` |
| Top channels | at most 12 um | 11.88 um | `make own-checks-top` on the placed top |
| Routing layers | partitions M1-M6, top M1-M7 | set in the flow | |
| SLVT share | at most 25% of cells | lane 0.8%, aligner 1.4% after the tree | `make own-checks` |
| Spares | at least 3% of cell area, a group within 25 um | lane 3.5%, farthest cell 20.7 um after the tree | `make own-checks` |
| Static IR drop | 3% per rail (1.5% a level) | not run | |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.50% lines, 99.25% branches | sign-off `coverage` |
| Cells at synthesis | lane 22,000, aligner 18,000, top 12,000 (estimates) | 44,757, 16,502, 18,787 | `runs/synthesis.rst` |

## Status

The design is not signed off, and no level has passed the sign-off
command in full. The RTL passes all 12 runs of the top-level testbench,
the unit benches, the mutant and coverage bars, and the three cases of the
second plan review (`doc/design_review.rst`).

This pass took every level through its clock tree and global routing with
steps of our own after the tree: gated branches balanced against the
ungated registers, scan chains ordered again by clock leaf, memories and
hardened blocks hung on the register tree, and an ECO stage on the routed
database. The lane's wide-fanout flops were copied by role, which took the
lane's tree stage from -76.9 ps to +5.7 ps.

Open:

- Detailed routing, GDS and the full sign-off run of each level. The
  first detailed routes showed the cells packed too densely (lane 23,352
  violations after the first pass, aligner 531 in its fourth). Placed again,
  the aligner routes faster (829 after two passes, still running at
  landing), while the lane spread at 0.45 lost too much to wire, so its
  next placement must spread it by region (`runs/routing.rst`).
- The top was placed on the partitions' global-route abstracts. Its
  balance against the blocks' clock latency still leaves the blocks'
  registers 60 to 160 ps after the top's, and its global route had not
  removed its overflow after an hour, so finding B1 is not yet judged.
- Flat timing, IR drop, the scan shift of the routed netlists and our own
  checks on routed databases have not run. The scripts exist and their
  self-tests pass (`make own-checks-selftest`).
- RTL freeze is not declared, because the top's routed timing has not been
  read yet.
- Revision B and the frozen-layer XOR.

Items that a full sign-off run would fail stand in `signoff/pending`.

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | The test command: what CI runs on every landing (see below) |
| `make sim` | The top-level testbench, all 12 runs, with Verilator |
| `make unit` | The unit benches of the lane, the aligner and the top's units |
| `make model` | The Murphi models and the reference-model tests (outside CI) |
| `make reset-sim` | Four-state reset simulation in Icarus of the top's RTL |
| `make kept-nets` | Checks that the revision B nets survive the lane's synthesis |
| `make lane-place`, `aligner-place`, `top-place` | The flow of one level through placement |
| `make lane-cts`, `-groute`, `-route`, `-eco`, `-final` | Later stages, likewise for `aligner-` and `top-` |
| `make lane-abstract`, `aligner-abstract` | LEF and one timing view a corner, from the final database unless `ABSTRACT_STAGE` names another stage |
| `make scan-shift` | Flushes every scan chain of the levels' databases (`SCAN_STAGE`, final by default) in shift mode |
| `make own-checks`, `own-checks-selftest` | Utilization, channels, SLVT share and spares on each level (`STAGE`, final by default), and the checks' self-test |
| `make flat-timing` | Every level's netlist and parasitics in one sta session a corner and mode |
| `make congestion-map-lane` (`-aligner`, `-top`) | Draws a level's global-route congestion into `runs/` |
| `make signoff` | Every level from RTL to GDS, then the sign-off command on each level and our own checks; takes hours, outside CI |

CI runs `signoff run signoff/tre_top.toml --only lock,design,bench,coverage,mutants`,
the reference-model tests, the unit benches, the four-state reset
simulation, the lane flow through global placement with its constraint and
floorplan checks, the kept-net check, and `signoff run --early` on every
level. A clean clone of commit 67c8a49 passed it in 19.5 minutes on this
machine with an empty home folder, with three make jobs and flow runs
beside it.

Tools the project needs, all used where they are installed:

- `signoff`, the machine's sign-off command, which judges every level
  (configurations in `signoff/`)
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus
  Verilog, KLayout
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, read at run
  time
- rumur (Debian package) for `make model`, and Python 3.11 with pytest

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: wrappers in `rtl/`, partitions in `rtl/lane/`, `rtl/aligner/`, top in `rtl/top/`, SRAM models in `rtl/macros/` |
| `tb/` | Top-level testbench; unit benches in `tb/unit/` |
| `constraints/` | SDC of every level, both modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and per-level settings |
| `scripts/` | Own checks: floorplan, layout, flat timing, scan shift, kept nets, congestion map |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `model/` | Python reference model and Murphi models |
| `doc/` | Plan, interface specification, integration notes, design review, verification, models |
| `runs/` | Run table, run records and layout pictures |
