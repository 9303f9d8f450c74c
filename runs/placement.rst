Placement of the three levels
=============================

We placed the lane and the aligner on their own and then the top on
abstracts of the placed blocks, with ``make -j2 place``. The top reads
each block as its LEF and one timing view a corner, written from an SDC
without a driving cell. No clock tree is built yet, so every figure below
rests on ideal clocks and estimated wires. The memories have a typical
view only and are derated by 10%. Setup is read at SS with 5% OCV and
28 ps of uncertainty, hold at FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Utilization
     - Cells
     - SLVT
     - WNS func (ps)
     - TNS func (ps)
     - WNS shift (ps)
     - Hold WNS (ps)
   * - ``tre_lane``
     - 166.3 x 170.1
     - 48.3%
     - 54,478
     - 1.8%
     - -26.5
     - -376
     - +3,641
     - -9.8
   * - ``tre_aligner``
     - 188.1 x 44.3
     - 49.0%
     - 18,400
     - 0.0%
     - +11.1
     - 0
     - +3,712
     - -9.9
   * - ``tre_top``
     - 370.4 x 436.3
     - 80.4%
     - 35,974
     - 0.1%
     - +0.5
     - 0
     - +6,741
     - -9.8

Utilization counts cells, taps and macros over the core. The top's figure
is mostly its blocks. Shift runs every clock at 10 ns. Hold is not
repaired before the clock tree, so its figures only show that nothing is
far off.

Worst paths
-----------

Every level meets the target of -47 ps. The lane fails by 26.5 ps at
most, on 56 endpoints at the end of repair, all in its output register:

.. code-block:: text

   Startpoint: out_spill_grant (input port clocked by core_clk)
   Endpoint: out_data[3]_reg (rising edge-triggered flip-flop clocked by core_clk)
                         564.6  564.6 ^ input external delay
        2   17.7   16.5   20.6  595.9 ^ _60354_/Y (BUFx12f_ASAP7_75t_SL)
       10   20.0  114.2   58.9  702.1 ^ _62000_/Y (BUFx2_ASAP7_75t_SL)
       10   15.2   85.9   74.2  776.3 ^ _62001_/Y (BUFx2_ASAP7_75t_SL)
        1   22.3  123.3   70.3  846.6 ^ _62021_/Y (OA21x2_ASAP7_75t_SL)
                 174.0   42.7  889.3 ^ out_data[3]_reg/D (SDFHx1_ASAP7_75t_L)
                               -26.5   slack (VIOLATED)

The grant ports select the data of the whole output register, so each
drives about 300 flops after 60% of the period outside. Loading the
register from the head of the output buffer through a clock gate whose
enable is the grant would leave each grant port one gate.

Between registers the lane fails by 4.7 ps at most, on ``head_next``,
``u_pipe.l3_drop``, ``next_known_q``, ``next_mask`` and ``summary``. These
groups sit at zero slack after repair and will move with every change. In
the previous run ``u_csr.mismatch_count`` (a 32-bit increment that maps to
a chain of 15 OR gates) reached -55 ps.

The aligner's worst path runs from ``u_rx_buffer.land_beat[256]_reg`` to
``run_push_reg`` with 11.1 ps to spare, followed by the ``ren_in`` pins of
the register files at 13.2 ps.

The top's worst endpoints are ``u_regs.spill_beats_q`` (0.5 ps), the
scan input of a spare flop (0.8 ps) and the ``out_spill_grant`` pin of
``u_lane2`` (4.4 ps), whose wire runs up the east channel to the north
row.

Changes that decided the result
-------------------------------

Three runs were made on the way, and each change below was needed to
reach the figures above.

- The core reset synchronizer gates ``ing_ready``, ``egr_valid`` and
  ``spl_valid`` combinationally. The placer put it beside ``core_rst_n``
  on the west edge, 300 um from those pins. An inclusive region on the
  south edge now holds its two flops.
- With the scan ports at half the period outside, ``scan_in`` paths
  across the die led the top. Their budget is now a quarter of the period.
- The buffer that drives each ``scan_out`` port stood at the end of its
  chain, and the 350 um wire from it to the port was left unbuffered. It
  now stands at the port, so repair buffers the inner net instead.
- The turned register files of the aligner formed a supply island until
  the core M6 straps came 5.4 um apart and met their M4 pins directly.

.. list-table::
   :header-rows: 1

   * - Top, func
     - WNS (ps)
     - TNS (ps)
   * - Scan ports at 50%, reset synchronizer free
     - -89.5
     - -442
   * - Scan ports at 25%, reset synchronizer free
     - -64.4
     - -157
   * - Reset synchronizer in its region
     - -17.1
     - -19
   * - ``scan_out`` buffer at the end of its chain, lane at 166 x 162 um
     - -154.7
     - -161
   * - ``scan_out`` buffer at the port, lane at 166 x 170 um
     - +0.5
     - 0

The first three rows were placed on an earlier lane abstract, so they show
the trend rather than exact gains.

Not done or not checked
-----------------------

- Clock tree, hold repair, routing and IR drop are not run. The blocks'
  timing views come from placed databases with ideal clocks.
- The lane RTL grew from 36,600 to 44,600 cells while we placed it, and
  its core grew from 166 x 120 um to 166 x 170 um to stay at 50%. The top
  die is therefore 372.6 x 438.5 um, not about 368 x 328 um.
- In shift mode OpenSTA passes no clock edge through a clock gate whose
  enable is held high, so registers behind the gates read as
  unconstrained. Only the functional mode is held to having no
  unconstrained endpoint.
- Flat timing across the levels is not run.
