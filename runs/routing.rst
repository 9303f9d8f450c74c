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
