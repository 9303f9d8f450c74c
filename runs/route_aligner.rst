Clock tree and routing of the aligner
=====================================

The aligner was taken from its placed database through the clock tree and
global routing with ``make aligner-route``. The clock tree is built from
``BUFx12f_ASAP7_75t_L`` with clock wires estimated on M5, the register
files' clock pins are taken off the clock net before the tree is built and
put on the nearest leaf of the register tree afterwards, and timing is then
repaired for setup and hold at SS and FF together, with 5 ps of setup
margin and 5 ps of hold margin. Global routing uses M2 to M6 with the
router's 0.25 adjustment, and timing is repaired once more on the routed
estimates. Detailed routing stops at pin access, so the aligner has no
routed database, no GDS and no sign-off run yet.

Results
-------

Every figure is from the flow's own session, with SS and FF loaded
together and propagated clocks. WNS and TNS are setup, hold is the worst
hold slack over both corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
     - Utilization
     - Overflow
   * - Placement, ideal clocks
     - +11.1
     - 0
     - -9.9
     - 18,400
     - 2,960.3
     - 49.0%
     -
   * - Clock tree and repair
     - +14.3
     - 0
     - +4.2
     - 23,717
     - 3,449.8
     - 54.9%
     -
   * - Global route and repair
     - +10.2
     - 0
     - +2.3
     - 24,372
     - 3,499.1
     - 55.5%
     - 0
   * - Detailed route
     - failed (DRT-0073)
     -
     -
     -
     -
     -
     -

The first pass of global routing left three spots of overflow 1 on the
vertical layers, listed in ``reports/5_route_congestion.rpt``. The extra
iterations removed them, and the final route has no overflow at 36% of
the derated resources:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              183329         75243           41.04%             0 /  0 /  0
   M3              261680        127832           48.85%             0 /  0 /  0
   M4              203991         74736           36.64%             0 /  0 /  0
   M5              206572         50592           24.49%             0 /  0 /  0
   M6              143538         30334           21.13%             0 /  0 /  0
   Total           999110        358737           35.91%             0 /  0 /  0

Detailed routing stops at pin access
------------------------------------

The router finds no access point on the turned register files:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_store.g_rf\[0\].u_rf.u_macro/rdata_out[0] (fakeregfile_128x64).

Every pin of ``fakeregfile_128x64`` is a 24 x 24 nm M4 square on one edge
of the macro, made to be reached by a horizontal M4 wire. Turned R90, the
pins lie along the south edge, where M4 can no longer leave them in its
own direction. The pin checked above lies on an M5 track and an M4 track,
with no supply wire, cell or blockage within 0.5 um, and the router still
offers no via access (``-via_access_layer`` and the via-in-pin layers
changed nothing). With the same register file set to R0 in a scratch
copy, pin access passed it and stopped at the next turned one.

The register files must stand upright (R0 or MY, pins on the west or east
edge) for the aligner to route. That changes the aligner's floorplan and
every stage after synthesis, so it is left to the floorplan's owner. A
scratch run with the four files upright along the north edge, pins to the
west and 47 um apart, placed and built its tree, and pin access then
passed on the whole block. Its global route was still removing overflow
after 30 minutes and was stopped. Its hold repair stopped at -32.6 ps on
the files' address inputs (RSZ-0064), so an upright floorplan needs room
for the hold buffers beside the pins.

Clock tree
----------

The tree builder takes the 72 clock gates (``ICGx1_ASAP7_75t_R``) for
macros. It gives them a tree of their own at the root, beside the tree of
the 1,006 free registers (``core_clk_regs``), and builds the gated trees
below them. The gates are clocked about 200 ps ahead of the registers, so
every enable path starts with that much skew against it:

.. code-block:: text

   Clock core_clk
     333.5 source latency u_store.g_rf[0].u_rf.raddr[6]_reg/CLK ^
    -134.6 target latency u_rx_buffer.g_entry[3].u_gate.u_icg/CLK ^
      28.0 clock uncertainty
   --------------
     226.9 setup skew

Setup repair recovered the enable paths to +5 ps. Hold needed 4,556
buffers after the tree and 585 more at global routing, against the
floorplan's allowance of five on each of the 580 register file inputs
(2,900). With the 758 cells of the tree they took the cell area from 2,960
to 3,499 um2 (+18%). The worst endpoints before repair were the register
files' data inputs, which need about 50 ps of hold, and scan inputs, since
the chains are stitched by location across gated and free branches.

The first run hung the register files on the nearest leaf of any tree
that started at ``core_clk``, which was the clock gates' tree, so the
files were clocked with the gates. With a 10 ps hold margin, hold repair
then stopped at the resizer's default limit of a fifth of the cells:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3834 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The leaves are now those of the register tree that drive flops, the hold
margin is 5 ps and the limit is 40%.

.. list-table::
   :header-rows: 1

   * - Clock tree run
     - Hold before repair (ps)
     - Hold TNS before repair (ps)
     - Hold after repair (ps)
     - Hold buffers
   * - Files on the gates' tree, 10 ps margin, 20% limit
     - -77.6
     - -35,114
     - -49.0 (stopped)
     - 3,834
   * - Files on the register tree, 5 ps margin, 40% limit
     - -71.1
     - -25,729
     - +4.2
     - 4,556

Lane
----

The lane went through the same clock tree stage with ``make lane-cts``
(13 minutes on 8 threads). It ends with WNS -75.9 ps and TNS -13,177 ps
at ``out_seq[30]_reg/D``, hold +5.0 ps after 4,168 hold buffers, and
60,426 cells of 8,151 um2 at 50.7%. Its clock gates lead the registers
in the same way (254.2 ps of setup skew). Global routing was still in
its extra iterations against overflow (the ninth of 50) after 16 minutes
and was stopped, so the lane has no overflow figure.

Not done or not checked
-----------------------

- No detailed route, fill, GDS, extraction or sign-off run on either
  level, so there is no DRC count. ``flow/finish.tcl`` ran only on a
  copy of the aligner's unrouted database in a scratch folder. Fill,
  the database, the DEF and the GDS were written there, with the
  register files left as empty cells, and extraction found no wires, as
  expected without routing.
- The antenna check runs only after detailed routing and was not reached.
  The kit has no antenna rules and no diode cell.
- Shift mode was not read after the tree. The repair session loads SS and
  FF together, which the sign-off timing does not.
