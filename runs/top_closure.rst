Top closure, class by class
===========================

Route-top-2 (2928bc4) left the top with four classes of misses in its
partial sign-off run: slack, electrical, clocks and ir. We read each
class from the tool's reports, fixed it at its cause, and put every fix
into one run, route-top-3. Its stages up to placement ran with the
scripts of 19acebc and the rest with those of 9f40d3b, which differ only
in a setting that the tree stage reads. The lane and the aligner are the
signed-off databases of clean-lane and clean-aligner, with their views
written again from them.

Supply grid over the aligner
----------------------------

The sign-off drop analysis of route-top-2 read::

    Worstcase IR drop: 2.79e-01 V
    Percentage drop  : 39.79 %

with the worst node on ``u_aligner`` at (107.0, 35.5) um, its centre. The
analysis feeds each net from its top-level pins only and sees a hardened
block as one load at its centre. The top's M7 straps over the aligner,
every 2.7 um since d87c004, belong to the block's own grid, which pdngen
does not make into pins. They ran from y = 12.63 to 57.20 um, while the
core grid's pin straps stop at 11.81 um below the block and start again at
60.55 um above it, so the aligner was fed only through the top's M6 in
the channels.

The fix (19acebc, ``flow/pdn.tcl``) adds the block grid's M7 straps to
the supply pins, 70 a rail over the aligner. We checked it before the
run on route-top-2's own database, with the analysis's script run by hand
and those straps added to its sources. The derivation of pitch and width
is in the plan, section Power grid and IR drop.

.. list-table::
   :header-rows: 1

   * - Run
     - M7 over the aligner
     - VDD drop
     - VSS drop
     - Worst node
   * - route-top-1 (4aeb462)
     - core straps every 10.8 um, pins
     - 2.94%
     - not read
     - ``u_aligner``
   * - route-top-2 (2928bc4)
     - block straps every 2.7 um, not pins
     - 39.80%
     - 39.78%
     - ``u_aligner``
   * - route-top-2 database, straps added as sources
     - block straps every 2.7 um, as sources
     - 0.96%
     - 1.01%
     - ``u_lane2`` (VDD), ``u_aligner`` (VSS)

Steer read path
---------------

Route-top-2's worst setup path in sign-off ran from the steer's read
pointer into the broadcast register that feeds all four lanes::

    0.7361 ^ u_steer.read_pointer[2]_reg/CLK
    0.8817 v _16368_/Y (INVx8)        18 loads
    1.0269 v place13122/Y (BUFx5)     27 loads
    1.1779 v place13121/Y (BUFx3)     17 loads
    1.2807 v place13119/Y (BUFx2)     17 loads
    1.5352 ^ lane_in_data[165]_reg/D
    1.4722 ^ lane_in_data[165]_reg/CLK, under u_steer.u_bus_gate
   -0.1020   slack (VIOLATED)

Two causes add up here. The binary pointer selects among six entries of
325 bits, so each of its bits fans out to every bit of the mux, and the
buffer tree for that took 450 ps of the 800 ps data path. The capture
clock came 205 ps before the launch clock, because the steer's gates were
balanced against the mean of all ungated registers, the ring clock's 429
included (next section).

The RTL now holds the select one-hot in five copies, each for 65 bits of
the mux (bbaaac6). The select advances on the same send as the pointer
did, so the latency stays as it was, and ``make sim``, the steer's unit
bench and the sign-off bench, coverage and mutant checks pass (coverage
99.52% of lines, mutants 28 of 30 and 17 of 20 in control, run top-func on
6920594).

.. list-table::
   :header-rows: 1

   * - Run
     - Worst path into ``lane_in_data``
     - Worst path from the read select
   * - route-top-2, sign-off
     - -102.0 ps
     - -102.0 ps (``read_pointer[2]``)
   * - route-top-3, sign-off
     - +292.1 ps (``g_select[2].select_q[3]``)
     - +3.0 ps into the bus gate's enable (``g_select[4].select_q[1]``)

Clock tree
----------

We measured the clock arrival at SS of each register group with
``scripts/clock_groups.tcl``, on the tree stage's estimates and on the
sign-off SPEF. Three causes stood out on route-top-2:

- ``balance_clock_gates`` took its target as the mean of every ungated
  register, the ring clock's 429 included, so it brought the top's gates
  about 50 ps early. The steer's bus gate, whose registers are the lanes'
  port registers, ended 20 ps under the core clock's free mean at the tree
  stage and the egress port gate 120 ps under the ingress port registers
  after routing.
- The tree builder's long wires were buffered only by the repair of long
  clock nets after the tree, which put buffers on the far branches alone.
- Four of the steer's registers sat on a trunk net of their gate's tree,
  up to 110 um from its buffer, which gave the 212 ps of clock slew at TT.

The fixes are in 19acebc and 9f40d3b. Each gate is balanced to the free
registers of its own clock, the builder buffers its wires every 60 um
(``cts_buffer_distance``), and a register further than 40 um from its
net's driver on a trunk net goes onto the nearest leaf buffer of that net
(``trunk_sink_distance``, one register moved at the top).

Arrival means in ps at SS, on the tree stage's estimates and on the
sign-off SPEF. A block's figure is its clock pin plus the latency its view
states.

.. list-table::
   :header-rows: 1

   * - Group
     - route-top-2, tree stage
     - route-top-3, tree stage
     - route-top-2, routed
     - route-top-3, routed
   * - free registers, ``core_clk`` (min to max)
     - 626.3 (539.6 to 749.6)
     - 623.5 (523.8 to 740.9)
     - 655.7 (520.9 to 760.4)
     - 632.2 (512.8 to 772.1)
   * - ingress port registers (``aligner_in_``)
     - 650.5 (627.7 to 670.2)
     - 659.4 (638.5 to 680.7)
     - 713.9 (646.6 to 751.7)
     - 697.2 (652.2 to 744.2)
   * - egress port registers (``egr_``)
     - 606.5
     - 630.5
     - 590.6
     - 598.8
   * - spill port registers (``spl_``)
     - 652.8
     - 668.6
     - 636.7
     - 637.3
   * - lanes' port registers (``lane_in_``, bus gate)
     - 588.4
     - 651.9
     - 636.4
     - 674.2
   * - lanes' registers
     - 599.1 to 613.2
     - 598.0 to 614.2
     - 622.7 to 633.9
     - 652.3 to 668.9
   * - aligner's registers
     - 644.0
     - 643.2
     - 644.9
     - 712.7
   * - ring port registers (``ring_clk``)
     - 457.1
     - 425.9
     - 511.7
     - 468.7

