Routing, first passes
=====================

Both partitions reached global routing with no overflow and with timing
close to met, and both then routed slowly in detail, because their cells
were packed too densely. They are being placed again at a lower target
density. The top was placed on the partitions' global-route abstracts.

Global route
------------

Global routing uses M2 to M6 in the partitions, with the router's 0.25
adjustment, and repairs setup and hold once more on its estimates. Figures
at SS for setup and the worse of SS and FF for hold:

.. list-table::
   :header-rows: 1

   * - Level, commit
     - Overflow
     - WNS before repair (ps)
     - Hold before repair (ps)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers added
   * - aligner, f6a9bff
     - 0, usage 28%
     - -16.1
     - -32.7
     - +6.4
     - 0
     - +1.5
     - 597
   * - lane, 3dd80ad
     - 0 after 13 extra iterations, usage 32%
     - -218.5
     - -117.3
     - -12.2
     - -12.2
     - -59.4
     - 126

The lane's hold figure comes from scan hops into gated registers, whose
clock arrives late at FF once the clock nets are global-routed:

.. code-block:: text

   Startpoint: u_spill_queue.stored[0]_reg, clock 188.4 ps
   Endpoint: u_spill_queue.entry[75]_reg/SI, clock 319.8 ps
   -59.4   slack (VIOLATED)

The gates were balanced at the tree stage on placement estimates, which
put the clock wires on M5. The ECO stage (``flow/eco.tcl``) repairs hold on
the extracted wires after detailed routing, so this is left to it.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Level, commit
     - Pass
     - Violations
     - Minutes
   * - aligner, f6a9bff, 6 threads
     - 0, 1, 2
     - 8,684, 1,256, 729
     - 37, 36, 34
   * - lane, 3dd80ad, 8 threads
     - 0
     - 23,352
     - 30

The aligner's run was stopped by hand during its fourth pass at 531
violations, and the lane's during its second. Neither reached GDS.

The congestion map of the lane's global route (``tre_lane_congestion.png``,
``make congestion-map-lane``) shows why. The placer packed the standard
cells into the west half at the target density of 0.62 and left the
north-east corner and the south edge empty, while the cells fill only
about 36% of the area that the macros leave. The aligner's map
of commit f6a9bff (``tre_aligner_congestion.png``) is crowded the same
way along its south edge. Commits 77f4dce and e665335 place the lane at 0.45 and the aligner at
0.55. The map counts every gcell that a guide touches, so it reads higher
than the router's own usage, and its red and magenta mark crowding rather
than the router's overflow.

Second placement
----------------

The partitions were placed again at the lower densities (commits 77f4dce
and e665335), with everything else as before:

.. list-table::
   :header-rows: 1

   * - Level
     - After the tree: WNS, TNS, hold (ps)
     - Hold buffers
     - Global route
     - Detailed route passes
   * - aligner at 0.55
     - +27.1, 0, +2.7
     - 3,376
     - no overflow, usage 27%; +5.8 ps, hold +0.8 ps after repair
     - 7,410 then 829 violations (26 and 37 minutes), still running at landing
   * - lane at 0.45
     - -15.4, -48.5, +4.2
     - 2,826
     - no overflow after 32 extra iterations, usage 40% (32% at 0.62);
       -818.1 ps and hold -117.1 ps before repair, repair still running at
       landing
     - not reached

The aligner converges faster at 0.55. The lane's spread placement costs
wire: global-route usage rose from 32% to 40% and its slack before repair
fell from -218.5 ps to -818.1 ps, so 0.45 is too low for the lane's
timing, and its next placement needs the cells spread by region instead,
away from the pin edges of the payload macros and into the empty
north-east, rather than by a lower density over the whole core.

Top
---

Routability-driven placement inflated the top's cells by 389% in the 12 um
channels and diverged (GPL-0305), so the top is placed for timing only.
Before its tree is built, the blocks' clock pins come off the clock net:
with them on it, the tree builder balanced the top's registers against
the blocks with 1,486 delay buffers, and 43 cells then found no legal site
in the channels. A trial of the block hanging step on the last placed top
showed that its abstracts, written before the partitions had a clock tree,
give a clock pin of several picofarads, so that trial says nothing about
the balance.

The top of commit e56cdb3 was then built on the partitions' global-route
abstracts (``ABSTRACT_STAGE=5_1_global``), whose mean register latency is
about 345 ps in the lane. The top's own register tree is about 600 ps
deep, because its registers lie in channels all round the die. The first
hanging step put lanes 2 and 3 on leaves that arrived at 603 ps, so their
registers came about 410 ps after the top's, and the tree stage ended at
-475.6 ps with 6,358 hold buffers. Its global route was still removing
overflow after 31 extra iterations (about an hour) at landing, so the
spine and channels of finding B1 are not yet judged.

Commit 3abd061 reaches far blocks through repeaters and delays the top's
tree below its root net. On the same placement it brings the top's
registers to 737 ps and the blocks' to 794 to 899 ps, and the tree stage
to -211.0 ps and 4,311 hold buffers. The delay at the top's root still
moves the blocks' branches by about 130 ps, which is not yet understood.

Third pass
----------

Aligner
~~~~~~~

The aligner kept the placement of e665335 at density 0.55 and, with the
scripts of c721f59 at 6 threads, routed to no violation in seven passes
and 2 hours:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 7,410
     - 829
     - 439
     - 5
     - 1
     - 1
     - 0
   * - Minutes
     - 32
     - 46
     - 28
     - 12
     - 1
     - 0
     - 1

On the extracted wires the ECO stage found no violation on the one corner
it read and kept the routed database. The final reports give +25.9 ps at
SS and hold -1.2 ps at FF, with 22,939 cells of 3,450 um2 in a core of
8,734.5 um2. Its sign-off run is in ``runs/signoff.rst``.

