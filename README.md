# Encaustic-TRE

Encaustic-TRE is a TCP segment reassembly engine for one 200G port of an
inspection processor, implemented in ASAP7 at 1.0625 GHz. It takes the
out-of-order flows that the flow classifier marks, puts their payload back
in sequence order in 2 KB windows, and hands it to the pattern-match engine
on a 256-bit egress stream. Bytes beyond a window leave on a spill stream.
The engine is built as three hardened levels: one aligner partition, four
copies of one lane partition, and the top with its ring node.

![Trial global route of the top, run trial-top-12 (runs/runs.rst)](runs/tre_top_congestion.png)

## Targets and results

Function figures are from `make sim` and the sign-off function checks at
commit 97d5c25. Layout figures name their run in `runs/runs.rst`. The
aligner is signed off; the lane reached GDS with routing violations; the
top is read after its clock tree. The memories have typical views only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | aligner +37.9 ps, signed off (dd229c2); lane -3.9 ps on 3 endpoints (4cb3797); top +5.1 ps after its tree on the partitions' final abstracts (0a08b65) | `runs/signoff.rst`, `runs/routing.rst` |
| Hold at FF, 8 ps uncertainty | met | aligner +2.2 ps, signed off (dd229c2); lane -7.0 ps on 35 endpoints (4cb3797); top +4.7 ps after its tree (0a08b65) | `runs/routing.rst` |
| Throughput | 272 Gb/s | 272.05 Gb/s | bench `test=workload` |
| Lane latency, in-order full beat | at most 8 cycles | 8 (offered in cycle 6) | lane unit bench |
| Ingress to egress latency, idle engine | at most 20 cycles | 20 | bench `test=latency` |
| Utilization on the routed database | lane 50%, aligner 53% | aligner 52.80% (dd229c2); lane 49.47% (4cb3797) | sign-off `placement`, `make own-checks` |
| Top channels | at most 12 um | 11.88 um | `make own-checks-top` on the placed top |
| Routing layers | partitions M1-M6, top M1-M7 | set in the flow | |
| SLVT share | at most 25% of cells | aligner 0.42% (dd229c2), lane 1.57% (4cb3797), routed | `make own-checks` |
| Spares | at least 3% of cell area, a group within 25 um | aligner 3.51%, farthest cell 19.7 um (dd229c2); lane 3.89%, 20.0 um (4cb3797), routed | `make own-checks` |
| Static IR drop | 3% per rail (1.5% a level) | aligner 0.82% (5.72 mV, dd229c2); lane 1.08% (7.59 mV, 4cb3797) | sign-off `ir` |
| Power | | aligner 31.27 mW, lane 37.48 mW on the workload (dd229c2, 4cb3797) | sign-off `power` |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30, 17 of 20 (97d5c25); aligner 29 of 30, 19 of 20 (dd229c2); lane 27 of 30, 17 of 20 (4cb3797) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.51% lines, 99.27% branches | sign-off `coverage` |
| Cells at synthesis | lane 22,000, aligner 18,000, top 12,000 (estimates) | 44,757, 16,502, 18,787 | `runs/synthesis.rst` |

## Status

The design is not signed off. The aligner built with the scripts of
commit dd229c2 passes the sign-off command in full (SIGNOFF PASS, 28
checks, `runs/signoff.rst`), with +37.9 ps of setup slack at SS, +2.2 ps
of hold at FF after four ECO hold buffers, no routing or DRC violation,
31.27 mW and 0.82% static IR drop. The lane built with the scripts of
commit 4cb3797 is routed with no violation and has had its first full
sign-off run (`runs/signoff.rst`): it misses setup by 3.9 ps at SS on 3
endpoints, hold by 7.0 ps at FF on 35, clock slew (190.8 ps against
60 ps on 15 pins) and port skew (49.9 ps against 47.05 ps on one
register). With its bitmap register files moved into the memory row
(f90eb40), the lane reached its final database at
+2.2 ps setup and -3.3 ps hold, not yet judged by a sign-off run
(`runs/routing.rst`). The top has been through its clock tree on the partitions'
final abstracts (+5.1 ps setup, +4.7 ps hold) and a trial global route.
The RTL passes all 12 runs of the top-level testbench, the unit benches,
the mutant and coverage bars, and the three cases of the second plan
review.

This pass:

- The lane's memory row stands on its north edge, its cells are placed
  at a density of 0.50, and its clock routes from M5, where the tree
  builder estimates it. Its clock no longer detours round the row and
  its detailed route ended clean in eight passes (c58b0ee,
  `runs/routing.rst`).
- The ECO stage's detailed route runs in sessions of its own and starts
  again when a pin loses its access point, with that pin's net drawn
  again (dd229c2); its setup repair sizes cells and swaps thresholds only
  (4cb3797).
- Clock nets are built without the double-spacing rule, and the top's
  blocks hang on the root of its register tree (`runs/clock_tree.rst`).
- The top delays its spill port's clock gate by two buffers (0a08b65),
  whose enable from `spl_ready` was its one failing endpoint after the
  tree at c6b1907 (-48.6 ps); on the partitions' final abstracts its
  tree stage meets setup.

Open:

- The lane: hold at FF (35 endpoints, the worst from `csr_wdata[14]`)
  moved from +2.0 ps on the ECO stage's estimate to -7.0 ps once its
  hold buffers were routed, and a few clock nets of the drain queue's
  gated entries span 78 x 70 um (190.8 ps of slew).
- Finding B1: on the partitions' final abstracts the top's trial global
  route ends at 99,513 overflow; steer regions made it worse. The top
  has no routed database.
- Flat timing and the scan shift of the top's routed netlists have not
  run. RTL freeze is not declared, because the top's routed timing has
  not been read.
- Revision B and the frozen-layer XOR.

Items that a full sign-off run fails stand in `signoff/pending`, a row
each, per level.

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
| `make top-groute-trial` (`lane-`, `aligner-`) | A two-iteration global route of the tree stage with its overflow kept, for judging congestion |
| `make congestion-map-lane` (`-aligner`, `-top`) | Draws a level's global-route congestion into `runs/` (`CONGESTION_STAGE=5_1_trial` for the trial) |
| `make signoff` | Every level from RTL to GDS, then the sign-off command on each level and our own checks; takes hours, outside CI |

CI runs `signoff run signoff/tre_top.toml --only lock,design,bench,coverage,mutants`,
the reference-model tests, the unit benches, the four-state reset
simulation, the lane flow through global placement with its constraint and
floorplan checks, the kept-net check, and `signoff run --early` on every
level. A clean clone of commit 7407dab passed it in 23 minutes on this
machine with an empty home folder, with three make jobs and sign-off and
flow runs beside it.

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
| `scripts/` | Own checks: floorplan, layout, flat timing, scan shift, kept nets; congestion map, overflow by region, nets grouped by their pins |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `model/` | Python reference model and Murphi models |
| `doc/` | Plan, interface specification, integration notes, design review, verification, models |
| `runs/` | Run table, run records and layout pictures |
