# Encaustic-TRE

Encaustic-TRE is a TCP segment reassembly engine for one 200G port of an
inspection processor, implemented in ASAP7 at 1.0625 GHz. It takes the
out-of-order flows that the flow classifier marks, puts their payload back
in sequence order in 2 KB windows, and hands it to the pattern-match engine
on a 256-bit egress stream. Bytes beyond a window leave on a spill stream.
The engine is built as three hardened levels: one aligner partition, four
copies of one lane partition, and the top with its ring node.

![The routed top of run route-top-2, M4 to M7 with the partitions inside, drawn by scripts/layout_picture.py (runs/runs.rst)](runs/tre_top_layout.png)

## Targets and results

Function figures are from `make sim` and the sign-off function checks at
commit 97d5c25. Layout figures name their run in `runs/runs.rst`. The
aligner and the lane are signed off. The top is routed to GDS (route-top-1,
then route-top-2 with repair at global route but none after it), and its
sign-off run is open. The memories have typical views only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | aligner +37.9 ps, signed off (dd229c2); lane +3.3 ps, signed off (22f7583, route-lane-8); top -102.0 ps in sign-off, no repair after global route (2928bc4, route-top-2); flat -138.9 ps on route-top-1 | `runs/signoff.rst`, `runs/routing.rst` |
| Hold at FF, 8 ps uncertainty | met | aligner +2.2 ps, signed off (dd229c2); lane +1.2 ps, signed off (22f7583), +6.6 ps inside lanes 0 and 2 in flat timing; top -30.1 ps at FF, met at SS (route-top-2) | `runs/signoff.rst`, `runs/routing.rst` |
| Throughput | 272 Gb/s | 272.05 Gb/s | bench `test=workload` |
| Lane latency, in-order full beat | at most 8 cycles | 8 (offered in cycle 6) | lane unit bench |
| Ingress to egress latency, idle engine | at most 20 cycles | 20 | bench `test=latency` |
| Utilization on the routed database | lane 50%, aligner 53% | aligner 52.80% (dd229c2); lane 48.93% (22f7583) | sign-off `placement`, `make own-checks` |
| Top channels | at most 12 um | 11.87 to 11.90 um | `make own-checks-top` on the routed top (route-top-1) |
| Routing layers | partitions M1-M6, top M1-M7 | set in the flow | |
| SLVT share | at most 25% of cells | aligner 0.42% (dd229c2), lane 1.37% (22f7583), top 0.63% (route-top-1), routed | `make own-checks` |
| Spares | at least 3% of cell area, a group within 25 um | aligner 3.51%, farthest cell 19.7 um (dd229c2); lane 3.55%, 20.0 um (22f7583); top 4.75%, 19.9 um (route-top-1), routed | `make own-checks` |
| Static IR drop | 3% per rail (1.5% a level) | aligner 0.82% (5.72 mV, dd229c2); lane 0.84% (5.88 mV, 22f7583); top 39.8% over the aligner, open (route-top-2; 2.94% on route-top-1) | sign-off `ir` |
| Power | | aligner 31.27 mW, lane 37.45 mW on the workload (dd229c2, 22f7583) | sign-off `power` |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30, 17 of 20 (97d5c25); aligner 29 of 30, 19 of 20 (dd229c2); lane 27 of 30, 17 of 20 (22f7583) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.51% lines, 99.27% branches | sign-off `coverage` |
| Cells at synthesis | lane 22,000, aligner 18,000, top 12,000 (estimates) | 44,757, 16,502, 18,787 | `runs/synthesis.rst` |

## Status

The design is not signed off. Two of its three levels pass the sign-off
command in full (`runs/signoff.rst`):

- the aligner built with the scripts of commit dd229c2, and again from an
  empty build folder with those of 275f010: +37.9 ps of setup at SS,
  +2.2 ps of hold at FF, 0.82% static IR drop, 31.27 mW;
- the lane built with the scripts of commit 22f7583 (run route-lane-8),
  and again from an empty build folder with those of 2928bc4:
  +3.3 ps of setup at SS, +1.2 ps of hold at FF, clock slew 41.6 ps at TT
  and port skew 27.7 ps, 0.84% static IR drop, 37.45 mW, no routing or
  DRC violation. Its routed netlist passes `make scan-shift-lane` and
  `make own-checks-lane`, and its views (LEF, and Liberty at SS, FF and
  TT, one corner a session) are written from it.

The top of commit 4aeb462 is routed to GDS (run route-top-1), with the
partitions' own GDS inside it, but not signed off: this first pass left
out all timing repair after the clock tree. The top of 2928bc4
(route-top-2) is routed to GDS with repair at global route and none on
the routed database. The RTL passes all 12 runs of
the top-level testbench, the unit benches, the mutant and coverage bars,
and the three cases of the second plan review.

This pass:

