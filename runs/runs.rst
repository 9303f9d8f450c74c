Runs
====

One line for each run that decided something. Every figure is at SS with
5% OCV and 28 ps setup uncertainty in mode ``func``, with ideal clocks, and
hold at FF. No run has reached global routing yet, so overflow and DRC
counts do not exist. Records: synthesis and the context count in
``synthesis.rst``, placement of the three levels in ``placement.rst``, the
lane's timing closure in ``lane_timing.rst``, the scan shift check in
``scan_shift.rst``, the first clock tree and routing attempts in
``route_aligner.rst``.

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

Runs place0 to place5 used ``FLOW_THREADS=4`` in ``build/lane-timing``.
Run scanfix used ``FLOW_THREADS=6`` in ``build/scanfix``, the others
``make -j2 place`` at 8 threads. Hold was not repaired in
any run, because no clock tree is built yet.

Pictures of the placed levels of commit a6d7f03: ``tre_top_place.png``,
``tre_lane_place.png`` and ``tre_aligner_place.png``.
