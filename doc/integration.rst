Integration notes
=================

These notes are for the chip team that places ``tre_top`` four times in
the inspection processor, once per 200G port. Port behaviour and registers
are in the interface specification. Figures name the run that gave them.
Runs route-top-2, clean-lane and clean-aligner are those of the list in
Runs, and handoff-a is ``make handoff`` on their databases at commit
7d6567c (Hand-off views and revision B checks).

The views of revision A come from route-top-2, which is routed but not
signed off. In its sign-off run setup misses by 102.0 ps at SS, hold by
30.1 ps at FF, port skew is 115.0 ps against 47.05 ps and the static drop
over the aligner is 39.8%. The views serve floorplanning and trial timing
of the chip, not its sign-off.

Hand-off views
--------------

``make handoff`` writes the views of every level into
``build/handoff/<revision>/<level>/`` from the routed databases. Revision
``a`` (the default) reads the build folder, and ``REVISION=b`` reads
``build/revb/<level>/``. A final database of revision A that is missing is
built first. One that exists is used as it is, whatever the state of the
stages before it. Nothing of the hand-off is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/a/tre_top/``
     - Made by
   * - Layout, partitions included
     - ``tre_top.gds``
     - the finish stage
   * - Abstract
     - ``tre_top.lef``, pins summarized in ``tre_top_pins.txt``
     - ``write_abstract_lef`` in the SS session
   * - Timing
     - ``tre_top_{SS,TT,FF}.lib``
     - ``write_timing_model``, one corner a session. Its input
       constraints leave out the derates and assume no input transition.
       The partitions' views replace them by derated tables over the
       input transition, and this view does not yet.
   * - Clock latency
     - ``tre_top_latency_{SS,TT,FF}.txt``
     - the same sessions
   * - Netlist
     - ``tre_top.v``, partitions as black boxes, fillers and taps
       without a timing view
     - the finish stage
   * - Parasitics
     - ``tre_top_{SS,TT,FF}.spef``
     - the finish stage's extraction
   * - Constraints
     - ``tre_top_func.sdc``, ``tre_top_shift.sdc``
     - ``write_sdc`` on the extracted database
   * - Scan chains
     - ``tre_top_scan_chains.txt``
     - the clock tree stage

The folders ``tre_lane`` and ``tre_aligner`` hold the same files for the
partitions, which a hierarchical analysis of the top reads with
``tre_top.v``. Notes on the views:

- The kit has one set of extraction rules, so the three SPEF files of a
  level are the same extraction.
- A timing model's output arc is the level's latest arrival at the pin
  without derates. Its earliest derated arrival comes earlier than the
  arc with the SDC's early derate: the abstract stage of the partitions
  writes both as multiples of the arc (``<level>_arc_derates_<corner>.txt``
  in the build folder, not in the hand-off; on rtl-aligner-7 0.90 early at
  FF against 0.95), and the top's flow derates the partitions by them. A
  chip that times hold through these views needs the same allowance.
- Timing models are written without the input driver, which the SDC adds.
  Arcs through the memories rest on their typical views with 10% derate,
  so at SS and FF they are estimates.
- Each SDC is ``constraints/<level>.sdc`` read in one mode and written out
  flat, in ps and fF. Port delays refer to the clock pin of one register
  near the mean clock arrival (``-reference_pin``), chosen on the
  extracted wires at SS and FF, which are read before the SDC as in the
  finish stage.
- A partition's LEF lacks its M6 obstruction, which the top puts back
  over the partition's own M6 wires from ``<level>_M6.rects``. The top's
  LEF obstructs M1 to M7 over 372.227 x 448.223 um from its origin, which
  leaves a strip of 0.37 um on the east and 1.06 um on the north side of
  the outline open. The chip keeps its routing out of the outline below
  M8.

Placement and pins
------------------

