Scan shift through every chain
==============================

``make scan-shift`` writes each level's netlist from its placed database
and flushes a pattern through every chain in Icarus with ``scan_en`` and
``test_mode`` high. The first run, on the placed databases of commit
a6d7f03, failed lane chain 0, alone and through all four lanes at the top:

.. code-block:: text

   tre_lane: net scan_out[0] has more than one driver, one is TIELOx1_ASAP7_75t_L _77945_
   chain 0 ... expected 3094, measured 3102, 123 of 256 wrong, FAIL

The database was right, but the written netlist was not. Synthesis had put
the RTL's tied-low ``scan_out[0]`` and the tied-low input of the lane's
kept status buffer on one net. The scan stitching moved the port to a new
net and left the tie net in place, because the buffer still loads it, and
the tie net kept the port's name. ``write_verilog`` then drove the port
from the tie cell as well as from the chain. Every other chain passed.

The stitching now renames a tie net that keeps loads (``flow/scan.tcl``,
commit 801c01d). We placed the lane again in ``build/scanfix`` with that
script and flushed its chains:

.. list-table::
   :header-rows: 1

   * - Lane chain
     - Flops
     - Before the fix
     - After the fix
   * - 0
     - 3,094
     - fail, 123 of 256 wrong
     - pass
   * - 1
     - 3,094
     - pass
     - pass
   * - 2
     - 3,093 (inverted)
     - pass
     - pass

The lane's placed timing was the same to the picosecond (-26.5 ps). The
aligner's chains (2 x 2,450) and the top's own chains (6,159 on
``core_clk``, 423 on ``ring_clk``) passed in the first run. The aligner
and the top were not placed again after the fix, and the top's chains
through the fixed lane were not flushed again.

The check was seen to fail on a netlist with one scan input cut (aligner
chain 1, flop 1,001) and on a missing netlist.

Routed netlists
---------------

``make scan-shift-lane SCAN_STAGE=6_final`` on the lane routed at c721f59
flushed its three chains of 3,120 flops each with no wrong bit (3,376
shift cycles). ``make scan-shift-aligner SCAN_STAGE=6_final`` on the
aligner routed at 758f467 flushed both chains of 2,460 flops with no
wrong bit (2,716 shift cycles). The top has no routed netlist yet, so its
chains through the partitions were not flushed again.
