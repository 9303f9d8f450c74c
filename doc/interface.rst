Interface specification
=======================

The engine puts the payload of out-of-order TCP flows back in sequence order.
It takes 256-bit beats on the ingress port, each beat a piece of one flow
(a context), and delivers the bytes of every open context on the egress
port in sequence order. Bytes that lie beyond a context's 2 KB window leave
on the spill port. Configuration and status travel on a 200 MHz ring.

This document gives everything that is seen at the ports and in the
registers. The implementation (partitions, pipeline, floorplan) is in the
design plan, and nothing here depends on it except the partition ports at
the end, which are given for integration and for the partition benches.

Conventions
-----------

- Every sequence number is a byte sequence number modulo 2^32. For a byte
  with sequence ``s`` and a context with head ``h`` we use
  ``d = (s - h) mod 2^32``. The byte is at or after the head when
  ``d < 2^31`` and behind it otherwise.
- Byte lane ``i`` of a 256-bit beat is ``data[8*i+7 : 8*i]``.
- A beat number is a sequence number shifted right by 5. Beat numbers are
  compared modulo 2^27 in the same way.
- All times in cycles are cycles of ``core_clk`` unless stated otherwise.
- A transfer on a valid/ready port takes place at a rising clock edge at
  which both valid and ready are high. Valid does not wait for ready, and
  the payload is held while valid is high and ready low.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0625 GHz (941 ps). Every stream port is timed by it.
   * - ``ring_clk``
     - in
     - Ring clock, 200 MHz (5 ns), asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous assertion.

Both clocks must run while either reset is asserted. A reset pulse must be
at least 32 ``core_clk`` cycles and 4 ``ring_clk`` cycles wide (40 ns for
both in practice). A shorter pulse is not supported.

Core reset alone
  From the moment ``core_rst_n`` falls, ``ing_ready``, ``egr_valid`` and
  ``spl_valid`` are low. No ingress beat is accepted and no egress or spill
  beat is offered. Every context is closed, every queue and buffer is
  empty, every epoch and counter is zero and every register takes its reset
  value. Data in flight is lost. ``ing_ready`` rises within 8 cycles after
  ``core_rst_n`` rises, and a beat offered in the first cycle in which
  ``ing_ready`` is high is accepted. The ring keeps running: a register
  access that arrives while the core is in reset is answered with an error
  response (code ``CORE_RESET``). An access that the core had not finished
  when the reset asserted is answered with the same error, and has no effect
  after the core leaves reset. An access that the core had finished keeps
  its own response. A request that reaches the node at the first rising
  edge of ``ring_clk`` after ``core_rst_n`` rises can still be answered
  with ``CORE_RESET``. From the second edge on, it is carried out.

Ring reset alone
  From the moment ``ring_rst_n`` falls, ``ring_out_valid`` is low and flits
  arriving on ``ring_in`` are ignored. The ring node forgets any access in
  progress; if the core was executing it, the core completes it and its
  response is discarded. Core traffic on ingress, egress and spill goes on
  without a break. Flits are handled from the fourth rising edge of
  ``ring_clk`` after ``ring_rst_n`` rises. Flits at the first three edges
  may be ignored or handled.

Both resets together behave as both of the above.

Ingress port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ing_valid``
     - 1
     - in
     - A beat is offered.
   * - ``ing_data``
     - 256
     - in
     - Payload, packed from byte lane 0.
   * - ``ing_ctx``
     - 5
     - in
     - Context, 0 to 31.
   * - ``ing_seq``
     - 32
     - in
     - Sequence number of byte lane 0.
   * - ``ing_count``
     - 6
     - in
     - Number of valid bytes, 1 to 32, in lanes 0 to ``count-1``.
   * - ``ing_eor``
     - 1
     - in
     - Last beat of a run.
   * - ``ing_ready``
     - 1
     - out
     - The engine takes the offered beat.
   * - ``ing_fill_warn``
     - 1
     - out
     - The ingress buffer is filling (see ``FILL_THRESHOLD``).