The outline is 372.6 x 449.28 um, and the engine routes signals and
clocks on M1 to M7 inside it. The three 256-bit streams leave on the south
edge in the order ingress, egress, spill, each LSB first from the west.
The classifier and the pattern-match engine were placed to match this
order. Ring, clocks, resets and scan pins are on the west edge, beside the
channel between the lane rows. The spans below are pin centres from
``tre_top_pins.txt`` of handoff-a.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge, layer
     - Span (um)
   * - ``ing_*``, ``ing_ready``, ``ing_fill_warn``
     - south, M5
     - x 12.20 to 201.80
   * - ``egr_*``
     - south, M5
     - x 214.14 to 287.24
   * - ``spl_*``
     - south, M5
     - x 287.48 to 360.59
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - west, M4
     - y 240.06 to 252.64
   * - ``scan_*``, ``test_mode``, ``core_clk``, ``core_rst_n``
     - west, M4
     - y 271.07 to 285.95

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are pins on the top's M7 straps, 53 shapes each, 0.544
um wide at a 10.8 um pitch. Of each rail, 17 straps run the full height.
The other 18 cross the aligner, and each is a pin only as a 10.74 um stub
at the south edge and as a strap from y = 60.55 um to the north edge
(handoff-a). The chip grid must reach every shape.

Over the aligner the top has M7 straps of its own every 2.7 um. A query
typed into an OpenROAD session (not a committed script) on the database of
route-top-2 found them in separate pieces from y = 12.63 to 57.20 um for
``VDD``, which do not touch the pin straps on M7 (gaps of 0.83 and
3.35 um). Whether they connect below M7 has not been read. This may
explain the drop over the aligner below.

The static drop is budgeted at 3% a rail from the M7 pins to any cell,
1.5% inside each partition and 1.5% in the top's grid, because the two
drops add. Sign-off feeds the pins as ideal supplies, so the chip's own
drop to the pins is not part of the 3%. The figures below use the
memories' power from their typical views and are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Drop VDD / VSS
     - Run
   * - Lane
     - 0.52% / 0.84%
     - clean-lane
   * - Aligner
     - 0.82% / 0.76%
     - clean-aligner
   * - Top, from its pins
     - 39.8% / 39.8%, over the aligner, open
     - route-top-2
   * - Top, from its pins
     - 2.94% / 2.84%, over the aligner
     - route-top-1

The engine drew 192.06 mW on the workload in the sign-off run of
route-top-1, an estimate for the same reason.

Clocks and latency
------------------

``core_clk`` and ``ring_clk`` are asynchronous to each other, and the
engine bounds every crossing inside, so the chip needs no constraint
between them. The latency is the mean arrival at the flops from the clock
pin, at the flops of the top and, for each partition, at its clock pin
plus its own tree (``tre_top_latency_*.txt`` of handoff-a).

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Flops
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 941 ps
     - 10 ns
     - top
     - 600.2
     - 478.7
     - 412.2
   * - ``core_clk``
     -
     -
     - lanes 0 to 3
     - 592.4 to 603.6
     - 458.0 to 473.4
     - 383.3 to 400.7
   * - ``core_clk``
     -
     -
     - aligner
     - 614.3
     - 472.4
     - 393.1
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - top
     - 479.1
     - 397.2
     - 351.9

Port budgets count from the clock edge at the reference register in the
SDC (``u_steer.entry[1107]_reg`` for ``core_clk``,
``u_ring_node.in_flit_q[8]_reg`` for ``ring_clk`` in handoff-a), not from
the pin. A chip register that launches into or captures from a port must
therefore get its clock edge about the latency of the top's own flops
(600.2 ps at SS) after the engine's clock pin does.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the engine, both modes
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
     - 2.25 ns in each direction, on ``ring_clk``
   * - ``scan_*``, ``scan_en``, ``test_mode``
     - a quarter of the period, 235 ps in ``func`` and 2.5 ns in
       ``shift``. ``scan_in[15]`` and ``scan_out[15]`` count on
       ``ring_clk``, 1.25 ns in ``func``
   * - ``core_rst_n``, ``ring_rst_n``
     - one ``core_clk`` period from the pin (941 ps in ``func``), no hold
       check

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and assert
asynchronously. Each feeds a synchronizer of two flops with an
asynchronous clear, whose output gates its domain's port handshakes at
once, and the release is synchronized. Both clocks must run while either
reset is asserted, and a pulse must last at least 32 ``core_clk`` and 4
``ring_clk`` cycles (40 ns for both).