The gates now sit on the free registers' mean at the tree stage, and the
four steer registers no longer break the clock slew limit. The port
registers still drift apart between the tree stage and the routed
database: the ingress port registers along the south edge under the
aligner come 38 ps later and the egress port registers 32 ps earlier,
and sign-off reads a port skew of 109.5 ps against 47.05 ps. The ingress
port registers hang on the free tree, whose far leaves gain the most from
the routed wires, while the egress ones sit behind a gate balanced on
estimates. This is still open.

Hold at FF and slew
-------------------

Route-top-2 had no repair after global route, and its ECO stage read the
SDC before the SPEF, so its port budgets came from estimated clock
arrivals. The stage now reads the SDC once the extracted wires are in
(``eco_sdc_on_spef``), mends slew and load first (``eco_repair_design``),
then repairs setup by sizing and hold by buffers on the routed database.
On route-top-3 it read, before repair::

    worst slack max -76.2
    worst slack min -23.4

and repair_design inserted 48 buffers in 68 nets for 70 slew misses,
setup repair resized 153 cells, and hold repair inserted 405 buffers
(estimate +9.8 ps). The 571 new and resized cells were routed again in
one round with no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Slew misses at SS
     - Source
   * - route-top-2
     - -102.0 ps, 129 endpoints
     - -30.1 ps, 302 endpoints
     - 124 pins, worst 849 ps
     - sign-off, top2-part
   * - route-top-3
     - -17.5 ps, 12 endpoints (TNS -125.5 ps)
     - met in every mode and corner (+6.5 ps in the final report)
     - 37 pins, worst 685 ps
     - sign-off, top3-part

Three groups of misses are left on route-top-3:

- ``spl_ready`` into the spill queue's fill counter and its port gate's
  enable, -17.5 ps, and ``egr_ready`` into the egress port gate, -13.7 ps
  in the final report. The inputs' budgets count from the registers' mean
  arrival, and these endpoints sit 5 to 30 ps under it.
- ``scan_out[6]`` from lane 2 in mode ``func``, -85.5 ps against the
  scan ports' quarter period. The ECO's slew repair drove the 193 um run
  from the spine to the west edge with a ``BUFx2``.
- The slew misses are long nets of the ring clock's tree (685 and 356 ps
  at ``wire16777`` and ``wire16756``, about 172 um from their drivers,
  because the spare groups put ring-clock flops all over the die), that
  scan net, and the steer's fan-out buffers into the four lanes (up to
  355 ps).

Flat timing
-----------

``make flat-timing`` on route-top-3's final databases, with the top's
SPEF and each partition's own SPEF for its copies, reads in mode
``func``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup
     - Worst hold
   * - SS
     - -100.8 ps, ``lane_in_mask[19]_reg`` into ``u_lane2/src_beat[275]_reg``
     - +14.1 ps
   * - FF
     - +127.2 ps
     - +2.4 ps, inside the aligner (``land_eor_reg`` into ``tail_pending_reg``)

In mode ``shift`` setup has over 6.7 ns to spare at both corners, and hold
reads +23.3 ps at SS and +2.4 ps at FF.

The top's sign-off, which times the lanes by their Liberty views, reads
+55.3 ps at the same pin (``u_lane2/in_mask[19]``), so the views are
156 ps more optimistic than the flat netlist on the broadcast into the
lanes. In the flat path one ``BUFx4`` drives the pins of all four lanes,
92 fF at 275 ps of slew, and the wire to lane 2's first buffer takes
436 ps. The broadcast register sits beside the steer under the lanes,
so each of its 323 nets runs up the whole spine. Hold reads no worse
inside the top than alone, so no block needs more hold margin.

What is left, and the next run
-------------------------------

Route-top-3 was built on the partitions signed off before the review case
R5 changed the lane's RTL (0aa0c81), so the next top run is built on the
lane rebuilt from that RTL. We put into it the fixes that these reports
point to:

- The broadcast register into the lanes (``lane_in_*``) moves up the
  spine to the crossing of the channels between the lane rows, where no
  lane pin is more than about 180 um away, instead of beside the steer.
  Its read path has 292 ps to spare for the longer wire from the steer.
  In a placement trial from route-top-3's power grid with this region
  (d1f9f41), the worst paths into the lanes' ``in_`` pins went from
  +305.4 to +358.0 ps for lanes 0 and 1 and from +200.6 to +268.5 ps for
  lanes 2 and 3 on placement estimates, and the worst path into the
  register from +310.7 to +167.5 ps.
- The port gates of egress and spill are placed beside their ready pins
  on the south edge, so that ``egr_ready`` and ``spl_ready`` reach the
  gates' enables within their budgets.
- The ECO stage's slew repair keeps its buffers from driving long wires
  with the smallest sizes, which left the scan output of lane 2 at
  -85.5 ps.
- The ring clock's tree reaches a spare flop in every spare group, and
  two of its nets run 172 um to a buffer at the west edge, although the
  tree builder was given a buffer distance of 60 um. Why those buffers
  stand at the far end of their nets has not been read yet.
- The ingress port registers hang on the free tree and spread from 652 to
  744 ps after routing. They need a subtree of their own, balanced
  against the egress and spill port registers on the extracted wires.

Not run on route-top-3: DRC, LVS, antenna, the routing and level checks,
equivalence, power, our own checks and the scan shift. The goals check
failed to run in the partial run, because its figures come from checks
that the run left out.

Route-top-4
-----------

Route-top-4 was built on the lane of route-lane-9 with the scripts of
bd5e6e4 and every fix that the section above lists. We stopped it in its
repair on the first global route, because the global route left 5,779
overflow and the top's clock tree read far slower on the routed
estimates than at the tree stage. It was not routed. What it showed:

- The broadcast register into the lanes, placed at the crossing of the
  spine with the channel between the lane rows (d1f9f41), moved the
  overflow onto the lower lanes and the spine. The partitions' M6 is
  obstructed, so over a lane the top has M7 alone. A trial from the same
  power grid without that region overflowed seven times less, and the
  region is gone again.
