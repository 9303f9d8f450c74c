# Encaustic-TRE

Encaustic-TRE is a TCP segment reassembly engine for one 200G port of an
inspection processor, implemented in ASAP7 at 1.0625 GHz. It takes the
out-of-order flows that the flow classifier marks, puts their payload back
in sequence order in 2 KB windows, and hands it to the pattern-match engine
on a 256-bit egress stream. Bytes beyond a window leave on a spill stream.
The engine is built as three hardened levels: one aligner partition, four
copies of one lane partition, and the top with its ring node.

![The routed top of run route-top-2, M4 to M7 with the partitions inside, drawn from its GDS by the earlier version of scripts/layout_picture.py (runs/runs.rst)](runs/tre_top_layout.png)

## Targets and results

Function figures are from `make sim` and the sign-off function checks on
the RTL of 0aa0c81, the commit or run named in each row. Layout figures
name their run in `runs/runs.rst`. The aligner and the lane are signed off
on the current RTL and bench, and were rebuilt from an empty build folder
on commit 8b10513 with the same results. The top is routed to GDS on that
lane (route-top-6) and misses setup and slew in its final report. The
memories have typical views only, so every timing and power figure that
rests on them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | aligner +37.9 ps, signed off (dd229c2); lane +2.9 ps, signed off (e8c4337, route-lane-9); top -38.9 ps in the final report (8b10513, route-top-6), -17.5 ps in sign-off on route-top-3; flat -100.8 ps into lanes 2 and 3 (route-top-3) | `runs/signoff.rst`, `runs/top_closure.rst` |
| Hold at FF, 8 ps uncertainty | met | aligner +2.2 ps, signed off (dd229c2); lane +3.5 ps, signed off (e8c4337, route-lane-9); top +8.9 ps at FF in the final report (route-top-6), met in every mode and corner in sign-off (route-top-3), flat +2.4 ps at FF in both modes (route-top-3) | `runs/signoff.rst`, `runs/top_closure.rst` |
| Throughput | 272 Gb/s | 272.05 Gb/s | bench `test=workload` |
| Lane latency, in-order full beat | at most 8 cycles | 8 (offered in cycle 6) | lane unit bench |
| Ingress to egress latency, idle engine | at most 20 cycles | 20 | bench `test=latency` |
| Utilization on the routed database | lane 50%, aligner 53% | aligner 52.80% (dd229c2); lane 49.10% (route-lane-9) | sign-off `placement`, `make own-checks` |
| Top channels | at most 12 um | 11.87 to 11.90 um | `make own-checks-top` on the routed top (route-top-1) |
| Routing layers | partitions M1-M6, top M1-M7 | set in the flow | |
| SLVT share | at most 25% of cells | aligner 0.42% (dd229c2), lane 1.00% (route-lane-9), top 0.63% (route-top-1), routed | `make own-checks` |
| Spares | at least 3% of cell area, a group within 25 um | aligner 3.51%, farthest cell 19.7 um (dd229c2); lane 3.53%, 20.1 um (route-lane-9); top 4.75%, 19.9 um (route-top-1), routed | `make own-checks` |
| Static IR drop | 3% per rail (1.5% a level) | aligner 0.82% (5.72 mV, dd229c2); lane 0.84% (5.87 mV, route-lane-9); top 1.41% (9.89 mV, route-top-6), 1.29% on route-top-3 and 39.8% on route-top-2 | sign-off `ir` |
| Power | | aligner 31.27 mW, lane 37.44 mW on the workload (dd229c2, route-lane-9) | sign-off `power` |
| Mutants | 26 of 30, 14 of 20 in control | lane 30 of 30, 20 of 20, and aligner 30 of 30, 20 of 20 (sign-off runs lane-rec and aligner-rec, bench of 3564fe6); top 28 of 30, 17 of 20 (CI on 26ae5b1; the five survivors are shown unobservable at the ports in `doc/verification.rst`) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.52% lines, 99.27% branches (6920594) | sign-off `coverage` |
| Cells at synthesis | lane 22,000, aligner 18,000, top 12,000 (estimates) | lane 44,787 (route-lane-9), aligner 16,502, top 18,787 (before bbaaac6) | `runs/synthesis.rst`, `runs/signoff.rst` |

