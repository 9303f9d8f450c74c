Verification
============

The top-level testbench ``tre_tb`` (``tb/tre_tb.sv`` with the package
``tb/tre_tb_pkg.sv``) drives ``tre_top`` at its ports only. It was written
from the Interface specification alone, without reading the RTL, so that a
misreading of the specification by the RTL does not carry over into the
checks. The runs ``test=reopen_drain`` and ``test=reopen_queued`` came
later, for two cases of a plan review, and were written with the RTL at
hand. They too use the ports only. ``make sim`` builds the bench with
Verilator and runs every run below.

Testbench
---------

The bench drives ``core_clk`` at the period given by ``+period_ns`` and
``ring_clk`` at 5 ns, with the two clocks out of phase. Both resets are
asserted and released asynchronously. ``scan_en``, ``test_mode`` and
``scan_in`` are held at 0. A run is selected with ``+test=NAME``.

It contains these parts:

- An ingress driver that plays a queue of beats and idle gaps. Valid never
  waits for ready, and the payload is held until the transfer.
- A ring agent that is the rest of the ring. It sends requests with
  ``hops`` 0, takes the responses off ``ring_out``, retries on ``BUSY`` and
  checks that flits for other nodes are passed on two ``ring_clk`` cycles
  later.
- A reference model, fed with every ingress transfer. It applies the run
  rules and the malformed-beat rules, cuts each run into aligned beats and
  tests each one against the context window.
- Monitors on egress and spill that check every transfer against the model
  and stop the run at the first error with ``BENCH FAIL`` and the cycle.

Every access to the registers goes through the ring, so the register
decoding and the clock crossing are exercised by every run.

Checks
------

For every open context the model keeps the bytes that were accepted and
not yet delivered, so each egress beat is checked for its context,
sequence number, count and every valid byte. The beat must start exactly
at the delivered head, so a lost, repeated or reordered byte fails at once.
The drain rules are checked on the same beats:

- ``egr_count`` is 1 to 32 and the bytes do not pass lane 31.
- A beat without ``egr_eor`` ends at a beat boundary.
- A drained run has at most 64 beats.
- No beat of another context of the same lane leaves inside a drained run.
- Where the bench knows which rows were complete when a run started, the
  run must have exactly that many beats, with ``egr_eor`` on the last.
  These are runs that start when the head row arrives behind rows that
  were stored well before it.
- A run within one aligned beat, sent to an idle engine after the bytes
  before it have left, must leave as one egress beat.

A spill beat must be the oldest expected spill beat of its lane, whole,
with its own data and ``spl_eor``. After each step the bench waits for the
outputs to go idle and then fails if a context still holds bytes at its
head or an expected spill beat never left.

The window test of a beat happens inside the engine at a time the bench
cannot see. The bench therefore tests each aligned beat against two bounds
of the head: the head delivered so far, and the first byte that is not yet
held. Traffic is generated so that both bounds give the same class (stored,
behind or spill). Where they differ only for bytes between the two bounds,
which happens for retransmitted bytes the drain may have delivered in the
meantime, the counters ``BEHIND_BYTES`` and ``MISMATCH_BEATS`` are checked
against a range instead of a value, and an overwritten byte may leave with
either value. In the one step that holds egress low during a long run, a
beat that is beyond the window of the delivered head but inside that of
the held bytes may be stored or spilled. No such beat may leave on both
ports, and the beats delivered and spilled must add up to the 200 beats of
the run. ``STALE_BEATS`` is also a range when a context is re-opened
while its beats are in flight. Every other register is checked for its
exact value.

These port rules are checked in every cycle of every run:

- From the moment ``core_rst_n`` falls, ``ing_ready``, ``egr_valid`` and
  ``spl_valid`` are low, and no transfer takes place.
- ``ing_ready`` rises by the ninth ``core_clk`` edge after ``core_rst_n``
  rises, which allows for the release of ``core_rst_n`` between two edges.
- From the moment ``ring_rst_n`` falls, ``ring_out_valid`` is low.
- An egress or spill beat is held while ``egr_ready`` or ``spl_ready`` is
  low.
- ``ing_ready`` is low for at most three cycles in a row while
  ``ing_fill_warn`` is low. One cycle is allowed by the specification after
  a run whose tail crosses a beat boundary, and the margin covers two such
  runs in a row. During a ring reset, where the traffic is aligned, it must
  not be low at all while ``ing_fill_warn`` is low.
- Every ring response answers a request that is still waiting, echoes its
  ``write``, ``tag`` and ``address``, and has ``hops`` 0.

Runs
----