A run is a sequence of beats of one context with consecutive sequence
numbers: every beat but the last carries 32 bytes, each beat starts where
the previous one ended, and the last beat has ``ing_eor`` set. Runs are not
interleaved. A run can start at any sequence number. There is no minimum
gap between runs.

``ing_ready`` stays high while the buffers have room. A run whose last
bytes cross an aligned beat boundary, and a beat that ends a run by a
sequence gap or a change of context, each need one extra internal cycle,
so ``ing_ready`` can drop for one cycle after them; a beat that does both
costs two cycles. On an idle engine the drop comes four cycles after a
beat that ends a run by a gap or a change of context is accepted, and five
cycles after the last beat of a run that crosses a boundary. When several
such beats come close together, each costs one cycle, and its drop comes
at most seven cycles after a beat that ends a run by a gap or a change of
context is accepted, and at most nine cycles after the last beat of a
crossing run. These bounds follow from the ingress credits: the engine
takes a beat only when the beat four places before it has left the
aligner's receive buffer at least two cycles before, so a beat waits behind
at most three others, and between two neighbouring beats the aligner
spends at most one extra cycle, since a gap can end only a run whose last
beat has not come. A beat therefore leaves the receive buffer at most six cycles after
it is accepted. The drop for a gap comes one cycle after that, and the
drop for a crossing run three cycles after, because the extra cycle of a
crossing run follows its last beat.

``ing_fill_warn`` is asserted while the ingress buffer holds at least
``FILL_THRESHOLD`` aligned beats, or at least 24 run descriptors (of 32).
The buffer holds aligned beats, so a run of n beats that ends across a row
holds n + 1. Because
the threshold is at most 120 of 128 beats, the warning is asserted before
``ing_ready`` falls for lack of buffer space.

Malformed beats
~~~~~~~~~~~~~~~

Every malformed beat increments the aligner's ``MALFORMED`` counter once.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ing_count`` is 0 or above 32
     - The beat is dropped. The run in progress is not affected.
   * - A beat of fewer than 32 bytes without ``ing_eor``
     - The beat is taken as the last beat of its run.
   * - A beat inside a run whose ``ing_seq`` is not the previous beat's end
     - The run in progress ends with the previous beat, and this beat
       starts a new run.
   * - A beat inside a run with another ``ing_ctx``
     - As for a sequence gap: the run in progress ends and this beat starts
       a new run.
   * - A context beyond the configured count
     - Not possible: the engine has 32 contexts, which is every value of
       ``ing_ctx``.

A malformed beat that starts a new run is otherwise handled like any beat.
A run that ends because of a gap or a context change ends without
``ing_eor``, so its last aligned beat carries no ``eor`` on the spill port.
The aligned beat that holds the last byte of a run ended by ``ing_eor``, or
by a short beat, carries it.

Egress and spill ports
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``egr_valid``, ``spl_valid``
     - 1
     - out
     - A beat is offered.
   * - ``egr_data``, ``spl_data``
     - 256
     - out
     - Payload in absolute byte lanes (byte with sequence ``s`` in lane
       ``s mod 32``).
   * - ``egr_ctx``, ``spl_ctx``
     - 5
     - out
     - Context.
   * - ``egr_seq``, ``spl_seq``
     - 32
     - out
     - Sequence number of the first valid byte.
   * - ``egr_count``, ``spl_count``
     - 6
     - out
     - Number of valid bytes, 1 to 32, contiguous from lane ``seq[4:0]``.
       The valid bytes never wrap past lane 31.
   * - ``egr_eor``
     - 1
     - out
     - Last beat of a drained run.
   * - ``spl_eor``
     - 1
     - out
     - The beat holds the last byte of an ingress run.
   * - ``egr_ready``, ``spl_ready``
     - 1
     - in
     - The receiver takes the offered beat.

Bytes outside the valid range of an egress or spill beat carry no data and
may have any value.