Placed again with the fixes of that run and built without the clock
nets' double-spacing rule (c6b1907), the aligner routed much faster, and
its router needed less than half the memory (4.2 GB against 9.0 GB):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations
     - 6,846
     - 809
     - 438
     - 9
     - 0
   * - Minutes
     - 7
     - 7
     - 4
     - 1
     - 0

The tree stage ended at +7.3 ps and hold +2.2 ps with 3,298 hold buffers,
global route at +11.6 ps and hold +3.7 ps with 807 more. On the extracted
wires the final reports give +7.3 ps at SS and hold +2.4 ps at FF, and the
ECO stage kept the routed database.

Lane
~~~~

Commit 043b64c places the lane at 0.55. After the tree it stood at
+4.7 ps and hold +4.2 ps with 14 hold buffers. Global route used 34.1% of
the resources with no overflow (32% at 0.62, 40% at 0.45), and before
repair stood at -194.8 ps and hold -172.5 ps at 1,710 endpoints. Hold
repair on these estimates ran for 50 minutes without finishing its first
pass, so since 3dcd612 the lane repairs only setup there (-47.0 ps and
-187.0 ps of TNS after it) and leaves hold to the ECO stage.

The hold misses come from the clock, not the data. A run that global-routes
the tree-stage database and times it (FF, ``full_clock_expanded``) shows
one leaf of the gated output buffer's tree 198 ps late:

.. code-block:: text

   13  106.8  25.6   27.6  186.7 ^ clkbuf_2_3__f_u_pipe.buffer_clk/Y
    4   14.2  22.2  198.4  385.1 ^ clkbuf_leaf_13_u_pipe.buffer_clk/Y
                  22.8    1.8  386.9 ^ buffer_data[361]_reg/CLK
                            -172.5   slack (VIOLATED)

Net ``clknet_2_3__leaf_u_pipe.buffer_clk`` joins 13 leaf buffers in the
payload channels on both sides of the memory row. Its guides leave the
row to the south, run east along y = 34 to 38 um on M4 and come back up at
x = 160 um, a detour of over 100 um below its lowest sink. The memories
block M1 to M4, and the clock may use M4 to M6 only, so the nets that
cross the row horizontally share M6 and are pushed round it when it
fills. The clock nets also carried the builder's double-spacing rule near
the root, which commit c6b1907 drops. The lane's floorplan must give the
horizontal traffic a way across the memory row, which is the next change
to the lane.

Commit c721f59 stops the lane's detailed routing early
(``-droute_end_iter 2``, which runs passes 0 to 2) and keeps its routed
database in the ECO stage, so that it reaches GDS with its misses on
record. Its passes ended at 21,555, 3,752 and 2,804 violations (23,352
after the first at 0.62).

The lane was built again at ffac1b1, without the clock nets' double
spacing, with leaf clusters of 20 um and routed to the end. Its tree
stage ended at +5.7 ps and hold +3.9 ps with 968 hold buffers, and global
route used 33.3% with no overflow. Setup went from -226.5 ps before
repair to -0.2 ps after it, but hold stood at -268.3 ps, so the clock
detour remains without the rule. Its first routing pass ended at 20,569
violations after 20 minutes, about as many as with the rule, and the run
was stopped in its second pass (15,181 at half way) to free the cores for
the aligner's sign-off run and CI.

Memory row on the north edge (c58b0ee)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Commit c58b0ee moves the payload row flush with the lane's north edge, so
that no net has to cross it and the channels open to the south only. Two
runs of that floorplan with the clock routed from M4, side by side at 4
threads each, set the density:

.. list-table::
   :header-rows: 1

   * - Density
     - Tree stage setup / hold
     - Global route before repair, setup / hold
     - After repair, setup / hold
   * - 0.55
     - +6.4 / +4.6 ps
     - -134.9 / -232.0 ps
     - -10.4 / -232.0 ps (hold not repaired)
   * - 0.50
     - -6.0 / +2.7 ps, 554 hold buffers
     - -79.9 / -99.9 ps
     - -4.6 / -99.9 ps (hold not repaired)

At 0.55 the worst hold endpoint was the bitmap register file's write
clock (``u_pipe.u_bitmap.g_parity[1].u_rf.u_macro/wclk``), 185 ps behind
its buffer; at 0.50 it was a leaf of a context's gated tree. A separate
session on the 0.50 database, routing it again and timing it on the
routed estimates, showed the cause:

.. code-block:: text

   172.9  366.4 ^ clkbuf_leaf_8_u_context.g_ctx[1].state_clk/Y (BUFx12f_ASAP7_75t_L)
     2.0  368.4 ^ head_mask[49]_reg/CLK (SDFHx1_ASAP7_75t_L)
   -110.4   slack (VIOLATED)

The net above that leaf joins 12 leaf buffers over about 70 x 80 um, and
its guides add up to 524 um of half-perimeters, many short steps on M3 and
M4 through the congestion west of the memories. The tree builder
estimates clock wires on M5. Routed from M5 (``clock_bottom_layer``), the
same database read -62.1 ps of hold in that session, so the lane's clock
now routes from M5, and hold is repaired at global route again.

The lane's run at c58b0ee (4 threads): tree stage -6.0 / +2.7 ps, global
route with no overflow at 32.3% usage, -88.2 / -88.8 ps before repair and
-3.5 / +3.6 ps after it, with 612 hold buffers in 7 minutes. Its congestion
map (``tre_lane_congestion.png``) still shows the area round the bitmap
register files above 100%.

Its detailed route ended clean in eight passes and 75 minutes at 4
threads (``5_route.log``):

.. code-block:: text

   pass          0       1      2    3    4   5   6   7
   violations    19,452  3,092  2,205  64  13   8   8   0
   minutes       25.3    26.5   14.9  5.1  0.4 0.1 0.1 2.4

On its extracted wires the ECO stage read -46.3 ps of setup (183
endpoints, TNS -2,191 ps) and -8.4 ps of hold. Its first repair stopped
in setup rebuffering, which could not build trees from the incremental
global routes:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'head_next\[1\]_reg/QN' and net '_05532_' ...