The last column names the findings of the Design review that each run
covers.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Review finding
   * - ``test=workload``
     - Full, aligned, in-order beats over all 32 contexts in runs of 1 to
       6 beats, with egress and spill ready. Prints the throughput over
       3,000 cycles of steady state and fails unless one beat is accepted
       and one delivered in every cycle.
     - O3
   * - ``test=one_context``
     - One run of 200 full beats into an idle context, first with
       ``egr_ready`` low for 300 cycles in its middle (each beat leaves on
       egress or spill), then with egress ready (every byte leaves on
       egress). ``ing_ready`` must never be low for 200 cycles in a row.
       One context at full rate, then all eight contexts of one lane, each
       held to one beat in every cycle over 2,000 cycles. Then random
       egress backpressure.
     - O3, B3
   * - ``test=gaps``
     - Gaps filled by partial beats in random, ascending and descending
       order after every payload slot was used once. Partial beats into a
       lane while it drains a 64-beat run (its length exact), followed by
       beats of another lane. A random mix of gap fills, retransmissions,
       behind and spill beats under random backpressure on both outputs.
     - O1, B2
   * - ``test=overlap``
     - A beat stored behind a gap and sent again with other bytes raises
       ``MISMATCH_BEATS`` by exactly one under keep-first, and by none when
       resent with equal bytes or under overwrite. Keep-first and overwrite
       on stored bytes behind a gap, with whole, partial and single-byte
       differences, two overwrites in a row and identical retransmissions.
       ``MISMATCH_BEATS`` is exact.
     - none
   * - ``test=window``
     - Heads at 0, inside a beat, at 0x7FFF_FFE0, 0x8000_0010, 0xFFFF_F80A,
       0xFFFF_FF00 and 0xFFFF_FFF7. Beats just behind the head, at
       distances 2^26 and 2^26 - 1, at the last window beat, across the
       window end and far beyond. The window is then filled and drained
       to its end across the wrap. Heads in the upper half of the sequence
       space, at the last beat of a 2 KB block, with beats at sequence
       numbers 0 to 2047, which lie beyond their window and must spill.
     - L5
   * - ``test=malformed``
     - Each malformed case, alone and combined, with ``MALFORMED`` exact
       (14). One case is a beat with a bad count between a beat of a run
       and a beat with a sequence gap. Then 700 single-byte runs of one
       context, of which at least 133 must be accepted in 400 cycles of
       steady state, 320 single-byte runs over two contexts and 60 runs
       of 31 bytes.
     - B3
   * - ``test=stalls``
     - ``spl_ready`` low for over 1,300 cycles while four contexts stream
       on egress, which must carry 900 beats in 1,000 cycles.
       ``egr_ready`` low for 1,000 cycles while 200 beats spill. Then the
       ingress buffer backed up behind held spill beats, with
       ``FILL_LEVEL``, ``FILL_THRESHOLD`` and ``ing_fill_warn`` checked
       against each other. Contexts of every lane are re-opened while
       their beats wait in the buffer (``STALE_BEATS`` exact in each
       lane). Last, 32 runs held in the buffer behind held spill beats,
       31 of them one-beat runs with idle cycles between them, with
       ``FILL_LEVEL`` exact.
     - O4, L2, O5
   * - ``test=latency``
     - Single full beats on an idle engine, with and without ``ing_eor``,
       on all 32 contexts. 1460-byte segments with a pause after each,
       whose tails must leave within 64 cycles. 48 back-to-back segments.
       Partial head rows on all 32 contexts (31, 1, 5, 25 and 2 bytes),
       each of which must leave as one beat. Half rows ahead of the head
       on all 32 contexts: the first half of the third row, then the two
       rows before it, then the first halves of the rest of the window,
       and last the second halves. A context opened at a head inside a
       beat.
     - O2
   * - ``test=duplicate``
     - Eight times a 64-beat drain, with retransmissions of the first 12
       rows sent while the drain retires them, at offsets of 0 to 7
       cycles, the last three with changed data. Then half rows of the
       next window in the retired slots, which must not leave until they
       are complete. Runs of exactly 9, 12 and 64 beats in every lane,
       one of them from a head inside a row.
     - O5, L1
   * - ``test=reopen``
     - Twelve re-opens in mid-traffic, each with its head placed so that
       the old flow's beats in flight fall inside the new window with
       other data. A close with beats sent to the closed context, a
       re-open, and 17 opens of one context to wrap its epoch. Then 16
       opens of one context in every lane, each followed by a beat that
       must leave.
     - O5, L1
   * - ``test=reopen_drain``
     - An ``OPEN`` of a context while egress holds back a ten-beat drained
       run of it, behind two beats of another lane. No response may come
       while egress is held, the old run must leave as ten beats with
       ``egr_eor`` on the last, and the new flow over the same sequence
       numbers must drain as a run of exactly twelve beats, up to the old
       flow's rows held behind a gap, and then the rest.
     - R4
   * - ``test=reopen_queued``
     - Egress and spill held, and the ingress buffer filled behind beats
       beyond the window of a context of lane 1. Six one-beat runs of a
       context of lane 2 are then accepted while spill lets a beat through
       now and then, so the last of them wait at the buffer's entrance.
       The context is opened again at the same head, beats of two other
       contexts follow the write, and the new flow's beats must leave with
       their own bytes. No old beat may leave, and ``STALE_BEATS`` of
       lane 2 must rise by exactly 6.
     - R6
   * - ``test=resets``
     - Core reset in mid-traffic with five ring accesses during it, and a
       beat offered when ``ing_ready`` first rises. Two ``CORE_RESET``
       responses wait behind passed flits for a free slot. Core reset
       asserted at ten points of an ``OPEN`` and released at eight points
       after one arrived. Ring reset in mid-traffic, a flit ignored during
       it, a flit at the fourth ``ring_clk`` edge after it, 16 more ring
       resets at points of a ``FILL_THRESHOLD`` write and 10 at points of
       a ``CTRL`` write, which the core can finish after the ring node
       forgot it. Both resets together. Core reset of the minimum width
       (33 cycles) once the first beat of four 64-beat drained runs, one
       in each lane, has left egress. No beat may leave after it. Last,
       core reset asserted in each of the 24 cycles from the one in which
       the first beat of a four-beat run is accepted. The run starts 5
       bytes into an aligned beat, so its last beat ends across an aligned
       beat boundary and one of these resets comes while the aligner holds
       its tail. After each reset ``FILL_LEVEL`` must read 0, and the next
       run of the same context must leave with its own bytes, with no
       other beat on egress or spill.
     - L4
   * - ``test=registers``
     - Reset values of every register, ``NO_REGISTER`` for writes to every
       read-only register, reads of every write-only one and 41 unmapped
       addresses, the ``FILL_THRESHOLD`` limits, ``CTRL``, ``OPEN``,
       ``HEAD``, ``EPOCH`` and ``CLOSE`` for all 32 contexts, every counter
       after traffic, ``BEATS`` in every lane with every other row of the
       window held (32) and with all rows but the head row (63),
       ``BUSY`` on a burst of three requests, and flits passed on for
       other nodes.
     - none
   * - ``test=spill_stall``
     - Egress held while a run of 16 full rows and 13 bytes is stored,
       then 20 beats beyond the window stop at a held spill port. Once
       ``egr_ready`` rises with ``spl_ready`` still low, the 13-byte head
       beat must leave within 200 cycles. Also with 12 rows, with the spill
       beats from another context of the same lane, and with 20 rows and
       egress ready in 10% of the cycles (limit 1,500 cycles).
     - none
   * - ``test=apply_rate``
     - One context streams full aligned beats in runs of 1 to 16 while
       ``OPEN`` and ``CLOSE`` writes follow one another to idle contexts of
       the same lane, then 28 contexts stream while the other four are
       opened and closed among register reads. Every 200-cycle window must
       carry 200 beats in and 200 out.
     - none
   * - ``test=run_end_eor``
     - Runs of two beats beyond the window, starting on a row boundary or
       12 bytes into a row, ended by a sequence gap, by a context of
       another lane or by one of the same lane, with the ingress buffer
       holding 40 beats or empty. ``spl_eor`` must be low on every beat of
       such a run, the flushed partial beat included.
     - none
   * - ``test=fill_full``
     - Spill held, beats beyond the window sent one at a time in runs of 8
       that cross no row, with ``FILL_LEVEL`` read after each. It must
       never exceed 128, and must read exactly 128 once ``ing_ready`` stays
       low.
     - none
   * - ``test=reset_answer``
     - A write to 0x2400, a read of 0x0004 and a write to ``ID`` cut by
       core reset 10 to 30 ns after the ring node took them, in 0.5 ns
       steps (123 accesses). Each must be answered with ``NO_REGISTER`` or
       ``CORE_RESET``, never with success.
     - none
   * - ``make unit-lane`` (lane bench)
     - A beat that completes the head row, followed 0 to 4 cycles later by
       its copy, whole and partial, under both policies, then in-order rows
       up to 65 rows further on, so that the retired slot is reused. Checks
       in every cycle that the drain never takes a row that L3 or L4 is
       writing, and that no row behind the head is made complete. A
       ten-beat run whose context is opened again after 0 to 5 grants,
       against the run-end bound of the Interface specification, with no
       beat of another context taken in while the write waits.
       Single-byte read-modify-writes of two contexts in bank 0 while a
       third context's run waits for that bank, against the two-cycle
       bound.
     - O1, O5, L1, R4, R5

