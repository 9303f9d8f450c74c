# Encaustic-TRE

Encaustic-TRE is a TCP segment reassembly engine for one 200G port of an
inspection processor, implemented in ASAP7 at 1.0625 GHz. It takes the
out-of-order flows that the flow classifier marks, puts their payload back
in sequence order in 2 KB windows, and hands it to the pattern-match engine
on a 256-bit egress stream. Bytes beyond a window leave on a spill stream.
The engine is built as three hardened levels: one aligner partition, four
copies of one lane partition, and the top with its ring node.

![The routed top of run route-top-8: the four lanes and the aligner in blue with their memories in red, the top's own cells in yellow in the channels and the south-east region, and its signal routing in grey, drawn from its final DEF by scripts/layout_picture.py (runs/runs.rst)](runs/tre_top_layout.png)

## Targets and results

Function figures are from `make sim` and the sign-off function checks on
the RTL of 0aa0c81 and, for the top, 552dad0, the commit or run named in
each row. Layout figures name their run in `runs/runs.rst`. The aligner
and the lane pass `signoff run --release`, rebuilt from an empty build
folder on a new machine (commit 0b9c096, runs lane-release and
aligner-release, as on 552dad0 before). The top is routed to GDS on them
(route-top-9, then the late ECO round of late-top-10) and passes sign-off's
slack, electrical, clocks and IR checks (run top10-late); its other checks,
DRC and LVS among them, have not run on it. Flat timing misses setup into
lane 0 by the figure below, and the partitions' timing views, through
which sign-off times the top, are optimistic on every input constraint
(`make view-check`). The memories have typical views
only, so every timing and power figure that rests on them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | aligner +37.9 ps, lane +2.9 ps, both signed off with `--release` (0b9c096 and 552dad0); top +0.3 ps in its final report, met in sign-off (late-top-10, run top10-late); flat -34.7 ps in `func` from a top register into lane 0, a path that the lane's view passes, since the views leave the derates out of their input constraints | `runs/signoff.rst`, `runs/top_closure.rst` |
| Hold at FF, 8 ps uncertainty | met | aligner +2.2 ps, lane +3.5 ps, signed off (0b9c096 and 552dad0); top +0.8 ps in its final report, met in every mode and corner in sign-off; flat +0.5 ps at FF in `func`, met in `shift` (late-top-10) | `runs/signoff.rst`, `runs/top_closure.rst` |
| Throughput | 272 Gb/s | 272.05 Gb/s | bench `test=workload` |
| Lane latency, in-order full beat | at most 8 cycles | 8 (offered in cycle 6) | lane unit bench |
| Ingress to egress latency, idle engine | at most 20 cycles | 20 | bench `test=latency` |
| Utilization on the routed database | lane 50%, aligner 53% | aligner 52.80% (dd229c2); lane 49.10% (route-lane-9) | sign-off `placement`, `make own-checks` |
| Top channels | at most 12 um | 11.87 to 11.90 um | `make own-checks-top` on the routed top (route-top-1) |
| Routing layers | partitions M1-M6, top M1-M7 | set in the flow | |
| SLVT share | at most 25% of cells | aligner 0.42% (dd229c2), lane 1.00% (route-lane-9), top 0.63% (route-top-1), routed | `make own-checks` |
| Spares | at least 3% of cell area, a group within 25 um | aligner 3.51%, farthest cell 19.7 um (dd229c2); lane 3.53%, 20.1 um (route-lane-9); top 4.75%, 19.9 um (route-top-1), routed | `make own-checks` |
| Static IR drop | 3% per rail (1.5% a level) | aligner 0.82% (5.72 mV), lane 0.84% (5.87 mV), runs aligner-release and lane-release; top 1.01% (7.04 mV on VSS, late-top-10, as on late-top-8e and route-top-8), 1.50% on route-top-7 | sign-off `ir` |
| Power | | aligner 31.27 mW, lane 37.44 mW on the workload (dd229c2, route-lane-9) | sign-off `power` |
| Mutants | 26 of 30, 14 of 20 in control | lane 30 of 30, 20 of 20, and aligner 30 of 30, 20 of 20 (runs lane-release and aligner-release); top 28 of 30, 17 of 20 (run fn-regs on 552dad0; the five survivors are shown unobservable at the ports in `doc/verification.rst`) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.52% lines, 99.27% branches (6920594) | sign-off `coverage` |
| Cells at synthesis | lane 22,000, aligner 18,000, top 12,000 (estimates) | lane 44,787 (route-lane-9), aligner 16,502, top 18,787 (before bbaaac6) | `runs/synthesis.rst`, `runs/signoff.rst` |

## Status

The design is not signed off. The lane and the aligner pass the sign-off
command with `--release`, rebuilt from an empty build folder on a new
machine on commit 0b9c096 with the same figures as on 552dad0
(`runs/signoff.rst`):

- the aligner: +37.9 ps of setup at SS, +2.2 ps of hold at FF, 0.82%
  static IR drop, 31.27 mW;
- the lane: +2.9 ps of setup at SS, +3.5 ps of hold at FF, clock slew
  47.5 ps at TT and port skew 29.1 ps, 0.84% static IR drop, 37.44 mW.

This pass:

- The same build on an empty folder reproduced route-top-8 exactly once
  `make signoff-top` routes the top at 12 threads, the count that
  route-top-8 used (route-top-9).
- The late ECO round now moves a port register that sits more than 40 ps
  after the port registers' mean clock arrival onto a buffer of its own
  on the nearest ungated leaf that brings it within 20 ps. It moved the
  head of scan chain 14, 89.9 ps late, to -5.9 ps. Its first form also
  delayed six early egress port registers, whose leaf was then routed
  again and left hold at -13.8 ps (late-top-9); early registers behind a
  clock gate are now left alone.
- late-top-10: +0.3 ps of setup and +0.8 ps of hold in the final report.
  Sign-off run top10-late passes slack, electrical, clocks (port skew and
  clock slew) and IR, so the top's pending rows for them are gone. Flat
  timing passes hold (+0.5 ps at FF) and `shift`, and misses `func` setup
  by 34.7 ps from `lane_spill_grant[0]_reg` into lane 0's output
  register.
- The cause of that gap is found: `write_timing_model` leaves the derates
  out of the views' setup and hold constraints, and they are scalars
  taken at 0 ps of input transition. `make view-check` derives each
  constraint from the partition's own timing and fails: the lane's view
  at SS is short by up to 30.9 ps of setup, and hold constraints are
  short by up to 15.0 ps at FF. Sign-off's top slack is therefore
  optimistic on paths into the partitions; the views are not yet
  rewritten, since that changes every stage of the top.
- Revision B of the top: routing now releases a held net whose marker
  stays through two rounds. Its run on late-top-9 is recorded in
  `runs/revision_b.rst`; none has run on late-top-10.

Earlier passes brought the port register trees, the removal of the
broadcast region, the bench steps that catch every visible mutant of the
partitions, the review cases R4 to R6 with the lane change for R5
(0aa0c81), and the steer's one-hot read (bbaaac6). Their records are in
`runs/`.

Open:

- The top is not signed off: flat timing misses `func` setup by 34.7 ps
  into lane 0, the partitions' views are optimistic (above), and DRC, LVS
  and the other sign-off checks have not run on late-top-10. The fixes
  that route-top-8's reports point to, a kept copy of the egress and spill
  fire registers and relief for the spine beside lanes 0 and 1, have not
  been run (`runs/top_closure.rst`).
- Revision B's spare-cell change adds V1 vias whose pads change M1: the
  lane's GDS differs in 23 slivers of 18 by 11 nm where pads reach past a
  pin's end, and sign-off's frozen check counts every new V1 via
  (lane-revb: SIGNOFF OPEN on frozen M1 alone). Revision B of the top has
  not been signed off and has no database on late-top-10.
- `make signoff` has not run end to end in one go, and there is no
  release.

RTL freeze: the RTL in `rtl/` was frozen at commit 97d5c25. Since then
the steer changed for the setup report of route-top-2 (bbaaac6), the
lane for review case R5 (0aa0c81) and the top's beat counters for that of
route-top-6 (552dad0). A later change needs a reason from a
report, a review or a failing test, named in its commit and in `runs/`.

Items that a full sign-off run fails stand in `signoff/pending`, a row
each, per level.

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | The test command: what CI runs on every landing (see below) |
| `make sim` | The top-level testbench, all 19 runs, with Verilator |
| `make unit` | The unit benches of the lane, the aligner and the top's units |
| `make model` | The Murphi models and the reference-model tests (outside CI) |
| `make reset-sim` | Four-state reset simulation in Icarus of the top's RTL |
| `make kept-nets` | Checks that the revision B nets survive the lane's synthesis |
| `make revb-tree` | Copies `rtl/`, `tb/` and `constraints/` to `build/revb/tree` and applies the revision B patches in `eco/`, failing on any offset, fuzz or reject |
| `make sim-revb` | The top-level testbench, its 19 runs and revision B's three, on revision B |
| `make xor-selftest`, `revb-xor` | The frozen-layer XOR of two GDS (every layer through V0 and M1), its self-test on a GDS with one cell moved, and its run on each level's revisions |
| `make gate-count-selftest`, `revb-gate-count` | The count of gates that both revision B changes use in the lane and the top together, held to 30, with its self-test |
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
| `make view-check` | Each partition's timing view at SS and FF against the setup and hold constraints that its own final database gives with its derates |
| `make top-groute-trial` (`lane-`, `aligner-`) | A two-iteration global route of the tree stage with its overflow kept, for judging congestion |
| `make congestion-map-lane` (`-aligner`, `-top`) | Draws a level's global-route congestion into `runs/` (`CONGESTION_STAGE=5_1_trial` for the trial) |
| `make layout-picture-top` (`-lane`, `-aligner`) | Draws a level's partitions, memories, own cells and signal routing from its final DEF into `runs/` with `scripts/layout_picture.py` (needs `PYTHON_EXE`, the Python with the klayout module) |
| `make signoff` | Every level from RTL to GDS, the sign-off command on each level, revision B of the lane and the top with its XOR, gate count and sign-off, and our own checks; takes hours, outside CI |

CI runs `signoff run signoff/tre_top.toml --only lock,design,bench,coverage,mutants`,
the reference-model tests, `make sim`, the unit benches, the four-state reset
simulation, the lane flow through global placement with its constraint and
floorplan checks, the kept-net check, and `signoff run --early` on every
level. A clean clone of commit 7d796f1 passed it in 10 minutes on this
machine with an empty home folder, beside a revision B ECO run of the top.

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