The stage now repairs setup by sizing and threshold swaps
only and leaves gate cloning alone, as it already did pin swaps and
buffer removal. The second repair resized 185 cells (159 threshold
swaps) and inserted 31 hold buffers: setup -11.9 ps on 5 endpoints and
hold +2.0 ps on the stage's estimate.
Its route of the changed nets ended clean in its first round, after
seven passes (2,642, 48, 27, 8, 1, 1, 0 violations). The final
database's own report (``reports/6_final.summary``):

.. code-block:: text

   setup_wns_SS_ps -3.9
   setup_tns_SS_ps -5.3
   hold_wns_FF_ps -7.1
   hold_tns_FF_ps -81.4
   router_drc_markers 0
   cells 58763
   cell_area_um2 8170.2

``make own-checks-lane`` on it: utilization 49.47%, SLVT 1.57%, spares
3.89% of cell area with the farthest cell 20.02 um from a group, 360 spare
flops on leaf buffers and in chains; ``make scan-shift-lane``: 3 chains,
0 failing.

Bitmap register files in the memory row
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A second run, side by side with the one above, moved the two bitmap
register files out of the middle of the logic into the north row, west
of the payload memories, each with a 7.56 um channel on its pin side.
This is the lane's floorplan from f90eb40 on. With
the same scripts otherwise (4 threads):

.. list-table::
   :header-rows: 1

   * -
     - Register files in the logic (4cb3797)
     - Register files in the row
   * - tree stage, setup / hold
     - -6.0 / +2.7 ps
     - +5.0 / +5.0 ps
   * - global route usage, overflow
     - 32.3%, 0
     - 29.7%, 0
   * - after global-route repair, setup / hold
     - -3.5 / +3.6 ps, 612 hold buffers
     - +8.4 / +5.1 ps, 412 hold buffers
   * - detailed route passes to 0 violations
     - 8 (19,452, 3,092, 2,205, 64, 13, 8, 8, 0), 75 minutes
     - 5 (17,665, 2,719, 1,821, 31, 0), 73 minutes
   * - extracted before the ECO round, setup / hold
     - -46.3 / -8.4 ps
     - -19.2 / -2.2 ps
   * - ECO round
     - 185 resized, 31 hold buffers, 239 cells changed
     - 7 threshold swaps, 12 hold buffers, 19 cells changed
   * - final report, setup SS / hold FF
     - -3.9 / -7.1 ps (TNS -81.4 ps)
     - +2.2 / -3.3 ps (TNS -7.0 ps)
   * - own checks: utilization, SLVT, spares, farthest cell
     - 49.47%, 1.57%, 3.89%, 20.02 um
     - 49.01%, 1.04%, 3.54%, 20.03 um

Its congestion map is now ``tre_lane_congestion.png`` and its placement
``tre_lane_place.png``. No full sign-off run has judged this database
yet. ``signoff run signoff/tre_lane.toml -j 4 --only slack,clocks`` on it
(25 minutes, ``build/signoff/lane2-timing``) met setup at SS (+2.2 ps)
and missed hold at FF by 3.1 ps on 4 endpoints (the worst from
``csr_wdata[24]``), clock slew at TT with 202.6 ps on 27 pins (the worst
``u_drain_queue.entry[989]_reg/CLK``) and port skew at SS with 49.1 ps on
``u_pipe.l3_half[3]_reg`` against 47.05 ps. The drain queue's gated entry
clocks remain the lane's open clock problem.

The lane's clock tree and ECO hold margin
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The 27 pins over the clock slew limit in that run were of two kinds,
found by timing the final database at TT on sign-off's parasitics:

- Ten flops hung directly on nets one level above the leaves, such as
  ``clknet_1_1_0_u_drain_queue.g_entry[3].entry_clk``: one flop, nine
  leaf buffers and 77 x 85 um of wire. With leaf clusters held to 20 um
  (``-sink_clustering_max_diameter 20``) the tree builder chose clusters
  of up to 30 flops and then joined up to 15 leaf buffers on one net over
  half a gated tree's area; the leaf buffers' inputs saw up to 258 ps of
  slew on the tree stage's estimate.
- Nine flops shared a leaf with three memory clock pins (25 fF each,
  ``clknet_leaf_35_core_clk_regs``), and eight sat on a leaf of 30 flops
  behind a slow input.

Eleven trees were built on the same placement in a session that stops
after the tree (TT, estimated wires, memory pins left off). Counting
flops over 60 ps: the 20 um clusters 11; with
``-distance_between_buffers 30``, 12; with ``-sink_clustering_levels 2``,
``-branching_point_buffers_distance 20`` or smaller leaf buffers as well,
11; without dummy loads, 10 (also with smaller leaf buffers); clusters of
15 flops, 13; of 10 flops, 5, and 35 with 12 um; the builder's own
clustering, 0 (893 tree buffers against 756). From 22f7583 the lane leaves clustering to the
builder (``cts_cluster_args``) and gives each memory clock pin a leaf
buffer of its own, fed from the net above its nearest leaf
(``memory_clock_buffers``); the aligner keeps its 20 um clusters.

The ECO stage also repairs hold to 10 ps instead of 2: f90eb40's lane had
repaired to +2.0 ps on extracted wires and read -3.3 ps once the new
buffers were routed.

Run route-lane-8 built the lane of f90eb40's floorplan with the scripts
of 22f7583 at 4 threads, from its placement:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - tree
     - +6.2 / +4.8 ps, 125 hold buffers
   * - global route
     - 29.7% used, no overflow; +5.0 / +5.0 ps after repair with 184 hold
       buffers
   * - detailed route
     - 0 violations in 7 passes (17,312, 2,604, 1,876, 47, 4, 4, 0),
       74 minutes
   * - extracted before the ECO round
     - -40.9 ps (``head_next[190]_reg`` to ``next_mask[235]_reg``, the
       launch clock 49.7 ps later than the capture clock) / -3.5 ps
   * - ECO round
     - 128 cells resized (123 threshold swaps), 214 hold buffers; its
       estimate -5.8 ps setup and +10.0 ps hold; routed again clean in
       one round
   * - final report, setup SS / hold FF
     - +3.3 / +0.8 ps, 0 router violations