Rules the specification leaves open
-----------------------------------

The bench needs a few numbers that the specification does not state. We
chose them as follows, and each one is a check that can fail.

- A beat of another lane that follows six partial beats into a lane that
  is draining a 64-beat run must leave within 40 cycles. This is the 20
  cycle latency, 2 cycles for each partial beat, and 8 cycles for the
  egress arbiter and credit return.
- With ``spl_ready`` low, egress must still carry 90% of one beat per
  cycle.
- The tail of a 1460-byte segment must leave within 64 cycles after its
  last ingress beat.
- An access that arrives as core reset ends may be answered with
  ``CORE_RESET`` or carried out, but the answer and the effect must agree.
- A flit passed on appears at the second ``ring_clk`` edge after the one
  at which it was sampled, and a ``BUSY`` response takes the same slot.
- The extra cycles that the specification gives for a partial beat and
  for a payload bank busy with the drain add up, so a single-byte run may
  take three cycles in its lane.
- An aligned beat is stored in the lane as a whole. A run that fits in one
  aligned beat is therefore complete when the drain first sees its head
  byte, and leaves as one beat.
- The ingress buffer holds 32 runs, the count of run descriptors given
  for ``ing_fill_warn``. With both outputs held, a 32nd run is therefore
  taken into the buffer, and each beat taken in is counted in
  ``FILL_LEVEL`` within 20 cycles.
