Models
======

We keep three models of the engine next to the RTL. The Python reference
model (``model/``) gives the expected egress, spill and counter values for
any sequence of ingress beats and register writes. Two Murphi models
(``model/murphi/``) check the lane's protocol rules at a size small enough
for an exhaustive search: ``lane_window.m`` at the level of messages between
the classifier, the register master, the aligner and the lane, and
``lane_pipeline.m`` at the level of the lane's L1 to L5 pipeline, cycle by
cycle. ``make model`` runs all of them, and ``make model-test`` runs only the
pytest tests of the reference model.

Reference model
---------------

The model follows the Interface specification and has no cycle timing.
Every call runs to completion, so the engine is idle between two calls.

.. list-table::
   :header-rows: 1

   * - Call
     - Effect
   * - ``Engine(auto_drain=True)``
     - A core-reset engine. With ``auto_drain`` every call ends by draining
       all that can be drained.
   * - ``ingress(data, ctx, seq, count, eor)``
     - One ingress beat, packed from byte lane 0, malformed or not.
   * - ``write(address, value)``, ``read(address)``
     - Register access. Returns the error code (0 or ``NO_REGISTER``), and
       the value for a read.
   * - ``open(ctx, head)``, ``close(ctx)``
     - Writes to ``OPEN[c]`` and ``CLOSE[c]``.
   * - ``drain(limit)``
     - Sends up to ``limit`` egress beats, rotating over the lanes.
   * - ``reset()``
     - Core reset.
   * - ``egress``, ``spill``
     - Lists of beats with ``ctx``, ``seq``, ``count``, ``eor`` and the
       valid bytes.

The specification leaves some orders to the implementation. The model picks
one of each and says so in its docstrings:

- A drained run is fixed in length when ``drain`` starts it, and bytes that
  arrive later wait for the next run. With ``auto_drain`` cleared, a test
  decides where runs start, which is how a long run or a beat arriving during
  a drain is set up.
- An overwrite that arrives after its byte was delivered is behind the head
  and dropped. Whether that happens in the RTL depends on timing, so a
  testbench should compare the per-context byte stream and not the split
  into beats.
- Lanes alternate beat by beat on egress, and spill keeps arrival order.
- A beat is classified against the head of the moment it is stored. The
  RTL can spill a beat that was beyond the window end at L1 even if the head
  has moved by L3, which the model does not show.

FIFO occupancy is not modelled, so ``FILL_LEVEL`` reads 0 and
``ing_fill_warn`` is never asserted. Ring flits, ``BUSY`` and ``CORE_RESET``
are not modelled either. The pytest tests in ``tests/model/`` cover the
window edges (last beat in the window, the beat at the window end, a beat
split by the window end, bytes behind a head inside a beat, the 2^26 split
of beat numbers), the sequence wrap from ``0xFFFF_FF00``, the 64-beat run
limit, both overlap policies, every malformed case, open, re-open, close,
core reset and the register map.

Message model
-------------

``lane_window.m`` has one context, a window of 2 beats of 2 bytes, 12
sequence numbers (6 beat numbers, so the window wraps) and epochs modulo 2.
Each component is a set of rules that take one message at a time:

- The classifier sends beats (behind the head, in the head row, in the next
  row, or beyond the window, with any byte mask and one of two data values)
  and writes ``OPEN`` with a head just behind, at, just after or far past
  the current one. It sends no beat between the write and its response.
- The register master sends the epoch raise to the aligner and the open to
  the lane, and responds once both have acknowledged.
- The aligner tags each beat with the epoch when the beat leaves its input
  and passes it to a one-entry queue towards the lane.
- The lane tests the epoch and the window, stores bytes in two slots with
  row-valid bits under the policy, and drains runs that are fixed when they
  start.

A message that a component does not expect in its state is an error.
The checks are:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A slot holds at most one row, and only a row inside the window.
   * - Data
     - Every drained byte is held and equals the byte the policy keeps,
       taken from a reference store indexed by sequence number.
   * - Order
     - A beat of an old flow is never stored. A beat sent after the last
       ``OPEN`` response is never dropped as stale. A re-open never cuts a
       drained run.
   * - Deadlock
     - Rumur's deadlock search (no state in which no rule makes progress).

The full search did not finish in 5 minutes (more than 75 million states
with the egress queue removed, 133 million with it). We cut it in three ways:

- Egress is not a queue, so the checker sees drained beats in the order the
  drain sends them.
- Beats and new heads are chosen relative to the current head, and one beat
  at most waits at each of the two queues.