Hold lost 9 ps again once the ECO's buffers were routed, as in
route-lane-7. Its sign-off runs are in ``runs/signoff.rst``.

Top
~~~

The top's global route had not finished after an hour in the last pass.
Its log shows why: finding overflow, the router drops the clock nets'
double-spacing rule one net at a time and repeats its overflow iterations
after each.

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk_regs
   [INFO GRT-0102] Start extra iteration 1/3
   [INFO GRT-0102] Start extra iteration 2/3
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_ring_clk

Commit c6b1907 builds every clock net without the rule.

After its tree (292a92b, ``runs/clock_tree.rst``) the top stood at
-119.2 ps. Grouped by start and end, its worst paths were:

.. list-table::
   :header-rows: 1

   * - Path
     - Endpoints
     - Worst (ps)
   * - u_lane2/out_data to u_egress_queue.entry_reg/D
     - 380
     - -119.2
   * - u_lane2/out_data to u_spill_queue.entry_reg/D
     - 393
     - -111.7
   * - egr_ready to u_egress_queue.u_port_gate.u_icg/ENA
     - 1
     - -99.3
   * - u_lane0/out_valid to u_egress_queue.entry_reg/D
     - 83
     - -58.3
   * - u_lane3/out_spill_req to u_merge.spill_pending_reg/D
     - 2
     - -52.1

The output queues and both arbiters sit beside the south-edge pins, about
500 um from lane 2. Commit 97d5c25 registers the lanes' offers on entry to
the top and the two outbound buses once on their way, and gives each queue
a fifth entry for the extra cycle of its slot loop. The ready inputs'
paths into the port clock gates remain.

With the RTL of 97d5c25 the top's tree stage ended at -48.6 ps with one
failing endpoint (``spl_ready`` into the spill queue's port clock gate)
and 4,489 hold buffers, the blocks' registers within 6 ps of the top's
(c6b1907, on the lanes' tree-stage abstracts and the aligner's final
one). Its full global route was still in its overflow iterations at
landing, so the top was judged on a trial global route instead
(``make top-groute-trial``, two overflow iterations with the overflow
kept):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1079841        232099           21.49%             8 /  1 / 24673
   M3             1386602        483785           34.89%             1 /  7 / 42391
   M4             1059599        233189           22.01%             5 /  1 / 13676
   Total          5864580       1339082           22.83%            18 / 16 / 90060

The overflow gcells of its congestion report, by region
(``scripts/overflow_regions.py``):

.. list-table::
   :header-rows: 1

   * - Region
     - Gcells
     - Overflow
   * - over lane 0
     - 10,779
     - 13,886
   * - over the aligner
     - 3,240
     - 4,054
   * - over lanes 1 to 3
     - 4,142
     - 4,836
   * - channel above the aligner
     - 965
     - 2,636
   * - spine
     - 855
     - 1,847
   * - west channel and south edge
     - 19
     - 19

Inside a block only M7 is free, and only vertically, so every gcell there
that a net crosses overflows. Lane 0 alone is crossed by 342 nets
(``scripts/net_ends.tcl`` groups them by their pins). 100 of them drive
the steer's entry registers (``u_steer.entry_reg/D``) from buffers near
the aligner's north edge. Most of the others are the buffer chains
before them, the inputs and scan hops of the broadcast registers
(``lane_in_data_reg``), and register writes to the aligner and lanes. The placer spread
the steer's four entries up the lower spine, so the aligner's outbound
bus fans out diagonally over lane 0 and the aligner to reach them. The
congestion map (``tre_top_congestion.png``) shows that fan.

Finding B1 is therefore confirmed for the lower spine and the channel
above the aligner, while the outer channels carry the lanes' outbound
buses as planned. The next placements tried the steer in a region of its own.

Steer regions (on the partitions' earlier abstracts)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three placements of the top on the same partition abstracts (the lane's
of c721f59, the aligner's of 758f467) and the scripts after c58b0ee, each
through ``make top-groute-trial`` at 4 threads:

.. list-table::
   :header-rows: 1

   * - Steer region
     - Trial overflow
     - Where
   * - none (c6b1907)
     - 90,060
     - over lane 0 (13,886), lanes 1 to 3, the aligner, the lower spine
   * - corner east of the aligner, 203.4 to 280 x 26 to 72.36 um
     - 152,951
     - over lane 1 (11,132), the aligner (8,901) and lane 0 (8,249)
   * - channel above the aligner, 11.88 to 202.16 x 61.56 to 71.3 um
     - 269,226
     - M2 (104,727) and M3 (98,795), the channel itself

In the corner, the entries fed the broadcast registers at the spine's
foot over lane 1 (646 nets over it; ``scripts/net_ends.tcl`` groups 213
of them as entry outputs and scan hops, 58 as broadcast register inputs).
In the channel, 722 um2 of cells and their nets filled its 9.7 um of
height. Neither helps, so the steer is placed freely again. Placed freely
with the same scripts, the trial ended at 86,152 (M3 38,205, M2 23,395).

The same run put two buffers (43.7 ps) at the clock pin of the spill
port's clock gate (``gate_delays``), and its tree stage ended at -4.4 ps
of setup against -48.6 ps at c6b1907; with four buffers (86.6 ps) hold
repair had put four buffers on ``spl_ready``'s path to the gate and
setup there fell to -74.4 ps. Its hold repair, though, stopped after
141 buffers at -110.1 ps (``RSZ-0064``), against 4,489 buffers and
+3.3 ps at c6b1907. The worst endpoints are scan inputs of spare flops
and the aligner's input registers, whose leaf buffers sit behind long
wires of the register tree (``wire18206``, ``wire18207``, 120 ps at FF).
Why the repair stopped is not yet found.

The first region tried took in the aligner as well, and the global placer
put entry registers over it (``DPL-0017``); regions now guide the global
placer only and are removed before legalization, since the legalizer
kept repair buffers and a spare group that landed inside a region out of
it (``DPL-0036``).

Top on the partitions' final abstracts
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the lane's final abstracts (the lane of 4cb3797, one corner a
session, mean register arrival 335.8 ps at SS) and the aligner's (built
again with the scripts of 0a08b65, whose final report equals that of the
signed-off dd229c2 build line for line), the top of 0a08b65 went through
its tree stage at 4 threads: two buffers put the spill port gate 44.5 ps
later, hold repair inserted 4,629 buffers, and the stage ended at
+5.1 ps of setup and +4.7 ps of hold. The hold repair that stopped at 141
buffers above ran on the earlier lane abstracts. Its trial global route:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1077045        234752           21.80%             7 /  1 / 27799
   M3             1386602        492577           35.52%             1 /  7 / 47787
   M4             1057826        234144           22.13%             5 /  1 / 13209
   Total          5858829       1347262           23.00%            18 / 16 / 99513