- A run of 32 bytes sent to an idle engine right after an ``OPEN`` must
  have left within 200 cycles, from any head.
- In the lane bench, a lane may still take a beat in each of the two
  cycles after an ``OPEN`` request, while it decodes the request. When
  the ``OPEN`` finds its context's drained run in progress,
  ``in_credit`` must stay low from the third cycle until the run's last
  offer. An ``OPEN`` or ``CLOSE`` of an idle context must return a credit
  in every cycle from the first after the request to the second after
  ``csr_ack`` while another context streams.

Running
-------

``make sim`` builds the bench under ``build/sim/`` and runs each run with
``+period_ns=0.941`` appended, as the sign-off command does. The sign-off
command takes at most 12 runs, so its list in ``design.json`` chains the
five runs added at 6acfcd0 behind related ones (for example
``+test=stalls+spill_stall+fill_full``). Each test of a chain starts with a
reset of the design and the model. A run passes
when its last line, after Verilator's own report, is ``BENCH PASS``. Each
run also has a watchdog of 2 ms of simulated time.

The bench does not build with Icarus Verilog 13, which does not support
queues of structures or associative arrays. The scoreboard needs both.

Results
-------

``make sim`` on the current RTL passes every run. The wall times are for
the runs alone, after a build of about two minutes, and were taken with
the bench of e20c38b on a shared machine while other flows ran. The first
twelve add up to 15.7 s there. The bench before the steps of the later
mutant draw took 15.0 s for the same twelve on that machine shortly
before, so the new steps add less than a second.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time (s)
   * - ``test=workload``
     - passes
     - 1.12
   * - ``test=one_context``
     - passes
     - 1.09
   * - ``test=gaps``
     - passes
     - 2.37
   * - ``test=overlap``
     - passes
     - 0.41
   * - ``test=window``
     - passes
     - 1.13
   * - ``test=malformed``
     - passes
     - 0.39
   * - ``test=stalls``
     - passes
     - 0.85
   * - ``test=latency``
     - passes
     - 1.89
   * - ``test=duplicate``
     - passes
     - 0.62
   * - ``test=reopen``
     - passes
     - 1.01
   * - ``test=reopen_drain``
     - passes
     - 0.13
   * - ``test=reopen_queued``
     - passes
     - 0.22
   * - ``test=resets``
     - passes
     - 1.81
   * - ``test=registers``
     - passes
     - 3.00

Figures from the same runs:

- The workload prints ``FIGURE throughput_gbps 272.05``, with 3,000
  beats in and 3,000 out in 3,000 cycles. One context and one lane also
  reach one beat in every cycle.
- A full in-order beat on an idle engine leaves egress 20 cycles after its
  ingress transfer, on all 32 contexts and for the aligned 1460-byte
  segments (limit 20). It left after 18 cycles before the top registered
  the lanes' offers and its outbound buses.
- A beat of lane 2 behind six partial beats into a draining lane 1 left
  after 23 cycles (limit 40) in ``test=gaps`` at commit 0aa0c81, and after
  24 at 5570327.
