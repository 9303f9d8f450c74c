Full sign-off runs
==================

Aligner, commit c721f59
-----------------------

The aligner was the first level to reach GDS. Its database came from
``make aligner-final`` at 6 threads, and ``signoff run
signoff/tre_aligner.toml -j 3`` judged it in 17 minutes. The verdict was
SIGNOFF FAIL, because most of the rows in ``signoff/pending`` were written
for all levels and nothing failed under them on the aligner. Those rows are
now written per level.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size
     - pass
   * - placement, macros, grid, routing, antenna
     - pass: utilization 52.4%, no router marker, no open or short
   * - drc, lvs
     - pass: no DRC violation in the GDS; pins and ports traced to their
       nets (the kit has no LVS deck, so no device was extracted)
   * - equiv, rtl, crossings
     - pass, with scan_en held at 0
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - slack
     - setup +25.9 ps at SS; hold -1.1 ps at FF on 2 of 10,092 endpoints
   * - clocks
     - clock slew 86.9 ps at TT against 60 ps on 11 of 4,920 pins
   * - electrical
     - 257 pins over the slew limit at SS
   * - structure
     - csr_addr[1:0] and test_mode unread and not listed
   * - bench, coverage, mutants, gatesim, power, ir
     - not run: the bench did not build
   * - record
     - no row in ``runs/signoff.csv``

Lines from the report:

.. code-block:: text

   fail hold/func/FF: -0.001086 ns (at least 0), in_seq[27] to
        u_rx_buffer.land_beat[288]_reg/D; 2 of 10092 endpoints miss
   fail slew/func/TT: 86.908 ps (at most 60), u_rx_buffer.entry[807]_reg/CLK;
        11 of 4920 pins over
   fail slew/func/SS: 257 pins over; worst spare_7_core_clk_flop_8/SE
        1.435 ns (at most 0.32)
   the bench does not build: %Error-MODMISSING: rtl/tre_sram_256x128.sv:11:3:
        Cannot find file containing module: 'fakeram_256x128'

Causes and fixes, none of them run again yet:

- The aligner's bench is the top's, whose lanes hold the payload memories,
  so the aligner's configuration now lists the memory's model (9651021).
- The two byte-offset bits of the register address and test mode are
  unread by design. They are listed with their reasons (9651021).
- The ECO stage judged hold with one call that did not see the FF corner,
  found +1.9 ps and kept the routed database. It now takes the worse of
  both corners, as the final reports do (9651021).
- Leaf buffer ``clkbuf_leaf_9_u_rx_buffer.g_entry[2].entry_clk`` drove
  flops up to 36 um away. Leaf clusters are now held to 20 um (9651021).
- The spare flops' scan enables hang on the ``scan_en`` port net, which
  repair had buffered before the spares went in. The net is repaired again
  after them (99e0772).

Aligner, commit c6b1907
-----------------------

Placed again with the fixes above and built without the clock nets'
double-spacing rule, the aligner was judged by a second full run
(``build/signoff/tre_aligner-2``, 30 minutes at ``-j 3`` beside other
runs). Every check that ran passed except two, and most of the remaining
failures were pending rows under which nothing failed any more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / hold slack, FF
     - +7.3 ps / +2.4 ps
   * - clock slew
     - 58.0 ps (limit 60)
   * - utilization
     - 52.4%
   * - router violations, DRC violations
     - 0, 0
   * - power on the workload
     - 31.2 mW
   * - static IR drop
     - 0.81% (5.7 mV)
   * - mutants
     - 29 of 30, 19 of 20 in control

The two misses:

.. code-block:: text

   fail macros: 1 macros of the RTL are missing from "macros": fakeram_256x128
   fail slew/func/SS: 92 pins over; worst _15434_/A 0.4004 ns (at most 0.32)

The top's bench brings in the lanes' memory, so the design's macro list
names it now (758f467, and ``signoff run --only design`` passes). The
slew misses sit behind ``place1445``, a BUFx10 of the placement repair
with 155 loads, which global route's repair saw under the limit on its
estimates. That repair now keeps 20% of margin on slew and load (758f467).

Lane, commit c721f59
--------------------