Finding B1 stands: the top has no routed database yet.

M7 over the partitions
^^^^^^^^^^^^^^^^^^^^^^

The trial's congestion report (``5_1_trial_congestion.rpt``) also lists
vertical overflow over the lanes at a capacity of 0, although M7 is the
top's own layer there and the lane's abstract obstructs only M1 to M6.
The router's resource table (``GRT-0053``, ``global_route -verbose``)
read on the tree stage of trial-top-7 (the scripts of a655f48 with the
aligner's ``out_`` pins on its east edge, from a floorplan-stage
abstract; trial overflow 125,507), with and without the partitions
deleted from the database:

.. code-block:: text

   Layer     Direction    Original Resources (with the partitions / without them)
   M6        Horizontal      970,854 / 4,434,067
   M7        Vertical        974,981 / 4,063,029

On a test block of 100 x 100 um in a 300 x 300 um die, the global router
took the layer above the block's highest obstruction as well: with
obstructions up to M6 it removed 11% of M7, all of the block's share;
with obstructions up to M5, about half of that from M6; and with the
block's obstructions up to M5 and an M6 routing obstruction of the
top's own over it, M7 kept its full resource. From 643c038 the partitions'
abstracts drop their M6 obstruction (``flow/abstract.tcl``) and the top's
floorplan puts an M6 routing obstruction over each partition. The M7
straps still reach the lanes' M6 supply pins: 528 V6 vias of VDD lie over
lane 0 in the top's grid stage.

Trial global routes of the top with this change, on the same abstracts
(the lane of 4cb3797; the aligner of 0a08b65 with its M6 obstruction
removed by the same procedure) and the scripts of 22f7583, at 4 threads:

.. list-table::
   :header-rows: 1

   * - Aligner's ``out_`` pins
     - M7 resource
     - Trial overflow
     - Tree stage setup / hold (ps)
   * - north edge, as signed off (trial-top-8)
     - 2,745,926
     - 44,932 (M6 36,124)
     - +5.1 / +4.7
   * - east edge, from a floorplan-stage abstract (trial-top-9)
     - 2,745,926
     - 46,502 (M6 37,537)
     - -13.7 / +3.7

The vertical overflow over the lanes is gone. What is left is
horizontal: over lane 0 (8,249 in 6,608 gcells) and over the aligner
(1,946), where only M7 is free and it runs north-south. Of the 442 nets
over lane 0, ``scripts/net_ends.tcl`` groups 75 as repair buffers driving
the steer's entry registers, 59 as the broadcast into the lanes'
``in_data``, 33 as the aligner's ``out_data`` into the steer, 27 as the
west outbound bus into ``u_merge.west_beat_q``, and most of the rest as
the buffers and scan hops between them. Both the aligner's outbound bus
and the west outbound bus cross the channel above the aligner to reach
the spine and the merge, about 330 and 300 nets against about 570
horizontal tracks after straps and the 0.25 adjustment.

Three more trials on the scripts of 22f7583 tried to relieve that
channel:

.. list-table::
   :header-rows: 1

   * - Run
     - Change against trial-top-8
     - Trial overflow
     - Tree stage setup / hold (ps)
   * - trial-top-10
     - the aligner's ``out_`` pins held to 100 to 189 um of its north
       edge (``pin_spans``), under the spine's foot
     - 40,789 (M6 31,896)
     - -45.6 / -105.5, hold repair stopped after 22 buffers (RSZ-0064)
   * - trial-top-11
     - the aligner's ``out_`` pins on its east edge and a region for the
       steer east of the aligner (203.4 to 260 x 26 to 72.36 um)
     - 80,447 (M6 59,299)
     - +8.9 / +5.0
   * - trial-top-12
     - a region for the merge's west-bus registers (``u_merge.west_beat_q``)
       in the channel under the aligner, 1.08 to 60 x 1.08 to 11.5 um
     - 18,818 (M6 14,968)
     - +3.4 / -114.0, hold repair stopped after 25 buffers (RSZ-0064)

With the steer east of the aligner, the west outbound bus crossed lane 0
from the west channel instead (the congestion map showed horizontal
overflow over the whole of lane 0). With the west bus's registers under
the aligner, the bus comes down the west channel and runs east under the
aligner, and the channel above it carries only the aligner's outbound bus
to the steer: the overflow fell to 18,818. That region is in the top's
settings from the commit after 22f7583; the aligner keeps its pins as
signed off. The congestion map of trial-top-12 is
``tre_top_congestion.png``: what overflows now is horizontal, over the
east half of lane 0 beside the spine and from the west channel across
lane 0. In trial-top-12 the hold repair stopped at the first scan input of
chain 14, a spare flop (``scan_in[14]`` to ``spare_54_core_clk_flop_0/SI``,
-116.9 ps at FF on the tree-stage estimate): its clock arrives at
555.3 ps against the registers' mean of 397.3 ps, from which the port's
budget counts, and setup there has 540.9 ps to spare. Why the repair
stops instead of adding more buffers there is not found; trial-top-5
stopped the same way.