Egress delivers, for each open context, every byte from the head onwards
exactly once and in sequence order. Beats of different contexts can be
interleaved beat by beat. The beats of one drained run leave in order, and
the last has ``egr_eor`` set. A stalled spill port never stops egress, and
a stalled egress port never stops spill.

Spill carries every aligned beat that lies at or beyond its context's
window end, whole, in the order in which the beats arrived for that
context.

Ring port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ring_in_valid``
     - 1
     - in
     - A flit arrives from the previous node.
   * - ``ring_in_flit``
     - 64
     - in
     - The flit.
   * - ``ring_out_valid``
     - 1
     - out
     - A flit leaves for the next node.
   * - ``ring_out_flit``
     - 64
     - out
     - The flit.

The ring is slotted and has no backpressure: a node can take a flit off
the ring, pass it on, or send its own flit in a slot that is empty. Every
ring port is timed by ``ring_clk``. A flit leaves two ``ring_clk`` cycles
after it arrived when it is passed on.

.. list-table:: Flit format
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63
     - ``response``
     - 0 for a request, 1 for a response.
   * - 62
     - ``write``
     - 1 for a write, 0 for a read. Echoed in the response.
   * - 61
     - ``error``
     - In a response, the access failed. 0 in a request.
   * - 60:56
     - ``hops``
     - In a request, the number of nodes still to pass.
   * - 55:48
     - ``tag``
     - Chosen by the requester, echoed in the response.
   * - 47:32
     - ``address``
     - Byte address of a 32-bit register; bits 1:0 are ignored.
   * - 31:0
     - ``data``
     - Write data, read data, or the error code. Ignored in a read request.

Node behaviour:

- A response is passed on unchanged. So is a request with ``hops`` not
  zero, with ``hops`` decremented by one.
- A request with ``hops`` zero is addressed to this node. If the node has
  no access in progress it takes the request off the ring and starts the
  access. If an access is already in progress, the node replaces the
  request in the same slot by an error response with code ``BUSY``; the
  requester sends the request again later.
- When an access ends, its response waits for the first empty slot. The
  access is in progress until its response has left, so a request
  addressed to the node meanwhile gets ``BUSY``. A request in the slot
  right after the one that carries the response is taken.
- A response keeps the request's ``write``, ``tag`` and ``address`` and
  has ``hops`` zero. A read response carries the register's value. A write
  response carries zero in ``data``.

.. list-table:: Error codes (data of an error response)
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 1
     - ``BUSY``
     - Another access is in progress.
   * - 2
     - ``CORE_RESET``
     - The core is in reset, or was reset during the access.
   * - 3
     - ``NO_REGISTER``
     - No register at the address, a read of a write-only register or a
       write of a read-only one. A write that fails in this way has no
       effect.

Register accesses are carried out one at a time, in the order in which
the node took them, so a read after a write to the same register returns
the written value.

Registers
---------

Each register is 32 bits wide. Unused bits read as zero and are ignored on
writes. Every counter wraps at 2^32 and is cleared only by core reset. RW
registers read back what was written. A write to an RO register and a read
of a WO register give ``NO_REGISTER``.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x5452_4501
     - Identification.
   * - 0x0008
     - ``EGRESS_BEATS``
     - RO
     - 0
     - Beats transferred on the egress port.
   * - 0x000C
     - ``SPILL_BEATS``
     - RO
     - 0
     - Beats transferred on the spill port.
   * - 0x0100 + 4c
     - ``OPEN[c]``
     - WO
     - 
     - Opens or re-opens context ``c`` (0 to 31) with its head at the
       written sequence number.
   * - 0x0180 + 4c
     - ``CLOSE[c]``
     - WO
     - 
     - Closes context ``c``.

