Design review
=============

The plan was reviewed before any design work by reviewers who had not
written it, with only the requirements and the plan in hand. Each finding
below comes with the case that fails, and the plan was changed to fix it.
The last column names the test or run that covers the finding. Bench runs
are runs of the top-level testbench (``make sim``); their status is in the
run records under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - O1
     - high
     - A partial beat completes row b and sets its summary bit in L3. In L4
       the drain reads row b from the same single-port bank while the
       read-modify-write writes it, and sends the bytes of the row's
       previous use.
     - A row becomes visible to the drain only in the cycle after its
       payload write commits, and a read-modify-write holds its bank for
       both of its cycles.
     - bench run ``test=gaps``; Murphi pipeline model (rule switched off
       shows the failure)
   * - O2
     - high
     - In-order 1460-byte segments end inside a beat 7 times in 8. The tail
       beat and the next segment's first beat both need a read-modify-write
       of one row, so the tail leaves after 9 cycles, or never if the sender
       pauses, because the row never completes. A context opened at a head
       inside a beat has the same problem.
     - One-row payload write buffer with forwarding. The drain sends the
       head row up to its first missing byte, using a flop copy of the head
       row's mask in which bytes below the head count as present.
     - bench run ``test=latency`` (latency assertion, 1460-byte segments
       with a pause after each mid-beat tail)
   * - O3
     - high
     - With flops on both sides of a boundary the credit loop is 4 cycles.
       A lane with only its input register holds one credit, so one context
       gets a quarter of the port. Four credits without a buffer overwrite
       the input register on the first stall. The aligner input has the
       same problem.
     - Every credit boundary has a receive buffer as deep as its credits,
       which cover the loop: 4 at the aligner's input and the lanes' inputs,
       6 at the aligner's output, whose loop is two cycles longer. The
       buffers are counted in the cell estimates.
     - bench runs ``test=one_context`` (one context at full rate) and
       ``test=workload`` (throughput figure)
   * - O4, L2
     - high
     - With the spill port held low for 1,000 cycles, a spill beat waits on
       the shared outbound bus, and in-order beats of other lanes queue
       behind it without bound.
     - Each lane offers drain and spill beats separately. One egress
       arbiter and one spill arbiter grant them, each only into space in
       its own output queue.
     - bench run ``test=stalls`` (``spl_ready`` low for over 1,300 cycles
       while egress streams)
   * - O5, L1
     - high
     - A retransmitted head beat passes the window test at L1 while the
       drain retires that row. At L3 it writes the retired slot, which now
       stands for the row 2 KB later, so wrong bytes are delivered and a
       false mismatch is counted. Re-opening a context while its old beats
       are in flight does the same.
     - A second window test against the current head at L3. An epoch per
       context, raised by the open write in the aligner and the lane, with
       the write acknowledged after both took it.
     - bench runs ``test=duplicate`` and ``test=reopen``; Murphi message
       and pipeline models
   * - L3
     - medium
     - With a two-level merge tree, holding the grant at the last stage
       either interleaves lanes 2 and 3 or deadlocks the stage above, so
       revision B would need flops at both levels.
     - A single egress arbiter decides every beat for the four lanes. The
       outbound buses only carry its grants.
     - revision B bench run and frozen-layer XOR (not yet run)
   * - L4
     - medium
     - ``core_rst_n`` falls just before a clock edge. A synchronously reset
       ``ing_ready`` stays high for one or two edges, and a beat is accepted
       while the logic is in reset. A short core reset can also let a ring
       write both take effect and return an error.
     - Reset synchronizers assert asynchronously and gate the port
       handshakes. A minimum reset width is specified, and a pending ring
       access is dropped before the core is released.
     - bench run ``test=resets`` (each reset alone in mid-traffic, an
       access in the first cycle after each)
   * - L5
     - medium
     - With the head at 0xFFFF_FF00 the window end is 0x0000_0700, so every
       plain comparison fails and the context spills for ever after the
       wrap.
     - Every window test works on ``(s - head) mod 2^32``, split at 2^31,
       and beat numbers modulo 2^27.
     - bench run ``test=window`` (heads at 0xFFFF_FF00 and 0xFFFF_FFF7
       among others); reference model tests
   * - B1
     - high
     - The spine's 770 vertical tracks are raw. After straps and the
       router's 0.25 adjustment about 550 remain, against 620 signals, and
       about 1,210 beside the south lanes if their outbound buses also run
       down the spine.
     - Lanes take ``in_`` on the spine edge and ``out_`` on the outer edge.
       The spine carries only the broadcast, and each outer channel one
       shared outbound bus.
     - ``make top-groute-trial`` and ``make congestion-map-top
       CONGESTION_STAGE=5_1_trial`` on the top of c6b1907: the outer
       channels carry their buses with almost no overflow (9 gcells in
       the west channel), but the spine overflows in its lower half (855
       gcells) and so does the channel above the aligner (965 gcells).
       The steer's entry registers were placed up the spine and fed from
       the aligner's north edge, so 342 nets were pushed over lane 0 and
       more over the aligner. A region for the steer in the corner east of
       the aligner raised the trial's overflow to 152,951, one in the
       channel above the aligner to 269,226; the steer is placed freely
       again. The global router also took M7, the top's only layer over
       the partitions, because their abstracts obstructed M6; from
       643c038 the top obstructs M6 itself and the trial fell from
       99,513 to 44,932. The merge's west-bus registers placed under the
       aligner brought it to 18,818 (trial-top-12), all of it horizontal
       over the lanes. The ring node and the scan ports moved beside the
       channel between the lane rows, and the top now obstructs only the
       partitions' own M6 wires: 1,888 on the trial (trial-top-15-obs)
       and 367 after 15 iterations of the full global route, which the
       detailed router then took (route-top-1, ``runs/routing.rst``)
   * - B2
     - high
     - During a 64-beat drain the bank alternates every cycle, so a partial
       beat's read-modify-write (two cycles on one bank) cannot start until
       the run ends, up to 59 cycles, and all four lanes stall behind it.
     - The read-modify-write holds its bank for both cycles, and the drain
       skips that cycle.
     - bench run ``test=gaps`` (partial beats into a lane while it drains a
       long run)
   * - B3
     - medium
     - A per-beat sideband array in the aligner is about 5,500 flops
       (2,000 um2 as scan flops), 74% of its cell-area estimate.
     - A run-descriptor FIFO of 32 runs. ``ing_ready`` also watches its
       occupancy.
     - first synthesis cell count (``runs/synthesis.rst``); bench run
       ``test=malformed`` with 700 single-byte runs
   * - B4
     - medium
     - Spare groups gathered in the south-east region leave spine and
       channel cells more than 25 um from a group. A group in a 12 um
       channel covers about 48 um of it.
     - The top's spare groups are placed channel by channel, with one
       beside the egress arbiter.
     - ``make own-checks`` (spare area and distance); the lane after its
       clock tree has 3.5% and its farthest cell 20.7 um from a group
   * - B5
     - medium
     - Outlines sized exactly at 50% and 53% before hold repair. 840 SRAM
       inputs a lane at about five hold buffers each bring the lane to
       51.3% and the aligner to 55.4%, before taps and growth.
     - Outlines are sized after scan, hold repair and taps, and utilization
       is judged on the routed database.
     - ``make own-checks`` on the routed databases; after the first clock
       tree pass both cores grew (lane 49.1% after its tree)

