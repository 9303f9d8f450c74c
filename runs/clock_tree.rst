Clock trees
===========

The stock tree builder left the aligner at -16.6 ps after repair and took
7,168 hold buffers, about a third of its cells. Two causes showed in the
reports, and each got a step of its own after the tree is built
(``flow/clock_gates.tcl``, ``flow/scan_reorder.tcl``).

Gated branches
--------------

The builder puts the clock gates on a tree of their own beside the
register tree and balances the two only roughly. In the aligner the gates'
registers arrived up to 64 ps ahead of the ungated registers (mean
336.0 ps), so every path into a gated register lost that much, and paths
out of one needed hold buffers. Each gate now gets ``BUFx2`` cells at its
clock pin until the mean arrival of its registers is within half a buffer
(about 20 ps) of the ungated mean. The aligner took 200 such buffers on
72 gates, the lane 9 on 72.

.. code-block:: text

   Round 1: ungated mean 336.0 ps, worst gate offset 63.7 ps, 72 gates delayed
   Round 1: 19.6 ps a buffer
   Round 2: ungated mean 336.0 ps, worst gate offset 22.0 ps, 0 gates delayed

Scan hops across leaves
-----------------------

The chains are stitched by location at global placement, before any tree
exists. A hop between flops on two clock leaves carries the 5% derate of
both branches below their common point. On the aligner, the 1,696 such
hops with 0 to 10 ps of skew took 1,482 hold buffers between them, while
the 453 hops within one leaf took none. Each chain now keeps its flops but is walked
again leaf by leaf from its scan input, with the leaf nearest its scan
output last. The new order is in ``4_cts_scan_chains.txt``, which the
scan shift check reads.

Memories
--------

The memories' clock pins come off the net before the tree is built and go
onto the nearest net of the register tree afterwards. The aligner hangs
its register files two levels above the leaves, so that their 50 ps of
hold on every input and their late read data both gain. The lane keeps its
memories on the leaves.

Results
-------

Trials on a copy of the aligner's placed database (its register files
upright, synthesis buffers still in), each step added to the one before.
Clock tree stage after repair, SS setup and worst hold over SS and FF:

.. list-table::
   :header-rows: 1

   * - Tree
     - WNS (ps)
     - Hold (ps)
     - Hold buffers
   * - stock
     - -16.6
     - +4.1
     - 7,168
   * - gated branches balanced
     - +8.2
     - +2.0
     - 6,118
   * - scan reordered by leaf
     - +10.0
     - +2.5
     - 3,733

Flow runs after the tree, synthesis buffers removed. The second pair adds
the grown cores, timing- and routability-driven placement, a buffered
``scan_en`` and, in the lane, the copied fan-out flops:

.. list-table::
   :header-rows: 1

   * - Level, commit
     - Scan hops across leaves
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers
   * - aligner, 915576d
     - 592 of 4,892
     - +4.9
     - 0
     - +4.6
     - 2,894
   * - lane, 915576d
     - 1,495 of 9,326
     - -76.9
     - -5,234.8
     - +2.3
     - 3,440
   * - aligner, f6a9bff
     - 600 of 4,920
     - +21.8
     - 0
     - +3.8
     - 3,443
   * - lane, 3dd80ad
     - 1,373 of 9,360
     - +5.7
     - 0
     - +2.8
     - 799

The lane's clock tree of the last pass (commit fb5fc84) had left -75.9 ps,
-13,177 ps of TNS and 4,168 hold buffers.

The lane's worst paths at 915576d started at single flops with wide
fan-out (``merge_busy`` to the context state and ``head_mask``, the drain
queue's ``granted`` to its entries, ``rst_n`` to clock-gate enables), and
``scan_en`` reached the tree as one net on 9,353 pins, because case
analysis holds it constant and repair leaves such a net alone. Commit
6b4a97d copies those flops by role, and global placement now frees
``scan_en`` for repair. At 3dd80ad the lane's placement repair ended at
+1.5 ps with 23 buffers, and ``make own-checks-lane STAGE=4_cts`` passes
(49.1% utilization, spares 3.5% of cell area, farthest cell 20.7 um from a
group).

The gates' tree still splits from the register tree at the root, so paths
between gated and ungated registers get little credit for a common clock
path.

Hardened blocks in the top
--------------------------

The top's blocks come off the clock net before its tree is built and go
back on afterwards through repeaters about every 60 um. Hung on nets
inside the top's register tree, they moved with the delay that the
balance step then put below the root, by about 130 ps. Since 175fe8c they
hang on the register tree's root net, above that delay. The first buffer
at a block's pin also takes the pin's load off the last repeater, so its
measured step was under 5 ps and the lanes took 10 to 21 buffers of about
17 ps. Since 292a92b the step is measured on the second buffer.

Figures from ``4_cts.log`` of the top at 292a92b, placed on the lanes'
tree-stage abstracts and the aligner's global-route abstract, mean
register clock arrival at SS in ps:

.. list-table::
   :header-rows: 1

   * - Registers
     - On the root net
     - Balanced
     - Buffers at the pin
   * - top, 6,161 registers
     - 589.0
     - 623.3
     - 2 below the root
   * - u_lane0
     - 601.5
     - 625.7
     - 4
   * - u_lane1
     - 606.9
     - 629.4
     - 4
   * - u_lane2
     - 549.9
     - 620.0
     - 7
   * - u_lane3
     - 556.1
     - 623.5
     - 7
   * - u_aligner
     - 626.3
     - 626.9
     - 2

The tree stage ended at -119.2 ps with 3,330 hold buffers. Its worst paths
ran from the far lanes to the output queues and the arbiters at the
south-east corner, which commit 97d5c25 pipelines (``runs/routing.rst``).