## Status

The design is not signed off. Two of its three levels pass the sign-off
command in full (`runs/signoff.rst`), and both passed again with
`--record` on the bench of 3564fe6 (runs lane-rec and aligner-rec):

- the aligner built with the scripts of commit dd229c2, and again from an
  empty build folder with those of 275f010: +37.9 ps of setup at SS,
  +2.2 ps of hold at FF, 0.82% static IR drop, 31.27 mW;
- the lane on the RTL of 0aa0c81 (review case R5), built from an empty
  build folder with the scripts of e8c4337 (route-lane-9): +2.9 ps of
  setup at SS, +3.5 ps of hold at FF, clock slew 47.5 ps at TT and port
  skew 29.1 ps, 0.84% static IR drop, 37.44 mW. Its own checks and scan
  shift pass.

The top of route-top-3 (9f40d3b) is routed to GDS with its ECO stage on,
on the lane as it was before 0aa0c81 (clean-lane). Its sign-off run for slack, electrical, clocks and
IR (`runs/top_closure.rst`) passes hold in every mode and corner, static
IR drop (1.29%, 39.8% on route-top-2) and clock slew (54.5 ps, 212.3 ps
on route-top-2). It misses setup by 17.5 ps (``spl_ready``) and 85.5 ps
(the scan output of lane 2 in mode `func`), 37 pins over the slew limit
and the port skew, 109.5 ps against 47.05 ps. Flat timing reads -100.8 ps
of setup at SS from the lanes' port registers into lanes 2 and 3.

This pass:

- The build folder was lost with its machine, and every level was built
  again from an empty folder on commit 8b10513. The lane and the aligner
  repeated route-lane-9 and clean-aligner exactly and passed the sign-off
  command again (runs lane-rebuild and aligner-rebuild, SIGNOFF PASS).
  Revision B's lane repeated eco-revb-lane-3 (eco-revb-lane-4).
- Route-top-6, the top on that lane at 10 threads, repeated route-top-5
  and went on to GDS with no router marker. Its final report reads
  -38.9 ps of setup at SS, +8.9 ps of hold at FF and 18 pins over the slew
  limit. Its sign-off run for slack, electrical, clocks and IR (top6-part)
  passes IR (1.41%) and, for the first time, the port skew (31.2 ps
  against 47.05 ps), and misses setup, slew and the clock slew on three
  of the steer's registers (133.3 ps at TT against 60 ps). Most failing paths start at `spill_fire_reg`, among them the
  spill beat counter, whose incrementer takes the flag as its carry-in
  (`runs/top_closure.rst`).
- `make signoff` now runs the top at 10 threads, the count of the
  recorded top runs.

Earlier passes brought the port register trees, the removal of the
broadcast region, the bench steps that catch every visible mutant of the
partitions, revision B's lane on route-lane-9 (eco-revb-lane-3, 6 gates,
23 M1 shapes changed), the review cases R4 to R6 with the lane change for
R5 (0aa0c81), and the steer's one-hot read (bbaaac6). Their records are in
`runs/`.

Open:

- The top misses setup by 38.9 ps, the slew limit on 18 pins and the
  clock slew on 3 pins (route-top-6). The fixes that its reports justify are listed in
  `runs/top_closure.rst` and have not been run. The beat counters need an
  RTL change after freeze.
- The revision B ECO of the top stops on route-top-6: in its netlist the
  root of `drain_ready_1` has the positive polarity, and the script maps
  only the low one. Revision B of the top is therefore only made on a
  sample of route-top-2 (eco-revb-top-1).
- Revision B's spare-cell change adds V1 vias whose pads change M1, which
  sign-off's frozen check and the XOR fail. Keeping M1 needs every spare
  pin brought to M2 in revision A (`runs/revision_b.rst`).
- The layout picture script, which now draws partitions, memories and
  channels from the final DEF, ran on the lane and the aligner. On
  route-top-6 the DEF reader leaves the partitions' cells empty and the
  script stops, so the picture above is still route-top-2's.
