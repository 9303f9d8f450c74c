Runs
====

One line for each run that decided something. Every figure is at SS with
5% OCV and 28 ps setup uncertainty in mode ``func``, hold the worse of SS
and FF. Up to placement the clocks are ideal, from the clock tree on they
are propagated, with estimated wires. Records: synthesis and the context
count in ``synthesis.rst``, placement of the three levels in
``placement.rst``, the lane's timing closure in ``lane_timing.rst``, the
scan shift check in ``scan_shift.rst``, the first clock tree and routing
attempts in ``route_aligner.rst``, the clock tree steps in
``clock_tree.rst``, routing in ``routing.rst``, the full sign-off
runs in ``signoff.rst``, the bench, synthesis and ECO runs of revision B
in the record titled Revision B runs, and the views for the chip with the
revision B checks in Hand-off views and revision B checks, and the RTL
repairs with the layout pass on them in ``repairs.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - place0
     - 8f9f57c
     - lane
     - placement
     - -143.4
     - -162,700
     - not read
     - not run
     - not run
     - not read
   * - place2
     - lane RTL between 8f9f57c and 8faef23
     - lane
     - placement
     - -47.0
     - -7,000
     - not read
     - not run
     - not run
     - not read
   * - place4
     - lane RTL between 8f9f57c and 8faef23
     - lane
     - placement
     - -5.0
     - -15
     - not read
     - not run
     - not run
     - not read
   * - place5
     - 8faef23, core 166 x 162 um
     - lane
     - placement
     - -14.0
     - -339
     - -9.7
     - not run
     - not run
     - not read
   * - run2
     - 8faef23 with the flow before a6d7f03, lane core 166 x 162 um
     - top
     - placement
     - -154.7
     - -161
     - not read
     - not run
     - not run
     - not read
   * - place-a6d7f03
     - a6d7f03
     - lane
     - placement
     - -26.5
     - -376
     - -9.8
     - not run
     - not run
     - 7,489
   * - place-a6d7f03
     - a6d7f03
     - aligner
     - placement
     - +11.1
     - 0
     - -9.9
     - not run
     - not run
     - 2,960
   * - place-a6d7f03
     - a6d7f03
     - top, on the blocks' placed abstracts
     - placement
     - +0.5
     - 0
     - -9.8
     - not run
     - not run
     - 4,981 (own cells)
   * - scanfix
     - 801c01d
     - lane
     - placement
     - -26.5
     - -376
     - -9.8
     - not run
     - not run
     - 7,489
   * - cts-aligner
     - fb5fc84
     - aligner
     - clock tree and repair
     - +14.3
     - 0
     - +4.2
     - not run
     - not run
     - 3,450
   * - route-aligner
     - fb5fc84
     - aligner
     - global route; detailed route stops at pin access (DRT-0073)
     - +10.2
     - 0
     - +2.3
     - 0
     - not reached
     - 3,499
   * - cts-lane
     - fb5fc84
     - lane
     - clock tree and repair; global route stopped after 16 minutes
     - -75.9
     - -13,177
     - +5.0
     - not reached
     - not reached
     - 8,151

   * - cts-aligner-2
     - 915576d, register files upright
     - aligner
     - clock tree and repair
     - +4.9
     - 0
     - +4.6
     - not run
     - not run
     - 3,336
   * - cts-lane-2
     - 915576d
     - lane
     - clock tree and repair
     - -76.9
     - -5,235
     - +2.3
     - not run
     - not run
     - not read
   * - route-aligner-2
     - f6a9bff, core 188.1 x 46.44 um
     - aligner
     - global route; detailed route stopped in its fourth pass at 531 violations
     - +6.4
     - 0
     - +1.5
     - 0
     - 531
     - not read
   * - route-lane-2
     - 3dd80ad, fan-out copies, core 166.32 x 174.42 um
     - lane
     - clock tree +5.7 ps, hold +2.8 ps; global route; detailed route stopped in its second pass
     - -12.2
     - -12
     - -59.4
     - 0
     - 23,352 after the first pass
     - 7,906 after the tree
   * - route-aligner-3
     - e665335, placement density 0.55
     - aligner
     - global route; detailed route at 829 violations after two passes at landing
     - +5.8
     - 0
     - +0.8
     - 0
     - 829 after the second pass
     - not read
   * - route-lane-3
     - 77f4dce, placement density 0.45
     - lane
     - clock tree -15.4 ps, hold +4.2 ps; global route repair running at landing
     - -818.1 before repair
     - not read
     - -117.1 before repair
     - 0
     - not reached
     - not read
   * - cts-top-1
     - e56cdb3, on the partitions' global-route abstracts
     - top
     - clock tree; global route still removing overflow after an hour
     - -475.6
     - -887,231
     - -0.6
     - not reached
     - not reached
     - not read
   * - route-aligner-4
     - c721f59 (placement of e665335)
     - aligner
     - final database, GDS and full sign-off run
     - +25.9
     - 0
     - -1.2
     - 0
     - 0 router markers
     - 3,450.0
   * - route-aligner-5
     - c6b1907
     - aligner
     - final database, GDS and full sign-off run
     - +7.3
     - 0
     - +2.4
     - 0
     - 0 router markers, 0 DRC
     - 3,412.5
   * - route-aligner-6
     - 758f467
     - aligner
     - final database, GDS and full sign-off run: SIGNOFF PASS
     - +31.3
     - 0
     - +0.3
     - 0
     - 0 router markers, 0 DRC
     - 3,413.4
   * - route-lane-4
     - c721f59, density 0.55
     - lane
     - final database and GDS after three routing passes, sign-off run
     - -49.2
     - -3,916.7
     - -160.8
     - 0
     - 2,804 router markers
     - 8,267.7
   * - route-lane-5
     - ffac1b1
     - lane
     - global route, then detailed route stopped in its second pass
     - -0.2 (-226.5 before repair)
     - -0.2
     - -268.3, not repaired
     - 0
     - 20,569 after the first pass
     - not read
   * - cts-top-2
     - c6b1907, RTL of 97d5c25
     - top
     - clock tree
     - -48.6
     - -48.6
     - +3.3
     - not reached
     - not reached
     - not read
   * - trial-top-2
     - c6b1907
     - top
     - trial global route, two overflow iterations
     - not read
     - not read
     - not read
     - 90,060
     - not reached
     - not read
   * - final-aligner-6
     - dd229c2
     - aligner
     - GDS, ECO round of 4 hold buffers, SIGNOFF PASS
     - +37.9
     - 0
     - +2.2
     - 0
     - 0
     - 3,448.6
   * - route-lane-6
     - c58b0ee and the ECO stage of 4cb3797, memory row on the north edge, density 0.50, clock from M5
     - lane
     - GDS; detailed route clean in 8 passes; ECO round of 185 resized cells and 31 hold buffers; full sign-off run
     - -3.9 (-46.3 extracted before the ECO round)
     - -5.3
     - -7.0
     - 0
     - 0
     - 8,006.7
   * - route-lane-7
     - f90eb40, bitmap register files in the memory row
     - lane
     - GDS; detailed route clean in 5 passes; ECO round of 7 threshold swaps and 12 hold buffers
     - +2.2 (-19.2 extracted before the ECO round)
     - 0
     - -3.3
     - 0
     - 0
     - 7,874.7
   * - trial-top-3
     - 0a08b65 with a steer region in the corner east of the aligner, on the partitions' earlier abstracts
     - top
     - trial global route
     - not read
     - not read
     - not read
     - 152,951
     - not reached
     - not read
   * - trial-top-4
     - 0a08b65 with a steer region in the channel above the aligner, on the partitions' earlier abstracts
     - top
     - trial global route
     - not read
     - not read
     - not read
     - 269,226
     - not reached
     - not read
   * - trial-top-5
     - 0a08b65, no steer region, the partitions' earlier abstracts
     - top
     - clock tree (hold repair stopped, RSZ-0064) and trial global route
     - -4.4
     - -7.1
     - -110.1
     - 86,152
     - not reached
     - not read
   * - trial-top-6
     - 0a08b65 on the final abstracts of route-lane-6 and final-aligner-6
     - top
     - clock tree and trial global route
     - +5.1
     - 0
     - +4.7
     - 99,513
     - not reached
     - not read
   * - route-lane-8
     - 22f7583 on the floorplan of f90eb40: the builder's own leaf clusters, memory pins on leaf buffers of their own, ECO hold to 10 ps
     - lane
     - GDS; detailed route clean in 7 passes; ECO round of 128 resized cells and 214 hold buffers; full sign-off run, SIGNOFF PASS
     - +3.3 (-40.9 extracted before the ECO round)
     - 0
     - +0.8
     - 0
     - 0
     - 8,015.4
   * - trial-top-7
     - a655f48 with the aligner's ``out_`` pins on its east edge (floorplan-stage abstract)
     - top
     - clock tree and trial global route
     - not read
     - not read
     - not read
     - 125,507
     - not reached
     - not read
   * - trial-top-8
     - 22f7583 (M6 obstruction from the top's floorplan), aligner as signed off
     - top
     - clock tree and trial global route
     - +5.1
     - 0
     - +4.7
     - 44,932
     - not reached
     - not read
   * - trial-top-9
     - as trial-top-8, aligner's ``out_`` pins on its east edge
     - top
     - clock tree and trial global route
     - -13.7
     - not read
     - +3.7
     - 46,502
     - not reached
     - not read
   * - trial-top-10
     - as trial-top-8, aligner's ``out_`` pins on the north edge between 100 and 189 um
     - top
     - clock tree (hold repair stopped, RSZ-0064) and trial global route
     - -45.6
     - not read
     - -105.5
     - 40,789
     - not reached
     - not read
   * - trial-top-11
     - as trial-top-9 with a steer region east of the aligner (203.4 to 260 x 26 to 72.36 um)
     - top
     - clock tree and trial global route
     - +8.9
     - 0
     - +5.0
     - 80,447
     - not reached
     - not read
   * - trial-top-12
     - as trial-top-8 with a region for the merge's west-bus registers (``u_merge.west_beat_q``) in the channel under the aligner, 1.08 to 60 x 1.08 to 11.5 um
     - top
     - clock tree (hold repair stopped, RSZ-0064) and trial global route
     - +3.4
     - not read
     - -114.0
     - 18,818
     - not reached
     - not read
   * - trial-top-13
     - 1e57473 on the views of route-lane-8 and of the aligner of dd229c2
     - top
     - clock tree and trial global route
     - -319.5 (a scan hop between spare groups across the die)
     - not read
     - +5.0
     - 22,686
     - not reached
     - not read
   * - trial-top-14
     - 9aaa0cd (ring ports and ring node on the channel between the lane rows, repair after the scan reorder), views as trial-top-13
     - top
     - clock tree and trial global route
     - -82.5 (``u_lane2/out_spill_grant``)
     - -374.4
     - +0.4
     - 17,765
     - not reached
     - not read
   * - trial-top-14-obs
     - tree stage of trial-top-14 with the M6 obstruction over each partition replaced by one for each of its M6 wires and via pads (an experiment script on the database, not the flow)
     - top
     - trial global route
     - not read
     - not read
     - not read
     - 2,677
     - not reached
     - not read
   * - trial-top-15
     - as trial-top-14 with the scan, test, clock and reset ports held beside the ring's (271 to 286 um of the west edge) and a tie cell for each tie load
     - top
     - clock tree (hold repair stopped, RSZ-0064) and trial global route
     - -10.9 (``u_lane2/out_spill_grant``)
     - -10.9
     - -110.9 (``spare_18_core_clk_flop_1/SI``)
     - 14,345
     - not reached
     - not read
   * - trial-top-15-obs
     - tree stage of trial-top-15 with the partitions' M6 wires obstructed one by one, as trial-top-14-obs
     - top
     - trial global route
     - not read
     - not read
     - not read
     - 1,888
     - not reached
     - not read
   * - route-top-1
     - 4aeb462, views and GDS of route-lane-8 and of the aligner of dd229c2; the tree stage at 8 threads, global route on at 14
     - top
     - final database and GDS; no repair after the tree
     - -93.2 (``u_steer.read_pointer[2]_reg`` to ``lane_in_data[162]_reg``)
     - -2,614.1
     - -114.7 (SS), -94.8 (FF)
     - 367 after 15 iterations
     - 0 (router); sign-off deck: no judged marker on 342 of 1,710 windows
     - 5,508.4 (the top's own cells)
   * - clean-aligner
     - 275f010 from an empty build folder (``make signoff-top``, 4 threads)
     - aligner
     - GDS and full sign-off run, SIGNOFF PASS; same final report as dd229c2
     - +37.9
     - 0
     - +2.2
     - 0
     - 0
     - 3,448.6
   * - clean-lane
     - 2928bc4 from an empty build folder (``make signoff-top``, 4 threads)
     - lane
     - GDS and full sign-off run, SIGNOFF PASS; every stage as route-lane-8
     - +3.3
     - 0
     - +1.2
     - 0
     - 0
     - 7,852.4
   * - route-top-2
     - 2928bc4 from an empty build folder, on clean-lane and clean-aligner, 14 threads
     - top
     - final database and GDS; no repair after global route (``eco_repair 0``); final report -102.0 setup at SS, -28.4 hold at FF
     - -24.0 (global-route estimates)
     - -58.8
     - -21.6 (global-route estimates)
     - 387 after the first route
     - 0 (router, 14 passes)
     - 5,778.5 (the top's own cells)
   * - route-lane-9
     - e8c4337 (RTL of 0aa0c81, review case R5) from an empty build folder, 4 threads
     - lane
     - GDS; tree stage -3.8 / +4.4, global route +4.7 / +5.0; ECO from -23.7 / -3.5 with 30 cells resized and 695 hold buffers, routed in two rounds (one DRT-1231); final report +2.9 setup at SS, +3.5 hold at FF; utilization 49.10%, SLVT 1.00%, spares 3.53% and 20.07 um, scan shift 3 of 3 chains
     - +2.9
     - 0
     - +3.5
     - 0
     - 0 (router, 7 passes)
     - 8,062.6
   * - route-top-3
     - 9f40d3b (stages to placement with 19acebc's scripts), on clean-lane and clean-aligner, 10 threads
     - top
     - final database and GDS; ECO stage on; final report -84.4 setup at SS, +6.5 hold at FF; sign-off run top3-part: setup -17.5, output -85.5, hold met, IR 1.29%, port skew 109.5 ps (``runs/top_closure.rst``)
     - -40.7 (global-route estimates)
     - -83.1
     - -10.1 (global-route estimates)
     - 741 after the first route
     - 0 (router, 10 passes; ECO route one round)
     - 5,751.4 (the top's own cells)
   * - eco-revb-lane-2
     - 7dd7106 on the frozen sample of the lane
     - lane
     - revision B by spare cells, final database and GDS (``runs/revision_b.rst``)
     - not read
     - not read
     - not read
     - not run
     - 0 on the 9 routed nets (router and checker, 1 round)
     - unchanged, no cell added
   * - eco-revb-top-1
     - 10e5998 on the frozen sample of the top
     - top
     - revision B by spare cells, final database and GDS (``runs/revision_b.rst``)
     - not read
     - not read
     - not read
     - not run
     - 0 on the 33 routed nets (router and checker, 2 rounds)
     - unchanged, no cell added
   * - route-top-4
     - bd5e6e4, on route-lane-9 and clean-aligner, 10 threads
     - top
     - stopped in the repair on the first global route (``runs/top_closure.rst``); tree stage -52.9 setup, +5.0 hold
     - -779.7 (first global route, before repair); -184.6 after 1,500 repair moves
     - -3,733.9 after those moves
     - -542.6 (first global route)
     - 5,779 after the first route (741 on route-top-3)
     - not run
     - not read
   * - trial-top-16
     - 1d8fbc2 without the broadcast register's region, from route-top-4's power grid, 4 threads
     - top
     - tree stage and a trial global route of two iterations (``runs/top_closure.rst``)
     - -11.3 (tree stage)
     - -11.3
     - +4.6 (tree stage)
     - 3,414 after two iterations (route-top-4: 23,923)
     - not run
     - not read
   * - route-top-5
     - 355d6ae (scripts of de8ea3f), on route-lane-9 and clean-aligner, 10 threads
     - top
     - repair on the first global route, not finished when read (``runs/top_closure.rst``); tree stage -11.3 setup, +4.6 hold
     - -286.3 (first global route, before repair); -25.7 after repair_design and 190 setup moves
     - -67.5 (endpoints) after those moves
     - -99.5 (first global route)
     - 899 after the first route
     - not run
     - not read
   * - eco-revb-lane-3
     - 26ae5b1 on route-lane-9
     - lane
     - revision B by spare cells, final database and GDS; sign-off run lane-revb (``runs/revision_b.rst``)
     - +2.9 (sign-off, SS)
     - 0
     - +3.4 (sign-off, FF)
     - not run
     - 0 on the 9 routed nets (router and checker, 2 rounds); sign-off drc passes
     - unchanged, no cell added
   * - rebuild-lane
     - 8b10513 from an empty build folder on a new machine (``make signoff-partitions``, 4 threads)
     - lane
     - GDS; the same final report as route-lane-9, whose scripts differ only in steps that the lane does not take; sign-off run lane-rebuild, SIGNOFF PASS (28 checks)
     - +2.9
     - 0
     - +3.5
     - 0
     - 0 (router)
     - 8,062.6
   * - rebuild-aligner
     - 8b10513 from an empty build folder on a new machine (``make signoff-partitions``, 4 threads)
     - aligner
     - GDS; the same final report as clean-aligner; sign-off run aligner-rebuild, SIGNOFF PASS (28 checks)
     - +37.9
     - 0
     - +2.2
     - 0
     - 0 (router)
     - 3,448.6
   * - eco-revb-lane-4
     - 8b10513 on rebuild-lane (``make revb-lane-eco``)
     - lane
     - revision B by spare cells; the same spare cells, rounds and proof (130 registers) as eco-revb-lane-3
     - not read
     - not read
     - not read
     - not run
     - 0 on the 9 routed nets (router and checker, 2 rounds)
     - unchanged, no cell added
   * - route-top-6
     - 8b10513 on rebuild-lane and rebuild-aligner, 10 threads
     - top
     - final database and GDS (``runs/top_closure.rst``); stages to the first global route as route-top-5; global-route stage -25.7 setup, -11.1 hold; ECO from -35.8 / -5.2 with 98 cells resized and 404 hold buffers; final report -38.9 setup at SS, +8.9 hold at FF, 18 pins over the slew limit
     - -38.9
     - -389.7
     - +8.9
     - 899 after the first route
     - 0 (router)
     - 5,515.5 (the top's own cells)
   * - rebuild-lane-2
     - 552dad0 from an empty build folder on a new machine (``make signoff-partitions``, 4 threads)
     - lane
     - GDS; the same final report as route-lane-9; sign-off run lane-release (``--release``), SIGNOFF PASS (28 checks)
     - +2.9
     - 0
     - +3.5
     - 0
     - 0 (router)
     - 8,062.6
   * - rebuild-aligner-2
     - 552dad0 from an empty build folder on a new machine (``make signoff-partitions``, 4 threads)
     - aligner
     - GDS; the same final report as clean-aligner; sign-off run aligner-release (``--release``), SIGNOFF PASS (28 checks)
     - +37.9
     - 0
     - +2.2
     - 0
     - 0 (router)
     - 3,448.6
   * - eco-revb-lane-5
     - 552dad0 on rebuild-lane-2 (``make revb-lane-eco``)
     - lane
     - revision B by spare cells; the spare cells, rounds and proof (130 registers) of eco-revb-lane-3; sign-off run lane-revb-3 SIGNOFF OPEN (29 passed, frozen M1 open), gate count 6, XOR 23 M1 shapes
     - +2.9
     - 0
     - +3.4
     - not run
     - 0 on the 9 routed nets (router and checker, 2 rounds)
     - unchanged, no cell added
   * - route-top-7
     - 552dad0 on rebuild-lane-2 and rebuild-aligner-2, 10 threads; ECO stage and final with 1592d21
     - top
     - final database and GDS (``runs/top_closure.rst``); tree stage -22.7 setup; global-route stage -114.7 setup, -38.5 hold; routed and extracted -161.5 / -20.6; ECO removed 168 hold buffers, resized 16 cells, mended 98 slew misses, added 362 hold buffers; sign-off run top7-part: setup -10.3 ps (3 endpoints), output setup -30.6 ps, 28 slew pins, clock slew 68.0 ps, port skew and IR pass
     - -29.0
     - -65.8
     - +8.6
     - 1,946 after the first route
     - 18 (router)
     - 5,712.4 (the top's own cells)
   * - eco-revb-top-2
     - 1592d21 and the script of 7d796f1 on route-top-7 (``make revb-top-eco``)
     - top
     - revision B by spare cells: 19 spares, 34 nets routed in 4 rounds with no checker marker on them, gate count 29; the proof fails (lane 2 granted while held off), so not revision B (``runs/revision_b.rst``)
     - not read
     - not read
     - not read
     - not run
     - 0 on the routed nets (checker, 4 rounds)
     - unchanged, no cell added
   * - eco-revb-top-3
     - 8d5f2ec on route-top-7 and eco-revb-lane (``make revb-top-eco`` in a build folder of its own, 4 threads)
     - top
     - revision B by spare cells, with the OA211 root of lane 2 gated: 18 spares, proof passes (71 registers); the gate count then counted 30 for the top alone (``runs/revision_b.rst``)
     - not read
     - not read
     - not read
     - not run
     - 0 on the 34 routed nets (checker, 2 rounds)
     - unchanged, no cell added
   * - eco-revb-top-4
     - a16e2d1 on route-top-7 and eco-revb-lane (as eco-revb-top-3)
     - top
     - revision B by spare cells, each root's driver moved onto the AO22's input: 18 spares and 5 rewired cells, proof passes (71 registers), gate count 29 with the lane's 6; XOR 144 M1 shapes, the four placements of the lane's revision B included (how many are the top's own was not counted)
     - not read
     - not read
     - not read
     - not run
     - 0 on the 34 routed nets (checker, 3 rounds)
     - unchanged, no cell added
   * - route-top-8
     - 87fd7fc on rebuild-lane-2 and rebuild-aligner-2, 10 threads to the global-route stage; detailed route (45 passes), ECO and final at 12 threads with 1424244
     - top
     - final database and GDS (``runs/top_closure.rst``); tree stage +3.5 setup; global-route stage -122.5 setup, -2.2 hold, 798 hold buffers; routed and extracted -87.3 / -8.2; ECO 49 slew buffers, 45 resized, 572 hold buffers; sign-off run top8-part: setup -69.1 ps (36 endpoints), 5 slew pins, port skew 94.9 ps on one spare flop, output setup, clock slew (48.9 ps) and IR (1.01%) pass; flat timing func setup -79.3 ps, hold met
     - -69.4
     - -669.9
     - +8.2
     - 2,720 after the first route
     - 26 (router)
     - 5,693.5 (the top's own cells)
   * - eco-revb-top-5
     - e738a47 on route-top-8 and eco-revb-lane (``make revb-top-eco``, 8 threads)
     - top
     - revision B by spare cells: 18 spares and 5 rewired cells, 34 nets in 2 rounds, proof passes (70 registers), gate count 29 with the lane's 6; XOR and sign-off not run
     - not read
     - not read
     - not read
     - not run
     - 0 on the 34 routed nets (checker, 2 rounds)
     - unchanged, no cell added
   * - late-top-8a
     - late ECO round (flow of this try, 12 threads) on route-top-8's first ECO round, in a folder of its own
     - top
     - final: give-back of 4 hold buffers, useful skew on 31 registers in one pass, the egress port gate two buffers later, 223 hold buffers; ``hold23390`` put back on the trunk from ``ing_valid`` (``runs/top_closure.rst``)
     - -23.9
     - -42.9
     - +1.5
     - not read
     - 34 (router)
     - 5,715.0
   * - late-top-8b
     - as late-top-8a with a second skew pass, held nets and long-wire buffers (12 threads)
     - top
     - final: hold repair put two buffers on the trunk's next nets
     - -84.1
     - -154.0
     - +1.4
     - not read
     - 22 (router)
     - 5,715.5
   * - late-top-8c
     - as late-top-8b with paths under 20 ps of setup held instead (14 threads)
     - top
     - final: hold repair put ``hold23390`` back on the net from the port, timed as bare pins
     - -23.9
     - -33.4
     - +1.5
     - not read
     - 25 (router)
     - 5,715.4
   * - late-top-8d
     - 653fa3d (14 threads) on route-top-8's first ECO round, in a folder of its own
     - top
     - final database and GDS: 5 hold buffers off, 31 registers skewed (61 clock, 9 scan buffers), gate 2 buffers, 221 hold buffers, 1 long-wire buffer; sign-off run top8-late: setup -4.9 ps on 1 endpoint, hold +1.4 ps, electrical passes, port skew 92.9 ps on one spare flop, clock slew 48.9 ps, IR 1.01%; flat timing ``func`` setup -35.5 ps into lane 0 (``runs/top_closure.rst``)
     - -4.7
     - -4.7
     - +1.4
     - not read
     - 27 (router)
     - 5,715.7
   * - eco-revb-top-6
     - 653fa3d on late-top-8d and eco-revb-lane (``make revb-top-eco``, 4 threads)
     - top
     - revision B by spare cells: 18 spares and 5 rewired cells, 34 nets in 2 rounds, proof passes (70 registers), gate count 29 with the lane's 6; XOR 140 M1 shapes, the four placements of the lane's revision B included (how many are the top's own was not counted), lane alone 23 (``make revb-xor``, 20 min)
     - not read
     - not read
     - not read
     - not run
     - 0 on the 34 routed nets (checker, 2 rounds)
     - unchanged, no cell added
   * - late-top-8e
     - e52dc42 (12 threads) on route-top-8's first ECO round; copied into the build folder as the top's ``5_3_eco`` and ``6_final``
     - top
     - final database and GDS: skew margin 15 ps, 31 registers skewed (81 clock, 20 scan buffers), gate 3 buffers, 551 hold buffers, 714 cells added or resized; sign-off run top8-late2: slack and electrical pass (setup +0.1 ps, hold +0.8 ps), port skew 92.0 ps on one spare flop, clock slew 48.9 ps, IR 1.01%; flat timing ``func`` setup -38.3 ps into lane 0 (``runs/top_closure.rst``)
     - +0.1
     - 0
     - +0.8
     - not read
     - 28 (router)
     - 5,746.0
   * - eco-revb-top-7
     - e52dc42 on late-top-8e and eco-revb-lane (``make revb-top-eco``, 4 threads)
     - top
     - revision B by spare cells, the same 18 spares and 5 rewired cells: routing left an M2 short between ``revb_drain_pick_none`` and the held net ``_00711_`` at (240.04, 251.24) um through all four rounds, and the ECO stopped (``make revb-top-eco`` fails); proof, gate count and XOR not run on it
     - not read
     - not read
     - not read
     - not run
     - 4 router markers in the fourth round
     - unchanged, no cell added
   * - rebuild-lane-3
     - 0b9c096 from an empty build folder on a new machine (``make signoff-top``, 4 threads)
     - lane
     - GDS; the same final report as route-lane-9; sign-off run lane-release (``--release``), SIGNOFF PASS (28 checks)
     - +2.9
     - 0
     - +3.5
     - 0
     - 0 (router)
     - 8,062.6
   * - rebuild-aligner-3
     - 0b9c096 from an empty build folder on a new machine (``make signoff-top``, 4 threads)
     - aligner
     - GDS; the same final report as clean-aligner; sign-off run aligner-release (``--release``), SIGNOFF PASS (28 checks)
     - +37.9
     - 0
     - +2.2
     - 0
     - 0 (router)
     - 3,448.6
   * - eco-revb-lane-6
     - 0b9c096 on rebuild-lane-3 (``make revb-lane-eco``, 4 threads)
     - lane
     - revision B by spare cells: the spare cells, rounds and proof (130 registers) of eco-revb-lane-3; sign-off run lane-revb SIGNOFF OPEN (29 passed, frozen M1 open: 9 nets with a new V1 via); 23 M1 shapes differ from revision A in the GDS
     - +2.9
     - 0
     - +3.4
     - not run
     - 0 on the 9 routed nets (router and checker, 2 rounds)
     - unchanged, no cell added
   * - route-top-9
     - 0b9c096 from an empty build folder on a new machine (``make signoff-top``: 10 threads to the global-route stage, 12 from detailed routing on)
     - top
     - the stages of route-top-8 again, with the same figures at each (tree stage +3.5 ps, 2,720 overflow after the first global route, first ECO round from -87.3 / -8.2 ps with 49 slew buffers, 45 resized cells and 572 hold buffers); its first ECO round is the start of late-top-9 and late-top-10
     - -69.4
     - -669.9
     - +8.2
     - 2,720 after the first route
     - not read
     - not read
   * - late-top-9
     - eb29c74 with ``flow/clock_gates.tcl`` sourced in the late round, 12 threads, on route-top-9
     - top
     - late round with the port-skew step in its first form: spare flop moved onto a leaf buffer (89.9 to -5.9 ps), six early egress port registers delayed, 537 hold buffers; sign-off run top9-late: hold -13.8 ps at SS and -7.3 ps at FF on egress registers whose leaf was routed again, port skew 48.9 ps on ``egr_data[89]_reg``, electrical and IR pass; flat timing ``func`` setup -39.5 ps (``runs/top_closure.rst``)
     - +0.2
     - 0
     - -7.3
     - not read
     - 34 (router)
     - 5,746.1
   * - late-top-10
     - c1e7697's scripts, 12 threads, on route-top-9's first ECO round in a folder of its own; copied into the build folder as the top's ``5_3_eco`` and ``6_final``
     - top
     - final database and GDS: spare flop moved onto a leaf buffer, early gated registers left, 31 registers skewed, gate 3 buffers, 559 hold buffers, 724 cells added or resized; sign-off run top10-late: slack, electrical, clocks (port skew 35.4 ps, clock slew 48.9 ps) and IR (1.01%) pass; flat timing ``func`` setup -34.7 ps into lane 0, hold +0.5 ps (``runs/top_closure.rst``)
     - +0.3
     - 0
     - +0.8
     - not read
     - 41 (router)
     - 5,746.9
   * - eco-revb-top-8
     - eb29c74's scripts on late-top-9 and eco-revb-lane-6 (``make revb-top-eco``, 4 threads)
     - top
     - revision B by spare cells: the same five roots gated, 18 spares; the M2 short between ``revb_drain_pick_none`` and ``_00711_`` came back in rounds 2, 4 and 5, so round 6 routed ``_00711_`` again with the 34 new nets and left no marker; proof passes (70 registers); gate count, XOR and sign-off not run, and the database was removed since its revision A is no longer the build folder's top
     - not read
     - not read
     - not read
     - not run
     - 0 on the 35 routed nets (checker, 6 rounds)
     - unchanged, no cell added
   * - rtl-aligner-1
     - 1e1e299 with the aligner of d7ed865 (``make aligner-final``, 4 threads)
     - aligner
     - GDS; sign-off run aligner-24: clock slew 86.5 ps at TT (57 flops over 60 ps) and no buffer at ``scan_en``, all else passes (``runs/repairs.rst``)
     - +41.8
     - 0
     - +0.7
     - 0
     - 0 (router)
     - not read
   * - rtl-aligner-2
     - 7072f78 (clock wires over 40 um split in series)
     - aligner
     - GDS; sign-off run aligner-25: clock slew 80.3 ps (31 flops), the record's cell area and wire length, all else passes
     - +25.4
     - 0
     - +2.3
     - 0
     - 0 (router)
     - 3,378.4
   * - rtl-aligner-3
     - 54e4a9c (clocks routed from M5)
     - aligner
     - GDS; sign-off run aligner-26 with ``--record``: clock slew 83.6 ps at TT (68 flops), all else passes; view check passes
     - +19.1
     - 0
     - +1.0
     - 0
     - 0 (router)
     - 3,383.0
   * - rtl-aligner-4
     - 64f004b's leaf split at 40 um from rtl-aligner-3's placement, stage scripts at 3 threads outside the build folder
     - aligner
     - GDS; 75 clock leaves split, 2,765 hold buffers at the tree stage; our TT timing puts no clock pin over 60 ps
     - +33.7
     - 0
     - +1.6
     - 0
     - 0 (router)
     - not read
   * - rtl-aligner-5
     - 64f004b (``make aligner-final``, 4 threads)
     - aligner
     - GDS; the same final report as rtl-aligner-4; sign-off run aligner-27 with ``--record``: every check passes (clock slew 54.6 ps at TT), failed only on the pending row of the clock slew, which is removed; sign-off run aligner-28: SIGNOFF PASS (28 checks)
     - +33.7
     - 0
     - +1.6
     - 0
     - 0 (router)
     - 3,408.9
   * - rtl-lane-1
     - 7072f78 with the lane of e160770 (``make lane-final``, 4 threads)
     - lane
     - GDS; the clock-gating checks of the ingress buffer's entry gates from ``in_valid`` miss behind a hold buffer at the port; sign-off run lane-26 with ``--record``: setup -36.9 ps (69 endpoints); view check passes
     - -37.7
     - -959.1
     - +8.5
     - 0
     - 0 (router)
     - not read
   * - rtl-lane-2
     - cb22e18 (one buffer at the output register's gate), stage scripts from rtl-lane-1's placement at 4 threads outside the build folder; its outputs are the build folder's lane
     - lane
     - GDS; the worst paths are ``csr_valid`` into ``u_csr.request_wdata[16]_reg`` and the grants into ``out_seq[26]_reg`` (-14.4 ps); not signed off
     - -14.9
     - -480.5
     - +5.2
     - 0
     - 0 (router)
     - not read
   * - rtl-lane-3
     - rtl-lane-2's detailed route, first ECO round with a hold guard of 20 ps (working tree of b5113d3's parent), 8 threads outside the build folder
     - lane
     - GDS; 867 hold buffers on bare pins, +3.0 ps read before routing (``runs/repairs.rst``); discarded
     - -104.2
     - -1,036.0
     - -1.9
     - 0
     - 0 (router)
     - 8,123.3
   * - rtl-lane-4
     - rtl-lane-2's first ECO round, late round of b5113d3 without the leaf and hold-pin buffers, 4 threads outside the build folder
     - lane
     - GDS; ``csr_valid`` into ``u_csr.request_wdata`` worst; discarded
     - -4.8
     - -19.7
     - -1.9
     - 0
     - 0 (router)
     - 8,119.1
   * - rtl-lane-5
     - as rtl-lane-4 with the two leaf buffers
     - lane
     - GDS; sign-off run lane-27: hold -0.4 ps on one scan input, all else passes (the record still held lane-26's figures)
     - +0.1
     - 0
     - -0.4
     - 0
     - 0 (router)
     - not read
   * - rtl-lane-6
     - b5113d3's late round on rtl-lane-2's first ECO round, 4 threads outside the build folder; its outputs are the build folder's lane
     - lane
     - GDS; sign-off run lane-28 with ``--record``: every check passes (setup +0.8 ps, hold +0.8 ps), failed only on the pending row of the slack, which is removed
     - +0.1
     - 0
     - +0.8
     - 0
     - 0 (router)
     - 8,119.6
   * - rtl-top-1
     - b5113d3 on rtl-lane-6 and rtl-aligner-5 (``make top-groute``, 10 threads)
     - top
     - global-route stage stopped with GRT-0232 in the reroute after repair; tree stage -9.5 / +4.5 ps with 538 hold buffers (``runs/repairs.rst``)
     - -9.5 (tree stage)
     - not read
     - +4.5 (tree stage)
     - 5,726 after the first route, 4,821 of it on M6
     - not routed
     - not read
   * - eco-revb-lane-7
     - b5113d3 on rtl-lane-6 (``make revb-lane-eco``, 4 threads)
     - lane
     - revision B: 4 spare cells, 9 nets routed in 3 rounds, proof passes (55 registers); GDS XOR differs in 26 M1 shapes; sign-off not ended
     - not read
     - not read
     - not read
     - not run
     - 0 on the routed nets (checker, 3 rounds)
     - unchanged, no cell added
   * - trial-top-17
     - 4b8ce72 on rtl-lane-2 and rtl-aligner-5, stage scripts at 6 threads outside the build folder
     - top
     - detailed route stopped after 14 passes with 1,426 markers (32,359 after the first); tree stage +4.6 / +4.6 ps with 2,837 hold buffers; global-route stage -59.0 ps, hold -112.3 ps on ``spare_49_core_clk_flop_1/SI``
     - -59.0
     - -798.7
     - -112.3
     - 5,601 after the first route, 4,794 of it on M6
     - 1,426 (router, pass 14, stopped)
     - not read
   * - eco-revb-lane-8
     - this commit on rtl-lane-6 (``make revb-lane-eco``, 4 threads)
     - lane
     - revision B: 4 spare cells and one inverter of the group nearest the flag's route, 10 nets routed in 3 rounds, proof passes (55 registers); GDS XOR differs in 53 M1 shapes; sign-off lane-revb-11 fails only frozen (pending), electrical (two pending rows with nothing under them, now removed) and record (wire length); lane-revb-12 passes electrical and records
     - +0.8 (sign-off)
     - not read
     - +0.8 (sign-off)
     - not run
     - 0 on the routed nets (checker, 3 rounds); sign-off drc passes
     - unchanged, no cell added
   * - trial-top-18
     - b5113d3 with a steer region east of the aligner for ``u_steer.*`` and ``lane_in_*``, stage scripts at 5 and 10 threads outside the build folder
     - top
     - first global route; tree stage -29.6 / +5.0 ps with 1,831 hold buffers; two-iteration route on the placement 11,081 against 45,549 for rtl-top-1's placement
     - -29.6 (tree stage)
     - -39.9 (tree stage)
     - +5.0 (tree stage)
     - 7,153 after the first route, 4,420 of it on M6
     - not routed
     - not read
   * - trial-top-19
     - b5113d3 with a steer region east of the aligner for ``u_steer.*`` alone, 5 threads outside the build folder
     - top
     - two-iteration route on the placement
     - not read
     - not read
     - not read
     - 17,512 after two iterations, 9,592 of it on M6
     - not routed
     - not read
   * - rtl-top-2
     - this commit: rtl-top-1's tree stage and first route, its repair session again (``GROUTE_PHASE=repair``, 10 threads), then ``make top-final`` at 12 threads
     - top
     - detailed route stopped after 10 passes, 1,991 markers (1,915 on M6 beside the lanes' inbound pins)
     - -21.8 (global-route stage)
     - -36.7 (global-route stage)
     - +0.8 (global-route stage)
     - 5,726 after the first route
     - 1,991 (router, pass 10, stopped; 28,082 after the first)
     - not read
   * - rtl-top-3
     - this commit (``make top-groute`` at 10 threads from the floorplan, then ``make top-final`` at 12)
     - top
     - detailed route stopped after 10 passes, 1,897 markers, most on M6 beside the lanes' inbound pins (``runs/repairs.rst``)
     - -54.4 (global-route stage)
     - -79.7 (global-route stage)
     - -5.7 (global-route stage)
     - 5,827 after the first route, 5,027 of it on M6
     - 1,897 (router, pass 10, stopped; 31,883 after the first)
     - not read
   * - trial-top-20
     - facd4da with a placement blockage in the spine at 181.6 to 191.0 x 132 to 168 um, 3 and 4 threads outside the build folder
     - top
     - first global route; tree stage -294.2 ps on ``egr_valid`` and ``spl_valid`` with 4,174 hold buffers
     - -294.2 (tree stage)
     - not read
     - +2.1 (tree stage)
     - 7,858 after the first route, 5,100 of it on M6
     - not routed
     - not read
   * - trial-top-21
     - rtl-top-3's tree stage, first route alone with the lanes' M6 obstructions removed within 10, 25 or 40 um of the spine (5 to 10 threads, outside the build folder)
     - top
     - first global route, three times
     - not read
     - not read
     - not read
     - 3,662 (10 um), 2,021 (25 um), 2,667 (40 um)
     - not routed
     - not read
   * - trial-lane-1
     - 29e2b34 with ``route_keepouts`` of M6 within 25 um of the lane's inbound edge, from rtl-lane-6's tree stage, 12 threads outside the build folder
     - lane
     - detailed route: 1 marker from pass 33 to pass 42, then stopped; no ECO round run
     - -15.3 (global-route stage)
     - -24.2 (global-route stage)
     - +1.2 (global-route stage)
     - 0
     - 1 (router, pass 42; 19,767 after the first)
     - not read
   * - rtl-aligner-6
     - d8e1f92's aligner flow from an empty build folder on a new machine (``make aligner-final``, 4 threads)
     - aligner
     - GDS, the same final report as rtl-aligner-5; sign-off run aligner-29: SIGNOFF PASS (28 checks)
     - +33.7
     - 0
     - +1.6
     - 0
     - 0 (router)
     - 3,448.1 (final report)
   * - rtl-lane-7
     - 5ad0600 from an empty build folder on a new machine (``make lane-final``, 8 threads), M6 kept out within 25 um of the inbound edge, detailed route of 40 passes
     - lane
     - GDS after the closing ECO round; sign-off run lane-30 with ``--record``: SIGNOFF PASS (27 checks; setup +2.6 ps, hold +10.0 ps)
     - +2.3
     - 0
     - +10.0
     - 0
     - 0 (router)
     - 8,157.5 (final report)
   * - trial-top-22
     - 5ad0600's top flow on views of rtl-lane-7's detailed route (``ABSTRACT_STAGE=5_route``) and rtl-aligner-6, 4 threads outside the build folder
     - top
     - first global route alone (15 overflow iterations)
     - -12.4 (tree stage)
     - -15.8 (tree stage)
     - +0.6 (tree stage)
     - 2,948, 2,426 of it on M6
     - not routed
     - not read
   * - trial-lane-2
     - as rtl-lane-7 with M6 kept out in stripes (1.024 um in every 2.048 um), from rtl-lane-7's tree stage, 4 threads outside the build folder
     - lane
     - late ECO round, stopped during its route
     - -19.3 (first ECO round's routes, extracted)
     - -373.3
     - +9.0
     - 0
     - 0 (router, 7 passes; first ECO round 0 after 7 passes of its second run)
     - not read
   * - trial-top-23
     - as trial-top-22 on views of trial-lane-2's detailed route
     - top
     - first global route alone (15 overflow iterations)
     - +5.1 (tree stage)
     - 0 (tree stage)
     - +4.8 (tree stage)
     - 4,880, 4,177 of it on M6
     - not routed
     - not read
   * - rtl-top-4
     - 5ad0600 on rtl-lane-7 and rtl-aligner-6 (``make top-groute``, 10 threads), then ``make top-final`` at 12 threads with the ECO stage of 8ffe9cb
     - top
     - GDS; 89 nets detoured by the ECO rounds' reroutes, the worst path from ``u_aligner/out_data[161]`` over a 608 um net; flat ``func`` setup -267.7 ps at SS, hold -8.1 ps at FF
     - -265.4 (final report)
     - -3,175.5
     - +5.6 (final report, FF)
     - 3,458 after the first route, 2,702 of it on M6
     - 17 (router, after the late round)
     - 5,718.6 (final report)
   * - eco-revb-lane-9
     - 5ad0600 on rtl-lane-7 (``make revb-lane-eco``, 4 threads)
     - lane
     - third routing round, stopped (37 markers against held nets after the first round, 49 after the second, most beside the inbound edge)
     - not read
     - not read
     - not read
     - not run
     - 49 (second round)
     - not read
   * - trial-revb-lane-1
     - as eco-revb-lane-9 with the tie's load from the spare group nearest to the tie, 2 threads outside the build folder
     - lane
     - first routing round, stopped after 35 passes
     - not read
     - not read
     - not read
     - not run
     - 8 to 15 (router, every 5 passes; at pass 35 all on ``revb_mismatch_flag``)
     - not read
   * - trial-revb-lane-2
     - as trial-revb-lane-1 with the flag's inverter from the spare group nearest to the register read, 2 threads outside the build folder
     - lane
     - GDS after 3 routing rounds; flop output slew 212.5 ps at SS on the extracted wires
     - not read
     - not read
     - not read
     - not run
     - 0 (router and checker)
     - not read
   * - eco-revb-lane-10
     - this commit on rtl-lane-7 (``make revb-lane-eco``, 4 threads)
     - lane
     - GDS after 3 routing rounds, proof passes (55 registers), XOR differs in 67 M1 shapes alone; sign-off run lane-revb-14: SIGNOFF OPEN, frozen open on the pending M1 row
     - +2.6 (sign-off)
     - 0
     - +10.0 (sign-off)
     - not run
     - 0 (router and checker)
     - not read
   * - rtl-aligner-7
     - f85783d's aligner flow from an empty build folder on a new machine (``make aligner-final``, 4 threads)
     - aligner
     - GDS, the same final report as rtl-aligner-6; sign-off run aligner-30: SIGNOFF PASS (28 checks)
     - +33.7
     - 0
     - +1.6
     - 0
     - 0 (router)
     - 3,448.1 (final report)
   * - rtl-lane-8
     - f85783d's lane flow from an empty build folder on a new machine (``make lane-final``, 8 threads)
     - lane
     - GDS after the closing ECO round, the same final report as rtl-lane-7; no sign-off run
     - +2.3
     - 0
     - +10.0
     - 0
     - 0 (router)
     - 8,157.5 (final report)
   * - trial-top-24
     - f85783d's top flow on views of rtl-lane-8's detailed route (``ABSTRACT_STAGE=5_route``) and rtl-aligner-7, 6 threads outside the build folder, the tree stage without the arc derates
     - top
     - first ECO round (see ``repairs.rst`` for where it stopped)
     - -237.9 (global-route stage); -201.2 (detailed route, extracted)
     - -31,973.7 (global-route stage)
     - -9.7 (global-route stage); -17.4 (detailed route, extracted, arc derates)
     - 2,948, 2,635 of it horizontal at the lanes' inbound pin columns
     - 23 (router, detailed route), all on ``u_lane1``'s west edge
     - not read
   * - rtl-top-5
     - f85783d on rtl-lane-8 and rtl-aligner-7 (``make top-groute``, 10 threads)
     - top
     - first global route; repair session running at the time of this record
     - -11.3 (tree stage)
     - -11.3 (tree stage)
     - +4.7 (tree stage, arc derates)
     - 3,435, 2,771 of it on M6
     - not routed
     - not read

RTL freeze
----------

The RTL is frozen at commit 97d5c25, the last commit that changed
``rtl/``. The signed-off aligner (dd229c2) and lane (22f7583, route-lane-8)
and the top's runs from trial-top-13 on were built from it; none of their
reports has asked for an RTL change. A later change names the report,
review or failing test that asks for it. Commit 552dad0 changed the top's
beat counters to count with an enable, for the setup report of
route-top-6 (``runs/top_closure.rst``). Commits d7ed865 (aligner), 62ef84d
(top) and e160770 (lane) mend five faults, each for a bench run that
failed on the RTL before them (``runs/repairs.rst``).

Runs place0 to place5 used ``FLOW_THREADS=4`` in ``build/lane-timing``.
Run scanfix used ``FLOW_THREADS=6`` in ``build/scanfix``, the placement
runs of a6d7f03 ``make -j2 place`` at 8 threads. The runs of this pass used
``make LEVEL-final`` with ``FLOW_THREADS=6`` (aligner) and 8 (lane), side
by side on the 15 cores with a third run, so their minutes are not those
of an idle machine.

Pictures of the placed levels of commit a6d7f03: ``tre_top_place.png``
and ``tre_aligner_place.png``. ``tre_lane_place.png`` is the lane placed
with its memory row on the north edge and the bitmap register files in
it (route-lane-7).

Pictures of the final databases, drawn by ``make layout-picture-LEVEL``:
``tre_top_layout.png`` (rtl-top-4), ``tre_lane_layout.png`` (rtl-lane-7)
and ``tre_aligner_layout.png`` (rtl-aligner-6).

The runs of c721f59 and later used ``FLOW_THREADS=6`` (aligner), 8 (lane)
and 4 (top) side by side with sign-off runs at ``-j 3``, so their minutes
are not those of an idle machine. The hold figure of the route-aligner runs of this pass is the final
report's at FF, their WNS the one at SS. From dd229c2 every level runs at
4 threads.