- The port register trees did what they were meant to at the tree stage.
- Hold on the scan paths between spare flops (-542.6 ps at
  ``spare_72_core_clk_flop_1/SI``) and setup into the lanes' grant inputs
  (-310.2 ps at ``u_lane3/out_drain_grant`` after 1,500 repair moves)
  show the tree's leaves spreading under the detours. The top's
  registers read 90 to 146 ps later than the lanes' on those estimates.

Port registers on trees of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On route-top-3 the ingress port registers hung on the far leaves of the
free tree, fed from the spine over two long-wire buffers
(``wire16755`` and ``wire16754``, 52 and 65 ps at SS on the routed
wires), from a branch point 185 um up the spine. Their leaves ran from
652.2 to 744.2 ps. The input paths into them also carried up to 17 hold
buffers (about 500 ps at SS), because the input budget's hold side counts
from the mean arrival, about 100 ps before those registers.

We first tried giving each late leaf a buffer of its own fed from a net
higher up its branch, measured with the buffer in place. On route-top-4's
placement it moved two leaves and left the port registers at 546.6 to
659.4 ps, against 546.6 to 659.0 ps before, so it was not kept.

The kept fix (``flow/port_clocks.tcl``, ``port_clock_roots``) puts the
ungated port registers of each interface behind one buffer at their
centre before the tree. The tree builder gives that buffer a tree of its
own, as it does a clock gate, and the gate balance delays it to the mean
of the free registers. A leaf of such a tree more than half a buffer
ahead of its tree's mean gets buffers at its input. The fire registers of
``egr_ready`` and ``spl_ready`` also got a region beside their pins
(``port_fire``), since on the first placement of this run
``spill_fire_reg`` stood 380 um from ``spl_ready`` and missed setup by
51.7 ps at the tree stage.

Arrival at SS on the tree stage's estimates (ps, mean and range):

.. list-table::
   :header-rows: 1

   * - Group
     - route-top-3
     - route-top-4
   * - free registers, ``core_clk``
     - 623.5 (523.8 to 740.9)
     - 585.6 (505.8 to 715.2)
   * - ingress port registers (``aligner_in_``)
     - 659.4 (638.5 to 680.7)
     - 595.9 (587.6 to 603.1)
   * - egress port registers (``egr_``)
     - 630.5
     - 589.9 (587.0 to 594.0)
   * - spill port registers (``spl_``)
     - 668.6
     - 619.0 (613.4 to 623.5)
   * - registers behind ``egr_ready``, ``spl_ready``
     - on the free tree
     - 593.0 and 590.5
   * - ring clock, free registers
     - not read at the tree stage (477.7, 337.2 to 671.1 routed)
     - 107.2 (102.9 to 110.7)

The ring clock's tree now serves the ring node and four spare flops, so
it no longer crosses the die.

Congestion
~~~~~~~~~~

``scripts/overflow_regions.py`` on the global router's congestion
reports. The trial global route (``flow/groute_trial.tcl``, two overflow
iterations) ran on route-top-4's tree-stage database and on trial-top-16,
which is route-top-4 placed again from its power grid with the scripts
of 1d8fbc2 and without the broadcast register's region, at 4 threads
(``make`` runs the top at 10, so its placement can differ).
The fifteen-iteration route is route-top-4's own.

.. list-table::
   :header-rows: 1

   * - Region
     - route-top-4, two iterations
     - route-top-4, fifteen iterations
     - trial-top-16, two iterations
   * - over lane 0
     - 9,079
     - 2,522
     - 1,520
   * - over lane 1
     - 9,403
     - 2,291
     - 732
   * - spine
     - 4,018
     - 920
     - 73
   * - over the aligner
     - 420
     - 1
     - 442
   * - south edge
     - 725
     - 3
     - 524
   * - total
     - 23,923
     - 5,779 (M6 3,562)
     - 3,414

Among the nets over lane 0 are the broadcast register's
(``lane_in_data[83]`` over 41 gcells) and the register bus down to the
aligner (``aligner_csr_wdata``). The tree stage's global route read::

    worst slack max -779.7
    worst slack min -542.6
    u_lane0: registers 600.1 ps, 706 neighbouring registers 746.4 ps
    u_lane1: registers 588.4 ps, 706 neighbouring registers 678.8 ps
    u_lane2: registers 603.2 ps, 706 neighbouring registers 745.9 ps

On trial-top-16 the tree stage ends at -11.3 ps of setup and +4.6 ps of
hold (route-top-4: -52.9 and +5.0), and the port register groups arrive
between 580.8 and 641.7 ps against a free mean of 585.0 ps. The spill
port registers are the late end (629.1 to 641.7 ps), because the spill
port gate carries two delay buffers for the enable from ``spl_ready``.

The scan stitching hung in trial-top-16's global placement: with three
spare groups holding ring clock flops, two synchronizer first stages
ended the ring clock's chain, and the loop that moved the last flop
forward swapped them for ever. It now moves the last other flop to the
end (1d8fbc2), which gives the same order where one first stage ended a
chain.

Route-top-5
~~~~~~~~~~~

Route-top-5 runs the committed scripts without the broadcast region
(355d6ae, 10 threads). Its placement and tree stage came out the same as
trial-top-16's (tree stage -11.3 ps and +4.6 ps, the same group
arrivals). Its first global route, fifteen iterations:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-4
     - route-top-5
   * - overflow after the first route
     - 5,779
     - 899 (537 over lane 0, 325 over lane 1)
   * - setup and hold on its estimates
     - -779.7 and -542.6 ps
     - -286.3 and -99.5 ps
   * - the top's registers next to the lanes
     - 90 to 146 ps after the lanes'
     - 42 to 100 ps after the lanes'; the aligner 76 ps
   * - setup after repair_design and 190 setup moves
     - -184.6 ps, 657 endpoints
     - -25.7 ps, 10 endpoints, worst at ``u_spill_queue.u_port_gate.u_icg/ENA``

The stage was still repairing hold and had not routed again when these
figures were read. The stop of the session ends the run, so the stages up
to the tree stage and the first route (``5_1_global_first.odb``) are what
it leaves.

Route-top-6
~~~~~~~~~~~

The build folder was lost with its machine, so every level was built
again from an empty folder on commit 8b10513. The lane and the aligner came
out with the final reports of route-lane-9 and clean-aligner (+2.9 and
+37.9 ps of setup, +3.5 and +2.2 ps of hold) and passed the sign-off
command again (runs lane-rebuild and aligner-rebuild). The top, at 10
threads as route-top-5, repeated that run through its first global route
(tree stage -11.3 and +4.6 ps, 899 overflow) and this time went on to GDS.

