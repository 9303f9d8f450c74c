# Encaustic-TRE

Encaustic-TRE is a TCP segment reassembly engine for one 200G port of an
inspection processor, implemented in ASAP7 at 1.0625 GHz. It takes the
out-of-order flows that the flow classifier marks, puts their payload back
in sequence order in 2 KB windows, and hands it to the pattern-match engine
on a 256-bit egress stream. Bytes beyond a window leave on a spill stream.
The engine is built as three hardened levels: one aligner partition, four
copies of one lane partition, and the top with its ring node.

![The top placed on its lanes and aligner, commit a6d7f03](runs/tre_top_place.png)

## Targets and results

Figures from commit a6d7f03; the mutant figures from a clean-clone CI run
of commit 0f407a7. Timing is read after placement with ideal clocks, since
no level is routed yet, so it is an estimate of what routing will give.
The memories have typical views only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 941 ps, WNS about -47 ps at placement | lane -26.5 ps, aligner +11.1 ps, top +0.5 ps | placement, `runs/placement.rst` |
| Hold at FF, 8 ps uncertainty | met | -9.8 ps, not repaired before the clock tree | placement |
| Throughput | 272 Gb/s | 272.05 Gb/s | bench `test=workload` |
| Lane latency, in-order full beat | at most 8 cycles | 8 (offered in cycle 6) | lane unit bench |
| Ingress to egress latency, idle engine | at most 20 cycles | 18 | bench `test=latency` |
| Utilization | lane 50%, aligner 53% | lane 48.3%, aligner 49.0% (placed) | placement |
| Top channels | at most 12 um | 11.88 um | floorplan check |
| Routing layers | partitions M1-M6, top M1-M7 | set in the flow; not routed yet | |
| SLVT share | at most 25% of cells | lane 1.8%, aligner 0.0%, top 0.1% | placement |
| Spares | at least 3% of cell area, a group within 25 um | 3.3% to 5.5%, farthest cell 21 um | floorplan check |
| Static IR drop | 3% per rail (1.5% a level) | not run | |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.49% lines, 99.24% branches | sign-off `coverage` |
| Cells at synthesis | lane 22,000, aligner 18,000, top 12,000 (estimates) | 44,610, 16,502, 18,787 | `runs/synthesis.rst` |

## Status

The design is not signed off. Every level is synthesized and placed at
full size on its floorplan with scan chains and spare groups, and meets
the placement timing target. The RTL passes all 12 runs of the top-level
testbench and the mutant bars, and the Murphi models and the reference
model have run (`doc/models.rst`).

Open:

- Routing, GDS and the full sign-off run of each level. The aligner has
  its clock tree and a global route with no overflow, but detailed routing
  stops at pin access of its register files, which the floorplan turns
  R90; the lane's clock tree leaves -75.9 ps (`runs/route_aligner.rst`).
- Hold repair, IR drop, flat timing across the levels, and our own scripts
  for utilization on the routed database, channel widths, SLVT share and
  spares beyond the placement checks.
- The scan shift simulation passes every chain of the lane and the aligner
  and the top's own chains; the top's chains through the lanes were last
  run before the fix of the lane's chain 0 (`runs/scan_shift.rst`). The
  four-state reset simulation passes and runs in CI.
- The lane came out at twice its cell estimate. It keeps 8 contexts, and
  the reason is in `runs/synthesis.rst`.
- Revision B and the frozen-layer XOR.

Items that a full sign-off run would fail stand in `signoff/pending`.

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | The test command: what CI runs on every landing (see below) |
| `make sim` | The top-level testbench, all 12 runs, with Verilator |
| `make model` | The Murphi models and the reference-model tests (outside CI) |
| `make unit` | The unit benches of the lane, the aligner and the top's units |
| `make scan-shift` | Flushes every scan chain of the placed levels in shift mode |
| `make reset-sim` | Four-state reset simulation in Icarus of the top's RTL |
| `make lane-place`, `aligner-place`, `top-place` | The flow of one level through placement |
| `make place` | Every level through placement, partitions first |

CI runs `signoff run signoff/tre_top.toml --only lock,design,bench,mutants`,
the reference-model tests, the four-state reset simulation, the lane flow
through global placement with its constraint and floorplan checks, and
`signoff run --early` on every level. A clean clone of commit 0f407a7
passed it in 22.5 minutes on this machine with an empty home folder.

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
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `model/` | Python reference model and Murphi models |
| `doc/` | Plan, interface specification, integration notes, design review, verification, models |
| `runs/` | Run table, run records and layout pictures |