.. list-table:: Aligner registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x1000
     - ``FILL_THRESHOLD``
     - RW
     - 96
     - Buffer occupancy in aligned beats at which ``ing_fill_warn`` is
       asserted.
       A write of 0 stores 1 and a write of any 32-bit value above 120
       stores 120.
   * - 0x1004
     - ``FILL_LEVEL``
     - RO
     - 0
     - Aligned beats held in the ingress buffer.
   * - 0x1008
     - ``MALFORMED``
     - RO
     - 0
     - Malformed ingress beats.
   * - 0x1080 + 4c
     - ``EPOCH[c]``
     - RO
     - 0
     - Epoch of context ``c`` in bits 3:0.

Lane ``n`` (0 to 3) serves contexts ``c`` with ``c mod 4 = n``, as local
context ``l = c / 4``. Its registers are at ``0x2000 + 0x100*n``:

.. list-table:: Lane registers (offsets)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``BEHIND_BYTES``
     - RO
     - 0
     - Bytes dropped because they were behind the head.
   * - 0x04
     - ``SPILL_BEATS``
     - RO
     - 0
     - Beats sent to spill.
   * - 0x08
     - ``MISMATCH_BEATS``
     - RO
     - 0
     - Beats with at least one keep-first mismatch.
   * - 0x0C
     - ``STALE_BEATS``
     - RO
     - 0
     - Beats dropped because their context was closed or their epoch was
       old.
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - Bit 0 is reserved and reads 0.
   * - 0x14
     - ``STATUS_CLEAR``
     - WO
     - 
     - A write has no effect.
   * - 0x60 + 4l
     - ``CTRL[l]``
     - RW
     - 0
     - Bit 0: overlap policy of local context ``l`` (0 keep-first,
       1 overwrite). Bit 1 (read only): the context is open.
   * - 0xA0 + 4l
     - ``HEAD[l]``
     - RO
     - 0
     - Head sequence number of local context ``l``.
   * - 0xC0 + 4l
     - ``BEATS[l]``
     - RO
     - 0
     - Window rows of local context ``l`` whose bytes are all held or
       behind the head (0 to 64).

The lane's beat counters count aligned beats, so an ingress beat that
spans two rows can count twice.

Other addresses, and the lane offsets 0x40 to 0x5F and 0x80 to 0x9F, give
``NO_REGISTER``.

Opening and closing a context
-----------------------------

A write to ``OPEN[c]`` with value ``h`` raises the epoch of context ``c``
by one (modulo 16) and sets its state in its lane: head ``h``, open, no
bytes held. The policy in ``CTRL`` is kept. The write response is sent only
after both the aligner and the lane have taken the new state. A write to
``CLOSE[c]`` raises the epoch and marks the context closed, with the same
acknowledgement.

Every beat that the engine accepted for context ``c`` before the write
carries the old epoch and is dropped when it reaches the lane (counted in
``STALE_BEATS``). Drained beats of the old flow that were already on their
way to egress can leave after the acknowledgement, but always before any
beat of the new flow. At most 10 such beats leave after the
acknowledgement: 4 offered beats wait in the lane and 6 in the top's
egress queue. In the same way, up to 5 spill beats of the old flow per
lane and 6 in the top's spill queue can leave on spill after it. The
classifier must not send beats of context ``c`` between the write and its
response; it sends the new flow's beats after the response.

After it issues the write, the classifier may go on sending beats of every
other context, and they are handled as usual. It issues the write only
once its last beat of ``c`` has been transferred, because a beat that
still waits for ``ing_ready`` when the write goes out can be accepted on
either side of the epoch change. The old flow's last run must end with
``ing_eor``, or the new flow's first beat could continue it (see below).
Every beat of ``c`` accepted before the write is dropped, even one that
still waits at the entrance of a full ingress buffer when the write
arrives.

An ``OPEN`` or ``CLOSE`` takes effect in the aligner only after every beat
accepted before the write has been tagged, and in the lane only after the
context's drained run in progress has sent its last beat, so a drained run
is never cut. A beat's epoch is the one in force when its ingress run
started, so a run that continues across a re-open is dropped as stale.

