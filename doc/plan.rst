Encaustic-TRE design plan
=========================

The engine reassembles out-of-order TCP payload for one 200G port. It sits
between the flow classifier and the pattern-match engine and takes only
the flows that the classifier has marked out of order. Payload arrives as
256-bit beats at up to one beat per core cycle, 272 Gb/s at 1.0625 GHz.
What is seen at the ports and registers is specified in the interface
specification. This note covers how the engine is built: partitions,
pipelines, clocks, floorplan, power and the metal-only revision.

We build three hardened levels in ASAP7: one aligner partition
(``tre_aligner``, instance ``u_aligner``), four copies of one lane
partition (``tre_lane``, ``u_lane0`` to ``u_lane3``) and the top
(``tre_top``), which steers, merges and holds the ring node.

Data flow
---------

- The top registers every ingress beat at the pins and passes it to the
  aligner.
- The aligner rotates the payload so that the byte with sequence ``s``
  sits in byte lane ``s mod 32``, builds the byte mask of each beat, tags
  the beat with its context's epoch and queues it in a 4 KB buffer.
- The steer logic sends each aligned beat to lane ``ctx[1:0]`` as local
  context ``ctx[4:2]``. Interleaving the contexts over the lanes spreads
  any set of flows evenly.
- The lane tests each byte against its context's window, updates the
  byte bitmap and the beat summary, writes the payload, and drains
  complete data in order.
- Each lane offers drain beats and spill beats separately. One egress
  arbiter and one spill arbiter in the top grant them one beat at a time,
  each only into space in its own output queue.
- Configuration and status travel on the ring at 200 MHz. The ring node
  turns each access into a core-clock register access that reaches the
  aligner and every lane.

Every boundary between partitions uses credits, and the receiver holds a
buffer as deep as its credits. Four credits cover a loop of four cycles,
which the ingress and lane boundaries have. The aligner's output loop is
six cycles, because a credit is spent when the buffer is read, two cycles
before the beat reaches the port, so that boundary has six. Every partition port is a flop on the
partition side. The top registers the lanes' offers on arrival, because
the arbiters sit beside the output queues at the south-east corner, so a
beat is granted two cycles after it is offered at the earliest.

Aligner
-------

A five-level byte rotator with a 256-bit residue register turns each run
into aligned beats. The first and last beats of a run get partial masks.
A run whose tail crosses a beat boundary yields one extra beat, so ingress
stalls for one cycle.

The buffer holds 128 beats in four ``fakeregfile_128x64`` two-port
macros, each holding 64 bits of every beat. The sideband comes from a
run-descriptor FIFO of 32 runs (context, epoch, start sequence, length),
from which the read side rebuilds each beat's number and mask. A per-beat
sideband array would take about 5,500 flops, which the outline cannot
hold. ``ing_ready`` falls when either the buffer or the descriptor FIFO is
full. The fill warning follows the dwell control FIFOs of the
shared-memory-per-beam packet switch, which flag congestion at a fill
threshold below full (Fault Tolerant Onboard Packet Switch Architecture
for Communication Satellites: Shared Memory Per Beam Approach, section
"Architecture"). The threshold is limited to 120 of 128 beats so that the
warning always comes before ``ing_ready`` falls.

Lane
----

Each lane owns 8 contexts. The 5-bit context field allows at most 32
contexts, which is 8 for each of the four lanes. Each context has a fixed
2 KB window of 64 beats. Per context the lane keeps in flops the head,
the overlap policy, an open flag, a 4-bit epoch, a 64-bit beat summary
(row complete), 64 row-valid bits and a copy of the head row's byte mask
in which bytes below the head count as present. Row-valid bits let a
payload slot be reused without clearing the bitmap macro.

.. list-table:: Lane memories
   :header-rows: 1

   * - Use
     - Macros
     - Organisation
   * - Payload
     - 4 x ``fakeram_256x128``
     - Two banks by beat parity, each bank two macros (bytes 0 to 15 and
       16 to 31), address ``{ctx, beat[5:1]}``
   * - Bitmap
     - 2 x ``fakeregfile_128x64``
     - One macro per beat parity, address ``{ctx, beat[5:2]}``, one beat
       per 32-bit half, written under mask

