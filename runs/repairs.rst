RTL repairs and shift timing: the layout pass
=============================================

Five faults were found against the Interface specification, and shift
mode left every register behind a clock gate untimed in our own reports.
The repairs change the lane, the aligner and the top, so every level is
laid out again. This record gives the repairs with their tests, the
constraint and flow changes, and the partition runs so far. The top has
not been laid out on the new RTL.

RTL repairs
-----------

Each repair has a run of the top-level bench that failed on the RTL
before it (commit ad14397) and passes after it. The runs are in ``make
sim`` and, chained behind related runs, in sign-off's list of 12.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
     - Bench run, before
   * - A stalled spill port stops egress of a partial head row
     - The head-row probe went through the write pipeline and could not
       pass a spill beat held at L2
     - The probe reads the bitmap in place of the L1 beat and answers from
       its own registers (e160770)
     - ``test=spill_stall``: the head never reached the 13-byte beat
   * - ``OPEN`` or ``CLOSE`` of an idle context costs stream cycles
     - The write held the pipeline's input until the whole pipeline was
       empty
     - The write waits for its own context's beats and drained run only
       (e160770)
     - ``test=apply_rate``: 188 egress beats in a window of 200 cycles
   * - A run ended by a gap or a context change gets ``spl_eor``
     - The read side set eor on the last beat of every closed descriptor
     - The descriptor keeps how its run ended (d7ed865)
     - ``test=run_end_eor``: 9 of 12 cases with eor
   * - The ingress buffer holds at most 127 beats
     - Room for a tail beat was kept after every taken beat
     - Two free places only for the last beat of a run that ends across a
       row (d7ed865)
     - ``test=fill_full``: ``ing_ready`` fell at 127
   * - Core reset turns the error of a finished access into success
     - The register block cleared its response code while the ring node's
       synchronizer already held the acknowledge
     - Core reset leaves the code and data alone and lowers the
       acknowledge only after the request (62ef84d)
     - ``test=reset_answer``: 60 of 123 accesses answered with success

The lane keeps the rule of review case R4: a write that finds its
context's drained run in progress takes no beat into the pipeline until it
is applied. The lane bench's re-open case prints the same figures as at
92077b9 (run end 11 cycles, no beat taken while the write waits for the
run). The flow's synthesis gives 44,824 cells for the lane (44,787 before),
16,664 for the aligner (16,502) and 17,862 for the top (18,787 before
bbaaac6).

Shift timing through the clock gates
------------------------------------

The shift constraints held ``scan_en`` at 1 on the port, which reaches the
test enable of every clock gate, and the timer then passes no clock edge
through an ``ICGx1``. The lane's final database read 9,497 unconstrained
endpoints in shift. The enable is now held at the scan flops' SE pins
(1e1e299), so every gated register is timed in both modes. Our reports
judge unconstrained endpoints in both modes and give the gated registers'
worst setup and hold.

``make flat-timing`` on the late-top-10 databases (the RTL before the
repairs) with the new constraints gives these figures for the gated
registers in shift, at 10 ns:

.. list-table::
   :header-rows: 1

   * - Level
     - Gated register inputs
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - top
     - 12,938
     - +9,063.8
     - +3.2
     - +0.5
   * - lane (four copies)
     - 63,240
     - +9,024.3
     - +15.7
     - +5.1
   * - aligner
     - 7,788
     - +6,968.2
     - +14.1
     - +3.3

No endpoint is unconstrained in either mode there. On the new partitions
(rtl-aligner-5 and rtl-lane-1) a session of ours on each final database
and its SPEF, outside the committed scripts, read no unconstrained
endpoint in shift, and these figures for the gated registers:

.. list-table::
   :header-rows: 1

   * - Level
     - Gated register inputs
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - lane
     - 15,806
     - +3,636.0
     - +10.0
     - +8.5
   * - aligner
     - 7,852
     - +3,800.9
     - +7.6
     - +1.6
 Sign-off's shift
timing already read the gated registers: its worst shift hold on the
lane's release database equals ours with the new constraints (+3.52 ps at
``u_csr.request_wdata[6]_reg``). With ``scan_en`` no longer constant in
shift, sign-off wants a buffer at the port (aligner-24 failed
``port_buffers``), so the flow now buffers ``scan_en`` and the spare flops
join the net behind that buffer (7072f78). The top on the repaired RTL has
not had its shift figures read.

Partition views
---------------

``write_timing_model`` gives each input a scalar setup and hold taken
without the derates and at no input transition. The abstracts now replace
them by tables over the input transition (2 to 200 ps), derived from the
partition's own timing with its derates (1e1e299). ``make view-check``
passes on the views of the new partitions (worst -0.00 ps at both
corners), and failed on the old lane view at SS by 30.94 ps.

Partition runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Setup SS (ps)
     - Hold FF (ps)
     - Sign-off
   * - rtl-aligner-1
     - 1e1e299
     - +41.8
     - +0.7
     - aligner-24: clock slew 86.5 ps at TT (57 flops over 60), no buffer
       at ``scan_en``
   * - rtl-aligner-2
     - 7072f78, clock wires over 40 um split in series
     - +25.4
     - +2.3
     - aligner-25: clock slew 80.3 ps (31 flops), the record's area and
       wire length
   * - rtl-aligner-3
     - 54e4a9c, clocks routed from M5
     - +19.1
     - +1.0
     - aligner-26 (``--record``): clock slew 83.6 ps (68 flops), all else
       passes
   * - rtl-aligner-4
     - 64f004b's leaf split at 40 um, from rtl-aligner-3's placement, 3
       threads, outside the build folder
     - +33.7
     - +1.6
     - not run; our TT timing puts no clock pin over 60 ps
   * - rtl-aligner-5
     - 64f004b (``make aligner-final``, 4 threads)
     - +33.7
     - +1.6
     - aligner-27 (``--record``): every check passes, clock slew 54.6 ps
       at TT, port skew 25.7 ps, IR 0.79%, 31.17 mW; it failed only on
       the pending row for the clock slew, which is removed. aligner-28 (``-j 5``): SIGNOFF PASS, 28 checks
   * - rtl-lane-1
     - 7072f78
     - -37.7
     - +8.5
     - lane-26 (``--record``): setup -36.9 ps (69 endpoints), clock slew
       133.9 ps at TT on one flop, all else passes
   * - rtl-lane-2
     - cb22e18, one buffer at the output register's gate, from
       rtl-lane-1's placement at 4 threads
     - -14.9
     - +5.2
     - not run
   * - rtl-lane-6
     - b5113d3, late ECO round (below), from rtl-lane-2's first ECO
       round at 4 threads
     - +0.1
     - +0.8
     - lane-28 (``--record``): every check passes, setup +0.8 ps, hold
       +0.8 ps; it failed only on the pending row of the slack, which is
       removed. lane-29 (``-j 4``): SIGNOFF PASS, 28 checks