An ``OPEN`` or ``CLOSE`` of a context without a drained run in progress
costs the other contexts no cycle, and a stalled spill port delays no
``OPEN`` or ``CLOSE``. While the write waits for the drained run, the lane
takes no further beat into its pipeline, so only the beats already inside
it (at most three) can delay the drain. When the top grants each drain offer in the cycle after
it, the lane offers the run's last beat at most ``r + 7`` cycles after the
first grant it receives once the write has arrived, where ``r`` is the
number of the run's beats not yet offered at that grant. The first new
offer comes two cycles after that grant and the rest follow one a cycle,
which gives ``r + 1``, and each beat still in the pipeline can hold a
payload bank for two cycles. A run with beats left to offer waits for the
top's grants, and the write's response with it, for as long as egress is
held off.

Beats for a closed context are dropped and counted in ``STALE_BEATS``.
``BEATS[l]`` reads 0 after a close, which discards the bytes held.
``CLOSE`` leaves ``HEAD[l]`` as it was.
After core reset every context is closed.

The epoch is four bits wide, so a beat could be taken for the new flow if
its context were re-opened 16 times while the beat waits in the ingress
buffer. The ingress buffer empties in at most 160 cycles with egress and
spill ready, and 16 ring accesses take far longer, so this cannot happen
while both output ports are ready. The engine does not guard against it
when egress is held off for longer.

Context window
--------------

A context with head ``h`` accepts the bytes from ``h`` up to, but not
including, ``floor(h / 32) * 32 + 2048``. The window end is always a beat
boundary, so it covers 64 beats, the first of which can be partly behind
the head.

For each aligned beat of an open context with the current epoch, with
beat number ``b`` and ``db = (b - floor(h / 32)) mod 2^27``:

- ``db >= 2^26``: the beat is behind the head. Its bytes are dropped and
  counted in ``BEHIND_BYTES``.
- ``db < 64``: the beat is in the window. Its bytes behind the head are
  dropped and counted in ``BEHIND_BYTES``, and the rest are stored.
- otherwise: the beat is at or beyond the window end and goes to spill
  whole, even if some of its bytes are not new. ``SPILL_BEATS`` counts it.
  Bytes behind the head inside a spilled beat are not counted in
  ``BEHIND_BYTES``.

The test that chooses between storing and spilling is made against the
head when the beat enters the lane's pipeline, so a beat found beyond the
window spills even if the head moves on before it leaves.

The head can move while a beat is inside the lane. A beat is tested again
against the head at the time it is stored, so bytes that the drain has
delivered in the meantime are dropped, never stored again.

Sequence numbers wrap at 2^32 without any special case: a context whose
head is 0xFFFF_FF00 accepts bytes up to 0x0000_06FF.

Overlap
-------

A byte that arrives when the same sequence number is already stored (and
not yet delivered) is an overlap:

- Keep-first (``CTRL`` bit 0 = 0): the stored byte is kept. If the new
  byte differs, the beat counts once in ``MISMATCH_BEATS``.
- Overwrite (``CTRL`` bit 0 = 1): the new byte replaces the stored one,
  and nothing is counted.

Between two beats with the same sequence numbers in one context, the one
accepted first on ingress is applied first.

Drain
-----