.. list-table:: Lane pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - L0
     - Input register and credit receive buffer, bypassed when empty
   * - L1
     - Context and slot decode, epoch and window test, bitmap read issued
   * - L2
     - Bitmap data, row-valid gating, bypass of writes not yet readable, OR
       merge, overlap, full-row detect, into the write register
   * - L3
     - Second window test against the current head, bitmap write, payload
       write of a full new beat, or payload read of a partial or
       overlapping beat unless the write buffer forwards the row
   * - L4
     - Payload merge and keep-first compare, payload write
   * - L5
     - Drain scheduler: find-first-zero and population count on the
       summary, head-row mask, payload read issued
   * - L6
     - Payload read data, or the row forwarded from the write buffer
   * - L7
     - Output buffer and output register

Rules that keep the pipeline correct:

- A row becomes visible to the drain only in the cycle after its payload
  write commits. A read-modify-write holds its bank for both of its cycles
  and the drain skips that cycle.
- A one-row payload write buffer forwards merged data to the next beat on
  the same row, so back-to-back partial beats at a run boundary cost one
  extra cycle, not two. The drain also takes the most recently written
  row from the write buffer, so in-order traffic at full rate never meets
  a bank conflict.
- The drain sends the head row up to its first missing byte, so the tail
  of a run leaves even when the rest of the row has not arrived.
- The second window test at L3 compares against the head as the drain
  leaves it in the same cycle, so the drain never retires a row that L3
  writes in that cycle.
- The drain does not forward the head row from the write buffer while L4
  holds a write to that row, and L3 forwarding includes the row that L4
  writes in the same cycle.
- A full new beat takes its payload bank ahead of the drain, and the
  drain waits one cycle instead, so no stall decision at L3 depends on the
  drain's take in the same cycle.
- A beat that would take a payload bank at L3 holds for one cycle when the
  drain waited for that bank in the cycle before, so the drain waits at
  most two cycles in a row for a bank.
- A drained run's first beat uses the head-row mask as it was when the run
  was chosen. Bytes that arrive later go in the next run.
- Beats whose epoch differs from the context's epoch are dropped. An open
  or close raises the epoch in the aligner and in the lane, and the ring
  write is acknowledged after both took effect.

Timing is met by keeping wide selections off the critical paths. The drop
masks at L2 and L3 are registers that follow each drain take of their row,
so no head comparison or adder sits at L3. Each context keeps its next row,
whether that row is complete and whether the head byte is present, so the
drain's take never goes through the 512-bit summary selection. The output
queues shift one cycle after a grant, so a grant only selects between fixed
registers, and the counters are built from bytes so that no carry crosses
32 bits in one cycle.

The bitmap read-modify-write must reach the write register in one cycle.
The L2 path holds the register file's clock-to-output (218 ps, plus 10%
for a typical-only view), the bypass mux, the merge, the overlap test and
a 32-input AND, about 450 ps of the 913 ps left after uncertainty.

Lane latency is counted from ``in_valid`` at the lane's pins (cycle 0) to
``out_valid`` at its pins. A full in-order beat whose context has nothing
earlier waiting is offered by cycle 6 and, granted in cycle 7, leaves in
cycle 8.

Top
---

- Port registers for ingress, egress, spill and ring sit next to their
  pins.
- The steer logic receives the aligner's beats into a 4-entry buffer and
  broadcasts one bus of about 330 signals up the spine with a valid for
  each lane.
- Lanes 0 and 2 share one outbound bus down the west channel, lanes 1 and
  3 one down the east channel. Each bus carries at most one beat per
  cycle and is registered once on its way to the output queues, which
  hold five entries and the port register, so that six slots cover the
  six cycles from a grant to the return of its slot. The egress arbiter rotates per beat over the four lanes. The spill
  arbiter rotates as well, and the two never grant on one bus in one
  cycle.
- The ring node works in ``ring_clk``. A request and acknowledge
  handshake with two-flop synchronizers moves each access to
  ``core_clk``, with the data held stable while it crosses.
- Reset synchronizers for both domains, and a registered reset fan-out to
  the partitions.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Where
   * - ``core_clk``
     - 941 ps
     - 10 ns
     - every level
   * - ``ring_clk``
     - 5 ns, asynchronous
     - 10 ns
     - top only