- The search is bounded at a depth of 24 rules. That covers one complete
  re-open with about 15 beat and drain steps around it, or two re-opens with
  a few beats, but not longer histories.

A re-open also waits until no beat of an older flow is in flight. This
stands for the 16 epochs of the engine, and the specification already
excludes the case it leaves out (16 re-opens while a beat waits).

Pipeline model
--------------

``lane_pipeline.m`` has one context, a window of 2 rows of 2 bytes, 8
sequence numbers and both policies. Slot and payload bank are both beat bit
0. Each rule is one clock cycle. The beat chosen in a cycle (head row or next
row, any mask, one of two values) is the beat in L1 in that cycle:

.. list-table::
   :header-rows: 1

   * - Stage
     - Modelled work
   * - L1
     - Bitmap read of the slot, before any write of the cycle.
   * - L2
     - Row-valid gating, bypass of the bitmap write of the previous cycle
       and of the beat now in L3, OR merge and overlap.
   * - L3
     - Second window test, bitmap write, full-beat payload write, or the
       payload read of a read-modify-write unless the write buffer holds
       the row. L3 stalls when the L4 write takes its bank. It goes ahead
       of the drain on a bank, except in the cycle after the drain waited
       for that bank, when it stalls instead.
   * - L4
     - Payload write of the merged row, which also loads the write buffer.
   * - L5
     - Drain of the head row up to its first missing visible byte, one
       beat a cycle, from the bank or from the write buffer. The row is
       retired when the head leaves it.

The tables are the bitmap, the row-valid bits, the drain's view of each row
(summary bit and head-row mask), the payload banks, the write buffer and the
bypass entry. The model has the same ownership and data checks as the
message model, plus an error when L3 stalls, or the drain waits for its
bank, for more than 2 cycles in a row. The search is complete.

Results
-------

The figures come from ``make model`` with 4 threads on a shared machine
with a load of about 18. The whole target took 3 minutes 50 seconds,
including the runs with each rule switched off and the 38 pytest tests.

.. list-table::
   :header-rows: 1

   * - Model
     - Search
     - States
     - Rules fired
     - Time
     - Result
   * - ``lane_window.m``
     - depth 24
     - 21,531,175
     - 58,066,619
     - 110 s
     - no error
   * - ``lane_pipeline.m``
     - complete
     - 4,101,576
     - 53,320,488
     - 203 s
     - no error

The ``lane_pipeline.m`` row comes from ``make model-murphi-lane_pipeline
MODEL_THREADS=3`` alone at commit 0aa0c81, after the drain's wait entered
the model. At commit 5570327 the same run found 2,387,280 states in 102 s.
On 3 threads the search now takes about two thirds of the 300 s limit of
``make model``.

Note that the bounded search does not give the same count every time. An
earlier run of the same model found 24,102,045 states in 97 s, because the
threads reach the states near the bound in a different order.

Each model has switches for the rules it relies on. ``make model`` builds
every model once with each switch off and fails unless the verifier reports
an error. Switching off ``ROW_AFTER_WRITE`` reproduces design review
finding O1, and switching off ``SECOND_TEST`` reproduces finding O5.

Counterexamples
---------------

Every scenario below is the shortest trace the model found with one rule
switched off. Cycle 1 is the cycle in which the first beat is in L1. Each is
given at full size so that the testbench can repeat it.

Pipeline, ``ROW_AFTER_WRITE`` off (finding O1)
  Keep-first, head at the start of row ``b``, and the slot of ``b`` last
  used by row ``b - 64`` with other data. In cycle 1 a partial beat that
  holds the head byte of row ``b`` and no other byte enters L1. In cycle 3
  it writes the bitmap at L3, and the row becomes visible to the drain at
  once. In cycle 4 its payload write is in L4 and the drain reads the same
  bank in the same cycle, so the drain sends the byte from row ``b - 64``.
  With the rule on, the drain waits for cycle 5. In the model the previous
  content of the slot is unwritten, which the data check reports.

Pipeline, ``SECOND_TEST`` off (finding O5)
  Overwrite, head at the start of row ``b``. A full beat of row ``b`` is in
  L1 in cycle 1, and a partial duplicate of its head byte follows in cycle
  2 and passes the window test at L1. The full beat is written at L3 in
  cycle 3. In cycle 4 the drain sends row ``b`` and retires it, and in the
  same cycle the duplicate at L3 writes the retired slot. The slot then
  claims row ``b`` while the head is past it, and at full size the slot
  stands for row ``b + 64`` with a byte that was never sent for it.