The aligner's clock slew comes from four leaves of the receive buffer's
entry trees, ``clknet_leaf_5`` of each entry, 45 to 49 um across with 30
or 31 flops. Other leaves of the same trees are as wide and stay under the
limit, and we have not found what sets these four apart. Splitting long
clock wires in series (rtl-aligner-2) and routing the clocks from M5
(rtl-aligner-3) left them at 80.3 and 83.6 ps. A second leaf buffer for
the far half of each leaf wider than 40 um (75 leaves) removed the miss in
rtl-aligner-4, where the tree stage took 2,765 hold buffers against 2,957
without it. The full build of 64f004b at 4 threads (rtl-aligner-5) gave
the same final report as rtl-aligner-4 at 3 threads.

The lane misses setup on the clock-gating checks of the ingress buffer's
four entry gates. ``in_valid`` arrives 564.6 ps after the mean clock
(60% of the period outside), passes a hold buffer that hold repair put
between the port and its buffer (``hold15127``, 39.2 ps), and the gates'
clock pins sit 158 to 170 ps before the mean, with 71 ps of setup on the
enable::

   357.3  357.3   clock network delay (propagated)
   564.6  921.9 ^ input external delay
    39.2  967.0 ^ hold15127/Y (BUFx2_ASAP7_75t_R)
    30.6  997.6 ^ input10498/Y (BUFx4f_ASAP7_75t_SL)
    57.5 1055.1 ^ _58487_/Y (AND3x4_ASAP7_75t_SL)
   187.4 1128.4   clock network delay (propagated)
   -71.1 1029.3   library setup time
                 -37.7   slack (VIOLATED)

The misses of rtl-lane-1's final database at SS, by start and end:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst (ps)
   * - ``in_valid`` to the ingress buffer's entry gates
     - 4
     - -36.9
   * - ``out_spill_grant`` to ``out_seq``
     - 26
     - -32.4
   * - ``in_beat`` to ``src_beat``
     - 9
     - -26.5
   * - ``in_mask`` to ``src_beat``
     - 10
     - -16.5
   * - ``out_spill_grant`` to ``out_eor``, ``out_count`` and ``out_data``
     - 20
     - -15.1

All of them start at an input port. On the routed database before the ECO
round the grants' paths into the output register were the worst
(``out_seq[29]_reg``, -38.7 ps), and that register's leaf sits 67 ps
before the mean clock arrival. The ECO round's estimate after sizing was
-12.0 ps, and the final report reads -32.4 ps there. With one buffer at
that gate's clock pin (24.0 ps at the tree stage, cb22e18) a run from rtl-
lane-1's placement (rtl-lane-2) ends at -14.9 ps (TNS -480.5 ps), with
``csr_valid`` into ``u_csr.request_wdata[16]_reg`` and the grants into
``out_seq[26]_reg`` (-14.4 ps) worst, and the gating checks from
``in_valid`` no longer the worst. Its outputs are the build folder's lane,
and its abstract gives the lane's views. On rtl-lane-1 the hold buffer at
``in_valid`` leaves 35.1 ps of hold at FF on the paths through it, more
than twice its own 16.3 ps there, so hold would be met without it.

On rtl-lane-2 the worst path, from ``csr_valid`` (564.6 ps after the mean
clock) into ``u_csr.request_wdata[16]_reg``, passes three hold buffers
(``hold15618``, ``hold14231``, ``hold13093``, 99.2 ps at SS). The first
ECO round's step that removes hold buffers from failing setup paths
(``eco_unbuffer``, set for the top only) was tried on rtl-lane-2's routed
database outside the build folder and removed none: no such buffer had
hold to spare at twice its own delay plus the 10 ps margin, and the worst
hold there read -7.5 ps before repair. That run was stopped after the
step.

The lane's late ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~

Three further facts were read on rtl-lane-2's databases outside the build
folder. Of the three hold buffers on the ``csr_valid`` trunk, only
``hold15618`` was put in by the ECO round; the other two were in the
routed database before it. The ECO round read the SDC on the estimates,
so its port budgets differed from the final report's: read that way,
rtl-lane-2's final database shows +0.3 ps where its final report gives
-14.9 ps. And the flop of 133.9 ps clock slew on rtl-lane-1,
``u_csr.count_value[23]_reg``, hangs on rtl-lane-2 too on a trunk net,
``clknet_4_0_0_core_clk_regs``, that feeds 15 leaf buffers over
40 x 26 um (132.2 ps at TT).