The targets are met at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation, 28 ps setup uncertainty and 8 ps hold uncertainty, and hold is
also met at the fast corner. The SRAM macros have typical views only and
get 10% derate.

Functional flops use synchronous reset, because ASAP7 has no scan flop
with an asynchronous reset. Each reset pin feeds a ``tre_reset_sync`` of
two non-scan flops with an asynchronous clear, bypassed by ``test_mode``.
Its output asserts at once and also gates the port handshakes
(``ing_ready``, ``egr_valid``, ``spl_valid``, ``ring_out_valid``), so no
port accepts or offers a transfer from the moment its domain's reset
asserts.

Clock gates (``tre_clock_gate`` on ``ICGx1_ASAP7_75t_R``) take
``scan_en`` as test enable. Scan uses muxed-D flops in chains per clock
domain, stitched by location, without lockup latches. No chain ends on a
synchronizer's first stage. Each lane has 3 chains and the aligner 2,
declared as ports in the RTL. The top has 16 chains: 12 through the lanes,
2 through the aligner, one of its own in ``core_clk`` and one in
``ring_clk``.

Floorplan
---------

Pins: the three wide interfaces on the south edge, about 910 signals,
ingress under the aligner and egress then spill under the top logic
region. Ring, clocks, resets and scan use the west edge.

::

   +--+-----------------+--+-----------------+--+
   |W | lane 2 (MY)     |S | lane 3          |E |
   |c | out<-macros  in |p | in  macros->out |c |
   |h +-----------------+i +-----------------+h |
   |a | lane 0 (MY)     |n | lane 1          |a |
   |n | out<-macros  in |e | in  macros->out |n |
   +--+-----------------+--+---+-------------+--+
   |  aligner (under W column and spine)  | top  |
   |                                      | logic|
   +--------------------------------------+------+
     ingress pins                  egress  spill

- A lane takes ``in_`` on its spine-facing edge and drives ``out_`` from
  its outer edge. Its payload macros stand in a row along its north
  edge towards the outer edge, with the two bitmap register files at the
  row's west end, all with their pins facing west into channels of their
  own, so data crosses the lane from the spine to the outer channel
  below the row. The west lanes are the same master mirrored about the y
  axis.
- The spine carries only the inbound broadcast. Each outer channel
  carries one outbound bus. The west bus turns east in the channel above
  the aligner to the top logic region.
- The aligner spans the bottom row under the west column and the spine,
  fed from the ingress pins below it, with its output on its north edge at
  the foot of the spine.
- Channels between partitions and to the die edge are at most 12 um wide.

Main sizes
~~~~~~~~~~

The outlines are sized from the first pass through the clock tree, not
from the first estimates, because the lane came out at twice its estimate
and hold repair after the tree added 8 to 10% of cell area. Cell areas are
those of the level after its clock tree stage, with scan, taps, spares,
hold buffers and repair (design review B5).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Cell area after the tree
     - Macro area
     - Target utilization
     - Core
   * - Lane
     - 44,757 (estimate 22,000)
     - 8,151 um2
     - 6,180 um2
     - 50%
     - 166.32 x 174.42 um
   * - Aligner
     - 16,502 (estimate 18,000)
     - 3,336 um2
     - 1,124 um2
     - 53%
     - 188.1 x 46.44 um
   * - Top's own cells
     - 18,787 (estimate 12,000)
     - about 4,600 um2 (placed)
     - none
     -
     - channels and a region of about 158 x 58 um
   * - Die
     -
     -
     -
     -
     - 372.6 x 449.3 um

The macro areas follow from the LEF sizes: a ``fakeram_256x128`` is
16.72 x 84 um (1,404 um2) and a ``fakeregfile_128x64`` 8.36 x 33.6 um
(281 um2), so a lane holds 4 x 1,404 + 2 x 281 = 6,180 um2 and the
aligner 4 x 281 = 1,124 um2. The cell areas after the tree come from the
first passes of commits fb5fc84 (lane) and 915576d (aligner).

- Lane: (8,151 + 6,180) / 0.5 = 28,660 um2, and routing repair adds more.
  The lane keeps the planned 166 um width, which sets the top's columns,
  and grows to 174.42 um high (29,010 um2).