The full global route of trial-top-8's tree stage (``make top-groute``,
50 overflow iterations at 4 threads) ran beside these trials and was
stopped by hand in its 22nd overflow iteration after about 80 minutes,
to give its cores to that of trial-top-12, which was itself stopped by
hand at landing in its 27th overflow iteration, after about two and a
half hours beside sign-off and CI runs. The router prints no overflow figure between
iterations, so neither says yet whether the top converges.

Top on the partitions' current views
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The partitions' views were written again with the abstract script of
643c038, one corner a session: the lane's from route-lane-8 (mean
register clock arrival 324.4 ps at SS, 202.8 ps at FF), the aligner's
from its signed-off database of dd229c2 (320.1 ps, 191.6 ps). The
aligner's came out equal, LEF and Liberty, to the copy that the trials
above used. The top of 1e57473 on them (trial-top-13, 4 threads):

- tree stage: hold repair completed this time, 4,098 buffers and
  +5.0 ps, but setup ended at -319.5 ps on a scan hop between two spare
  flops, ``spare_28_core_clk_flop_1/QN`` at (9.1, 99.1) um in the west
  channel to ``spare_48_core_clk_flop_1/SI`` at (361.9, 268.9) um in the
  east channel: one unbuffered net of 91 fF, 666 ps of wire delay and
  2.2 ns of slew. The chains are stitched again by location after the
  tree (``flow/scan_reorder.tcl``), and this hop is the one that joins
  two spare groups on opposite sides of the die.
- trial global route: 22,686 overflow (M6 16,851).

The reorder walks the leaves greedily, each time to the nearest one left,
so its last hops can cross the die, and in ``flow/cts.tcl`` it runs after
the tree with only ``repair_timing`` after it, which does not buffer a
long net for slew or load. The scan order at the top, or a
``repair_design`` after the reorder, is the next thing to mend before its
routing.

The ring, the scan ports and the partitions' M6
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``scripts/overflow_regions.py --nets-over lane0`` on the trial of
trial-top-13 listed about forty nets that each crossed lane 0 for 150 to
176 gcells, and ``scripts/net_ends.tcl``-style queries of their pins
(commands typed in an OpenROAD session, not a committed script) showed
what they were:

- the ring node's nets: the pin placer had put the ring's ports at 218 to
  231 um of the west edge, beside lane 0, the ring node followed them
  into the west channel, and its register bus and its ``ring_clk`` tree
  crossed the lane to the spine;
- ``scan_out[0]`` to ``[5]``, placed at 171 um of the west edge, level
  with the lanes' scan ports on the spine;
- ``csr_addr[1:0]`` of all five partitions, driven by the single tie cell
  that synthesis maps every constant to (``hilomap -singleton``).

Commit 9aaa0cd holds the ring's ports to 240 to 270 um of the west edge
(``pin_spans``), beside the channel between the lane rows, which no lane
uses for its ports, and places the ring node and the register bus
(``u_regs``) in that channel. It also runs ``repair_design`` after the
scan reorder (``repair_after_reorder``), which buffered the hop of
trial-top-13. Commit 850ee9e holds the scan, test, clock and reset
ports at 271 to 286 um of the same edge and gives each tie load its own
tie cell (``repair_tie_fanout``, ``split_ties``).

What was left crossed the lanes because over a partition the top had no
horizontal layer: M2, M4 and M6 are the partition's, and the top's own
obstruction covered all of M6. The lane's routed database of
route-lane-8, read by ``flow/partition_shapes.py``, has 8,273 M6 wires
and via pads, 1,293 um2, or about 40 mm of wire against some 465 mm of M6
track over the lane. From 850ee9e the top obstructs only those shapes,
each grown by 0.04 um (the M6 end-of-line spacing), instead of the whole
layer; the global router's M6 resource rose from 645,482 to 1,222,323.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree stage setup / hold (ps)
     - Trial overflow
   * - trial-top-13
     - (1e57473)
     - -319.5 / +5.0
     - 22,686
   * - trial-top-14
     - ring region and ports, repair after the reorder (9aaa0cd)
     - -82.5 / +0.4
     - 17,765 (M6 12,934)
   * - trial-top-14-obs
     - its tree stage with the partitions' M6 wires obstructed one by one
     - not read
     - 2,677 (M6 1,917)
   * - trial-top-15
     - scan and test ports beside the ring's, a tie cell a load
     - -10.9 / -110.9, hold repair stopped after 7 buffers (RSZ-0064)
     - 14,345
   * - trial-top-15-obs
     - its tree stage with the partitions' M6 wires obstructed one by one
     - not read
     - 1,888

The ``-obs`` runs applied the obstructions to the tree-stage database
with a script typed for the experiment; the flow does the same from the
floorplan on from 850ee9e. A twelve-iteration global route of
trial-top-14's tree stage, with the whole of M6 still obstructed, ended
at 7,456 overflow after 25 minutes, most of it still over lanes 0 and 1.

In trial-top-15 the tree stage's setup miss (-10.9 ps) is the spill
grant of lane 2, which leaves the egress arbiter in the south-east and
reaches the lane's ``out_`` port on the west channel. Its hold repair
stopped at a spare flop's scan input (``spare_18_core_clk_flop_1/SI``):
the flop's leaf hangs behind two buffers on long clock wires
(``wire16799``, ``wire16798``, 35 and 68 ps of wire at both corners), so
its clock comes 179 ps after the launching flop's at FF but only 45 ps
after it at SS; setup on that hop has 799.5 ps to spare.

The top's first route (route-top-1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run route-top-1 is the top built with the scripts of 4aeb462 on the
partitions' current views and GDS. Its stages up to the tree ran at 8
threads with the settings of b071798 (the later commits change only the
global-route and ECO settings), its global route on at 14. The tree
stage gave the same figures at 4 threads (trial-top-15) and at 8: the
joint repair stopped after 7 hold buffers at -110.9 ps, and the hold
repair that follows it alone (``hold_repair_alone``) took hold to
+5.1 ps with 129 buffers, setup staying at -10.9 ps.