Each run below starts from rtl-lane-2's first ECO round (its
``5_2_eco``) and ran the stage scripts at 4 threads outside the build
folder, except rtl-lane-3, which reran the first round on rtl-lane-2's
detailed route at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
   * - rtl-lane-3
     - first round with the nets of paths under 20 ps of setup slack
       held through hold repair, new nets on bare pins: 867 hold
       buffers on other branches, +3.0 ps read before routing
     - -104.2 (TNS -1,036.0)
     - -1.9
   * - rtl-lane-4
     - late round: SDC read on the extracted wires, 12 hold buffers
       taken off failing setup paths (unbuffer factor 1), the trunk
       register moved to its nearest leaf (2.9 um away), one buffer more
       at the output register's gate, hold guard of 20 ps, setup repaired
       again after hold (from -29.1 to +2.2 ps on the estimates)
     - -4.8 (6 endpoints, ``csr_valid`` into
       ``u_csr.request_wdata``)
     - -1.9
   * - rtl-lane-5
     - as rtl-lane-4, and one buffer at the inputs of the leaf buffers
       of ``u_csr.request_wdata`` (leaves 1 and 2, 46 ps before the mean
       clock arrival at SS)
     - +0.1
     - -0.4
   * - rtl-lane-6
     - as rtl-lane-5, and one hold buffer in front of
       ``u_in_buffer.entry[627]_reg/SI``, the scan input that sign-off
       run lane-27 found 0.4 ps short (12.4 ps of hold on the round's
       estimates, 22.9 ps with the buffer)
     - +0.1
     - +0.8

Sign-off run lane-27 on rtl-lane-5 passed every check but hold (one
endpoint, -0.4 ps at FF in ``func`` and ``shift``, from
``u_csr.count_value[18]_reg`` to that scan input) and the record, which
still held lane-26's figures; its clock check passed, so the pending row
for the lane's clock slew is removed. rtl-lane-6's outputs are the build
folder's lane, restamped to b5113d3's settings, and its abstract gives
the lane's views.

The top
-------

A top run on rtl-lane-1 and rtl-aligner-3 reached the tree stage at
-7.1 ps of setup and +4.5 ps of hold with 2,833 hold buffers, against
+3.5 ps at the tree stage of route-top-8 on the old views. Its first
global route ended with 6,689 overflow, 5,645 of it on M6, against 2,720
in route-top-9, after 26 minutes at 10 threads. The run was stopped there,
since both partitions change again. The
derated view constraints exceed the old views' by up to 30.9 ps of setup
and 26.2 ps of hold (the view check on the old views).

A top run on b5113d3 with rtl-lane-6 and rtl-aligner-5 (rtl-top-1,
``make top-groute`` at 10 threads) reached the tree stage at -9.5 ps of
setup and +4.5 ps of hold with 538 hold buffers. Its first global route
ended with 5,726 overflow, 4,821 of it on M6, and the global-route stage
stopped in the reroute after repair with GRT-0232 (routing congestion too
high), after repair_design had put in 666 buffers and setup repair had
started at -219.6 ps. A trial on rtl-lane-2's and rtl-aligner-5's views
(trial-top-17, 4b8ce72, 6 threads outside the build folder) had passed
that stage at -59.0 ps of setup and -112.3 ps of hold (one spare flop's
scan input), with 5,601 overflow after its first route, 4,794 of it on
M6; its detailed route had 32,359 markers after the first pass and 1,426
after the fourteenth, against 25,498 and 168 after nine on route-top-8,
and it was stopped. Why the tree stage of rtl-top-1 needed 538 hold
buffers where trial-top-17 needed 2,837 has not been looked into.

Where the first route of rtl-top-1 overflows: binned by 12 um, the
congestion report puts nearly all of it between 108 and 192 um of height
and 156 to 216 um across, that is over the spine-side strips of lanes 0
and 1 beside their ``in_`` and ``csr_`` pins (the lane's pins on that
edge lie between 60.7 and 99.4 um of its height, 133 to 172 um at the
top), and 3,419 of the 3,995 entries are horizontal. Of the nets listed
in overflowing gcells over lane 0, most run from repair buffers beside
the aligner's ``out_`` pins (93 to 124 um along its north edge) to the
steer's entry registers, which the placer spread up the spine to 170 um,
or carry register writes from the register block down the spine to the
lanes' ``csr_wdata``. Counted on the first route's guides
(``5_1_global_first.odb``), about 400 distinct nets cross the line at
125 um of height between 150 and 222 um across on M3, M5 or M7, and
about 500 cross it at 200 um; the spine alone has about 570 vertical
tracks after the 0.25 adjustment, and the rest climb on M7 over the
lanes and come back over them on M6, where the lane's own M6 wires are
densest beside its pins. Trial-top-17's detailed route had most of its
markers there too: of 2,058 after pass 11, 1,247 on M6, mostly shorts
with the lane's obstructions between 168 and 216 um across and 120 and
192 um high.

Two placements with a region for the steer in the corner east of the
aligner (203.4 to 300 x 36 to 72.3 um) were tried on rtl-top-1's
floorplan, each judged by two overflow iterations of the router on its
placement, at 5 threads outside the build folder; the same judgement on
rtl-top-1's own placement gave 45,549:

.. list-table::
   :header-rows: 1

   * - Run
     - Region
     - Overflow after two iterations
   * - trial-top-18
     - ``u_steer.*`` and the broadcast registers ``lane_in_*``
     - 11,081 (M6 5,998)
   * - trial-top-19
     - ``u_steer.*`` alone
     - 17,512 (M6 9,592)

Trial-top-18 then went through the tree stage (-29.6 ps of setup on
``u_egress_queue.u_port_gate.u_icg/ENA``, +5.0 ps of hold, 1,831 hold
buffers) and a full first route at 10 threads, which ended with 7,153
overflow (M6 4,420), more than rtl-top-1's 5,726: the broadcast then
climbs from the corner over lane 1 on M7 and comes back over its west
strip on M6, and the aligner's outbound bus crosses the aligner's north-east
corner. The two-iteration figure did not predict the full route, and the
steer stays without a region.