A second reading of the plan raised three more cases (R1 to R3), and a
later review of the plan three more (R4 to R6). Each was run on the design
as it stood. R5 failed there, and commit 0aa0c81 changed the lane for it.
The others held, so the design was left alone for them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Id
     - Failing case
     - Why it holds
     - Covered by
   * - R1
     - A run longer than the aligner's 128-beat buffer, such as 200 full
       beats, fills it before ``ing_eor`` arrives. If the read side waited
       for the run's length, ``ing_ready`` would stay low and ingress would
       stop for every lane.
     - The descriptor is written at the run's first beat with its start,
       and the read side rebuilds beat numbers from it at once. Only the
       last beat's mask waits for the end, which closes the descriptor.
     - bench run ``test=one_context`` (200-beat run, with and without
       egress backpressure, and a check that ``ing_ready`` is never low for
       200 cycles)
   * - R2
     - A keep-first mismatch reaches no port or register, so synthesis
       removes the comparator, and revision B has no signal to connect.
     - ``MISMATCH_BEATS`` counts mismatching beats in revision A and is
       read over the ring. ``mismatch_event_reg`` drives the counter and
       keeps its name through synthesis, ready for the sticky flag.
     - bench run ``test=overlap`` (exact count under both policies);
       ``make kept-nets`` on the lane netlist
   * - R3
     - A full head-row beat followed by its copy: the drain takes the row
       from the write buffer, the head moves on, and the copy later marks
       the slot complete for the row 64 beats on, which then leaves with
       old bytes.
     - The drain does not take a row on a bank that a beat in L3 or L4
       holds, and a take clears the bytes of beats still in L1 to L3, so
       the copy writes nothing visible.
     - lane bench (``make unit-lane``), directed sequences and three
       assertions, each seen to fire on a broken copy
   * - R4
     - A context is opened again while its lane drains a run of ten beats
       of it, four of them granted and egress held. If the open took
       effect at once, the run would end without ``egr_eor``, and rows of
       the old flow held behind a gap could leave as the new flow's bytes.
       Revision B holds the egress grant until a run's last beat, so a run
       that never ends would stop egress for good.
     - The lane applies the open only after the run's last offer, and an
       open that finds the run in progress takes no beat into the
       pipeline until it is applied. An open of a context without a run
       in progress stops no other context (e160770). The run ends with
       its ``egr_eor`` beat, and the open then clears the held rows. With
       every offer granted at the earliest, the last beat was offered at
       most 11 cycles after the first grant, with six beats not yet
       offered, against the bound of 13 in the Interface specification
       (Opening and closing a context). No credit came back while the
       write waited for the run, although beats of another context were
       waiting at the lane's input. These are ``FIGURE lane_reopen_run_end_cycles
       11`` and ``FIGURE lane_reopen_beats_taken 0`` of the lane bench at
       92077b9, and the same at e160770. A lane that keeps taking beats
       while the write waits ends the run at 13 cycles, exactly on the
       bound, and returns up to 12 credits in that time (``reopen-hold``
       mutant at 92077b9, 11 at e160770).
     - lane bench (``make unit-lane``), re-open case with 0 to 5 of the
       ten beats granted, grants held or resumed at the write, with and
       without read-modify-writes queued, and a count of the credits
       returned while the write waits; ``make -C tb/unit/lane
       reopen-mutants``; bench run ``test=reopen_drain``
   * - R5
     - Single-byte runs of two contexts of a lane alternate in even rows
       that already hold bytes, so each one is a read-modify-write of
       payload bank 0. A third context of the lane has eight complete rows
       from an even head row. If the write pipeline always has the bank
       first, the drain waits for as long as the single-byte runs keep
       coming.
     - Failed on the design as it stood. The drain waited 231 cycles for
       bank 0, from cycle 15,779 of the lane bench at 34cce4b until the
       single-byte runs ended, against the two cycles in the Interface
       specification (Requests that meet). It waited with the first beat
       of context 4's run on slot 0. A count added to the bench for one
       run found ``fill_busy`` set for bank 0 in 230 of the 231 cycles, in
       115 of them while the beat in L3 waited for the merge in L4, so the
       bank was never free between two read-modify-writes. Commit 0aa0c81
       fixed it. A beat at L3 now yields its payload bank for one cycle to
       a drain that waited for it, and the drain waits 1 cycle against
       the limit of 2 (``FIGURE lane_bank_wait_cycles 1``, lane bench at
       0aa0c81).
     - lane bench (``make unit-lane``), bank wait case
   * - R6
     - Beats of a context's old flow, each a run of one beat, are accepted
       while egress and spill are held and the ingress buffer is full, and
       the last of them wait at its entrance when an ``OPEN`` of the
       context arrives. Egress alone cannot fill the buffer, because beats
       beyond a full window go to spill. If the epoch were taken where a
       run enters the buffer, these beats would carry the new epoch and
       leave as the new flow's bytes.
     - The aligner stamps every beat with its context's epoch in the cycle
       after the top's port register, ahead of its receive buffer, so a
       beat accepted before the write keeps the old epoch however long it
       waits. All six old beats were dropped, and the new flow's beats
       over the same sequence numbers left with their own bytes
       (``test=reopen_queued`` at 5570327, ``FILL_LEVEL`` 127 at the
       write). The run passes again at 92077b9, after the lane change of
       0aa0c81. A probe added for one run found two of the old beats in the
       aligner's receive buffer at the write. An aligner that takes the
       epoch where a run enters the buffer fails the run.
     - bench run ``test=reopen_queued``