At the tree stage the spill port gate's enable had +44.6 ps. Its clock
pin sits 155 ps ahead of the registers' mean, behind the two delay buffers
(37.2 ps), and the path from ``spl_ready`` takes 79.5 ps on the pin's own
wire before its first buffer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Setup TNS (ps)
     - Endpoints
     - Hold (ps)
   * - global-route stage, after repair and the second route
     - -25.7
     - -79.5
     - 10
     - -11.1
   * - routed, extracted, before the ECO stage
     - -35.8
     - -1,782.5
     - 44
     - -5.2
   * - final report (SS, FF)
     - -38.9
     - -389.7
     - not read
     - +8.9

The ECO stage mended 84 slew misses (34 buffers, 37 cells resized), found
no hold buffer to take off a failing setup path, swapped 98 cells to a
faster Vt and added 404 hold buffers. The router left no marker. The
final report's worst paths::

    lane_in_beat[17]_reg -> u_lane3/in_data       -38.9
    spill_fire_reg -> u_merge.last_read[3][2]_reg  -38.7
    spill_fire_reg -> u_regs.spill_beats_q[30]_reg -38.1
    spill_fire_reg -> u_merge.drain_pending[1][4]  -36.4
    wire16894/A  max slew 522.5 ps against 320 ps

Most of the failing endpoints start at ``spill_fire_reg``, which the
``port_fire`` region keeps beside ``spl_ready`` in the south-east corner.
The spill beat counter in the register block adds ``spill_fire`` as the
carry-in of a 32-bit incrementer. Synthesis made that a ripple chain of
seven OR5 cells (470 ps at SS), and the flag first crosses 317 ps of wire
and four buffers up to the register block in the middle of the die. The
merge's drain bookkeeping takes the same flag across the die. Routing
cost 10 to 35 ps against the global-route estimates on many endpoints,
while the global-route stage repairs with 5 ps of margin and only a fifth
of the failing endpoints.

The sign-off run top6-part (``--only slack,electrical,clocks,ir``) on
route-top-6's final database:

.. list-table::
   :header-rows: 1

   * - Check
     - route-top-3
     - route-top-6
   * - setup at SS, ``func``
     - -17.5 ps
     - -38.9 ps, 17 endpoints
   * - output setup at SS, ``func``
     - -85.5 ps (``scan_out[6]``)
     - -18.2 ps (``scan_out[7]`` from lane 2)
   * - hold, worst mode and corner
     - met
     - +8.9 ps at FF
   * - pins over the slew limit at SS
     - 37
     - 18
   * - port skew at SS
     - 109.5 ps
     - 31.2 ps, passes
   * - clock slew at TT
     - 54.5 ps, passes
     - 133.3 ps on 3 pins of ``u_steer.entry``
   * - static IR drop
     - 1.29%
     - 1.41% (9.89 mV), passes

The port register trees bring the port skew within the bar for the first
time. The clock slew on three of the steer's entry registers is new and
was not read further in this pass.

``make flat-timing STAGE=6_final`` on route-top-6 and the rebuilt
partitions fails in ``func``: -162.4 ps of setup at SS and -2.9 ps of
hold at FF. Mode ``shift`` passes (hold +23.3 ps at SS, +2.4 ps at FF).
Which paths miss was not read in this pass.

Next run
~~~~~~~~

The fixes that route-top-6's reports justify, for the next top run:

- The beat counters count with an enable, so that ``spill_fire`` and
  ``egress_fire`` select between the count and its increment instead of
  starting the carry chain. This is an RTL change after freeze, with this
  report as its reason.
- The global-route stage repairs every failing endpoint with a margin
  that covers what routing lost here (about 30 ps).
- The input of ``wire16894`` (522.5 ps of slew), one of a chain of
  long-wire buffers, and the 17 other slew misses that the ECO stage's
  slew repair left. Which nets they are was not read in this pass.
- The clock slew on the three ``u_steer.entry`` clock pins.

None of these was run in this pass.

Route-top-7
~~~~~~~~~~~

The machine was replaced again and its build folder lost. The partitions
were rebuilt on 552dad0 with the final reports of route-lane-9 and
clean-aligner, and the top was built on them at 10 threads with the two
fixes of 552dad0 that the tools could judge before routing:

- The beat counters count with an enable (an RTL change after freeze, for
  route-top-6's report). ``make sim`` passes its 14 runs, the top's unit
  benches pass, and the sign-off run fn-regs (lock, design, bench,
  coverage, mutants) passes with the same five survivors.
- The global-route stage repairs every failing endpoint to 30 ps of
  margin, where route-top-6 repaired a fifth of them to 5 ps.

The netlist change moved the placement, and the run came out worse than
route-top-6 at every stage from the first route on:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-top-6
     - route-top-7
   * - tree stage, setup / hold
     - -11.3 / +4.6 ps
     - -22.7 / +4.6 ps (the spill port gate's enable alone, -37.1 ps TNS)
   * - first global route, overflow
     - 899
     - 1,946, 1,810 of it on M6 over lanes 0 and 1
   * - global-route stage, after repair and the second route
     - -25.7 ps, TNS -79.5 ps; hold -11.1 ps
     - -114.7 ps, TNS -44,161 ps; hold -38.5 ps
   * - detailed route
     - 0 markers
     - 25 markers after 64 passes
   * - routed and extracted, before the ECO stage
     - -35.8 / -5.2 ps
     - -161.5 / -20.6 ps, TNS -49,696 ps

Read at the global-route stage (``report_checks`` on
``5_1_global.odb`` with the global-route estimates):

- Before repair the first route read -511.8 ps of setup and -141.0 ps of
  hold. Balancing the blocks' clock pins needed 9 and 10 buffers for lanes
  0 and 2, whose neighbouring top registers are clocked at 742.8 ps,
  against 661 ps beside lanes 1 and 3: the top's own tree is 80 ps later
  on its west half than on its east half.
- The repair then ran on all 1,743 failing endpoints and reached -37.8 ps
  (margin included), but added 520 slew buffers, 60 setup buffers and
  2,006 hold buffers; 8,421 nets were routed again, and the second route
  read -114.7 ps.
- The worst path after it, ``u_merge.drain_bus_q[3]_reg`` into the clock
  gate of egress queue entry 4, crosses three long-wire buffers whose
  wires take 137, 133 and 29 ps. One of them is routed 105 um along M2 in
  the 12 um channel between the lane rows and then 108 um down M3 in the
  east channel: the channels' horizontal layers M4 and M6 were full.

A run of the repair alone on the same first route with route-top-6's
settings (5 ps, a fifth of the endpoints) was started at 3 threads to
separate the effect of the margin from that of the placement; it had not
finished its setup repair after 45 minutes and was stopped, so that
comparison was not made.

The ECO stage first stopped on the routed database: removing hold
buffers inside the incremental global route ended at the fifth with
GRT-0703. Commit 1592d21 removes them before incremental routing starts.
The stage then took off 168 hold buffers from failing setup paths, which
alone took the repair's estimate from -161.5 ps to -91.3 ps, sized 16
cells to -5.6 ps, mended 98 slew misses (54 buffers, 30 cells resized)
and added 362 hold buffers for 10 ps of hold margin.

Its router left 18 markers (25 before the ECO stage), and the final
report reads -29.0 ps of setup at SS (TNS -65.8 ps) and +8.6 ps of hold
at FF, cell area 5,712.4 um2. The sign-off run top7-part (``--only
slack,electrical,clocks,ir``, commit 1592d21 on this database):

.. list-table::
   :header-rows: 1

   * - Check
     - route-top-6
     - route-top-7
   * - setup at SS, ``func``
     - -38.9 ps, 17 endpoints
     - -10.3 ps, 3 endpoints (``spl_ready`` into the spill port gate's
       enable), -16.8 ps in all
   * - output setup at SS, ``func``
     - -18.2 ps (``scan_out[7]``)
     - -30.6 ps (``scan_out[11]`` from lane 3), 2 endpoints
   * - hold, worst mode and corner
     - +8.9 ps at FF
     - +8.6 ps at FF
   * - pins over the slew limit at SS / TT / FF
     - 18 / 2 / 1
     - 28 / 8 / 3 (worst ``wire21426/A``, 432 ps at SS)
   * - clock slew at TT
     - 133.3 ps on 3 pins
     - 68.0 ps on 1 pin (``u_regs.wdata_q[6]_reg/CLK``)
   * - port skew at SS
     - 31.2 ps
     - 27.0 ps, passes
   * - static IR drop
     - 1.41% (9.89 mV)
     - 1.50% (10.48 mV), passes at the bar of 1.5%

The clock pin over the limit was already the second worst at the tree
stage (75.9 ps at SS on placement estimates), on a branch of 13 registers
behind a long-wire buffer (``wire17169``) that repair put on the clock
net.

``make flat-timing STAGE=6_final`` on route-top-7 and the rebuilt
partitions: hold passes in both modes at both corners for the first time
(worst +2.2 ps at FF inside the aligner, as alone), and so does mode
``shift``. Mode ``func`` misses setup at SS by 142.9 ps (TNS -3,684.9 ps)
on paths from the top's port registers into the blocks'
first registers, ``aligner_csr_wdata[22]_reg`` into
``u_aligner/u_csr.request_wdata[22]_reg`` and ``lane_in_data[78]_reg``
into lane 3's input buffer, which the top's own timing on the blocks'
views reads as met. Why the views and the flat session differ on these
paths was not read in this pass.

Next run
~~~~~~~~

What route-top-7 shows, for the next top run (none of it run yet):

- The 2,006 hold buffers of the global-route stage, repaired on the first
  route's estimates, cost setup that the ECO stage then had to win back by
  removing 168 of them. The top can leave hold to the ECO stage, which
  repairs it on extracted wires (``groute_repair_hold``, as the lane
  does).
- The top's tree is 80 ps later on its west half than on its east half at
  the first route (the blocks' neighbours at 742.8 against 661 ps), and
  the blocks are balanced to each half.
- Horizontal top wires crowd M4 and M6 in the 12 um channel between the
  lane rows and fall back to M2, where a long-wire buffer's wire takes
  130 ps.
- The spill port gate's enable (3 endpoints) and lane 3's scan output
  remain; the slew misses are again long-wire buffers.

Route-top-8
~~~~~~~~~~~

Two causes read on route-top-7's databases before the run:

- Flat timing's worst setup paths (-142.9 ps) end in nets from the top
  into partition pins. ``net13000`` takes ``aligner_csr_wdata[22]`` to
  the aligner and lanes 0 and 1 over 83.7 fF and 13.2 kOhm of extracted
  wire, and reaches ``u_aligner/hold6231/A`` with 1,247 ps of slew and
  418 ps of wire delay. The partitions' timing views give their input
  pins no slew limit, and their setup tables end far below that slew, so
  neither the top's repair nor its own timing saw these nets. A session
  on route-top-7's final database with the cells' 320 ps limit set on the
  whole design counted 564 partition input pins over it, 366 of them the
  broadcast ``in_data`` of lanes 2 and 3 (worst 1,246 ps). The top's SDC
  now sets that limit (87fd7fc).
- The tree builder left the west merge gate's clock pin (31, 8) um on a
  135 um leaf net from a latency buffer at (167, 10) um. At the tree
  stage its arrival was 497 ps; on the first global route's wires it was
  706 ps, with 493 ps of slew at its first delay buffer, and the 298
  registers behind it came 214 ps later than at the tree stage. The top
  now splits every clock net longer than 60 um with ``repair_clock_nets``
  before the gates and blocks are balanced (87fd7fc).

Both reran the top from synthesis (its settings file changed) at 10
threads on the partitions of 552dad0:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-top-7
     - route-top-8
   * - tree stage, setup / hold
     - -22.7 / +4.6 ps
     - +3.5 / +4.6 ps (101 buffers on 59 clock nets)
   * - first global route, overflow
     - 1,946
     - 2,720, 2,508 of it on M6
   * - first global route, setup / hold
     - -511.8 / -141.0 ps
     - -345.1 / -60.6 ps
   * - global-route stage: slew buffers, hold buffers
     - 520, 2,006
     - 566, 798
   * - global-route stage, after repair and the second route
     - -114.7 ps, TNS -44,161 ps; hold -38.5 ps
     - -122.5 ps, TNS -6,036 ps; hold -2.2 ps

The overflow lies where lanes 0 and 1 face the spine, 160 to 220 um
across and 120 to 180 um up (2,240 gcells, 97% horizontal): there each
lane has 404 pins on its spine edge, one on every M4 track over 39 um, and nets that climb to M7 over the lanes to pass that
stretch find no horizontal layer back, since M6 over the partitions is
theirs.

The worst paths at the global-route stage all start at
``egress_fire_reg``, the register that takes ``egr_ready`` beside its pin
at (262, 29) um: its wire to the egress arbiter at (229, 253) um and the
beat counters at (186, 257) um crosses three long-wire buffers (350 ps),
and on these estimates its clock comes at 741 ps while the arbiter's
registers come at 557 ps (602 and 668 ps at the tree stage). On
route-top-7 the same paths read -100 to -115 ps here and passed after the
ECO stage, so the run went on to detailed routing.

The detailed router of that run (10 threads, 64 passes allowed) had 34
markers after pass 15, 22 to 31 from pass 20 on, and 22 after pass 45;
its 53rd pass, of the stubborn-tiles kind, ran for about 50 minutes and
its 55th had not finished after 10 more, so it was stopped after 2 h 19
min without a database. The router now stops after 45 passes at the top
(``route_end_iter``), since the passes after the 20th won little and the
ECO stage routes again. The detailed route, the ECO stage and the final
stage then ran from the same global-route database at 12 threads, in a
folder of their own with the flow files of this commit, and their
results were copied into the build folder (run route-top-8, commit of
this record):

- detailed route: 45 passes in 33 min, 22 markers;
- routed and extracted, before the ECO stage: -87.3 ps of setup at SS
  (TNS -2,778 ps), -8.2 ps of hold at FF (route-top-7: -161.5 and
  -20.6 ps, TNS -49,696 ps);
- ECO stage: no hold buffer stood on a failing setup path; 49 buffers on
  48 nets over the slew limit, 45 cells resized, 572 hold buffers; the
  setup repair did not move the worst endpoint
  (``u_regs.egress_beats_q[30]``, -87.3 ps).

The final report reads -69.4 ps of setup at SS (TNS -669.9 ps) and
+8.2 ps of hold at FF, 26 router markers, cell area 5,693.5 um2. The
sign-off run top8-part (``--only slack,electrical,clocks,ir``, commit
1424244 on this database):

.. list-table::
   :header-rows: 1

   * - Check
     - route-top-7 (SDC of 1592d21)
     - route-top-8
   * - setup at SS, ``func``
     - -10.3 ps, 3 endpoints
     - -69.1 ps, 36 endpoints, -668 ps in all (``ing_valid`` into
       ``u_ingress.ready_q_reg``, -69.1 and -50.1 ps; then
       ``egress_fire_reg`` into the beat counters, -49.3 ps)
   * - output setup at SS, ``func``
     - -30.6 ps (``scan_out[11]``)
     - met
   * - hold, worst mode and corner
     - +8.6 ps at FF
     - +8.2 ps at FF
   * - pins over the slew limit at SS / TT / FF
     - 28 / 8 / 3, partition pins not limited
     - 5 / 2 / 2, every pin limited (worst ``wire21758/A``, 392.5 ps at SS)
   * - clock slew at TT
     - 68.0 ps on 1 pin
     - 48.9 ps, passes
   * - port skew at SS
     - 27.0 ps, passes
     - 94.9 ps on 1 of 925 port registers (``spare_49_core_clk_flop_1``)
   * - static IR drop
     - 1.50% (10.48 mV)
     - 1.01% (7.04 mV on VSS), passes

``make flat-timing STAGE=6_final`` on route-top-8 and the partitions of
552dad0: the paths into the partitions' pins no longer miss. Hold passes
in both modes at both corners (worst +0.6 ps at FF, ``u_aligner`` into
the steer), and mode ``shift`` passes. Mode ``func`` misses setup at SS by
79.3 ps (TNS -2,187.3 ps) on the top's own paths: ``ing_valid`` into
``u_ingress.ready_q_reg`` (-79.3 ps) and ``egress_fire_reg`` into the beat
counters (-49.3 ps).

Revision B of route-top-8 (eco-revb-top-5) is recorded in ``runs/revision_b.rst``.

Next run
^^^^^^^^

What route-top-8 shows, for the next top run (none of it run):

- ``egress_fire_reg`` must stand beside ``egr_ready`` (the port leaves it
  423 ps), while the arbiter's space test at (229, 253) um and the beat
  counters at (186, 257) um read it in the same cycle, 250 um away. A
  copy of the register beside the arbiter, fed from ``egr_ready`` through
  the same AND, changes no function and leaves the wire inside the
  port's budget; the same holds for ``spill_fire_reg``. The copies must
  be kept from synthesis's merging of equal registers. This is an RTL
  change after freeze, with this record as its reason.
- The spine beside lanes 0 and 1 carries the broadcast to lanes 2 and 3
  past 404 pins a side. The first global route's 2,508 M6 overflow lies
  there.

Late ECO round on route-top-8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off run top8-part left 36 endpoints short of setup. Read from its
report and from timing sessions on route-top-8's final database (the
level's SDC read after the SPEF, both corners), they fall into three
groups:

- ``ing_valid`` into the ingress port registers (``ready_q``, -69.1 ps;
  ``credit_q[2]``, -50.1 ps). The first ECO round's hold repair had put
  three buffers on the trunk from the port (``hold23292``, ``hold23252``,
  ``hold23253``, 42 to 62 ps each at SS), while the five registers behind
  it had 50 to 75 ps of hold to spare at FF, where each buffer gives 17 to
  24 ps. The round's rule for taking a hold buffer off a failing setup path
  asks for a hold slack over twice the buffer's delay, and kept all three.
- ``egress_fire_reg`` into the register bus's beat counters (-49.3 to
  -4.1 ps) and the merge's pending counts (-19.7 to -0.6 ps), 31
  registers. They are clocked 65 to 130 ps before ``egress_fire_reg``,
  which stands beside ``egr_ready`` 250 um away, and every one of them
  launches paths with 419 to 661 ps to spare and takes hold with 26 to
  70 ps at FF on its data input.
- ``egr_ready`` into the egress port register's clock gate
  (``u_egress_queue.u_port_gate.u_icg/ENA``, -38.3 ps) and the queue's
  fill count (-26.5 and -3.2 ps), through the same trunk of hold buffers as
  ``egress_fire_reg``, whose own hold (9 ps at FF) needs them. The gate's
  300 registers launch the ``egr_`` outputs with 238 ps of setup and 29 ps
  of hold to spare.

The flow now has a late ECO round (``flow/eco.tcl`` with ECO_ROUND=2,
stage ``5_3_eco`` for the levels in LATE_ECO_LEVELS, the top alone),
which starts from the first round's routed database and its own
extraction:

- a hold buffer leaves a failing setup path when the hold slack exceeds
  its delay once plus the hold margin (``eco_late_unbuffer_factor``);
- registers that still miss setup, and are on no port path, get clock
  buffers in front of their clock pin alone (``flow/eco_skew.tcl``), one
  at a time while the paths they launch keep 5 ps and their data input
  10 ps of hold, in two passes since a counter bit's hold comes from its
  neighbours; a scan input whose hold then falls under 10 ps gets hold
  buffers of its own, and the clock buffers come out again where those
  cannot keep its shift setup;
- the clock gate named in ``eco_late_gate_skew`` gets its clock later in
  the same way;
- hold is repaired with the nets of every path under 20 ps of setup slack
  held as they are (``eco_late_hold_guard``);
- a wire that the extracted timing shows over the slew limit gets a
  buffer halfway, in front of the pin alone (``eco_late_slew_buffer``),
  since ``repair_design`` sizes on estimated wires (EST-0027) and left
  ``wire21758/A`` at 392.5 ps through the first round.

Each try ran on route-top-8's ``5_2_eco`` database in a folder of its own
with the flow files of that try, at 12 threads (the last at 14):

.. list-table::
   :header-rows: 1

   * - Try
     - What it added
     - Final report: setup at SS, TNS, hold at FF
     - Slew misses, router markers
   * - late-top-8a
     - the give-back rule, useful skew in one pass with scan-input hold
       buffers (31 registers, 59 clock and 9 scan buffers), the gate two
       buffers later; 223 hold buffers, most on the gate's scan inputs
     - -23.9 ps, -42.9 ps, +1.5 ps
     - 3, 34
   * - late-top-8b
     - a second skew pass (61 clock buffers), the nets that lost a hold
       buffer held through hold repair, a buffer halfway along long wires
       (one, into ``wire21758/A``)
     - -84.1 ps, -154.0 ps, +1.4 ps
     - 2, 22
   * - late-top-8c
     - the nets of paths under 20 ps of setup slack held instead
     - -23.9 ps, -33.4 ps, +1.5 ps
     - 2, 25
   * - late-top-8d
     - every net estimated from the placement before the extracted wires
       are read over it
     - -4.7 ps, -4.7 ps, +1.4 ps
     - 0, 27
   * - late-top-8e
     - the skew's setup margin 15 ps instead of 5
     - +0.1 ps, 0, +0.8 ps
     - 0, 28

Three earlier starts were stopped before their routes, each once a
session on the final database had shown a fault in it: the first found
only one register, since the timer gives flattened names with plain
brackets and the database keeps them escaped; the second and the fourth
lacked the gate's skew and the second pass.

In late-top-8a the skew and the gate did what they were meant to: the
beat counters, the merge's counts and the gate's enable all came within
the margins except ``egress_beats_q[31]`` (-9.3 ps), whose data hold
comes from the counter's lower bits, skewed after it; the second pass
mends that. But the round's hold repair put a buffer back on the trunk
from ``ing_valid`` (``hold23390``, 56 ps at SS), and ``ready_q`` missed
by 23.9 ps. In late-top-8b it put two on the trunk's next nets instead,
and in late-top-8c, with the near-critical paths held, again one on the
net from the port, whose path was not among them: bare pins read it with
a wide surplus (below).

The cause was the estimate, not the repair. A net that the repair makes or
merges has no extracted wire, and this session had no estimate for it
(EST-0027): it timed the net from ``ing_valid``, now reaching
``wire10459`` directly, as bare pins. A session on route-top-8's final
database that removed the same two buffers read:

.. list-table::
   :header-rows: 1

   * - After removing hold23292 and hold23252
     - Bare pins (the ECO stage until now)
     - Net estimated from the placement
   * - setup into ``u_ingress.ready_q_reg`` at SS
     - +64.6 ps
     - -4.4 ps
   * - hold into ``aligner_in_valid_reg`` at FF
     - 6.4 ps
     - 45.3 ps
   * - hold into ``u_ingress.credit_q[1]_reg`` at FF
     - 15.6 ps
     - 23.8 ps

so the repair saw a hold miss under its margin that was not there and a
setup surplus that was not there either. The late round now estimates
every net from the placement before it reads the extracted wires over
them (late-top-8d). The first round still times its new nets as bare
pins; its 572 hold buffers on route-top-8 were chosen that way. It is
left as it is, so that the recorded runs rebuild, and is listed as a
weakness below.

Late-top-8d (653fa3d, 14 threads) took all three hold
buffers off the trunk from ``ing_valid`` and two off the branches of
``egr_ready`` (``hold22736``, ``hold20901``), gave 31 registers 61 clock
buffers and 9 of their scan inputs hold buffers, put the gate two buffers
later, added 221 hold buffers (most on the scan inputs of the gate's
registers, which now come later) and one buffer halfway along the wire
into ``wire21758/A``: 299 cells added or resized, 27 router markers left
after 45 passes. Its final report reads -4.7 ps of setup at SS on one
endpoint, the gate's enable from ``egr_ready`` (estimated +7.4 ps before
the route), +1.4 ps of hold at FF and no pin over the slew limit.

The gate's enable lost 12 ps from its estimate in the route, and merge
registers skewed to the 5 ps margin ended at +0.3 ps, so the skew's setup
margin is now 15 ps (e52dc42). Late-top-8e (12 threads) took the same
five hold buffers off, gave 31 registers 81 clock buffers and 20 of their
scan inputs hold buffers, put the gate three buffers later, and added
551 hold buffers, most again on the scan inputs behind the gate: 714 cells
added or resized, cell area 5,746.0 um2, 28 router markers. Its final
report reads +0.1 ps of setup at SS and +0.8 ps of hold at FF, with no pin
over the slew limit. Its results were copied into the build folder as the
top's ``5_3_eco`` and ``6_final`` stages.

Sign-off runs top8-late (``--only slack,electrical,clocks,ir``, commit
653fa3d on late-top-8d) and top8-late2 (the same on e52dc42 and
late-top-8e), each at ``-j 5`` beside flat timing and revision B:

.. list-table::
   :header-rows: 1

   * - Check
     - route-top-8 (run top8-part)
     - late-top-8d (run top8-late)
     - late-top-8e (run top8-late2)
   * - setup at SS, ``func``
     - -69.1 ps, 36 endpoints
     - -4.9 ps, 1 endpoint (``egr_ready`` into
       ``u_egress_queue.u_port_gate.u_icg/ENA``)
     - +0.1 ps, met (``egress_fire_reg`` into
       ``u_merge.spill_pending[0][4]_reg``)
   * - output setup at SS
     - met
     - +29.4 ps
     - +29.7 ps
   * - hold, worst mode and corner
     - +8.2 ps at FF
     - +1.4 ps at FF (``u_egress_queue.entry[736]_reg`` into
       ``egr_data[136]_reg``)
     - +0.8 ps at FF (``u_egress_queue.entry[912]_reg`` into
       ``egr_data[12]_reg``)
   * - pins over the slew limit at SS / TT / FF
     - 5 / 2 / 2 (392.5 ps)
     - 0 / 0 / 0 (worst ``place11384/A``, 318.1 ps at SS)
     - 0 / 0 / 0 (318.1 ps)
   * - clock slew at TT
     - 48.9 ps
     - 48.9 ps
     - 48.9 ps
   * - port skew at SS
     - 94.9 ps on ``spare_49_core_clk_flop_1``
     - 92.9 ps on the same flop
     - 92.0 ps on the same flop
   * - static IR drop
     - 1.01%
     - 1.01% on VSS, 0.96% on VDD
     - 1.01% on VSS, 0.96% on VDD

Slack and electrical now pass, and their pending rows are gone.

The spare flop is the
head of scan chain 14, so ``scan_in[14]`` makes it a port register, and it
hangs with its neighbour on a leaf of its own behind a 95 ps wire stage
of the register tree's trunk to the west edge; the late round does not
move clock sinks, and no leaf within 80 um comes within 30 ps of the port
registers' mean (a session on route-top-8's final database).