The lane routed with three passes and 2,804 router markers was run
through ``signoff run signoff/tre_lane.toml -j 3`` for its first findings,
and the run was stopped after 33 minutes to give the cores to the next
lane. Of the checks it finished, lock, size and design passed, and
antenna, crossings, grid, equivalence, placement, parasitics, corners and
power failed only on pending rows that no longer applied. The real
findings:

.. code-block:: text

   fail shorts: 159 shorts: core_clk to net7828, VDD to VSS to _00002_ ...
   fail slew/func/SS: 397 pins over; worst spare_29_core_clk_flop_6/SE 5.205 ns
   fail port_buffers: 32 ports meet logic with no buffer or pad between:
        csr_valid, in_beat[0], in_beat[1], in_beat[2], in_beat[3] and 27 more
   fail setup/func/SS: -0.049208 ns, head_next[1]_reg/QN to
        u_drain.run_next_complete_reg/D; 268 of 19264 endpoints miss
   fail output_setup/func/SS: -0.026061 ns, out_data[37]_reg/QN to out_data[37]
   fail hold/func/FF: -0.16082 ns, spare_30_core_clk_flop_6/QN to
        buffer_data[361]_reg/SI; 1383 of 19264 endpoints miss
   fail unread_input: csr_addr[0], csr_addr[1], test_mode

- The shorts are the unfinished routing.
- The spare flops' scan enables are the aligner's finding again, fixed by
  99e0772 for every level.
- Ports are buffered at global placement since e697a6c.
- The hold misses are the clock detour round the memory row
  (``runs/routing.rst``).
- The lane needs the same ``[[allow]]`` rows as the aligner for its
  unread address bits and test mode.

Our own checks on the same database (``make own-checks-lane
STAGE=6_final``) pass: utilization 49.80%, SLVT 2.92% of cells, spares
3.44% of cell area with the farthest cell 20.71 um from a group, 322 spare
flops on leaf buffers and in complete chains. On the aligner of c721f59
they gave 52.36%, 0.67%, 3.55% and 19.63 um, with 140 spare flops.

Aligner, commit 758f467: SIGNOFF PASS
-------------------------------------