- Flat timing on route-top-6 misses in mode `func` (-162.4 ps of setup
  at SS, -2.9 ps of hold at FF), and `make signoff` has not run end to end
  in one go.

RTL freeze: the RTL in `rtl/` was frozen at commit 97d5c25. Since then
the steer changed for the setup report of route-top-2 (bbaaac6) and the
lane for review case R5 (0aa0c81). A later change needs a reason from a
report, a review or a failing test, named in its commit and in `runs/`.

Items that a full sign-off run fails stand in `signoff/pending`, a row
each, per level.

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | The test command: what CI runs on every landing (see below) |
| `make sim` | The top-level testbench, all 14 runs, with Verilator |
| `make unit` | The unit benches of the lane, the aligner and the top's units |
| `make model` | The Murphi models and the reference-model tests (outside CI) |
| `make reset-sim` | Four-state reset simulation in Icarus of the top's RTL |
| `make kept-nets` | Checks that the revision B nets survive the lane's synthesis |
| `make revb-tree` | Copies `rtl/`, `tb/` and `constraints/` to `build/revb/tree` and applies the revision B patches in `eco/`, failing on any offset, fuzz or reject |
| `make sim-revb` | The top-level testbench, its 14 runs and revision B's three, on revision B |
| `make xor-selftest`, `revb-xor` | The frozen-layer XOR of two GDS (every layer through V0 and M1), its self-test on a GDS with one cell moved, and its run on each level's revisions |
| `make gate-count-selftest`, `revb-gate-count` | The count of gates that the revision B change uses, held to 30, with its self-test |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of every level for chip integration, into `build/handoff/` |
| `make ir-map-top` (`-lane`, `-aligner`) | Draws the static IR drop of each rail from a sign-off run (`IR_DIR`) into `runs/` |
| `make revb-synth` | Synthesis of the lane and the top of both revisions, with their cell counts |
| `make revb-lane-eco`, `revb-top-eco` | Revision B as a metal-only ECO of the frozen `build/tre_<level>/6_final.odb` into `build/revb/<level>/`, with the proof of every register that the rewired nets reach |
| `make revb-equiv-selftest` | The ECO's proof on a copy of each rewired netlist with one spare input tied low, where it must fail |
| `make lane-place`, `aligner-place`, `top-place` | The flow of one level through placement |
| `make lane-cts`, `-groute`, `-route`, `-eco`, `-final` | Later stages, likewise for `aligner-` and `top-` |
| `make lane-abstract`, `aligner-abstract` | LEF and one timing view a corner, from the final database unless `ABSTRACT_STAGE` names another stage |
| `make scan-shift` | Flushes every scan chain of the levels' databases (`SCAN_STAGE`, final by default) in shift mode |
| `make own-checks`, `own-checks-selftest` | Utilization, channels, SLVT share and spares on each level (`STAGE`, final by default), and the checks' self-test |
| `make flat-timing` | Every level's netlist and parasitics in one sta session a corner and mode |
| `make top-groute-trial` (`lane-`, `aligner-`) | A two-iteration global route of the tree stage with its overflow kept, for judging congestion |
| `make congestion-map-lane` (`-aligner`, `-top`) | Draws a level's global-route congestion into `runs/` (`CONGESTION_STAGE=5_1_trial` for the trial) |
| `make layout-picture-top` (`-lane`, `-aligner`) | Draws a level's partitions, memories, own cells and signal routing from its final DEF into `runs/` with `scripts/layout_picture.py` (needs `PYTHON_EXE`, the Python with the klayout module) |
| `make signoff` | Every level from RTL to GDS, then the sign-off command on each level and our own checks; takes hours, outside CI |

CI runs `signoff run signoff/tre_top.toml --only lock,design,bench,coverage,mutants`,
the reference-model tests, `make sim`, the unit benches, the four-state reset
simulation, the lane flow through global placement with its constraint and
floorplan checks, the kept-net check, and `signoff run --early` on every
level. A clean clone of commit 8b10513 passed it in 9 minutes on this
machine with an empty home folder, beside a lane and an aligner build.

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