- With ``spl_ready`` low, egress carried 1,000 beats in 1,000 cycles.
- With 100 spill beats held, the ingress buffer held 79 beats.
- In ``test=malformed`` at commit 0aa0c81, 252 single-byte runs of one
  context were accepted in 400 cycles (limit 133), against 400 at 5570327.
  The drain now takes the head row between these runs, and a beat at L3
  gives it the bank for a cycle whenever it has waited.
- ``ing_ready`` rose 4 cycles after ``core_rst_n``.
- ``test=reopen_queued`` read ``FILL_LEVEL`` 127 when it issued the
  ``OPEN`` (5570327).

The five runs added at 6acfcd0 took 0.19 s (``test=spill_stall``), 0.56 s
(``test=apply_rate``), 0.15 s (``test=run_end_eor``), 0.34 s
(``test=fill_full``) and 0.63 s (``test=reset_answer``) in ``make sim`` on
the RTL of e160770, with layout runs on the same machine, and all 19 runs
passed there. Each of the five failed on the RTL before the repairs of
d7ed865, 62ef84d and e160770:

- ``test=spill_stall``: the head was delivered up to the 16th row and
  never reached the 13-byte beat within 200 cycles.
- ``test=apply_rate``: 188 egress beats in a window of 200 cycles after
  two writes to idle contexts.
- ``test=run_end_eor``: 9 of its 12 cases left with ``spl_eor`` on the
  run's last aligned beat. The three that passed end on a row with an
  empty buffer.
- ``test=fill_full``: ``ing_ready`` fell with ``FILL_LEVEL`` at 127.
- ``test=reset_answer``: 60 of 123 accesses, cut 14.5 to 24.0 ns after
  the take, were answered with success.

The last step of ``test=resets``, a core reset in each of 24 cycles after
the first beat of a run that ends across an aligned beat boundary, was
added on the RTL of 45534a6. With it the run took 1.08 s in ``make sim``,
against 0.90 s for the bench without it, on an idle machine. All 19 runs
of ``make sim`` and the 22 of ``make sim-revb`` passed with it.

One check of the lane is not shown to matter by any bench. The head-row
probe's reply is used only while its context is still stale, so that a
reply that arrives after an ``OPEN`` cannot reach the new state. A copy of
the lane without that condition passed the lane bench and the 19 runs of
the top-level bench.

The lane bench (``make unit-lane``) passes at 92077b9 and at e160770. The bank wait
behind read-modify-writes (R5 in the Design review) prints ``FIGURE
lane_bank_wait_cycles 1`` against a limit of 2, where it printed 231 at
34cce4b, before the lane change of 0aa0c81. The re-open case prints
``FIGURE lane_reopen_run_end_cycles 11``, with six beats not yet offered
(limit 13), and ``FIGURE lane_reopen_beats_taken 0``. Each mutant of
``make -C tb/unit/lane mutant retire-mutants reopen-mutants`` fires its
check at 92077b9. The ``reopen-hold`` mutant, a lane that keeps taking
beats while an ``OPEN`` waits, now ends the run at 13 cycles, exactly on
the bound. It is caught because it returns 11 or 12 credits while the
write waits, in each of the 12 cases with beats of context 3 queued. At
e160770 the bench counts the credits while the write waits for the run,
the figures are the same, and the mutant returns up to 11 in that time.
The same bench fails the lane of 62ef84d on its new case, with an
``OPEN`` and a ``CLOSE`` of an idle context that stop the beats of another
context.

Coverage
~~~~~~~~

The sign-off coverage check over the 12 runs gives 99.5% of lines (1171
of 1177) and 99.2% of branches (524 of 528). No input can reach what is
missed within the rules of the bench:

- ``tre_top_regs`` state ``CHECK`` with a request present. The ring node
  raises its request only while it sees the core out of reset, and drops
  it within three ``ring_clk`` cycles of a core reset. A reset of the
  minimum width therefore ends long after the request has fallen.
- The ``default`` item of the same state machine, which no state code
  reaches.
- The ``test_mode`` arms of ``tre_top_reset`` and ``tre_reset_sync``,
  because the bench holds ``test_mode`` at 0.

Mutation check
~~~~~~~~~~~~~~