``make flat-timing STAGE=6_final`` on late-top-8d and the partitions of
552dad0: hold passes in both modes at both corners (worst +0.5 ps at FF
in ``func``), ``shift`` passes, and ``func`` setup at SS misses by
35.5 ps (TNS -1,582.8 ps) from ``lane_spill_grant[0]_reg`` into lane 0's
output register (``u_lane0/out_data[130]_reg``). The top's sign-off reads
that path through the lane's view at +23.7 ps on ``u_lane0/out_spill_grant``
(+25.1 ps on route-top-8), so the gap of about 59 ps between the view and
flat timing predates this round; on route-top-8 it lay behind the
-79.3 ps of the top's own paths. On late-top-8e flat timing gives the
same picture: hold +0.5 ps at FF, ``shift`` passes, ``func`` setup
-38.3 ps on the same path, which sign-off reads at +20.9 ps on the pin. Inside the lane the pin fans out through
five BUFx16f load buffers (350 ps at SS) to the output register. Neither
its cause nor a fix has been worked out.

The other checks, DRC and LVS among them, were not run on these databases.

Weaknesses found and left:

- The first ECO round times the nets that its repair makes as bare pins
  (above); its hold repair on route-top-8 chose its 572 buffers that way.
- The late round's hold repair adds buffers on the scan inputs of the
  egress port registers that the gate's skew makes later (221 in
  late-top-8d, 551 in late-top-8e), and hold ends at +1.4 and +0.8 ps at
  FF against the round's 10 ps target once routed.