The aligner built with the scripts of 758f467 (placement of c6b1907's
scripts, global route with 20% repair margin) routed to no violation and
passed every check. A first run with ``--record`` wrote ``runs/signoff.csv``
(the command's own file of main figures) and failed only on the three
pending rows that no longer applied. With those rows removed, the run in
``build/signoff/tre_aligner-4`` ended:

.. code-block:: text

   SIGNOFF PASS tre_aligner: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / hold slack, FF
     - +31.3 ps / +0.3 ps
   * - clock slew
     - 57.1 ps (limit 60)
   * - utilization
     - 52.4%
   * - router violations, DRC violations
     - 0, 0
   * - wire length
     - 162,374 um
   * - power on the workload
     - 31.2 mW
   * - static IR drop
     - 0.81% (5.7 mV)
   * - mutants
     - 29 of 30, 19 of 20 in control

Its routed netlist also passes ``make scan-shift-aligner`` and ``make
own-checks-aligner`` (utilization 52.39%, SLVT 0.43%, spares 3.55% with the
farthest cell 19.67 um from a group). Note that the scripts changed after
758f467 for every level (port buffers, e697a6c, and the supply connection
of the second scan enable repair, 7407dab), so a build from a later commit
is a different database that has not been signed off yet, and the hold
margin of +0.3 ps at FF is thin.

Aligner, commit dd229c2: SIGNOFF PASS
-------------------------------------

The aligner built with the scripts of dd229c2 at 4 threads (port buffers,
the second scan-enable repair, the ECO stage's repair path) came out of
its extracted wires at +33.6 ps and hold -1.5 ps at four endpoints. The ECO
stage added four hold buffers; its first route stopped on a pin without
access point, the second, with that pin's net drawn again, ended at 0
violations. ``signoff run signoff/tre_aligner.toml -j 4`` (29 minutes,
``build/signoff/tre_aligner-5``) ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 409 s
   PASS  clocks       10 of 10 items passed, 938 s
   PASS  ir           2 of 2 items passed, 1298 s
   figures: ... power_mw=31.27 period_ns=0.941 setup_slack_ns=0.037852
            hold_slack_ns=0.00215 timed_endpoints=20912 ...
   SIGNOFF PASS tre_aligner: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / hold slack, FF
     - +37.9 ps / +2.2 ps
   * - clock slew
     - 54.5 ps at TT (limit 60)
   * - port skew
     - 27.7 ps at SS (limit 47.05)
   * - static IR drop
     - 0.82% VDD (5.72 mV), 0.76% VSS
   * - power on the workload
     - 31.27 mW
   * - mutants
     - 29 of 30, 19 of 20 in control

This run was made without ``--record``, so ``runs/signoff.csv`` still holds
the figures of 758f467. On the same database ``make own-checks-aligner``
gave utilization 52.80%, SLVT 0.42%, spares 3.51% with the farthest cell
19.67 um from a group, and ``make scan-shift-aligner`` passed its 2 chains.
The aligner built again with the scripts of 0a08b65 came out with a final
report equal to this one line for line. The lane and top scripts changed after dd229c2
(clock routing layers, the top's steer region and clock-gate delay); none
of those changes reaches the aligner's settings, but its stages will be
built again by ``make signoff`` from their new checksums.

Lane, commit 4cb3797: first full run
------------------------------------

The lane built with the scripts of 4cb3797 (memory row on the north edge,
density 0.50, clock from M5; ``make lane-final`` at 4 threads) was judged
by ``signoff run signoff/tre_lane.toml -j 4`` in 60 minutes
(``build/signoff/tre_lane-1``). Every check passed except three that
stand on pending rows, and twenty rows under which nothing failed any
more were removed:

.. code-block:: text

   OPEN  slack        33 of 36 items passed, 851 s
         fail setup/func/SS: -0.003855 ns (at least 0), u_drain.next_slot[0]_reg/QN
              to u_drain.run_last_reg/D; 3 of 19302 endpoints miss
         fail hold/func/FF: -0.006991 ns (at least 0), csr_wdata[14] to
              u_csr.request_wdata[14]_reg/D; 35 of 19302 endpoints miss
   OPEN  clocks       7 of 10 items passed, 1748 s
         fail port_skew/func/SS/core_clk: 0.049915 ns (at most 0.04705),
              summary[172]_reg/CLK at 0.3865, mean 0.3366; 1 of 1782 port registers over
         fail slew/func/TT: 190.75 ps (at most 60), u_drain_queue.entry[988]_reg/CLK;
              15 of 9398 pins over
   OPEN  record       0 of 1 items passed, 0 s
   figures: ... power_mw=37.476 period_ns=0.941 setup_slack_ns=-0.003855
            hold_slack_ns=-0.006991 timed_endpoints=39286 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / hold slack, FF
     - -3.9 ps (3 endpoints) / -7.0 ps (35 endpoints)
   * - clock slew, port skew
     - 190.8 ps at TT on 15 pins (limit 60); 49.9 ps at SS (limit 47.05)
   * - routing, DRC
     - 0 opens, 0 shorts, 0 router violations; no judged DRC marker
   * - static IR drop
     - 0.82% VDD (5.75 mV), 1.08% VSS (7.59 mV)
   * - power on the workload
     - 37.48 mW
   * - mutants
     - 27 of 30, 17 of 20 in control

Causes, acted on from 22f7583 (next section):

- Hold: the ECO round repaired hold to +2.0 ps on its estimate, with the
  new buffers' wires estimated from placement; once they were routed the
  35 port and scan paths came out up to 9 ps worse.
- Clock slew: ``u_drain_queue.entry[988]_reg/CLK`` hangs on net
  ``clknet_1_1__leaf_u_drain_queue.g_entry[3].entry_clk``, whose driver
  reaches 8 buffers and a register over 78 x 70 um across the payload
  channels.
- The run was made without ``--record``, so ``runs/signoff.csv`` has no
  lane row yet.

Lane, commit 22f7583: SIGNOFF PASS
----------------------------------

The lane of route-lane-8 (``runs/routing.rst``): the floorplan of
f90eb40, the tree builder's own leaf clusters with a leaf buffer for each
memory clock pin, and the ECO stage's hold repair to 10 ps. A first run
with ``--record`` (``signoff run signoff/tre_lane.toml -j 8 --record``,
28 minutes, ``build/signoff/lane-full``) failed only on the three pending
rows that no longer applied (slack, clocks, record: "nothing fails under
the pending row"). With those rows removed, the second run
(``-j 10 --record``, 26 minutes, ``build/signoff/lane-full2``) ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 498 s
   PASS  clocks       10 of 10 items passed, 1196 s
   PASS  drc          3 of 3 items passed, 1443 s
   PASS  ir           2 of 2 items passed, 1486 s
   PASS  mutants      2 of 2 items passed, 1551 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=37.445 period_ns=0.941 setup_slack_ns=0.003293
            hold_slack_ns=0.001171 timed_endpoints=39210 ...
   SIGNOFF PASS tre_lane: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / hold slack, FF
     - +3.3 ps / +1.2 ps
   * - clock slew, port skew
     - 41.6 ps at TT (limit 60); 27.7 ps at SS (limit 47.05)
   * - utilization
     - 48.93%
   * - routing, DRC
     - 0 router violations; no judged DRC marker
   * - static IR drop
     - 0.52% VDD (3.63 mV), 0.84% VSS (5.88 mV, at ``clkbuf_memory_7``)
   * - power on the workload
     - 37.45 mW
   * - coverage
     - 99.56% of lines, 99.27% of branches
   * - mutants
     - 27 of 30, 17 of 20 in control

On the same database ``make own-checks-lane`` gave utilization 48.93%,
SLVT 1.37% of cells, spares 3.55% of cell area with the farthest cell
20.01 um from a group, 322 spare flops on leaf buffers and in chains, and
``make scan-shift-lane`` flushed its 3 chains with none failing. The hold
margin at FF is thin: flat timing, where a block's hold reads a few
picoseconds worse, has not run. ``runs/signoff.csv`` now holds the lane's
figures of this run.

Top, route-top-1 (commit 4aeb462): first full run
-------------------------------------------------

The top of route-top-1 (``runs/routing.rst``), with the lane's and the
aligner's signed-off runs beside it under ``build/signoff``:
``signoff run signoff/tre_top.toml -j 10 --out build/signoff/tre_top``,
without ``--record``. The run read the pending file of 4aeb462, whose
rows still said that the top had no final database, so every check that
passed under such a row failed only on that row ("nothing fails under
the pending row ... remove the row"): structure, equiv, antenna, rtl,
gatesim, grid, parasitics, placement, corners, macros, power, exceptions,
constrained and sdc. Those rows are gone. What failed on its own:

.. code-block:: text

   OPEN  slack        29 of 36 items passed, 1600 s
     fail setup/func/SS: -0.093181 ns (at least 0), u_steer.read_pointer[2]_reg/QN
          to lane_in_data[162]_reg/D; 93 of 17075 endpoints miss
     fail hold/func/SS: -0.11467 ns (at least 0), u_aligner/out_data[240] to
          u_steer.entry[890]_reg/D; 646 of 17069 endpoints miss
     fail hold/func/FF: -0.094758 ns (at least 0), spare_14_ring_clk_flop_1/QN to
          spare_1_ring_clk_flop_0/SI; 1425 of 17069 endpoints miss
   OPEN  electrical   1 of 13 items passed, 1595 s
     fail slew/func/SS: 409 pins over; worst place12532/A 1.173 ns (at most 0.32)
     fail capacitance/func/SS: 7 pins over; worst u_merge.west_beat_q[153]_reg/QN
          58.02 fF (at most 46.08)
   OPEN  clocks       11 of 16 items passed, 2038 s
     fail port_skew/func/SS/core_clk: 0.072882 ns (at most 0.04705),
          u_spill_queue.read_pointer[1]_reg/CLK; 213 of 925 port registers over
     fail slew/func/TT: 189.09 ps (at most 60), u_steer.entry[419]_reg/CLK; 4 of 7814 pins over
   OPEN  ir           0 of 2 items passed, 2858 s
     fail drop/VDD: 2.9354 % (at most 1.5), 20.5 mV at u_aligner (107.025, 35.457)
     fail drop/VSS: 2.8389 % (at most 1.5), 19.9 mV at u_aligner (107.025, 35.073)
   OPEN  crossings    1 of 2 items passed, 195 s
     fail unlisted/func: 88 crossings with no [[crossing]] entry

Slack, electrical and clocks follow from the missing repair after the
tree. The drop lies in the aligner, which alone drops 0.82%. The top's
supply pins are its 35 M7 straps a rail, full height at a 10.8 um pitch,
and a count of the V6 vias in the final database (an OpenROAD query, not
a committed script) gives 280 for VDD over the aligner and 904 over lane
0, the same per area. The aligner draws 31.27 mW on 9,247 um2, 3.4 mW per
1,000 um2, against the lane's 37.45 mW on 29,750 um2, 1.3 mW, so the
top's grid over it needs more straps or vias.

The DRC cut the top's GDS, partitions included, into 342 windows and ran
ten at a time; LVS, levels and the checks after them had not started when
that pass ended its runs. The top's configuration had no
``[[crossing]]`` entry; with the entries of cb60ce8 a run of that check
alone (``--only crossings --out build/signoff/top-crossings``) passed all
its items but the stale pending row. Power passed: each lane counts with
the 37.45 mW of its own run and the aligner with its 31.27 mW.

Top, route-top-1: the whole run with ``--record``
-------------------------------------------------

The same database was judged again from start to end with the pending
file and configuration of 9ef4e6f: ``signoff run signoff/tre_top.toml -j
10 --record``, 2 h 19 min beside other runs, DRC 8,342 s of it. Every
check ran. The verdict was SIGNOFF FAIL, and the only failed items were
four pending rows under which nothing failed any more: ``drc``, ``lvs``,
``levels`` and ``record``. Those rows are gone; what stays open is the
four rows of slack, electrical, clocks and IR drop, with the figures of
the first run above, which this run repeated.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 8342 s
           fail pending/*: nothing fails under the pending row tre_top:drc: remove the row
           note: the deck ran on 342 of the die's 1710 windows; --seed draws others
           note: 120194 markers lie in 17 rules that stock blocks break too, and are not judged
   FAIL  lvs          7 of 8 items passed, 3057 s
           fail pending/*: nothing fails under the pending row tre_top:lvs: remove the row
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: tre_aligner, tre_lane
   FAIL  levels       2 of 3 items passed, 0 s
           fail pending/*: nothing fails under the pending row tre_top:levels: remove the row
   PASS  crossings    8 of 8 items passed, 505 s
   PASS  routing      6 of 6 items passed, 2806 s
   SIGNOFF FAIL tre_top (not signed off): 22 passed; failed: drc, lvs, levels, record;
     open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

So the deck found no judged marker (``drc_violations`` 0) on the 342
windows it drew, the trace found every pin and port of the top on its
net, and the partitions' runs beside it satisfied the levels check.
``runs/signoff.csv`` holds the top's figures of this run: setup -0.093 ns
and hold -0.115 ns, 192.06 mW, 809,126 um of wire. The raw lyrdb files of
the windows hold markers of rules outside the stock list (GCUT.AUX.1,
M4.W.5, M2.A.1, V1.M2.EN.2, M5.W.5). One GCUT.AUX.1 marker read in
``window1.gds`` lies on the window's margin, where the cut kept a scan
flop's gate-cut shape whole but left out the gates it cuts, which the
final GDS has; the check counted none of these markers.

Flat timing and our own checks on route-top-1
---------------------------------------------

``make flat-timing STAGE=6_final`` read the top's and the partitions'
final netlists and the flow's own SPEF of each level (the lane's for all
four copies) in one sta session a corner and mode. Its first run counted
the port budgets from an ideal clock and was fixed in the commit after
cb60ce8; the run with the fix:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS func
     - -138.9 (``lane_spill_grant[2]_reg`` into ``u_lane2/out_seq[30]_reg``)
     - -137.3 (``u_aligner/out_data[240]_reg`` into ``u_steer.entry[890]_reg``)
   * - FF func
     - +65.3
     - -98.2 (aligner into the steer)
   * - SS shift
     - +6,851.3
     - -68.0 (``ring_clk`` spare chain)
   * - FF shift
     - +7,069.6
     - -94.8 (``ring_clk`` spare chain)

A query of our own typed into the same kind of session (not a committed
script) took the worst paths that start and end inside one partition:

.. list-table::
   :header-rows: 1

   * - Partition
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``u_lane0``, ``u_lane2``
     - +3.3
     - +6.6
   * - ``u_aligner``
     - +42.6
     - +2.4

Lanes 1 and 3 were not queried. The partitions' own paths hold in the
flat session; every miss is on the top's paths, which this pass did not
repair.

On the same databases ``make own-checks STAGE=6_final`` passed on all
three levels (top: channels 11.87 to 11.90 um, SLVT 191 of 30,256 cells
or 0.63%, spares 4.75% of cell area with the farthest cell 19.89 um from
a group, 198 spare flops on each clock's leaves and 396 in chains), and
``make scan-shift SCAN_STAGE=6_final`` flushed the top's 16 chains
through the partitions, the lane's 3 and the aligner's 2 with none
failing.

Partitions rebuilt from an empty build folder
---------------------------------------------

On a new machine with an empty ``build/``, ``make signoff-top`` at
2928bc4 built the lane and the aligner from their RTL at 4 threads side by
side. The lane's stages repeated route-lane-8 step for step: the same tree
stage, the same detailed-route passes (17,312, 2,604, 1,876 and so on to
0 violations), and an ECO round of 128 resized cells and 214 hold buffers.
The aligner's stages repeated dd229c2's up to its routed database (+33.6 ps
of setup and -1.5 ps of hold on the extracted wires), but its ECO stage
now repairs hold to the 10 ps that 22f7583 set for the lane. It added 284
hold buffers instead of 4, and while sign-off passed (+35.8 ps of setup at
SS, +9.9 ps of hold at FF, ``build/signoff/tre_aligner``), ``make
own-checks-aligner`` failed:

.. code-block:: text

   Utilization 53.03%: cells 3469.0 um2, taps 39.3 um2, macros 1123.6 um2 over a core of 8734.5 um2
   FAIL utilization of tre_aligner is 53.03%, above 53.0%

Commit 275f010 gives each level its own ECO hold margin and sets the
aligner's to 2 ps, since its own hold read no worse inside the flat
session of route-top-1 (+2.4 ps) than alone (+2.2 ps). Its ECO stage then
added the 4 buffers of dd229c2 again, and the runs on the rebuilt
databases ended:

.. list-table::
   :header-rows: 1

   * - Figure
     - Aligner (275f010)
     - Lane (2928bc4)
   * - ``signoff run``
     - SIGNOFF PASS, 28 passed, ``-j 3``
     - SIGNOFF PASS, 28 passed, ``-j 4``
   * - setup slack, SS / hold slack, FF
     - +37.9 ps / +2.2 ps
     - +3.3 ps / +1.2 ps
   * - clock slew at TT, port skew at SS
     - 54.5 ps, 27.7 ps
     - 41.6 ps, 27.7 ps
   * - static IR drop, VDD / VSS
     - 0.82% / 0.76%
     - 0.52% / 0.84%
   * - power on the workload
     - 31.27 mW
     - 37.45 mW
   * - ``make own-checks-LEVEL``
     - passed: utilization 52.80%, SLVT 0.42%, spares 3.51%, farthest cell 19.67 um
     - passed: utilization 48.93%, SLVT 1.37%, spares 3.55%, farthest cell 20.01 um
   * - ``make scan-shift-LEVEL``
     - 2 of 2 chains
     - 3 of 3 chains

The lane's ECO stage keeps the 10 ps default, so 275f010 leaves its
database as it is. Both partitions thus rebuild from committed files to
the databases that were signed off before, with the same figures. The
runs were made without ``--record``, so ``runs/signoff.csv`` is
unchanged.

Lane on the RTL of review case R5 (route-lane-9)
------------------------------------------------

Commit 0aa0c81 changed the lane's pipeline for case R5 of the second plan
review, so the lane was built again from an empty build folder with the
scripts of e8c4337 at 4 threads and given a full sign-off run with
``--record``, whose figures replace the lane's rows in
``runs/signoff.csv``. It ends with::

    SIGNOFF PASS tre_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-lane (2928bc4)
     - route-lane-9 (e8c4337)
   * - setup at SS / hold at FF
     - +3.3 ps / +1.2 ps
     - +2.9 ps / +3.5 ps
   * - clock slew at TT, port skew
     - 41.6 ps, 27.7 ps
     - 47.5 ps, 29.1 ps
   * - static IR drop
     - 0.84%
     - 0.84% (5.87 mV)
   * - power on the workload
     - 37.45 mW
     - 37.44 mW
   * - cells at synthesis, cell area
     - 44,751, 7,852.4 um2
     - 44,787, 7,899.6 um2
   * - coverage, mutants
     - mutants 27 of 30 and 17 of 20 (route-lane-8)
     - 99.56% of lines and 99.28% of branches, 27 of 30 and 17 of 20
   * - ``make own-checks-lane``
     - utilization 48.93%, SLVT 1.37%, spares 3.55%, 20.01 um
     - utilization 49.10%, SLVT 1.00%, spares 3.53%, 20.07 um
   * - ``make scan-shift-lane``
     - 3 of 3 chains
     - 3 of 3 chains

Its ECO stage took 695 hold buffers, against 214 on clean-lane, and its
second routing round followed a pin without an access point (DRT-1231).
The top has not yet been built on this lane: route-top-3 holds the lane
of clean-lane.

Release runs of the partitions (commit 552dad0)
-----------------------------------------------

The machine was replaced once more and its build folder lost, so both
partitions were built again from an empty folder with ``make
signoff-partitions`` (4 threads each, side by side) on the scripts and
RTL of commit 552dad0. That commit changes the partitions' inputs only in
``flow/global_route.tcl``, whose repair margin and endpoint share now come
from the level, with the lane's and the aligner's unchanged at 5 ps and
20%. Both final reports equal those of route-lane-9 and clean-aligner to
the tenth of a picosecond (runs rebuild-lane-2 and rebuild-aligner-2).
``signoff run --release`` on each then ended::

    SIGNOFF PASS tre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tre_aligner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane (run lane-release)
     - Aligner (run aligner-release)
   * - setup at SS / hold at FF, mode ``func``
     - +2.9 ps / +3.5 ps
     - +37.9 ps / +2.2 ps
   * - clock slew at TT, port skew
     - 47.5 ps, 29.1 ps
     - 54.5 ps, 27.7 ps
   * - static IR drop
     - 0.84% (5.87 mV)
     - 0.82% (5.72 mV)
   * - power on the workload
     - 37.44 mW
     - 31.27 mW
   * - cells at synthesis, cell area, utilization
     - 44,787, 7,899.6 um2, 49.10%
     - 16,498, 3,448.6 um2, 52.80%
   * - coverage of lines and branches
     - 99.56%, 99.28%
     - 98.82%, 98.32%
   * - mutants, all and control
     - 100%, 100%
     - 100%, 100%

Both runs were made at ``-j 4`` beside the top's run, and with
``--release`` nothing may be open, so neither level has a pending row.
The release runs write no row to ``runs/signoff.csv``.

Top, route-top-8: slack, electrical, clocks and IR
--------------------------------------------------

``signoff run signoff/tre_top.toml -j 8 --only slack,electrical,clocks,ir
--out build/signoff/top8-part`` on commit 1424244 and route-top-8 (about
12 minutes beside flat timing) gave SIGNOFF PARTIAL: IR passes (1.01%,
7.04 mV on VSS; 0.96% on VDD); slack misses setup by 69.1 ps at SS on 36
endpoints and passes hold (+8.2 ps at FF) and output setup; electrical
misses the slew limit on 5 pins at SS (worst 392.5 ps), with the top's
SDC now holding partition pins to it too; clocks passes clock slew (48.9
ps at TT) and misses port skew on one spare flop (94.9 ps). Figures and
the before-and-after table against route-top-7 are in
``runs/top_closure.rst``. The other checks, DRC and LVS among them, were
not run on this database.

Top, late-top-8d: slack, electrical, clocks and IR
--------------------------------------------------

``signoff run signoff/tre_top.toml -j 5 --only slack,electrical,clocks,ir
--out build/signoff/top8-late`` on commit 653fa3d and late-top-8d
(route-top-8 with the late ECO round; about 8 minutes beside flat timing
and revision B) gave SIGNOFF FAIL, for one reason only: electrical
passes, so its pending row had nothing left to hold and was removed (the
record of this run). IR passes (1.01% on VSS, 0.96% on VDD); slack
misses setup by 4.9 ps at SS on one endpoint, the egress port gate's
enable from ``egr_ready``, and passes hold (+1.4 ps at FF) and output
setup (+29.4 ps); electrical passes (worst slew 318.1 ps at SS); clocks
passes clock slew (48.9 ps at TT) and misses port skew on one spare flop
(92.9 ps). Figures and the table against route-top-8 are in
``runs/top_closure.rst``. The other checks, DRC and LVS among them, were
not run on this database.

``signoff run signoff/tre_top.toml -j 5 --only slack,electrical,clocks,ir
--out build/signoff/top8-late2`` on commit e52dc42 and late-top-8e (about
7 minutes) gave SIGNOFF FAIL for the same kind of reason: slack passes,
with +0.1 ps of setup at SS, +0.8 ps of hold at FF and +29.7 ps of output
setup, so its pending row was removed too. Electrical passes (318.1 ps),
IR passes (1.01% on VSS, 0.96% on VDD), and clocks passes clock slew
(48.9 ps) and misses port skew on the same spare flop (92.0 ps), its only
open item. DRC, LVS and the other checks were not run on this database.

Partitions rebuilt on a new machine, commit 0b9c096
---------------------------------------------------

The build folder was empty on a new machine. ``make signoff-top`` on
commit 0b9c096 (with the thread counts of ``mk/signoff.mk`` as it now
stands, which differ from 0b9c096 for the top only) rebuilt both
partitions side by side at 4 threads in about 70 minutes, to the same
final reports as before: lane +2.9 ps of setup at SS and +3.5 ps of hold
at FF (rebuild-lane-3), aligner +37.9 and +2.2 ps (rebuild-aligner-3).
``signoff run signoff/tre_aligner.toml --release -j 4 --out
build/signoff/aligner-release`` gave SIGNOFF PASS in about 20 minutes and
``signoff run signoff/tre_lane.toml --release -j 4 --out
build/signoff/lane-release`` SIGNOFF PASS in about 35, both with 28 checks
passed and the same figures as the release runs of 552dad0 (setup +37.9
and +2.9 ps, hold +2.2 and +3.5 ps, 31.27 and 37.44 mW). Both ran beside
the top's build.

Revision B of the lane on it (eco-revb-lane-6, ``make revb-lane-eco``):
the proof passes for 130 registers, and ``signoff run
signoff/tre_lane_revb.toml -j 4 --out build/signoff/lane-revb`` gave
SIGNOFF OPEN: 29 checks pass, with setup +2.9 ps and hold +3.4 ps, and
frozen fails on M1 alone, 9 nets each with a new V1 via (the pending
row).

Top, late-top-9 and late-top-10: slack, electrical, clocks and IR
-----------------------------------------------------------------

``signoff run signoff/tre_top.toml -j 5 --only slack,electrical,clocks,ir
--out build/signoff/top9-late`` on late-top-9 gave SIGNOFF FAIL: hold
misses by 13.8 ps at SS and 7.3 ps at FF on egress port registers, and
port skew by 48.9 ps on ``egr_data[89]_reg``; electrical and IR pass.
The same run on late-top-10 (``-j 6 --out build/signoff/top10-late``,
about 10 minutes) passes all four checks: setup +0.3 ps at SS, hold
+0.8 ps at FF, output setup +29.7 ps, no pin over the slew limit, port
skew 35.4 ps against 47.05 ps, clock slew 48.9 ps at TT, IR 1.01% on VSS
and 0.96% on VDD. Its verdict was SIGNOFF FAIL only because the pending
row ``tre_top:clocks`` had nothing left under it, and the row is removed.
The partitions' views that these runs read are optimistic on every input
constraint (``runs/top_closure.rst``, ``make view-check``), so the slack
on paths into the partitions is read too high; flat timing misses
``func`` setup by 34.7 ps there. DRC, LVS and the other checks were not
run on either database.