Each lane delivers its open contexts' bytes in order from the head. A
drained run is chosen when it starts and begins at the head. When the head
row is complete (every byte from the head to the row's end is held), the
run covers the consecutive complete rows from the head, at most 64 beats.
Otherwise it is one beat that covers the head row from the head up to its
first missing byte. A run's length does not change once it starts, even if
more bytes arrive. Each beat of the run carries the bytes of one aligned
beat from the run's current position, and the last beat has ``egr_eor``
set. The head advances past the delivered bytes.

A lane serves its contexts round-robin, one drained run at a time. The
engine merges the four lanes onto egress one beat at a time, round-robin
over the lanes that have a beat ready. So beats of different lanes
interleave, while the beats of one context always leave in order.

Spill beats of one lane leave in the order in which they were found.
Spill is merged over the lanes in the same way.

Throughput and latency
----------------------

- With egress and spill ready, the engine accepts one beat in every cycle
  and delivers one beat in every cycle for any mix of full, aligned,
  in-order beats, whether they go to one context or to all 32.
- A partial beat, a beat that overlaps stored bytes, or a beat whose
  payload bank is busy with the drain costs one extra cycle in its lane.
- Latency: on an otherwise idle engine, a full in-order beat whose context
  has no earlier bytes waiting leaves on egress at most 20 cycles after it
  was accepted on ingress, and exactly that many every time the conditions
  repeat. Of these, the lane takes at most 8 cycles from its input port to
  its output port. The lane's bound holds for a full in-order beat whose
  context has no earlier bytes waiting in the lane, with no other beat in
  the lane and the grant given at the earliest: ``in_valid`` at the lane's
  pins in cycle 0, the offer (``out_drain_req``) in cycle 6, the grant in
  cycle 7 and ``out_valid`` in cycle 8. A partial or overlapping beat adds
  one cycle, and so does a bank conflict with the drain.

Requests that meet
------------------

Where two requests meet on one context, row, bank or register, the outcome
is as follows. Where the order is free, both orders are allowed and the
testbench accepts either.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two beats with bytes of the same sequence number
     - Applied in the order accepted on ingress (see Overlap).
   * - A beat and the drain on one row
     - The drain delivers the row's bytes held when its run started. Bytes
       that arrive later leave in a later run, and a byte already
       delivered is dropped, never delivered twice.
   * - A beat and the drain on one payload bank
     - No visible effect beyond the extra cycle of the beat. The drain
       waits at most two cycles in a row for a bank, since a
       read-modify-write keeps its bank for both of its cycles and a later
       beat that needs the bank while the drain waits takes the extra
       cycle instead.
   * - A ``CTRL`` policy write and beats of its context in flight
     - Order free: a beat already inside the lane may use the old or the
       new policy. Beats accepted after the write response use the new one.
   * - A ``FILL_THRESHOLD`` write and traffic
     - The new threshold holds from the cycle after the write takes effect.
   * - ``OPEN`` or ``CLOSE`` and beats of the context in flight
     - See Opening and closing a context.
   * - Register reads of counters and the traffic that counts
     - Order free: a read returns the count at some cycle between the
       request and the response.
   * - Two ring requests to the engine
     - One at a time. The second gets ``BUSY`` while the first is in
       progress.
   * - Core reset and ring reset together, or in either order
     - Each domain behaves as for its own reset alone.

Pins
----

The three 256-bit streams leave on the south edge in the order ingress,
egress, spill, from the west, each bus with its least significant bit
first. The ring, clocks, resets and scan ports are on the west edge.

Partition ports
---------------

These ports connect the partitions inside the top. Every partition port is
driven by, or lands in, a flop inside the partition. Stream ports use
credits: the sender starts with the stated number of credits, spends one
per beat and gets one back for each pulse on the credit line. The receiver
holds a buffer of that depth.

.. list-table:: Common partition ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``core_clk``
     - 1
     - in
     - Core clock.
   * - ``core_rst_n``
     - 1
     - in
     - Synchronous reset from the top's reset fan-out.
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - Scan shift enable and test mode.
   * - ``scan_in``, ``scan_out``
     - 3 (lane), 2 (aligner)
     - in, out
     - Scan chains.
   * - ``csr_valid``
     - 1
     - in
     - One-cycle register request for this partition.
   * - ``csr_write``
     - 1
     - in
     - Write (1) or read (0).
   * - ``csr_addr``
     - 8
     - in
     - Byte offset in the partition's window.
   * - ``csr_wdata``
     - 32
     - in
     - Write data.
   * - ``csr_ack``
     - 1
     - out
     - One-cycle response, at least one cycle after the request.
   * - ``csr_error``
     - 1
     - out
     - With ``csr_ack``: no register at the offset.
   * - ``csr_rdata``
     - 32
     - out
     - With ``csr_ack``: read data.

The aligner's ``csr_addr`` offsets are those of the aligner registers
above, less 0x1000. In addition, a write to offset 0x80 + 4c raises the
epoch of context ``c``; the top sends it only as part of ``OPEN`` and
``CLOSE``. A lane's offsets are those of the lane table. In addition, a
write to 0x40 + 4l opens local context ``l`` with the written head, and a
write to 0x80 + 4l closes it. The lane acknowledges them once the new
state has taken effect for every later beat.

.. list-table:: Aligner stream ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``in_valid``, ``in_data``, ``in_ctx``, ``in_seq``, ``in_count``,
       ``in_eor``
     - 1, 256, 5, 32, 6, 1
     - in
     - Ingress beat as accepted at the pins. 4 credits.
   * - ``in_credit``
     - 1
     - out
     - Credit return.
   * - ``out_valid``
     - 1
     - out
     - Aligned beat. 6 credits, because the aligner spends a credit when
       it reads its buffer, two cycles before the beat reaches the port.
   * - ``out_data``
     - 256
     - out
     - Payload in absolute byte lanes.
   * - ``out_mask``
     - 32
     - out
     - Valid bytes, one contiguous range.
   * - ``out_ctx``
     - 5
     - out
     - Context.
   * - ``out_epoch``
     - 4
     - out
     - The context's epoch when the beat's run was accepted.
   * - ``out_beat``
     - 27
     - out
     - Beat number.
   * - ``out_eor``
     - 1
     - out
     - The beat holds the last byte of its ingress run.
   * - ``out_credit``
     - 1
     - in
     - Credit return.
   * - ``fill_warn``
     - 1
     - out
     - Fill warning.

.. list-table:: Lane stream ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``in_valid``, ``in_data``, ``in_mask``, ``in_ctx``, ``in_epoch``,
       ``in_beat``, ``in_eor``
     - 1, 256, 32, 3, 4, 27, 1
     - in
     - Aligned beat for local context ``in_ctx``. 4 credits.
   * - ``in_credit``
     - 1
     - out
     - Credit return.
   * - ``out_drain_req``
     - 1
     - out
     - One pulse for each drain beat the lane offers.
   * - ``out_drain_last``
     - 1
     - out
     - With ``out_drain_req``: the beat is the last of its drained run.
   * - ``out_spill_req``
     - 1
     - out
     - One pulse for each spill beat the lane offers.
   * - ``out_drain_grant``, ``out_spill_grant``
     - 1
     - in
     - The top takes the oldest offered beat of that kind.
   * - ``out_valid``
     - 1
     - out
     - A granted beat, in the cycle after its grant.
   * - ``out_spill``
     - 1
     - out
     - The beat is a spill beat (else a drain beat).
   * - ``out_data``, ``out_ctx``, ``out_seq``, ``out_count``, ``out_eor``
     - 256, 3, 32, 6, 1
     - out
     - The beat, as on the top's egress or spill port, with the local
       context.

The top grants at most one beat a cycle to each lane, never more beats of
a kind than the lane has offered, and at the earliest in the cycle after
the offer. The lane offers at most 8 beats of each kind that are not yet
granted.

Revision B
----------

Revision B differs from revision A in two behaviours, the egress grant hold
and the lane mismatch flag. The ports, the flit format, the register map
and every other rule above stay as they are, except where this section
replaces them.

Egress grant hold
~~~~~~~~~~~~~~~~~

When the egress arbiter grants a lane a drain beat that is not the last of
its drained run, it grants egress to that lane only until it has granted
the beat that ends the run, the beat that leaves with ``egr_eor``. It then
goes on round-robin, starting with the lane after the one it held. A run
of one beat is granted like any beat and holds nothing. The spill arbiter
is unchanged.

At the egress port, the beats of a drained run therefore leave one after
the other, with no beat of another context between them. Egress can still
be idle for some cycles inside a run. Beats of different contexts
interleave only at run boundaries, which replaces the beat-by-beat merge
described under Drain. At the lane ports, once a lane has been granted a
drain beat that it offered without ``out_drain_last``, no other lane gets
``out_drain_grant`` until the held lane has been granted the beat it
offered with ``out_drain_last``. The hold therefore needs every drained
run that a lane offers to end with a beat offered with
``out_drain_last``. A lane model in a partition bench that stops offering
in the middle of a run keeps egress held for as long as it stops.

A lane with a drain beat ready waits for at most three drained runs of the
other lanes, the one in progress and one of each other lane, so at most
3 x 64 = 192 beats of other lanes are granted ahead of it. In revision A it
waits for at most three beats. With egress ready and each held lane
offering a beat in every cycle, the wait is therefore at most 192 cycles
instead of 3. Every cycle in which the held lane has no beat offered,
egress has no room, or a spill grant takes the held lane's outbound bus
adds one cycle to it. Lanes 0 and 2 share one outbound bus and lanes 1 and
3 the other.

The latency bound under Throughput and latency is given for an otherwise
idle engine, so the hold does not change it.

Mismatch flag
~~~~~~~~~~~~~

Bit 0 of each lane's ``STATUS`` is a sticky mismatch flag. It is set by
every beat that the lane counts in ``MISMATCH_BEATS``, in the same cycle
as the count, and is cleared by a write to the same lane's
``STATUS_CLEAR``. Core reset clears it.

.. list-table:: Lane registers changed in revision B (offsets)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - Bit 0: a keep-first mismatch was counted since the last clear.
       Bits 31:1 read 0.
   * - 0x14
     - ``STATUS_CLEAR``
     - WO
     - 
     - A write of any value clears ``STATUS`` bit 0 of this lane. The
       write data is ignored, and the response carries no error.

The clear takes effect at some cycle between the write request and its
response. If a count and the clear fall in the same cycle, the flag stays
set, so a counted beat is never lost. ``STATUS`` bit 0 thus reads 1
exactly when ``MISMATCH_BEATS`` of the lane has counted a beat after the
last clear took effect, or after core reset if there was no clear since.
A beat with overwrite policy, or with equal bytes, never sets it.

Outcomes in revision B
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``OPEN`` or ``CLOSE`` of the context whose run holds the grant
     - The run is not cut. As in revision A, the lane takes the new state
       only after the run's last beat has been offered, and the write
       response can come before that beat has left egress. The rest of
       the run leaves under the hold, old-flow bytes with ``egr_eor`` on
       its last beat, and the hold then ends. No beat of the new flow
       leaves before it.
   * - ``OPEN`` or ``CLOSE`` of another context of the held lane
     - No effect on the hold.
   * - The held lane stops offering beats in the middle of its run
     - The hold stays, and no other lane is granted egress even when it
       has beats ready, so egress is idle in those cycles. The run always
       ends, because its length is fixed when it starts and all of its
       rows are already held in the lane. Spill grants go on as in
       revision A.
   * - ``egr_ready`` low during a held run
     - The hold stays until egress takes beats again and the run ends.
       Spill is not stopped.
   * - Core reset during a held run
     - The hold ends with the reset, and the rest of the run is lost with
       the other data in flight. After the reset the arbiter holds
       nothing and starts its round-robin at lane 0.
   * - Ring reset during a held run
     - No effect on the hold or on egress.
   * - Core reset
     - ``STATUS`` bit 0 of every lane reads 0.
   * - Ring reset
     - ``STATUS`` bit 0 keeps its value. A ``STATUS_CLEAR`` that the core
       was executing is completed and clears the flag, and its response
       is discarded.
   * - ``STATUS_CLEAR`` while the core is in reset, or cut by core reset
     - Error ``CORE_RESET``. The flag reads 0 after the reset in any case.
   * - ``STATUS_CLEAR`` and a mismatching beat in flight
     - Order free: the flag may read 0 or 1 after the response. It reads 1
       if and only if the beat was counted after the clear took effect.
   * - A write to ``STATUS`` or a read of ``STATUS_CLEAR``
     - ``NO_REGISTER``, as in revision A.