The global route with 50 overflow iterations, run first, took over two
minutes an iteration once ten had run and was stopped by hand in its
23rd, after about an hour. With 15 iterations and the overflow kept it
ended in 22 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1131757        109459            9.67%             3 /  1 / 325
   Total          8412188       1420926           16.89%             7 /  5 / 367

Of the 367, 227 lie over lane 0 and 88 over lane 1, along the spine
(``scripts/overflow_regions.py``); the map is ``tre_top_congestion.png``.
On the global-route estimates setup read -229.3 ps and hold -110.8 ps
(TNS -4,520.6 ps). ``repair_design`` on those estimates had not finished
its first pass over 32,374 nets after 25 minutes, so for this pass the
top skips repair at global route and in the ECO stage (``groute_repair``,
``eco_repair``) and is routed as placed; its timing stays open.

The detailed router took the 367 overflow: 14,147 violations after its
first iteration, 1,765 after the second and none after the seventh, in
31 minutes at 14 threads, with no antenna violation. The finish stage
wrote the GDS with the partitions' own GDS inside it. On the flow's own
extraction (``6_final.summary``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - SS
     - -93.2 / -2,614.1
     - -114.7 / -23,675.0
   * - FF
     - +123.9 / 0
     - -94.8 / -40,680.0

The worst setup paths run from the steer's read pointer to the lanes'
broadcast registers (``u_steer.read_pointer[2]_reg`` to
``lane_in_data[162]_reg``), the worst hold paths at FF from the aligner's
outputs into the steer's entries (-87.6 ps) and along the ``ring_clk``
spare flops' chain (-94.8 ps). Both want the repair that this pass left
out.

ECO stage
~~~~~~~~~

The ECO stage's repair path ran for the first time on the aligner built
at 39e9af2 (port buffers added), whose extracted wires gave +33.6 ps and
hold -1.5 ps at four endpoints. The first attempt stopped before any
repair (``RSZ-0089``, no wire resistance for new nets), which
``set_wire_parasitics`` in the stage now provides. The second inserted
four hold buffers and then failed in the incremental detailed route:

.. code-block:: text

   [INFO RSZ-0032] Inserted 4 hold buffers.
   Cells added or resized: 4
   [ERROR DRT-1231] Pin u_store.u_run_fifo.g_entry\[2\].start_value\[24\]_reg/SE
   does not have access point

The router recomputes pin access for every cell with the old wires in
place, and this scan flop's pin lost its only access. From dd229c2 the
stage writes its database before the route and routes in a session of its
own (``flow/eco_route.tcl``); when that session stops with DRT-1231, the
net of the named pin loses its wire too and the route runs again, up to
eight rounds. On the same aligner the second round ended clean:

.. code-block:: text

   ECO route: round 1 stopped on u_store.u_run_fifo.g_entry\[2\].start_value\[24\]_reg/SE without access point
   ECO route: wire of net2386 destroyed for u_store.u_run_fifo.g_entry\[2\].start_value\[24\]_reg/SE
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   ECO route: round 2 ended without error

Its final database gave +37.9 ps at SS and +2.2 ps of hold at FF and
passed sign-off (``runs/signoff.rst``).

Clock arrival after the top's route, and repair at global route
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sessions typed for this study (not committed scripts) read route-top-1's
tree-stage database with the placement estimates, its global-route
database with the routes' estimates and its final database with its
SPEF, and took the latest clock arrival at SS of every register's clock
pin and of each partition's clock pin, the partition's own tree added
from its view (``tre_lane_latency_SS.txt``, 324.4 ps;
``tre_aligner_latency_SS.txt``, 320.1 ps). Means in ps:

.. list-table::
   :header-rows: 1

   * - Registers
     - Tree stage
     - Global route
     - Final
   * - the top's 7,347 ``core_clk`` registers
     - 629.6
     - 678.1
     - 658.5
   * - the steer's 1,950 entry registers
     - 625.5
     - 700.1
     - 705.1 (latest 825.1)
   * - lanes 0 to 3
     - 612.6 to 615.7
     - 624.7 to 633.5
     - 595.8 to 614.6
   * - aligner
     - 660.8
     - 659.8
     - 631.0

Against the final figure, register by register, the tree stage's
estimate is off by -29.6 ps on average with a spread (standard
deviation) of 38.3 ps, the global route's by +18.1 ps with 20.4 ps. The
difference between the top's registers and each partition's is about
the same on the routes' estimate as on the SPEF, so the global-route
stage can set it. The tree's trunk nets detour round the partitions:
``clknet_4_3_0_core_clk_regs`` has 21.8 fF and 2,704 ohm on the
placement estimate and 35.6 fF and 3,846 ohm extracted, while over all
497 clock nets the extracted capacitance is 1.07 times the estimate.

Three of the steer's six clock gates (``u_steer.g_entry[1]``, ``[3]``,
``[5]``), ICGx1 cells from the RTL, sat 90.0 to 96.3 um from the first
buffer of their own tree, which the tree builder puts amid their
registers, and drove that wire with 0.37 to 0.41 ns of slew at SS
(``max_slew.rpt`` of the sign-off run). The tree stage now puts a buffer
beside each gate whose first buffer is more than 15 um away
(``gate_output_distance``).

On route-top-1's global-route database, sessions typed for the purpose
tried the repair at global route at 4 threads:

- The SDC read after the routes' estimates, as sign-off reads it after the
  SPEF, so that the port budgets' reference register is picked on them.
- Each partition brought to the mean clock arrival of the top's
  registers that launch into it or capture from it, through at most eight
  levels of logic (``balance_blocks_to_neighbours``): lanes 624.7 to
  633.5 ps against 650.9 to 651.9 ps of their 706 neighbours each, one
  buffer at each clock pin; the aligner 659.8 ps against 699.4 ps of its
  2,339, two buffers, to 693.3 ps. 132 s.