- After the gate's skew and before the repair the session read -1203.2 ps
  of setup on a path that it did not print; the repair's own count and the
  final report do not show it, and it was not traced.
Partition views against flat timing
-----------------------------------

Flat timing had read about 59 ps less setup slack than sign-off on the
path from ``lane_spill_grant[0]_reg`` into lane 0's output register since
route-top-8 (above). Sessions on rebuild-lane-3's final database at SS
(its SDC with ``TIMING_MODEL`` set, as ``flow/abstract.tcl`` writes the
views, and its SPEF) took the lane's side of that path apart:

- The view's setup constraint on ``out_spill_grant`` is 98.02 ps for a
  rising and 121.18 ps for a falling input. The same database with an
  input delay of 0 and no uncertainty gives 128.39 and 152.12 ps with the
  SDC's derates, and exactly 98.02 and 121.18 ps with the derates set to
  1.0: ``write_timing_model`` leaves the derates out of the check arcs,
  and the top's derates act on cell delays only, so no derate reaches the
  partition's side of a path into its pins. Its hold constraints are
  likewise 19.1 and 19.3 ps short.
- The constraint is a scalar, taken at the view's own input transition of
  0 ps. The pin's first buffer slows with the slew that the top brings:
  the lane's slack on this path falls from 27.9 ps at 0 ps of input
  transition to 14.5, 4.4, -4.2 and -11.2 ps at 50, 100, 150 and 200 ps.

``make view-check`` (``scripts/view_check.tcl``, 6fd8d1e) now derives every
constraint of each partition's views this way and compares. On the
partitions of this rebuild every constraint of both views at both corners
is smaller than the derived one (the check fails):

.. list-table::
   :header-rows: 1

   * - View
     - Setup constraints short by
     - Hold constraints short by
   * - lane at SS
     - 10.9 to 30.9 ps
     - 18.2 to 25.0 ps
   * - lane at FF
     - 7.4 to 23.2 ps
     - 11.2 to 14.8 ps
   * - aligner at SS
     - 16.5 to 25.6 ps
     - 17.1 to 26.2 ps
   * - aligner at FF
     - 9.5 to 14.6 ps
     - 9.8 to 15.0 ps

(1,480 constraints in each of the lane's views, 1,380 in each of the
aligner's; ``make view-check`` in about a minute.) Sign-off reads the top
through these views, so its setup slack at SS on paths into a partition's
pins and its hold slack at FF on them are optimistic by up to these
figures; flat timing, which times the partitions' own cells with the
derates, is the figure to trust there. Writing the views with the derived
constraints changes the views and with them every stage of the top, so
it is left for the next top run, with the input transition that the
top's wires give at the pins (not done).