The global-route stage of rtl-top-1 stopped in its repair session with
GRT-0232. The repairs there update the routes of the nets they change
through the router's incremental mode, which refuses any overflow unless
congestion is allowed, and that session had not allowed it: the flag
was given only to the first route and to the end of the final reroute.
From this commit the repair session allows congestion when the level
does (``groute_allow_congestion``), and the reroute's start takes the
level's options too. The repair session alone, run again on rtl-top-1's
first route (``GROUTE_PHASE=repair``, 10 threads; rtl-top-2), put in 666
buffers for slew and load, took setup from -219.6 to -41.2 ps and hold
from -153.5 ps (the scan input of a spare flop,
``spare_86_core_clk_flop_1/SI``) to its margin, rerouted 4,883 nets and
ended the stage at -21.8 ps of setup (TNS -36.7 ps) and +0.8 ps of hold
on the routes' estimates. The change does nothing on the partitions,
which allow no congestion and repair in one session, so their
global-route sums were restamped to it.

``make top-final`` at 12 threads took rtl-top-2 on into detailed
routing, which had 28,082 markers after its first pass and then fell by
only 2 to 5% a pass: 2,245, 2,153, 2,061, 2,037 and 1,991 after passes
5 to 9, where it was stopped. Of the 1,991 markers 1,915 lay on M6, all
within 8 um of the lanes' spine-side edges (172 to 179 um and 193 to
200 um across) and between 124 and 156 um of height, mostly shorts and
spacing against the lanes' obstructions. In the lane's own coordinates
that is 1 to 8 um from its west edge and 52 to 84 um high, where it
routes its inbound pins on M6: in windows of 2 x 4 um its wires there
take 28 to 57% of the track length, and each of them, grown by the
spacing, closes its own track and both neighbours, while the global
router counted capacity between the short pieces. From this commit the
top's floorplan also obstructs every window of 2 x 4 um in which a
partition's wires take more than a quarter of the M6 track length
(``flow/floorplan.tcl``): 266 or 270 windows over each lane, depending
on its orientation, and 256 over the aligner. The partitions' floorplan
sums were restamped to the change, which does nothing where there is no
partition below. ``make top-groute`` at 10 threads then built the top
again from its floorplan (rtl-top-3). Placement and the tree stage came
out as rtl-top-1's (-9.5 ps of setup, +4.5 ps of hold, 538 hold
buffers). The first route ended with 5,827 overflow, 5,027 of it on M6,
and its horizontal overflow still lies at the lanes' spine-side edges
between 126 and 192 um of height, now on edges the router counts with no
capacity: the nets there run from buffers in the channel above the
aligner (146 to 158 um across) or from the register block over the
lanes on M7, and turn onto M6 at that height to reach the steer's entry
registers, which the placer put in the spine between 141 and 170 um. The
repair session put in 693 buffers for slew and load, took setup from
-444.8 to -55.2 ps and hold from -266.9 ps (``spare_86_core_clk_flop_1/SI``
again) to +5.0 ps with 864 hold buffers, rerouted 5,812 nets, and ended
the stage at -54.4 ps of setup (TNS -79.7 ps) and -5.7 ps of hold on the
routes' estimates. ``make top-final`` at 12 threads takes it on into
detailed routing.

Its detailed route went the way of rtl-top-2's: 31,883 markers after the
first pass, then 4,128, 2,914, 2,509, 2,311, 2,165, 2,063 and 1,897 after
passes 4 to 10, when it was stopped; after pass 6, 1,342 of its 2,509
markers lay on M6 at the same two strips beside the spine. Obstructing
the dense windows whole therefore did not help: the router still has to
turn those nets onto M6 there. The nets in the markers run from buffers
in the channel above the aligner (146 to 162 um across), from the
corner east of it (225 to 297 um) and from the register block at the
crossing down to the steer's entry registers, the broadcast registers
and the lanes' ``in_data`` pins between 136 and 155 um of height.

A placement blockage over the spine beside lane 0's and lane 1's pins
(181.6 to 191.0 um across, 132 to 168 um high, clear of the tap cells;
trial-top-20, outside the build folder at 3 and 4 threads) kept the
entry registers and every other cell out of the stretch of spine where
the pins are. Its tree stage ended at -294.2 ps of setup on the
``egr_valid`` and ``spl_valid`` outputs with 4,174 hold buffers, and its
first route at 7,858 overflow (M6 5,100): no better. It was stopped
there. ``flow/global_place.tcl`` takes such boxes as
``place_blockages``; no level sets any.

How much of the overflow the lane's own M6 wires cause was measured by
the top's first route alone on rtl-top-3's tree stage, with the lanes'
M6 obstructions taken out of the database within a strip of the given
width along their spine-side edges (trial-top-21, outside the build
folder; 15 overflow iterations, as the flow runs them):

.. list-table::
   :header-rows: 1

   * - Strip freed
     - Threads
     - Overflow
     - of it on M6
   * - none (rtl-top-3)
     - 10
     - 5,827
     - 5,027
   * - 10 um
     - 10
     - 3,662
     - 3,204
   * - 25 um
     - 5
     - 2,021
     - 1,767
   * - 40 um
     - 9
     - 2,667
     - 2,286

With 25 um freed the overflow falls to route-top-8's level (2,720),
whose detailed route converged, and what is left lies in the spine
beside lane 0's and lane 1's pins between 132 and 180 um of height. The
figure at 40 um is above the one at 25 um; the runs used different
thread counts, and the router's result depends on it, so the two are not
an exact comparison. The lane's M6 near its inbound edge is therefore
the main cause: the lane routes its inbound pins inward on M6, and the
top's nets that come over the lanes on M7 have no M6 track left there to
reach the spine.