- ``repair_design`` on the first route's estimates, without incremental
  routing: 597 buffers in 433 nets and 144 cells resized in 101 s, where
  with incremental routing it had not finished after 25 minutes.
- The joint repair (449 s), then hold alone (5 s): hold from -110.8 ps to
  +1.9 ps with 1,133 buffers and to +5.0 ps with one more; setup from
  -306.8 ps after ``repair_design`` to -278.2 ps
  (``u_lane2/out_spill_grant``).
- A second full global route of the repaired database (17 minutes, 620
  overflow) moved the clock routes: setup -169.8 ps, hold -128.5 ps.
- Instead, with ``global_route -start_incremental``, the pins of every
  cell that the repair added, changed or moved taken off their nets and
  put back, and ``global_route -end_incremental``, only those nets are
  routed again. After a hold repair of 1,472 buffers (+5.0 ps on the
  estimate) 10,556 pins were touched, the incremental route took 3 s,
  hold read -5.5 ps on the new routes, and all 32,290 nets had guides.

The global-route stage does the last of these when a level sets
``groute_incremental`` to 0, and the top sets it, with
``groute_sdc_after_route`` and ``groute_balance_blocks``. In the session
that had just routed, the same ``repair_design`` had not finished after
13 minutes (route-top-2's first attempt, stopped), so the stage writes the
first route's database (``5_1_global_first.odb``) and repairs in a second
session that reads it back (``5_1_global_repair.log``). A trial of that
second session on route-top-1's global-route database stopped at the
reroute on a spare tie cell (``ODB-0370``, a dont_touch instance); the
reroute now lifts the mark for the moment it takes a pin off and puts it
back, and the trial then ended with 6,188 nets rerouted.

Supply straps over the aligner
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off of route-top-1 gave a static drop of 2.94% on VDD and 2.84% on
VSS inside the aligner, against 0.96% and 0.93% at worst in the lanes and
1.03% in the top's own rows (``ir/VDD.voltage.csv``, read per partition
by a typed query). On its own, fed over the whole of its M6 straps, the
aligner drops 0.82% (its run at dd229c2). The difference is the path
from the top's M7 straps, every 10.8 um, along the aligner's M6 straps
to its memories. The top's power-grid stage now gives the aligner a grid
of its own with M7 straps every 2.7 um in step with the core's
(``block_strap_pitch``). On route-top-1's floorplan the stage run alone
gave 106 M7 strap shapes on VDD over the aligner instead of 18 and 851 V6 vias
on VDD instead of 280, with both nets connected (``PSM-0040``).

The top's second route (route-top-2)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run route-top-2 is the top built with the scripts of d87c004 and the
two-session global-route stage of 2928bc4, at 14 threads. Its first
attempt reused route-top-1's partitions, synthesis and floorplan and was
cut off in its detailed route when the machine was replaced. It was then
made again from an empty build folder with ``make signoff-top``, which
rebuilt both partitions to their signed-off databases first
(``runs/signoff.rst``), and every figure below up to the detailed route
came out the same in both attempts.

The tree stage put a buffer beside the steer's three far gates
(90.0, 94.5 and 96.3 um from their first buffers) and ended at -20.5 ps of
setup and -19.3 ps of hold on the placement estimates. The first global
route ended with 387 overflow in 21 minutes; on its estimates setup read
-96.3 ps and hold -199.2 ps. The second session brought the lanes from
612.5 to 624.8 ps to within 10 ps of their neighbours' 660.0 to 669.1 ps
(two or three buffers each) and the aligner from 645.1 ps to 678.5 ps
against 673.0 ps, repaired, and rerouted 7,368 nets:

.. code-block:: text

   worst slack max -24.0
   worst slack min -21.6
   tns max -58.8

The hold that stays is on the ``ring_clk`` spare flops' chain
(``spare_1_ring_clk_flop_0/SI``), where the hold repair alone ended at
-34.0 ps with 13 endpoints left. Its launching flop's clock comes through
``wire16818``, a repeater of the tree's long-wire repair whose net took
157.0 ps at FF on these estimates; why the repair stopped there has not
been read.

The detailed route of the second attempt ended with no violation after 14
passes in 93 minutes at 14 threads, with a clean-clone CI run beside it
for 22 of them:

.. code-block:: text

   violations by pass: 25547, 6883, 5487, 1179, 695, 517, 330, 194, 124, 48, 18, 8, 10, 0

After the fifth pass the 695 left were mostly shorts on M2 (104) and
end-of-line keep-outs on M4 (119); where they lay has not been read. On
the extracted wires of the routed database the ECO stage, whose repair
this pass leaves off at the top (``eco_repair 0``), read:

.. code-block:: text

   worst slack max -102.0
   worst slack min -62.4
   tns max -3920.8

The finish stage wrote the GDS and extracted the final database, and its
report, which reads the SDC after the SPEF as sign-off does, read:

.. code-block:: text

   setup_wns_SS_ps -102.0
   setup_tns_SS_ps -3879.4
   hold_wns_SS_ps 6.9
   hold_wns_FF_ps -28.4
   hold_tns_FF_ps -3115.4
   router_drc_markers 0
   cell_area_um2 5778.5

Setup is thus 78 ps worse on the extracted wires than on the global
route's estimates. Its worst paths are route-top-1's, from the steer's
read pointer into the lanes' input registers (-102.0 ps to
``lane_in_data[162]_reg``, -101.2 ps to ``lane_in_data[226]_reg``),
then the ring's inputs (-72.7 ps at ``u_ring_node.in_flit_q[19]_reg``).
The worst hold at FF is on the ingress input ``ing_data[240]`` into
``aligner_in_data[240]_reg`` (-28.4 ps). The ECO stage reads the SDC
before the SPEF, so its port budgets follow the estimated tree, which may
explain its hold figure of -62.4 ps; that has not been checked.
