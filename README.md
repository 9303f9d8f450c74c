# Encaustic-TRE

Encaustic-TRE is a TCP segment reassembly engine for one 200G port of an
inspection processor, implemented in ASAP7 at 1.0625 GHz. It takes the
out-of-order flows that the flow classifier marks, puts their payload back
in sequence order in 2 KB windows, and hands it to the pattern-match engine
on a 256-bit egress stream. Bytes beyond a window leave on a spill stream.
The engine is built as three hardened levels: one aligner partition, four
copies of one lane partition, and the top with its ring node.

![The routed top of run rtl-top-4: the four lanes and the aligner in blue with their memories in red, the top's own cells in yellow in the channels and the south-east region, and its signal routing in grey, drawn from its final DEF by scripts/layout_picture.py (runs/runs.rst)](runs/tre_top_layout.png)

## Targets and results

The layout figures below are of the RTL before the repairs of d7ed865,
62ef84d and e160770 (commit ad14397 and earlier), on which the aligner
and the lane passed `signoff run --release` (runs lane-release and
aligner-release on 0b9c096) and the top was routed to GDS (late-top-10),
unless a row names a run of the new RTL. The function figures are from
`make sim` and the sign-off function checks on the RTL named in each row.
Layout runs are listed in `runs/runs.rst`. The memories have typical views
only, so every timing and power figure that rests on them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | new RTL: aligner +33.7 ps (rtl-aligner-6, run aligner-29, signed off), lane +2.3 ps in its final report and +2.6 ps in sign-off (rtl-lane-7, run lane-30, signed off), top -265.4 ps in its final report and flat -267.7 ps in `func` (rtl-top-4, not met). Before the repairs: aligner +37.9 ps, lane +2.9 ps, both signed off with `--release`; top +0.3 ps in its final report, met in sign-off (late-top-10, run top10-late), flat -34.7 ps in `func` into lane 0, a path that the lane's view of that time passed | `runs/repairs.rst`, `runs/signoff.rst`, `runs/top_closure.rst` |
| Hold at FF, 8 ps uncertainty | met | new RTL: aligner +1.6 ps (rtl-aligner-6, run aligner-29), lane +10.0 ps (rtl-lane-7, final report and sign-off run lane-30), top +5.6 ps in its final report and flat -8.1 ps in `func` (rtl-top-4, not met). Before the repairs: aligner +2.2 ps, lane +3.5 ps, signed off; top +0.8 ps in its final report, met in every mode and corner in sign-off; flat +0.5 ps at FF in `func`; in `shift`, timed through the clock gates since 1e1e299, the gated registers' worst hold is +0.5 ps (top), +5.1 ps (lanes) and +3.3 ps (aligner) at FF (late-top-10) | `runs/repairs.rst`, `runs/signoff.rst`, `runs/top_closure.rst` |
| Throughput | 272 Gb/s | 272.05 Gb/s | bench `test=workload` |
| Lane latency, in-order full beat | at most 8 cycles | 8 (offered in cycle 6) | lane unit bench |
| Ingress to egress latency, idle engine | at most 20 cycles | 20 | bench `test=latency` |
| Utilization on the routed database | lane 50%, aligner 53% | new RTL: aligner 52.34% (rtl-aligner-6), lane 49.42% (rtl-lane-7). Before the repairs: aligner 52.80% (dd229c2); lane 49.10% (route-lane-9) | sign-off `placement`, `make own-checks` |
| Top channels | at most 12 um | 11.87 to 11.90 um | `make own-checks-top` on the routed top (rtl-top-4, as on route-top-1) |
| Routing layers | partitions M1-M6, top M1-M7 | set in the flow | |
| SLVT share | at most 25% of cells | new RTL: aligner 0.53% (rtl-aligner-6), lane 1.23% (rtl-lane-7), top 1.49% (rtl-top-4). Before the repairs: aligner 0.42% (dd229c2), lane 1.00% (route-lane-9), top 0.63% (route-top-1), routed | `make own-checks` |
| Spares | at least 3% of cell area, a group within 25 um | new RTL: aligner 3.55%, farthest cell 19.7 um (rtl-aligner-6); lane 3.49%, 20.1 um (rtl-lane-7); top 3.22%, 20.2 um (rtl-top-4). Before the repairs: aligner 3.51%, 19.7 um (dd229c2); lane 3.53%, 20.1 um (route-lane-9); top 4.75%, 19.9 um (route-top-1), routed | `make own-checks` |
| Static IR drop | 3% per rail (1.5% a level) | new RTL: aligner 0.79% (5.55 mV, run aligner-29), lane 0.85% (5.95 mV on VSS, run lane-30). Before the repairs: aligner 0.82% (5.72 mV), lane 0.84% (5.87 mV), runs aligner-release and lane-release; top 1.01% (7.04 mV on VSS, late-top-10, as on late-top-8e and route-top-8), 1.50% on route-top-7 | sign-off `ir` |
| Power | | new RTL: aligner 31.17 mW (run aligner-29), lane 37.62 mW (run lane-30) on the workload. Before the repairs: aligner 31.27 mW, lane 37.44 mW (dd229c2, route-lane-9) | sign-off `power` |
| Mutants | 26 of 30, 14 of 20 in control | lane 30 of 30, 20 of 20, and aligner 30 of 30, 20 of 20 (runs lane-release and aligner-release); top 28 of 30, 17 of 20 (run fn-regs on 552dad0; the five survivors are shown unobservable at the ports in `doc/verification.rst`) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.52% lines, 99.27% branches (6920594) | sign-off `coverage` |
| Cells at synthesis | lane 22,000, aligner 18,000, top 12,000 (estimates) | lane 44,824, aligner 16,664, top 17,862 on the RTL of e160770; before it lane 44,787 (route-lane-9), aligner 16,502 | `runs/synthesis.rst`, `runs/signoff.rst` |

## Status

The design is not signed off. The RTL changed for five faults found
against the Interface specification: a stalled spill port stopped egress
of a partial head row, an `OPEN` or `CLOSE` of an idle context cost its
lane's stream cycles, a run ended by a gap or a change of context got
`spl_eor`, the ingress buffer held 127 beats, and core reset turned the
error of a finished access into success. Each has a bench run that failed
before its repair (d7ed865, 62ef84d, e160770) and passes now
(`runs/repairs.rst`). Shift mode is now timed through the clock gates, and
the partitions' timing views carry derated input constraints over the
input transition, which `make view-check` passes on the new partitions.

Every level is being laid out again on this RTL:

- The aligner (rtl-aligner-6, from an empty build folder on a new
  machine, 4 threads): +33.7 ps of setup at SS and +1.6 ps of hold at FF,
  no router marker, the same final report as rtl-aligner-5 (64f004b).
  Sign-off run aligner-29 gives SIGNOFF PASS with 28 checks. Built again
  on the next machine with the flow of this pass (rtl-aligner-7) it
  repeats that report, and sign-off run aligner-30 gives SIGNOFF PASS.
- The lane (rtl-lane-7, from an empty build folder, 8 threads; built
  again on the next machine as rtl-lane-8 with the same final report) keeps its
  routes off M6 within 25 um of its inbound edge, which faces the top's
  spine, so that the top's nets can turn onto M6 there. Its detailed
  route stops after 40 passes with one marker, and three ECO rounds
  follow on the extracted wires: the first, the late round (after whose
  route the lane read -34.1 ps of setup, on input paths beside the
  crowded inbound edge), and a closing round that repairs once more. Final
  report: +2.3 ps of setup at SS, +10.0 ps of hold at FF, no router
  marker. Sign-off run lane-30 (with `--record`) gives SIGNOFF PASS with
  27 checks: setup +2.6 ps, hold +10.0 ps, IR drop 0.85%, clock slew
  32.8 ps, 37.62 mW.
- The top (rtl-top-4, `make top-groute` at 10 threads and `make
  top-final` at 12, on the final views of rtl-lane-7 and rtl-aligner-6)
  is routed to GDS but misses setup by 265.4 ps at SS (TNS -3,175.5 ps)
  in its final report, with +5.6 ps of hold at FF and 17 router markers,
  20 of the detailed route's 21 on M2 beside lane 1's west edge. Its
  first global route overflows by 3,458, 2,702 of it on M6, beside the
  spine. The detailed route left no net far longer than its pins' span,
  but the ECO rounds' reroutes through the overflowed spine detoured 89
  nets, some over 600 um on M7 above lanes 0 and 1
  (`runs/tre_top_layout.png`): the worst paths, from the aligner's
  outputs into the steer, lose 680 ps on one such net. Flat timing
  (`make flat-timing`) misses `func` setup by 267.7 ps at SS on the same
  paths, and hold by 8.1 ps at FF, from lane 1 into the merge unit, in
  `func` and in `shift`. In `shift` the top's gated registers, timed
  through their clock gates, have +8,791.3 ps of setup at SS and -8.1
  ps of hold at FF, on that merge register; shift setup passes at both
  corners. `make own-checks-top` passes on it. Sign-off run top-31
  fails on setup, on slew (156 pins at SS, at the ends of the detoured
  nets) and on 17 M2 spacing markers beside lane 1; hold, clocks, IR,
  LVS, the bench, gate-level simulation and mutants pass, and DRC had
  not ended when this was written. These misses stand in
  `signoff/pending`.
- Revision B of the lane on rtl-lane-7 (`make revb-lane-eco`, run
  eco-revb-lane-10) uses 4 spare cells and routes 10 nets in 3 rounds
  with no router marker; the proof passes for 55 registers. The flag's
  inverter and the load of the tie that the change frees come from the
  spare group nearest to the register read, so that no new route runs
  along the crowded inbound edge. Sign-off run lane-revb-14 gives
  SIGNOFF OPEN: 29 checks pass (setup +2.6 ps, hold +10.0 ps), and
  frozen is open on M1 alone, where the GDS XOR differs in 67 shapes
  (the pending row). The top's revision B waits for the top. Its patches
  apply to the new RTL, and its bench runs pass on it (`make sim-revb`).

The layout figures in the table above, and the sign-off runs that they
name, are of the RTL before the repairs (ad14397 and earlier) unless a row
says otherwise. On that RTL the lane and the aligner passed `signoff run
--release` (runs lane-release and aligner-release on 0b9c096), and the
top (late-top-10) passed sign-off's slack, electrical, clocks and IR
checks, with flat timing 34.7 ps short in `func` setup into lane 0, which
the optimistic views of that time hid.

The top is to be laid out again with two flow changes
(`runs/repairs.rst`, record of trial-top-24), neither yet run through a
top to its final report:

- A partition's timing view gives each output its latest arrival as the
  one arc, and the earliest, derated, comes at 0.90 times the arc at FF
  in both partitions (rtl-lane-8, rtl-aligner-7), where the top derates
  the arc by 0.95, so the top's own timing reads hold on paths from the
  partitions better than flat timing does (up to 11.5 ps on the
  aligner's outputs). The abstract stage now
  writes the partitions' derated arrivals as multiples of the arcs, and
  the top's tree, global-route and ECO stages derate the partitions' arcs
  by them before they repair; reports and sign-off read the SDC alone.
- The ECO rounds' incremental global route at the top runs no overflow
  iteration, so that it no longer takes the rounds' new nets round the
  overflowed spine, and each ECO route lists the nets it leaves over
  three times their pins' half-perimeter plus 50 um.

The top on the rebuilt partitions with this flow (rtl-top-5) has reached
its first global route: 3,435 overflow, 2,771 of it on M6, as rtl-top-4.
On trial-top-24 the detailed route left 23 markers, all on lane 1's west
edge facing the spine, as on rtl-top-4, for a cause not yet found. The
last top routed to GDS is rtl-top-4 (flow of 5ad0600 with the ECO stage
of 8ffe9cb), with the misses above.

Open:

- Setup and hold of the top on the new partitions (rtl-top-4 misses
  setup by 265.4 ps), and with them its sign-off and flat timing. On
  trial-top-24 (views of the lane's detailed route) the global-route
  stage reads -237.9 ps of setup, from the core reset synchronizer at the
  south edge to the register bus at the ring node's crossing.
- Revision B of the top on the new layouts, with the XOR of the frozen
  layers. Revision B's spare-cell change adds V1 vias whose pads change
  M1 (67 shapes in the lane's GDS on rtl-lane-7), and sign-off's frozen
  check counts every new V1 via.
- `make signoff` has not run end to end in one go, and there is no
  release.

RTL freeze: the RTL in `rtl/` was frozen at commit 97d5c25. Since then
the steer changed for the setup report of route-top-2 (bbaaac6), the
lane for review case R5 (0aa0c81), the top's beat counters for that of
route-top-6 (552dad0), and the aligner, the top and the lane for the five
failing bench runs above (d7ed865, 62ef84d, e160770). A later change needs a reason from a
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
