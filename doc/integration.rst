Integration notes
=================

These notes are for the chip team that places ``tre_top`` four times in
the inspection processor, once per 200G port. Port behaviour and registers
are in the interface specification.

Hand-off views
--------------

``make handoff`` builds, for each revision, the views below from the
routed databases. Nothing of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``build/handoff/tre_top.gds``
   * - Abstract
     - ``build/handoff/tre_top.lef``
   * - Timing
     - ``build/handoff/tre_top_{SS,TT,FF}.lib``, one corner per session
   * - Netlist
     - ``build/handoff/tre_top.v``
   * - Parasitics
     - ``build/handoff/tre_top_{SS,TT,FF}.spef``
   * - Constraints
     - ``constraints/tre_top.sdc`` with the mode variable set

The hand-off target is not written yet, so the table states what will be
delivered.

Placement in the chip
---------------------

- The die is 372.6 x 449.3 um. The three 256-bit streams leave on the
  south edge in the order ingress, egress, spill, each LSB first from the
  west. The classifier and the pattern-match engine were placed to match
  this order.
- Ring, clocks, resets and scan pins are on the west edge.
- Signals and clocks route on M1 to M7. Supplies ``VDD`` and ``VSS`` are
  fed over the M7 straps of the top. The chip grid above must hold the
  drop at the top's pins within the chip's share, since the engine takes
  1.5% inside its partitions and 1.5% in its own grid.

Clocks and resets
-----------------

- ``core_clk`` at 1.0625 GHz and ``ring_clk`` at 200 MHz are asynchronous
  to each other. Both must run while either reset is asserted.
- ``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and
  must be held for at least 32 ``core_clk`` and 4 ``ring_clk`` cycles.
- The port budgets assume that the chip delivers ``core_clk`` to the
  engine's pin with the insertion delay that the timing view states.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the engine, ``func``
   * - ``ing_*`` inputs
     - arrive 376 ps after the clock edge
   * - ``ing_ready``, ``ing_fill_warn``
     - required 376 ps before the next edge
   * - ``egr_*`` outputs
     - required 470 ps before the next edge
   * - ``egr_ready``
     - arrives 470 ps after the clock edge
   * - ``spl_*`` outputs
     - required 518 ps before the next edge
   * - ``spl_ready``
     - arrives 518 ps after the clock edge
   * - ``ring_in_*``, ``ring_out_*``
     - 2.25 ns in each direction at 5 ns
   * - ``scan_*``, ``test_mode``
     - ``shift`` at 10 ns; held static in ``func``

Ring node
---------

The engine is one node of the processor's configuration ring. A request
reaches it when its ``hops`` field is zero on arrival, so the requester
sets ``hops`` to the number of nodes between itself and the engine. The
node answers ``BUSY`` when a second request arrives during an access, and
the requester repeats it.

Classifier obligations
----------------------

- Send runs as the interface specification defines them: consecutive
  sequence numbers, full beats except the last, not interleaved.
- Open a context with ``OPEN[c]`` before sending its beats, and send no
  beat of the context between the write and its response.
- Slow down when ``ing_fill_warn`` is asserted. The warning threshold is
  set in ``FILL_THRESHOLD``.

Test
----

- ``test_mode`` high bypasses both reset synchronizers, so the reset pins
  reach every flop directly.
- ``scan_en`` high shifts the 16 chains from ``scan_in[15:0]`` to
  ``scan_out[15:0]``. Chains 0 to 11 run through the lanes (lane ``n``
  holds chains ``3n`` to ``3n+2``), 12 and 13 through the aligner, 14 is
  the top's ``core_clk`` chain and 15 its ``ring_clk`` chain. The scan
  flops of the kit have only an inverted output, so a chain can invert the
  pattern. The chain inversion map is written by the flow next to the
  netlist.

Revision B
----------

Revision B is a metal-only change of revision A. Its only differences at
the ports are two behaviours: the egress arbiter holds its grant until the
last beat of a drained run, and lane ``STATUS`` bit 0 is a sticky
mismatch flag that a write to ``STATUS_CLEAR`` clears. Every layer
through V0 and M1 is the same as in revision A.