A trial of the lane with its own routes kept off M6 within 25 um of its
inbound edge, over its whole height (``route_keepouts`` in
``flow/global_route.tcl``, a level setting that makes a routing
obstruction before the first route; trial-lane-1, from rtl-lane-6's
tree stage, outside the build folder at 12 threads), was started to see
whether the lane still routes and how its timing moves. Its global route
needed 7 overflow iterations, against 3 for rtl-lane-6, and ended with
no overflow; the stage ended at -15.3 ps of setup (TNS -24.2 ps) and
+1.2 ps of hold on the routes' estimates, against +4.7 ps and +1.6 ps
for rtl-lane-6. Its detailed route had 19,767 markers after the first
pass (18,695 for rtl-lane-6), stayed at 197 over passes 7 to 9, all on
M2 to M5 at the lane's inbound edge between 50 and 70 um of height
(inside the keep-out, where the lane's pins start), and then fell to 1
by pass 33 and stayed there to pass 42; rtl-lane-6 had none from pass 7
on. The keep-out is therefore routable at the lane's pins, at the cost
of about 20 ps of setup at the global-route stage.

The lane with the keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine was replaced, and every level was built again from an empty
build folder. The lane now keeps its routes off M6 within 25 um of its
inbound edge (``route_keepouts`` in ``flow/tre_lane.tcl``).

- The aligner (rtl-aligner-6, ``make aligner-final`` at 4 threads)
  repeats rtl-aligner-5's final report exactly: +33.7 ps of setup,
  +1.6 ps of hold at FF, no router marker. Sign-off run aligner-29
  gives SIGNOFF PASS with 28 checks.
- The lane (rtl-lane-7, ``make lane-final`` at 8 threads) repeats
  trial-lane-1 up to the global-route stage: no overflow, -15.3 ps of
  setup (TNS -24.2 ps), +1.2 ps of hold. Its detailed route at the
  default 64 passes held 1 marker from pass 33, and from pass 52 each
  pass took over four minutes on that one tile; it was stopped at pass
  53. With 40 passes (``route_end_iter``) the router's own schedule ran
  its slow single-tile passes earlier, and the route ended with the same
  single marker, an M2 short among hold and input buffers at 6.9, 63.3
  um, after 41 minutes.
- Its first ECO round read -27.8 ps of setup and -4.9 ps of hold on the
  extracted wires and put in 833 hold buffers (889 endpoints under the
  10 ps margin), about 100 of them within 10 um of the inbound edge
  between 50 and 90 um of height, where cells already covered 70 to 84%
  of the area against 35 to 45% elsewhere. Its route ran twice (a pin
  without access point, DRT-1231) and ended after 40 passes with 14
  markers, all at that edge.
- The late round read -52.5 ps of setup (TNS -583.9 ps) on the extracted
  wires, took out 44 hold buffers from failing setup paths, put in 647,
  and its route ended with no marker. The final report read -34.1 ps of
  setup (TNS -48.1 ps; three endpoints, from ``in_mask[18]`` and
  ``in_beat`` through two hold buffers each into ``src_beat``) and -0.4 ps
  of hold at FF, where the round had repaired to +2.4 ps and +10 ps on
  its estimates. The one-off clock changes of the late round, tuned on
  rtl-lane-6, moved the clock of leaf buffers 1 and 2 10.0 and 6.7 ps
  earlier instead of later on this placement.
- A closing ECO round (``CLOSING_ECO_LEVELS`` in ``mk/flow.mk``,
  ``ECO_ROUND=3`` in ``flow/eco.tcl``) repairs once more on the late
  round's routes, as the late round does but with no clock buffers and
  no named hold buffers. On rtl-lane-7 it read -34.1 ps and -0.4 ps,
  took out 6 hold buffers (``hold12653`` on the worst path among them)
  and put in 102, and reached +2.2 ps of setup and +10 ps of hold on its
  estimates. Its route had no marker after 6 passes, and the final report
  reads +2.3 ps of setup at SS and +10.0 ps of hold at FF, no router
  marker, 59,895 cells of 8,157.5 um2 (rtl-lane-7). The round changes
  nothing for the first and late rounds, which repeat as before.
  Sign-off run lane-30 (``--record``) gives SIGNOFF PASS with 27 checks:
  setup +2.6 ps, hold +10.0 ps, IR drop 0.85% (5.95 mV on VSS), clock
  slew 32.8 ps at TT, port skew 40.2 ps, 37.62 mW, 592,733 um of wire.
  ``make own-checks-lane`` and ``make own-checks-aligner`` pass on
  rtl-lane-7 and rtl-aligner-6: utilization 49.42% and 52.34%, SLVT
  1.23% and 0.53% of the standard cells, spare area 3.49% and 3.55%, no
  cell farther than 20.09 um and 19.70 um from a spare group, and 322
  and 140 spare flops, each on a leaf buffer with no clock gate on the
  way and in a complete chain of its own clock.

Two trials, outside the build folder at 4 threads, weighed the keep-out
against the top:

- trial-top-22: the top on views of rtl-lane-7's detailed route
  (``ABSTRACT_STAGE=5_route``, estimated wires) and of rtl-aligner-6. Its
  tree stage ended at -12.4 ps of setup and +0.6 ps of hold. Its first
  global route alone, with the flow's 15 overflow iterations, overflows
  by 2,948, 2,426 of it on M6, against 5,827 (5,027 on M6) for rtl-top-3
  and 2,720 for route-top-8, which routed. With 2 iterations it was
  6,623. What is left is mostly horizontal, beside the spine between lane
  0 and lane 1, from 120 to 192 um of height.
- trial-lane-2: the lane with M6 kept out in stripes over the same strip,
  1.024 um blocked in every 2.048 um (half of the tracks), from
  rtl-lane-7's tree stage. Its global-route stage ended at +2.2 ps of
  setup and +2.3 ps of hold, its detailed route had no marker after 7
  passes, its first ECO round read -1.8 ps and -5.6 ps on the extracted
  wires, and that round's route had no marker after 7 passes of its
  second run. Its late round read -19.3 ps of setup (TNS -373.3 ps) on
  the extracted wires and was stopped during its route. But the top on its views (trial-top-23, as trial-top-22)
  overflows by 4,880, 4,177 of it on M6: the top needs the whole strip,
  so the stripes stay out of the flow.

The keep-out costs the lane routing time and about 35 ps of setup after
routing, mostly on its input paths, because its cells crowd the inbound
edge. A lower cell density along that edge has not been tried.

The top on rtl-lane-7 (rtl-top-4)
---------------------------------

``make top-groute`` at 10 threads and ``make top-final`` at 12, on the
final views of rtl-lane-7 and rtl-aligner-6, with the flow of 5ad0600
and, from the first ECO round on, that of 8ffe9cb:

- Tree stage: -11.3 ps of setup, +4.7 ps of hold, 1,603 hold buffers.
- Global-route stage: the first route overflows by 3,458, 2,702 of it on
  M6. Its repair session put in 709 hold buffers and rerouted 6,726
  nets, and read -55.6 ps of setup (TNS -302.1 ps) and -0.7 ps of hold
  on the new routes' estimates.
- Detailed route: 45 passes, 28,126 markers after the first, 66 after
  the 14th, 21 at the end: 20 M2 spacing markers between the top's wires
  and the abstract of ``u_lane1`` on its west edge (x = 192.24 um), and
  one short.
- First ECO round: -113.8 ps of setup (TNS -1,859.7 ps) and -7.1 ps of
  hold on the extracted wires; 61 buffers on 60 nets for slew, 112
  cells resized, 704 hold buffers, -18.3 ps and +10.0 ps on its
  estimates. Its incremental global route, at the router's default of 50
  iterations with no congestion allowed, was still in maze routing after
  37 minutes and was stopped; with the top's 15 iterations and congestion
  allowed (8ffe9cb) it ended in 16 minutes. Its detailed route ran twice
  (DRT-1231 on ``u_steer.entry[1457]_reg/D``) and left 17 markers.
- Late round: -238.4 ps of setup (``u_aligner/csr_wdata[24]``) and +6.1
  ps of hold on the extracted wires; 6 hold buffers taken out, no port
  register moved (926 of ``core_clk`` within 27.7 ps of their mean of
  733.3 ps), 9 registers skewed, 146 hold buffers and long-wire buffers
  on the routes of over 700 ps. Its detailed route ran three times
  (DRT-1231 on ``aligner_in_data[218]_reg/SE`` and
  ``aligner_in_data[232]_reg/SE``) and left 17 markers.
- Final report: -265.4 ps of setup at SS (TNS -3,175.5 ps), +5.6 ps of
  hold at FF, 17 router markers, 42,729 cells of 5,718.6 um2.

The worst paths run from ``u_aligner/out_data[161]`` into six steer
entries. The net of ``wire22797`` at (143.6, 70.9) um, whose six loads
are long-wire buffers 50 um away at (182 to 184, 105 to 109) um, is
routed over 608 um, 362 um of it on M7 up to 251 um of height, and its
wire takes 680 ps. Counting the nets whose wire is longer than three
times their pins' half-perimeter plus 50 um: none on the detailed
route's database, 72 after the first ECO round, 89 in the final
database. The detours come from the ECO rounds' reroutes through the
spine, where the global route left its overflow; the picture
``tre_top_layout.png`` shows them on M7 over lanes 0 and 1. Whether the
ECO rounds' incremental global route would detour less without the
congestion allowance of 8ffe9cb has not been tried: without it, that
route had not ended after 37 minutes. The late round's long-wire buffers
sit beside the drivers of the detoured wires and leave the detours as
they are.

``make flat-timing STAGE=6_final`` on rtl-top-4: ``func`` setup -267.7 ps
at SS (TNS -3,226.7 ps, ``u_aligner/out_data[161]`` into
``u_steer.entry[1786]``) and +14.0 ps at FF; hold +7.6 ps at SS and
-8.1 ps at FF (TNS -11.4 ps, ``u_lane1/out_data[240]`` into
``u_merge.east_beat_q[240]``, and four more from lane 1 into the merge).
In ``shift``: setup +2,733.9 ps at SS and +4,069.2 ps at FF, hold +7.6
ps at SS and -8.1 ps at FF on the same path. The top's gated registers,
timed through their clock gates in ``shift``: setup +8,791.3 ps at SS
and +9,073.0 ps at FF (``u_steer.entry[1786]``), hold +18.9 ps at SS
(``u_steer.entry[263]``) and -8.1 ps at FF (``u_merge.east_beat_q[240]``).

``make own-checks-top STAGE=6_final`` on rtl-top-4 passes: channels
11.87 to 11.90 um, SLVT 1.49% of 32,123 standard cells, spare area
3.22% in 97 groups, no cell farther than 20.16 um from a spare group,
202 spare flops on leaf buffers in complete chains of their own clock.

Sign-off run top-31 (``signoff run signoff/tre_top.toml -j 10``, on
rtl-top-4 with the partitions of rtl-lane-7 and rtl-aligner-6): slack
fails on setup in ``func`` at SS (-265.4 ps, 20 endpoints) and TT
(-85.2 ps, 9 endpoints), electrical on slew (156 pins over 320 ps at SS,
the worst 1.418 ns at ``long_wire_1423679/A`` on one of the detoured
nets), and routing on 17 M2 spacing markers against ``u_lane1``'s west
edge; hold, clocks, IR, LVS, the bench, gate-level simulation, mutants,
placement and the other checks pass. These misses stand in
``signoff/pending``. DRC had not ended when this was written.

The top laid out again: flow changes and trial-top-24
-----------------------------------------------------

The machine was replaced once more, and the partitions are being built
again from an empty build folder with the flow of this pass.

- The aligner (rtl-aligner-7, ``make aligner-final`` at 4 threads)
  repeats rtl-aligner-6's final report exactly: +33.7 ps of setup at SS,
  +1.6 ps of hold at FF, no router marker, 3,448.1 um2. Sign-off run
  aligner-30 (``-j 4``) gives SIGNOFF PASS with 28 checks.
- The lane (rtl-lane-8, ``make lane-final`` at 8 threads) repeats
  rtl-lane-7 stage by stage: one router marker after the detailed route,
  -27.8 ps of setup and -4.9 ps of hold on the extracted wires at the
  first ECO round, whose route stopped once on a pin without access point
  (DRT-1231, ``u_drain.read_data[35]_reg/D``) and ran again, -52.5 ps at
  the late round, and the same final report: +2.3 ps of setup at SS,
  +10.0 ps of hold at FF, no router marker, 59,895 cells of 8,157.5 um2.
  The first ECO route's detour list is empty (0 of 51,913 routed nets).
  No sign-off run has been made on rtl-lane-8; lane-30 signed off the
  same final report on rtl-lane-7.

Partition output arcs
~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` gives each output one arc from the clock pin. On
rtl-aligner-7 the arc is the partition's latest arrival at the pin
without the derates (the late derated arrival is 1.05 times it), and it is
the same with the derates set to 1 or not; the earliest arrival, derated,
comes up to 11.5 ps earlier than 0.95 times the arc at FF and 24.3 ps at
SS. The top derates a view's arcs as it derates a cell, so its hold on
paths from a partition read better than flat timing: on rtl-top-4 lane
1's ``out_data[240]`` into the merge read +5.6 ps of hold at FF in the
top's final report and -8.1 ps flat. The views stay as written.
``flow/abstract.tcl`` now writes beside each view the partition's own
derated earliest and latest arrivals at each output as multiples of the
arc, for every load of the arc's table up to 11.52 fF, with the smallest
early and the largest late multiple in the first line
(``<level>_arc_derates_<corner>.txt``):

.. list-table::
   :header-rows: 1

   * - View
     - SS early / late
     - FF early / late
   * - rtl-aligner-7, final database
     - 0.8892 / 1.0534
     - 0.9017 / 1.0529
   * - rtl-lane-8, final database
     - 0.8860 / 1.0518
     - 0.8993 / 1.0514
   * - rtl-lane-8, detailed route's database with estimated wires (the
       views of trial-top-24)
     - 0.8633 / 1.0434
     - 0.8799 / 1.0443

At the top, the tree, global-route and ECO stages derate each partition
instance's arcs by the smallest early and the largest late multiple of
SS and FF, never less than the SDC's 0.95 and 1.05 (``apply_arc_derates``
in ``flow/kit.tcl``, ``arc_derates`` in ``flow/tre_top.tcl``), before
they repair. The final report and sign-off read the SDC alone. On
trial-top-24's tree stage (below) this turned the worst hold from lane 1
into the merge at FF from +5.0 ps to -19.6 ps
(``u_merge.east_beat_q[115]``), which the repairs then see.

ECO reroutes
~~~~~~~~~~~~

The ECO rounds' incremental global route at the top runs no overflow
iteration (``eco_groute_iterations`` 0 in ``flow/tre_top.tcl``): each
iteration widens the box in which the maze router takes a net round
congestion, and with the top's 15 the rounds' new nets went round the
overflowed spine, where the detailed route before them had none. Each
ECO route now writes the nets whose routed wire is longer than three
times their pins' half-perimeter plus 50 um, and over 100 um, to
``reports/<eco>_detours.txt`` and counts them in its log; it reports and
does not judge. Whether the change avoids the detours has not been run
on a top yet.

trial-top-24
~~~~~~~~~~~~

The top's flow of this pass, outside the build folder at 6 threads to the
global route and 7 from the detailed route on, on views of rtl-lane-8's
detailed route (``ABSTRACT_STAGE=5_route``, estimated wires) and of
rtl-aligner-7. Its tree stage ran before the arc derates were in it.

- Tree stage: -12.4 ps of setup (TNS -15.8 ps), +0.6 ps of hold, as
  trial-top-22.
- First global route: 2,948 overflow, 2,635 of it horizontal, in the
  gcells from 168 to 204 um across and 132 to 180 um up, where lanes 0 and
  1 have their 404 inbound pins each on M4 over 40 um of their spine
  edges: the pins take every M4 track there, which the router's 25% layer
  adjustment does not leave.
- Repair session, with the arc derates: -237.9 ps of setup (TNS
  -31,973.7 ps) and -9.7 ps of hold on the new routes' estimates. The
  worst paths run from the core reset synchronizer's second stage
  (``u_reset.u_core_sync.u_stage2``, kept beside the south-edge ports)
  to ``cross_code[1]`` and the register bus's beat counters at the
  ring node's crossing, about 250 um north: 984 ps of path, and the
  launching register is clocked 164 ps after the capturing ones (734.7
  against 570.3 ps).
- Detailed route (45 passes, 2 h 24 min at 7 threads beside the lane's
  run): 23 markers, every one on ``u_lane1``'s west edge between 118 and
  234 um of height: 13 M2 and 8 M4 spacing markers between the top's wires
  and the lane's abstract (x = 192.17 to 192.23 um, the edge at 192.24)
  and 2 M3 shorts beside them. Lane 0's mirrored edge facing it across
  the spine has none, as on rtl-top-4. Their cause has not been found.
- First ECO round, with the arc derates: -201.2 ps of setup and -17.4 ps
  of hold on the extracted wires; 3 hold buffers taken out, 902 cells
  added or resized, -197.0 ps and +10.0 ps on its estimates. Its
  incremental global route with no overflow iteration ended with
  congestion left (GRT-0115), and the whole round from extraction to the
  start of its detailed route took 17 minutes. Its detailed route stopped
  once on a pin without access point (``u_steer.entry[1831]_reg/D``), and
  its second run had 10,591 markers after the first pass; it was still
  running when this was written, so the round's detour list and timing
  have not been read.

rtl-top-5
~~~~~~~~~

The top on the final views of rtl-lane-8 and rtl-aligner-7 with this
pass's flow (``make top-groute`` at 10 threads, beside trial-top-24's ECO
round at 7): tree stage -11.3 ps of setup and +4.7 ps of hold with the
arc derates (1,627 hold buffers for 1,600 endpoints), the same figures
as rtl-top-4 read without them; first global route 3,435 overflow, 2,771
of it on M6 (rtl-top-4: 3,458 and 2,702). Its repair session was running
when this was written.

Revision B
----------

The revision B patches apply to the new RTL without offset, and ``make
sim-revb`` passes its runs on it. ``make revb-lane-eco`` on rtl-lane-2
found the same nets to rewire (18 reset nets and one mismatch event net
as roots, 9 nets to route). Its first routing round left no router marker
but 14 spacing markers against held nets, mostly on M3, and V1 pads of the
routed nets reached past their pin in 32 places; the second round had not
ended when the session stopped it, so no proof, XOR or sign-off has run.

On rtl-lane-6 (eco-revb-lane-7, ``make revb-lane-eco`` at 4 threads) the
same 4 spare cells and 9 nets were routed in 3 rounds with no router
marker, V1 pads reaching past their pin in 31 places, and the proof
passes (next state of 55 registers equal to revision B). The GDS XOR
against rtl-lane-6 differs in 26 M1 shapes and in no other layer. Its
sign-off run lane-revb-10 had not ended when this record was written; by
then its slack check had passed and its electrical check had failed on
slew: ``u_csr.u_mismatch_flag_read.u_buf/A`` reads 338.4 ps at SS against
320 ps in ``func`` and ``shift``, since the spare flop of group 7 drives
``revb_mismatch_flag`` over the route to the register read at the west
edge without a buffer. Its frozen check found the 9 nets' new V1 vias on
M1, as the pending row says.

From this commit the flag's inverter comes from the spare group nearest
to the midpoint between the flop and the register read, so that each
drives about half of the route (``flow/eco_revb.tcl``). On rtl-lane-6
(eco-revb-lane-8, ``make revb-lane-eco`` at 4 threads) that is
``spare_12_INVx1_0``, 7.6 um from the midpoint; 10 nets were routed in
3 rounds with no router marker, and the proof passes (next state of 55
registers equal to revision B). The GDS XOR against rtl-lane-6 differs
in 53 M1 shapes and in no other layer. Sign-off run lane-revb-11 passed
every check but three: frozen on the new V1 vias on M1 (pending),
electrical, where nothing failed any more under the two slew rows (now
removed; the worst slew at SS is 282.3 ps, on ``_71341_/B``), and
record, on the wire length (588,080 um against the old RTL's 548,010
um). Run lane-revb-12 (``--only routing,electrical,record --record``)
passed electrical and wrote the new wire length to ``runs/signoff.csv``.
The full run lane-revb-13 then gave SIGNOFF OPEN: 29 checks passed, and
frozen stays open on the pending M1 row (10 nets with new V1 vias), with
setup +0.8 ps and hold +0.8 ps.

``make own-checks-lane`` and ``make own-checks-aligner`` pass on
rtl-lane-6 and rtl-aligner-5: utilization 49.29% and 52.34%, SLVT 1.38%
and 0.53% of the standard cells, spare area 3.51% and 3.55%, no cell
farther than 20.09 um and 19.70 um from a spare group, and 322 and 140
spare flops, each on a leaf buffer with no clock gate on the way and in
a complete chain of its own clock.

On rtl-lane-7 (eco-revb-lane-9, ``make revb-lane-eco`` at 4 threads, on
5ad0600) the change took the same 4 spare cells and 10 nets, but its
first routing round left 37 markers against held nets and its second
49, most of them within 7 um of the inbound edge, and its third
was stopped. The tie beside the register read at (4.6, 99.5) um, whose
only load the change takes, had been given ``spare_7_INVx1_0`` of the
change's own group, 70 um away, and the flag's inverter came from group
12 near the midpoint; both routes ran along the crowded strip to the
read at (3.6, 99.2) um. Two trials outside the build folder at 2 threads:

- trial-revb-lane-1, the tie's load from the group nearest to the tie
  (``spare_18_INVx1_0``, 12.2 um away): 8 to 15 markers in each report
  of its first round's detailed route up to pass 35, at pass 35 all on
  ``revb_mismatch_flag`` beside the edge at 70 to 76 um of height; it
  was stopped.
- trial-revb-lane-2, with the flag's inverter also from the group
  nearest to the read (``spare_18_INVx1_0``, 13.1 um away; the tie's load
  ``spare_18_INVx1_1``): routed in 3 rounds with no marker. On its
  extracted wires the flop's output, which now drives the long route
  outside the strip, reads 212.5 ps of slew at SS, and the path through
  the read +251.9 ps of setup.

``flow/eco_revb.tcl`` now takes both. eco-revb-lane-10 (``make
revb-lane-eco`` at 4 threads on rtl-lane-7) gives the same result: 3
rounds, no router marker, V1 pads of the routed nets reaching past their
pin in 69 places, and the proof passes (next state of 55 registers equal
to revision B). The GDS XOR against rtl-lane-7 differs in 67 M1 shapes
and in no other layer. Sign-off run lane-revb-14 (``-j 3``) gives
SIGNOFF OPEN: 29 checks pass, and frozen stays open on the pending M1
row alone (10 nets with new V1 vias); setup +2.6 ps at SS, hold +10.0 ps
at FF, IR drop 0.85%, 37.62 mW.

Not run
-------

- No revision B has run on a top of the new RTL: rtl-top-4 misses setup
  by 265.4 ps and is to be laid out again.
- ``make signoff`` has not run end to end.
