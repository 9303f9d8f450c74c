Hand-off views and revision B checks
====================================

Hand-off of revision A (handoff-a)
----------------------------------

``make -j3 handoff BUILD=build/scratch HANDOFF_THREADS=1`` at commit
7d6567c wrote the views of every level from copies of the final files of
route-top-2, clean-lane and clean-aligner, in 309 s from an empty hand-off
folder. The partitions' LEF, Liberty, latency and M6 files were the
build's own. The top's were written in one session a corner, its SPEF
was the finish stage's, and every SDC took one session a level and mode.
A second ``make handoff`` did nothing (0.03 s), and no stage of the flow
ran in either.

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Size
   * - ``tre_lane``
     - 17, GDS 111.3 MB, SPEF 112.3 MB for each corner
     - 466 MB
   * - ``tre_aligner``
     - 17, GDS 39.7 MB, SPEF 39.3 MB for each corner
     - 165 MB
   * - ``tre_top``
     - 16, GDS 279.5 MB with the partitions, SPEF 94.8 MB for each corner
     - 597 MB

The top's latency file at SS:

.. code-block:: text

   core_clk 600.2
   ring_clk 479.1
   core_clk u_lane0 592.4
   core_clk u_lane1 595.5
   core_clk u_lane2 596.8
   core_clk u_lane3 603.6
   core_clk u_aligner 614.3

To check the written views, a session typed into ``sta`` (not a committed
script) read the hand-off's ``tre_top.v``, its SPEF at SS, the partitions'
Liberty at SS and ``tre_top_func.sdc``. It gave -102.0 ps of setup,
-3,879.4 ps of TNS and +6.9 ps of hold, the figures of route-top-2's final
report at SS. It warned that fillers and tap cells in the netlist have no
timing view.

The path that writes a partition's views itself ran once on the aligner,
as revision B with only its database, GDS, netlist and chain map in
``build/scratch2/revb/tre_aligner`` (``make aligner-handoff REVISION=b``,
276 s at 3 threads). Its LEF, the three Liberty files, the latency files
and the M6 file were byte for byte those of the build. The SPEF and the
SDC files differed only in their date line. The top's own extraction
path, taken when its SPEF is missing or older than its database, has not
run.

The top's LEF has 18 ``VDD`` straps that are pins only outside the
aligner, a 10.74 um stub at the south edge and the part from y = 60.55 um
up. A query typed into an OpenROAD session (not a committed script) on
route-top-2's database found the top's M7 straps over the aligner, every
2.7 um, in separate pieces from y = 12.63 to 57.20 um, which do not touch
those pins on M7. Whether they connect below M7 has not been read. The
drop of 39.8% over the aligner is in Routing, first passes, section The
top's second route (route-top-2).

Revision B checks seen to fail
------------------------------

``make xor-selftest BUILD=build/scratch`` at 365d9e3 ran the XOR on
clean-lane's GDS against itself and against a copy with one
``NAND2x1_ASAP7_75t_L`` moved east by one site (0.054 um), in 474 s, each
XOR 249 s at 3 threads:

.. code-block:: text

   layer              gds    kind           A           B  differing
   fin                2/0  shapes     5416120     5416120         10
   V0                18/0  shapes     2750160     2750160         17
   M1                19/0  shapes     1680241     1680241          8
   M1 pin          19/251  labels     1264609     1264609         10
   SLVT              97/0  shapes        6468        6468          0
   GDS XOR FAIL: 76 differing shapes and labels on 17 layers
   passed   GDS against itself
   caught   one cell moved by a site (exit 1)

A one-box GDS that held M1 alone failed with the other 17 layers absent
from both files, and a missing file failed on its read. Neither case is in
the target.

``make gate-count-selftest BUILD=build/scratch`` at 0927887 rewired the
first input of spare gates in clean-lane's netlist from their tie net to
``in_valid``, in 39 s:

.. code-block:: text

   gates_few.log:Gates used: 3 (limit 30)
   gates_few.log:GATE COUNT PASS
   gates_many.log:Gates used: 31 (limit 30)
   gates_many.log:GATE COUNT FAIL: 31 gates, above the limit of 30
   passed   3 spare inputs rewired
   caught   31 spare inputs rewired (exit 1)

No revision B database exists yet, so ``make revb-xor`` and ``make
revb-gate-count`` have not run. The XOR has not run on the top's GDS
(279.5 MB against the lane's 111.3 MB), so its time there is not known.