- Aligner: (3,336 + 38 of taps + 1,124) / 0.53 = 8,490 um2, plus about
  85 um2 of repair at global route, so the planned 188 um width and
  46.44 um of height (8,735 um2).
- Die: with the blocks' outlines (168.48 x 176.58 um for a lane and
  190.26 x 48.6 um for the aligner) and 11.88 um channels,
  3 x 11.88 + 2 x 168.48 = 372.6 um wide and
  4 x 11.88 + 48.6 + 2 x 176.58 = 449.28 um high.

A 12 um channel offers 770 vertical tracks on M3, M5 and M7. Less the
straps and the router's 0.25 adjustment about 550 remain, enough for one
bus of about 330 signals.

Power grid and IR drop
----------------------

Partitions route and strap on M1 to M6 with power pins on M6. The top
adds M7 straps and is fed over its M7 pins. The 3% static drop is shared
out between the levels, because their drops add: 1.5% inside each
partition and 1.5% at the top. SRAM power for IR is 1.4 mW for each
``fakeram_256x128`` and 0.6 mW for each ``fakeregfile_128x64``.

The top's drop analysis sees a partition as one load at its centre, fed
through its M6 pins from the top's M7 straps where they cross. The top's
part of a block's drop is therefore the block's current times the
resistance from the strap pins through the V6 arrays to the pins near
the centre, and it falls with the number of straps over the block. The
aligner is the hardest case:

- It draws 31.27 mW at 0.7 V (sign-off power of dd229c2 on the workload),
  44.7 mA on each rail, at 2.7 times the lane's power for its area. Its
  nine M6 pins a rail are 0.288 um wide and 5.4 um apart.
- With VDD straps every 10.8 um (route-top-1) the drop at its centre was
  2.94%, 20.6 mV, so the path stood at about 0.46 ohm.
- The top's 1.5% allows 10.5 mV, or 0.23 ohm. That needs at least twice
  the straps, one every 5.4 um. We place them every 2.7 um, four times
  the core grid's, which by the same scaling gives about 0.74%.
- The straps keep the core grid's width of 0.544 um. Along a strap the
  check sees no drop, because the whole strap is a supply pin, and at
  0.64 mA a strap (44.7 mA over 70) the current is small.

The block straps must be supply pins like the core grid's. On
route-top-2 they stopped short of the core straps and were fed only from
the channels, and the aligner dropped by 39.8%. With them as pins, the
same database read 0.96% on VDD and 1.01% on VSS (``runs/top_closure.rst``).

Spares and the metal-only revision
----------------------------------

Every partition and the top carry spare groups: scan flops on ungated
leaves of each clock (``ring_clk`` too in the top), and NAND, NOR,
inverter, AOI and mux cells, at least 3% of the cell area, so that every
cell lies within 25 um of a group. A group in a 12 um channel covers
about 48 um of its length, so the top's groups are placed channel by
channel, with one beside the egress arbiter.

Revision B is prepared in revision A:

- Egress grant hold. The egress arbiter already computes whether the beat
  it grants is the last of its drained run, and that signal is kept
  through synthesis. The change adds one spare flop, with its reset made
  from gates, and a few gates.
- Mismatch flag. The lane's ``STATUS`` bit 0 comes from a kept buffer
  whose input is tied low, and the ``STATUS_CLEAR`` write strobe drives
  another kept buffer. The change connects a spare flop between the
  mismatch event, the strobe and the status bit in the lane master, so it
  lands in all four copies.
- Both changes together stay within 30 gates, alter no layer through V0
  and M1, move no cell and leave the clock tree as it is.

Verification
------------

- The interface specification and a Python reference model come first.
- Two Murphi models check the lane's message-level rules and its L1 to L5
  pipeline (see the model notes).
- A self-checking top-level testbench, written from the specification
  apart from the RTL, runs every case that the review asked for. One run is the sustained workload that gives the throughput
  figure and the activity for power.
- The machine's sign-off command judges function, logic, timing, layout
  and decks. Our own scripts cover scan shift through every chain, a
  four-state reset simulation, flat timing across the levels,
  utilization, channel widths, the SLVT share, and spare area and
  distance.