The sign-off mutant check passes its bars, with 28 of 30 mutants caught
in the draw over all modules (26 needed) and 17 of 20 in control logic
(14 needed), in the sign-off run of the checks lock, design, bench,
coverage and mutants on the top's RTL with the beat counters counted by
enable (fn-regs). Each mutant that survived an earlier draw now fails a run,
except those below. The checks that catch them are the exact run lengths
(a drain that ended every run after two beats), the partial head rows on
every context (a bit of the head-row mask lost in the drain's pick),
``BEATS`` with every other row held (a bit of its population count),
stale beats in every lane (the epoch compare of lane 0), and
``CORE_RESET`` responses held behind passed flits (a ring node that took
the core's response code in every cycle).

Later draws were made on the lane's RTL of 0aa0c81, in lane 0 of the top
bench, on the top at 6920594 and on the aligner at dd229c2. The lane
changed after its draw at e160770, the top at 552dad0 and 62ef84d and the
aligner at d7ed865, and these draws were not made again. The five mutants
that survived the top's draw are all in the second table below. Eight
survivors of the lane's and the aligner's draws change what the ports
show, and each now fails a run. So does the last row of the first table,
a one-line fault of the aligner that passed every CI step at 45534a6. We
put each mutation by hand into a copy of the RTL under the build folder
and ran the run named below on it. Every one of these runs passes on the
unchanged RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Run that fails
   * - ``tre_lane``, ``stale[5]`` left out of the probe pick (lane 0)
     - Context 5 stays stale, because its head row is never read again,
       and ctx 20 keeps bytes at its head.
     - ``test=latency``
   * - ``tre_lane_context``, ``clear_bits[35]`` inverted in
       ``row_valid_next`` (lane 0, context 5)
     - Row 35 loses its row-valid bit at the next update of its context,
       so the first half held there is lost to the drain. Ctx 20 keeps
       bytes at its head.
     - ``test=latency``
   * - ``tre_lane_context``, ``after_slot[2]`` inverted in
       ``after_written`` (lane 0, context 3)
     - The row two ahead of the head is looked up four rows off, so a
       partial row there is taken for an empty one. Ctx 12 keeps bytes at
       its head.
     - ``test=latency``
   * - ``tre_lane_drain``, the reset of the run state lost (lane 0)
     - A drained run goes on through core reset, and its last beats leave
       for a context that the reset closed.
     - ``test=resets``
   * - ``tre_lane_pipe``, ``&upper_head`` stuck at 1 in ``upper_next``
       (lane 0)
     - A beat below sequence number 2048 passes the window test as one in
       the 2 KB block after the head's, so a beat beyond the window is
       stored instead of spilled.
     - ``test=window``
   * - ``tre_lane_context``, ``epoch_q[2]`` stuck at 0 (lane 0, context 0)
     - Once the epoch of ctx 0 reaches 4, its beats carry an epoch that
       the lane does not hold, and they are dropped as stale.
     - ``test=reopen``
   * - ``tre_aligner_store``, ``run_push`` stuck at 1 in ``runs_ahead``
     - A run that arrives after idle cycles is not taken while 31 runs are
       held, so the buffer holds one run less than its 32.
     - ``test=stalls``
   * - ``tre_aligner_packer``, ``take`` stuck at 1 for ``last_end``
     - A run ended by a sequence gap right after a dropped beat is closed
       at the dropped beat's end, and wrong bytes leave on egress.
     - ``test=malformed``
   * - ``tre_aligner_packer``, the reset of ``tail_pending`` lost
     - A core reset that reaches the aligner in the cycle in which it holds
       the tail of a run that ends across an aligned beat boundary leaves
       the flag set. The tail is then written to the emptied beat buffer
       after the reset, and that beat reaches a lane ahead of the next
       run. On the RTL of 45534a6 with this fault, ``test=resets`` fails
       at its fourth reset of the last step (cycle 34261) with a spill
       beat of context 9 that the bench did not send. The four-state reset
       simulation (``make reset-sim``) passes with the fault: the flag
       starts unknown and stays so, but with idle inputs it reaches only
       the aligner's internal write enables, none of the control signals
       that it checks, and the simulator's ``if`` takes an unknown write
       enable as false, so the buffer pointers stay known.
     - ``test=resets``

These mutants change nothing that the specification constrains at the
ports, so no test from the specification can catch them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
   * - ``tre_lane_pipe``, ``!l2_probe`` stuck at 0 in ``l3_old_any``
       (lane 3)
     - A head-row probe also marks its payload bank busy for one cycle,
       so a drain beat on that bank can leave a cycle later. The bytes,
       their order and every count are unchanged.
   * - ``tre_lane_pipe``, ``probe_busy`` never set (lane 2)
     - A second probe of the same head row enters the pipeline and costs
       one cycle of the lane's input. It only ORs bytes that are already
       in the head-row mask.
   * - ``tre_lane_pipe``, ``l3_forward`` stuck at 0 (lane 1)
     - A read-modify-write right behind one on the same row waits a cycle
       for the bank instead of taking the bytes from the write buffer.
       Single-byte runs of one context then take two cycles each in the
       lane (203 accepted in 400 cycles instead of 400), which is still
       within the one extra cycle that the specification gives a partial
       beat.
   * - ``tre_lane_pipe``, the shift of the write buffer's second tag
       forced in the drain's lookup (lane 0)
     - The drain misses a hit on the older buffer entry and reads the
       bank, which holds the same bytes. The egress trace of every run is
       unchanged, cycle by cycle.
   * - ``tre_lane_context``, ``next_full_q`` lost where a later write to
       the row after the head is seen (lane 0, context 28)
     - The flag could only fall if a write to a complete row were not
       complete itself, and the merged mask of every write includes the
       bytes already held. The egress trace of every run is unchanged.
   * - ``tre_lane_bitmap``, the parity term of the write enable of
       register file 0 forced (lane 2)
     - The extra write has an all-zero bit mask, because the half-row
       selects pick only register file 1, so no bit changes.

For the earlier draw we compared the egress traces with and without each
mutant. For the last three they were the same in all 12 runs. For the
first two we compared seven runs, and only ``test=gaps`` differed, in the
cycles and the interleaving of the beats alone.

For the top's later draw we compared again, with the bench of e20c38b,
every egress and spill transfer (cycle, context, sequence number, count,
``eor`` and valid bytes) of the 12 sign-off runs, with and without each
of its five mutants:

- The write buffer's tag, ``next_full_q`` and the register file parity
  term give the same transfers, cycle by cycle, in all 12 runs.
- With ``!l2_probe`` stuck at 0, ten runs are the same cycle by cycle.
  In ``test=latency`` every context delivers the same bytes in the same
  order, but from cycle 14223 on some drained runs end at other beats,
  and the beats of different contexts leave in other cycles. A run that
  starts a cycle later can take in one more complete row. In
  ``test=gaps`` the transfers differ from cycle 8194, inside the random
  step, whose traffic follows what egress has delivered.
- With ``probe_busy`` never set, ten runs are the same cycle by cycle.
  In ``test=latency`` the beats are cut differently from cycle 14194 on,
  and every context delivers the same bytes up to the last step, whose
  random head then differs between the two runs. In ``test=gaps`` the
  transfers differ from cycle 2600, and the bytes delivered differ as
  well. The bench checks every byte against what it sent, so the two
  runs no longer sent the same traffic.

Every one of these runs passes.

Revision B
----------

The revision B bench is the top-level testbench with
``eco/bench_status.patch`` and ``eco/bench_revb.patch`` applied. The
additions were written from the Interface specification, section Revision
B, without reading the RTL patches. ``make sim-revb`` applies every patch
in ``eco/`` to a copy under the build folder, the revision B bench last,
and runs the 12 runs above followed by three of its own.

Two egress checks are added:

- In every run, after an egress beat without ``egr_eor``, the next egress
  beat must be of the same context and start where it ended, so the beats
  of a drained run leave back to back.
- In the directed steps of the three runs below, after the last beat of a
  held run (two beats or more), the next egress beat may not skip a lane
  that was waiting, counted round-robin from the lane after the held one.

The bench cannot see a lane's offers, so we count a lane as waiting when
one of its contexts has held the byte at its head for 64 cycles since its
ingress transfer, and the lane has sent no egress beat for 24 cycles. This
is safe only while ingress carries whole beats. Behind partial beats a
beat can reach its lane more than 64 cycles after its transfer, so the
rotation check is off in the random step of ``test=grant_hold``. With the
check left on in that step, a debug copy of the bench on the revision B
RTL of b7d5888 saw a beat of lane 1 transferred at cycle 7083 reach the
lane's ``in_valid`` at cycle 7147, and the check failed at cycle 7151.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=grant_hold``
     - Two 64-beat runs in every lane, all waiting at once, with the
       rotation checked after each. Random pieces of 16 contexts under
       egress backpressure. Spill beats of lanes 0 and 2 on the outbound
       bus of a held run of lane 0, which must pause with lanes 1 and 3
       waiting while spill goes on. ``egr_ready`` low for 300 cycles
       inside a held run, during which 60 spill beats must leave. An
       ``OPEN`` of the held context and a ``CLOSE`` of another context of
       its lane inside the run, which must still leave 64 beats.
   * - ``test=mismatch_flag``
     - ``STATUS`` of all four lanes after each step: clear after equal
       bytes under keep-first and other bytes under overwrite, set by a
       one-byte keep-first mismatch in its own lane only, still set after
       later traffic, cleared by ``STATUS_CLEAR`` of its own lane with
       any write data, set again, and clear after overwrites, including
       a context switched to overwrite.
   * - ``test=revb_resets``
     - Core reset inside a held run with traffic on other contexts: every
       flag reads 0 after it, ``STATUS`` and ``STATUS_CLEAR`` answer
       ``CORE_RESET`` during it, and a beat of each lane then leaves
       within 20 cycles. Ring reset inside a held run: the hold stays,
       egress carries at least 32 beats in the 45 ns pulse and every
       flag keeps its value. ``STATUS_CLEAR`` cut by core reset, and by
       ring reset at twelve points, where the other lanes must stay set.

The waiting rule, 32 egress beats in a 45 ns ring reset and 60 spill beats
in 300 cycles are our own choices. So is the limit on the beat of lane 2
behind the draining lane 1 in ``test=gaps``, which the revision B bench
sets to 104 cycles: the 40 cycles of revision A and the 64 beats of lane
1's run, which the grant hold lets finish first (Interface specification,
section Revision B). The patch kept revision A's 40 cycles up to commit
26ae5b1, and the run failed there with 84 and 85 cycles, as listed below. The following is stated by the specification
but cannot be observed at the ports, so it is not checked:

- The round-robin start at lane 0 after core reset. Ingress takes one beat
  a cycle, so no two lanes can be made to offer their first beat in the
  same cycle.
- Whether a held lane stopped offering. The bench sees only egress idle
  inside the run.
- A count and a clear in the same cycle. A ``STATUS_CLEAR`` cut by ring
  reset may or may not have reached the core, so either value of its own
  lane's flag is accepted.

``make sim-revb`` at commit 2ee0699 gives:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time (s)
   * - ``test=workload``
     - passes
     - 0.96
   * - ``test=one_context``
     - passes
     - 0.83
   * - ``test=gaps``
     - fails
     - 0.44
   * - ``test=overlap``
     - passes
     - 0.38
   * - ``test=window``
     - passes
     - 0.55
   * - ``test=malformed``
     - passes
     - 0.29
   * - ``test=stalls``
     - passes
     - 0.78
   * - ``test=latency``
     - passes
     - 1.35
   * - ``test=duplicate``
     - passes
     - 0.73
   * - ``test=reopen``
     - passes
     - 0.85
   * - ``test=resets``
     - passes
     - 1.50
   * - ``test=registers``
     - passes
     - 3.81
   * - ``test=grant_hold``
     - passes
     - 2.33
   * - ``test=mismatch_flag``
     - passes
     - 0.60
   * - ``test=revb_resets``
     - passes
     - 1.83

``test=gaps`` fails at cycle 6618: a beat of lane 2 behind six partial
beats into lane 1, which drains a 64-beat run, left after 84 cycles against
the limit of 40 under Rules the specification leaves open. That limit was
set for the beat-by-beat merge of revision A. Under the grant hold the
beat waits for the rest of the run, which the Interface specification
allows (section Revision B, at most 192 beats of other lanes). The run
stays in the list as a miss until the limit is set for revision B.

Figures from the same runs:

- The held run of ctx 0 with spill beats on its bus took 118 cycles for 64
  beats, with egress idle in 54 of them while another lane waited and 54
  spill beats leaving meanwhile.
- The ``OPEN`` of ctx 1 was sent at cycle 31792, inside its held run, and
  answered at 32121. The run still left 64 beats.
- Egress carried 45 beats during the 45 ns ring reset.
- 9 of the 12 ``STATUS_CLEAR`` writes cut by ring reset were completed.

With the bench of e20c38b, ``make sim-revb`` gives the same results. The
beat of lane 2 in ``test=gaps`` left after 85 cycles, at cycle 6605, and
the other 16 runs pass. With the revision B limit of 104 cycles in the
bench patch (51db41a), all 17 runs pass, and that beat leaves after 85
cycles.

With revision A's RTL and both bench patches of 2ee0699, all three runs
fail:
``test=grant_hold`` at cycle 1531 on a beat of lane 1 inside a run of
lane 0, and ``test=mismatch_flag`` and ``test=revb_resets`` on lane 0
``STATUS`` reading 0 after a keep-first mismatch (cycles 1590 and 1107).
The checks that revision A does not reach were each seen to fail once on
revision B with a fault put into a scratch copy of the bench of 2ee0699,
which was not kept. The faults were a beat seen 32 bytes late inside a run, the rotation
expected in the wrong direction, spill held low during the held run or
during the egress stall, the overwrite contexts left at keep-first in the
design, a clear sent to the next lane, every flag cleared before the
later-traffic and ring-reset reads, another lane cleared after the ring
reset that cut a clear, egress held low across the ring reset or after the
core reset, and a wrong run length or flag value expected.

One of the patches in ``eco/`` changes the bench of revision A. After each quiesce it expects ``STATUS`` bit 0 of a
lane to be set exactly when ``MISMATCH_BEATS`` counted a beat after the
last ``STATUS_CLEAR`` or core reset, where revision A expects 0. Where
the count at the clear is only known as a range, either value passes.
The rest of the bench is that of revision A.
