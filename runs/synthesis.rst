Synthesis cell counts
=====================

Each level is synthesized on its own by ``make lane-synth``,
``make aligner-synth`` and ``make top-synth``. The top reads the lanes and
the aligner as black boxes, so its figures hold its own cells only. The
counts come from ``build/LEVEL/1_synth_stat.txt`` and are taken before
scan replacement, taps, spares and repair. Areas leave out the memories,
the clock gates and the kept buffers, which have no area in the views
that synthesis maps to.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Memories
     - Planned cells
   * - ``tre_lane``
     - 44,610
     - 9,011
     - 26
     - 6,038
     - 4 ``fakeram_256x128``, 2 ``fakeregfile_128x64``
     - 22,000
   * - ``tre_aligner``
     - 16,502
     - 4,780
     - 72
     - 2,440
     - 4 ``fakeregfile_128x64``
     - 18,000
   * - ``tre_top``
     - 18,787
     - 6,194
     - 17
     - 2,923
     - none
     - 12,000

The lane is about twice its planned count and 70% above the planned cell
area, and it is also above the 44,000 cells of its locked limits. The
aligner is under plan, and the top is 57% above plan but under its limit
of 24,000.

We sized the outlines from these counts, not from the plan. At 50% the
lane needs a core of 166 x 170 um instead of 166 x 120 um, which makes
the top die 372.6 x 438.5 um instead of about 368 x 328 um (449.3 um high since the cores grew after the first clock tree pass). The
derivations stand in ``flow/tre_lane.tcl``, ``flow/tre_aligner.tcl`` and
``flow/tre_top.tcl``.

The RTL was still changing while these runs were made. Each count belongs
to the RTL that the placement run in ``runs/placement.rst`` used.

Contexts per lane
-----------------

We keep 8 contexts per lane, the plan's number, although the lane's count
is far above 22,000 cells. Fewer contexts would not bring it near:

- The per-context state (head, policy, epoch, summary, row-valid bits and
  head-row masks with their update logic) was 8,342 of 34,065 cells in a
  per-unit synthesis of the first lane RTL (Yosys with the RVT SS
  Liberty, area mapping). Six contexts would save about a quarter of that,
  some 2,100 cells, an estimate from that breakdown and not a synthesis
  run. The lane would still be about 40,000 cells.
- The rest of the count is the 323-bit stream datapath: the receive
  buffer, the L1 to L4 registers, the two-row write buffer and the output
  queues, which do not depend on the number of contexts.
- The 5-bit context field addresses 32 contexts, which is 8 for each of
  the four lanes. Six would leave contexts 24 to 31 unusable, and ten
  cannot be addressed at all.

The memories stay as planned: four ``fakeram_256x128`` and two
``fakeregfile_128x64`` hold 8 contexts of 64 beats.