Pipeline, ``NEXT_HEAD`` off
  The same beats as for ``SECOND_TEST``. The second test is on but compares
  the beat against the head as it was at the start of cycle 4, before the
  drain retired row ``b`` in that cycle, so the duplicate writes the
  retired slot.

Pipeline, ``FORWARD_WAITS`` off
  Keep-first, head at the start of row ``b``. A partial beat with byte 0 of
  row ``b`` is in L1 in cycle 1, a partial beat with byte 1 in cycle 3 and
  the same beat again in cycle 4. In cycle 7 the drain sends byte 1 from
  the write buffer and retires row ``b`` while the L4 write of the third
  beat to row ``b`` is still pending, and that write then lands in a
  retired slot.

Pipeline, ``DRAIN_AFTER_WAIT`` off
  Keep-first, head at the start of row ``b``. Beats of row ``b`` are in L1
  in cycle 1 (byte 0), cycle 2 (both bytes) and cycles 3, 5 and 6 (byte 1).
  The drain sends byte 0 in cycle 5 and could send byte 1 from cycle 7 on,
  but the last three beats pass L4 in cycles 7, 8 and 9, each merged from
  the write buffer, and the drain waits for each of those writes. With the
  rule on, the beat in L3 in cycle 8 holds and the drain sends byte 1 in
  cycle 9.

Message model, ``EPOCH_IN_ORDER`` off
  A beat of context ``c`` is accepted on ingress and is still ahead of the
  aligner's epoch tag when ``OPEN[c]`` is written. The aligner raises the
  epoch first and tags the old beat with the new epoch, the lane takes the
  open, and the old beat is stored in the new flow. For the testbench:
  ingress beats back to back with a ring write to ``OPEN`` of the same
  context arriving right behind them, and then a check that none of those
  bytes leave on egress.

Message model, ``ACK_AFTER_BOTH`` off
  ``OPEN[c]`` is answered as soon as the lane has taken it. The classifier
  sends a beat of the new flow, the aligner has not yet raised the epoch
  and tags it with the old one, and the lane drops it as stale. A bench run
  of a re-open followed at once by new-flow beats catches this through
  ``STALE_BEATS`` and missing egress bytes.

Message model, ``EPOCH_CHECK`` off
  A beat accepted before ``OPEN[c]`` reaches the lane after the open and is
  stored in the new flow. This is the re-open case of finding O5.

Message model, ``OPEN_AFTER_RUN`` off
  A beat fills the head byte, the lane starts a drained run, and
  ``OPEN[c]`` takes effect before the run has sent its last beat, so the
  run never sends its ``egr_eor`` beat.

Decisions
---------

These are not stated in the Interface specification. The models and the
reference model assume them, and the specification should record them.

- The aligner raises a context's epoch only after every beat accepted
  before the ``OPEN`` or ``CLOSE`` write has been tagged. In practice this
  holds while the ring access takes longer than a beat needs to reach the
  tag point, but the RTL should not rely on it.
- An ``OPEN`` or ``CLOSE`` of a context with a drained run in progress
  takes effect in the lane after the run's last beat has been sent, so
  every run keeps its length and its ``egr_eor`` beat.
- The second window test at L3 uses the head as the drain leaves it at the
  end of the same cycle, or the drain does not retire a row that L3 writes
  in that cycle.
- The drain does not take the head row from the write buffer while L4 holds
  a write to that row. The write buffer that L3 forwards from includes the
  row being written by L4 in the same cycle.
- The epoch of a beat is the epoch of its context when its run started, so
  a run that continues across a re-open is dropped as stale.
- ``FILL_THRESHOLD`` clamps the whole 32-bit value, so a write of 0x100
  stores 120.
- ``BEATS[l]`` counts rows of the window in which every byte is held or
  behind the head. It reads 0 for a closed context, because ``CLOSE``
  discards the held bytes.

What the models leave out
-------------------------

- Spill beats, ``spl_eor`` and the counters are not in the Murphi models.
  Beats beyond the window only test that they leave no state.
- ``CLOSE``, policy changes while a context is open, more than one context
  and the lane's round-robin are not in the Murphi models.
- The message model has no egress queue and no ring flits, and its search
  stops at a depth of 24 rules.
- The pipeline model drains one beat a cycle from the head row and leaves
  run lengths to the message model. It does not model L0, L6, L7, the
  credit buffer, the output requests or the keep-first mismatch counter.
- The reference model has no timing, no FIFO occupancy and no ring.