- On a new machine, `make signoff-top` rebuilt every level from an empty
  build folder. The lane and the aligner came out as the databases that
  were signed off before and pass their full sign-off runs again, after
  275f010 set the aligner's ECO hold margin to 2 ps (at 10 ps its
  utilization was 53.03% against 53%). The top of this build is
  route-top-2 (`runs/signoff.rst`, `runs/routing.rst`).
- The top obstructs only the partitions' own M6 wires instead of the
  whole layer over them, and the ring node and the scan, test, clock and
  reset ports moved beside the channel between the lane rows (9aaa0cd,
  850ee9e). The top's trial global route fell from 22,686 to 1,888
  overflow, and 15 iterations of the full route left 367, which the
  detailed router resolved with no violation in 31 minutes.
- The top's whole sign-off run on route-top-1, with `--record`, passes
  its netlist, layout, routing, DRC (no judged marker on the 342 of 1,710
  windows it drew), LVS, levels and power checks and misses slack,
  electrical and clocks, all three from the missing repair, and static IR
  drop over the aligner (`runs/signoff.rst`).
- The scan shift flushes every chain of the routed netlists: the top's
  16 chains through the partitions, the lane's 3 and the aligner's 2
  (`make scan-shift`, route-top-1).
- Flat timing of all five partitions and the top in one session a corner
  and mode (`make flat-timing`): -138.9 ps of setup at SS and -137.3 ps
  of hold, both on the top's paths into the lanes and from the aligner.
  A query typed into the same kind of session (not a committed script)
  reads +3.3 ps of setup at SS and +6.6 ps of hold at FF inside lanes 0
  and 2, and +42.6 ps and +2.4 ps inside the aligner.
- The RTL is frozen (below).

Open:

- The top's timing. Route-top-1 had no repair after its tree (setup
  -93.2 ps at SS, hold -114.7 ps at SS and -94.8 ps at FF in sign-off,
  409 slew pins over the limit, port skew 72.9 ps and four clock pins at
  189.1 ps of slew). From d87c004 and 2928bc4 the global-route stage
  balances the partitions' clocks against their neighbours and repairs in
  a second session, the steer's far clock gates get a buffer, and the
  aligner gets M7 straps every 2.7 um. Route-top-2 left -24.0 ps of setup
  and -21.6 ps of hold on its global-route estimates, routed with no
  violation in 14 passes, and its final report reads -102.0 ps of setup
  at SS and -28.4 ps of hold at FF on the extracted wires, with the
  steer's read pointer into the lanes still the worst path
  (`runs/routing.rst`). In sign-off, hold at SS now passes, 124 pins
  are over the slew limit instead of 409, hold at FF misses by 30.1 ps,
  port skew is 115.0 ps and the four steer clock pins are at 212.3 ps.
  The top's ECO stage is still off. Static IR drop over the aligner rose
  from 2.94% to 39.8% with its denser M7 straps, whose connection to the
  aligner has not been read.
- Revision B. Its RTL is a set of patches in `eco/` that leave `rtl/`
  as revision A. `make sim-revb` passes 11 of 12 runs, and `test=gaps`
  is a listed miss, because its 40-cycle limit assumes revision A's
  beat-by-beat merge. The spare-cell change is made as an ECO on the
  frozen layouts (runs eco-revb-lane-2 and eco-revb-top-1, 20 gates and
  2 flops) and proved against the synthesized revision B, but its V1 vias
  change M1, which sign-off's frozen check fails. Its timing was read by
  hand only, and the directed tests are not done (see Revision B runs).

RTL freeze: the RTL in `rtl/` is frozen at commit 97d5c25, the last
commit that changed it. Both signed-off partitions (aligner dd229c2, lane
22f7583) and the top's runs from trial-top-13 on were built from it, and
no run since has called for an RTL change. A later change needs a reason
from a report, a review or a failing test, named in its commit and in
`runs/`.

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
| `make revb-tree` | Copies `rtl/`, `tb/` and `constraints/` to `build/revb/tree` and applies the revision B patches in `eco/`, failing on any offset, fuzz or reject |
| `make sim-revb` | The top-level testbench, all 12 runs, on revision B |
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
| `make layout-picture-top` (`-lane`, `-aligner`) | Draws a level's final GDS into `runs/` with `scripts/layout_picture.py` (needs `PYTHON_EXE`, the Python with the klayout module) |
| `make signoff` | Every level from RTL to GDS, then the sign-off command on each level and our own checks; takes hours, outside CI |

CI runs `signoff run signoff/tre_top.toml --only lock,design,bench,coverage,mutants`,
the reference-model tests, the unit benches, the four-state reset
simulation, the lane flow through global placement with its constraint and
floorplan checks, the kept-net check, and `signoff run --early` on every
level. A clean clone of commit f105156 passed it in 22 minutes on this
machine with an empty home folder, with three make jobs and the top's
detailed route beside it.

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