- Core reset: ``ing_ready``, ``egr_valid`` and ``spl_valid`` are low from
  the moment the pin falls, and ``ing_ready`` rises within 8 cycles after
  it rises. The ring keeps running and answers register accesses with
  ``CORE_RESET``.
- Ring reset: ``ring_out_valid`` is low and arriving flits are ignored.
  Flits are handled from the fourth ``ring_clk`` edge after the release.
  Ingress, egress and spill go on without a break.

Ring node
---------

The engine is one node of the processor's configuration ring, which is
slotted and has no backpressure. A flit that passes leaves two
``ring_clk`` cycles after it arrived. A request reaches the engine when
its ``hops`` field is zero on arrival, so the requester sets ``hops`` to
the number of nodes between itself and the engine. The node takes one
access at a time and answers ``BUSY`` when a second request arrives
during an access, and the requester repeats it.

Fill warning
------------

``ing_fill_warn`` is asserted while the ingress buffer holds at least
``FILL_THRESHOLD`` of its 128 beats, or at least 24 of its 32 run
descriptors. The threshold resets to 96 and is limited to 1 to 120, so
the warning is asserted before ``ing_ready`` falls for lack of space. The
occupancy can be read in ``FILL_LEVEL``.

Classifier obligations
----------------------

- Send runs as the interface specification defines them: consecutive
  sequence numbers, full beats except the last, not interleaved.
- Open a context with ``OPEN[c]`` before sending its beats, and send no
  beat of the context between the write and its response.
- Slow down when ``ing_fill_warn`` is asserted.

Test
----

- ``test_mode`` high bypasses both reset synchronizers, so the reset pins
  reach every flop directly.
- ``scan_en`` high shifts the 16 chains from ``scan_in[15:0]`` to
  ``scan_out[15:0]`` at 10 ns. Chains have no lockup latches, and each
  runs in one clock domain.
- The kit's scan flop has only an inverted output, so a chain of odd
  length inverts the pattern. The lengths below are those of the chain
  maps in handoff-a.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Through
     - Flops each
     - Pattern
   * - 0 to 11
     - ``core_clk``
     - lane ``n`` holds chains ``3n`` to ``3n+2``
     - 3,120
     - upright
   * - 12, 13
     - ``core_clk``
     - aligner
     - 2,460
     - upright
   * - 14
     - ``core_clk``
     - top
     - 7,383
     - inverted
   * - 15
     - ``ring_clk``
     - top
     - 427
     - inverted

The scan shift flushed all 16 chains of route-top-1 through the
partitions. It has not been run on route-top-2.

Revision B
----------

Revision B is a metal-only change of revision A. Its only differences at
the ports are two behaviours: the egress arbiter holds its grant until the
last beat of a drained run, and lane ``STATUS`` bit 0 is a sticky
mismatch flag that a write to ``STATUS_CLEAR`` clears. Every layer
through V0 and M1 is the same as in revision A, and the change uses at
most 30 gates.

Its views come from ``make handoff REVISION=b`` once its databases are in
``build/revb/<level>/``. Two checks compare each level with revision A
first:

- ``make revb-xor`` XORs the flattened GDS on every layer from the wells
  to M1, with the pin labels, and fails on any difference or on a layer
  that neither file has.
- ``make revb-gate-count`` counts the instances of the netlist whose
  master or connections changed, those added or removed, and the spare
  cells newly connected, and fails above 30.

Both were seen to fail at commit 0927887. ``make xor-selftest``
passed the lane's GDS of clean-lane against itself and found 76
differences on 17 layers against a copy with one cell moved by a site.
``make gate-count-selftest`` passed 3 rewired spare inputs of the lane's
netlist and failed 31.
