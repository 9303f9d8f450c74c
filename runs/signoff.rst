Full sign-off runs
==================

Aligner, commit c721f59
-----------------------

The aligner was the first level to reach GDS. Its database came from
``make aligner-final`` at 6 threads, and ``signoff run
signoff/tre_aligner.toml -j 3`` judged it in 17 minutes. The verdict was
SIGNOFF FAIL, because most of the rows in ``signoff/pending`` were written
for all levels and nothing failed under them on the aligner. Those rows are
now written per level.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size
     - pass
   * - placement, macros, grid, routing, antenna
     - pass: utilization 52.4%, no router marker, no open or short
   * - drc, lvs
     - pass: no DRC violation in the GDS; pins and ports traced to their
       nets (the kit has no LVS deck, so no device was extracted)
   * - equiv, rtl, crossings
     - pass, with scan_en held at 0
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - slack
     - setup +25.9 ps at SS; hold -1.1 ps at FF on 2 of 10,092 endpoints
   * - clocks
     - clock slew 86.9 ps at TT against 60 ps on 11 of 4,920 pins
   * - electrical
     - 257 pins over the slew limit at SS
   * - structure
     - csr_addr[1:0] and test_mode unread and not listed
   * - bench, coverage, mutants, gatesim, power, ir
     - not run: the bench did not build
   * - record
     - no row in ``runs/signoff.csv``

Lines from the report:

.. code-block:: text

   fail hold/func/FF: -0.001086 ns (at least 0), in_seq[27] to
        u_rx_buffer.land_beat[288]_reg/D; 2 of 10092 endpoints miss
   fail slew/func/TT: 86.908 ps (at most 60), u_rx_buffer.entry[807]_reg/CLK;
        11 of 4920 pins over
   fail slew/func/SS: 257 pins over; worst spare_7_core_clk_flop_8/SE
        1.435 ns (at most 0.32)
   the bench does not build: %Error-MODMISSING: rtl/tre_sram_256x128.sv:11:3:
        Cannot find file containing module: 'fakeram_256x128'

Causes and fixes, none of them run again yet:

- The aligner's bench is the top's, whose lanes hold the payload memories,
  so the aligner's configuration now lists the memory's model (9651021).
- The two byte-offset bits of the register address and test mode are
  unread by design. They are listed with their reasons (9651021).
- The ECO stage judged hold with one call that did not see the FF corner,
  found +1.9 ps and kept the routed database. It now takes the worse of
  both corners, as the final reports do (9651021).
- Leaf buffer ``clkbuf_leaf_9_u_rx_buffer.g_entry[2].entry_clk`` drove
  flops up to 36 um away. Leaf clusters are now held to 20 um (9651021).
- The spare flops' scan enables hang on the ``scan_en`` port net, which
  repair had buffered before the spares went in. The net is repaired again
  after them (99e0772).
