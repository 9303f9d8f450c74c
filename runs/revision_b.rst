Revision B runs
===============

Revision B is built by ``make revb-tree``, which copies ``rtl/``, ``tb/``
and ``constraints/`` into ``build/revb/tree`` and applies the three
patches in ``eco/``. The egress grant hold is a change to
``tre_top_merge``, the mismatch flag a change to ``tre_lane_csr``, and the
third patch moves the bench's ``STATUS`` check to the revision B rule.
Every figure below comes from the patches of commit b7add8a on the RTL
frozen at 97d5c25, which they leave as it is.

Top-level bench
---------------

``make sim-revb`` passes 11 of the 12 runs. ``make sim`` on revision A
passes all 12 from the same commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A
     - Revision B
   * - ``test=gaps``
     - passes
     - fails, lane 2 held up for 84 cycles (limit 40)
   * - the other 11 runs
     - pass
     - pass
   * - ``FIGURE throughput_gbps`` (``test=workload``)
     - 272.05
     - 272.05

``test=gaps`` stays in as a listed miss. Its 40-cycle limit for a beat of
lane 2 behind a lane 1 that drains a 64-beat run assumes the beat-by-beat
merge of revision A, where the beat left after 24 cycles. Under the hold
it waits for the whole run and leaves after 84. The bench stops at its
first failure, so the random mix at the end of ``test=gaps`` did not run
on revision B in ``make sim-revb``. A scratch copy of the bench with that
limit at 400 cycles, which is not committed, ran all 12 runs to
``BENCH PASS`` on revision B.

The same scratch copy counted egress beats of another context inside a
drained run. It found none in the 12 runs of revision B, with 1,254 runs
of more than one beat in ``test=gaps``, and 1,637 in ``test=gaps`` of
revision A. The workload has no run of more than one beat, which is why
its throughput does not move.

Without the bench patch, ``test=overlap`` and ``test=registers`` fail on
revision B with ``lane 0 STATUS (2010) reads 00000001, expected
00000000``, because the bench expected the reserved bit of revision A.
With the patch, a scratch revision B whose flag input was tied low again
failed both runs (``lane 0 STATUS bit 0 reads 0 after 11 mismatching
beats, 0 at the last clear``). A scratch revision B whose flag ignored
``STATUS_CLEAR`` passed both, so no run clears a set flag and reads it
back. That case, the order of lanes under the hold, and the outcomes in
the revision B section of the Interface specification are left to the
revision B directed tests, which are not written.

Other checks on revision B
--------------------------

- ``make reset-sim RESET_RTL=build/revb/tree/rtl`` passes (``RESET SIM
  PASS: 29 control signals known for 600 cycles after release``).
- ``make kept-nets KEPT_NETLIST=build/revb/tre_lane/1_synth.v`` passes,
  with ``mismatch_event_reg`` driving 5 cells against 4 in revision A.
- The unit bench of ``tre_top_merge`` fails on revision B with six errors
  (``172 beats still pending after 2000 cycles`` first). Its lane model
  sets the last flag of a beat at random, so a lane can stop offering
  inside a run and the hold then waits for good. With the last beat of
  each lane's stream marked last, in a scratch copy, it passes on
  revision B. It is not part of ``make sim-revb``, and the patches leave
  it as it is.

Gate count
----------

``make revb-synth`` runs the flow's synthesis script on the lane and the
top of both revisions. Each module of the change was also synthesized
alone with the same script, and the added logic alone as two modules
whose ports are the nets it connects to. These scratch runs are not
committed.

.. list-table::
   :header-rows: 1

   * - Scope
     - Revision A cells
     - Revision B cells
     - Difference
   * - ``tre_lane``, whole level
     - 44,757
     - 44,719
     - -38, one flop more
   * - ``tre_top``, whole level
     - 19,283
     - 19,538
     - +255, one flop more
   * - ``tre_lane_csr`` alone
     - 2,517
     - 2,525
     - +8
   * - ``tre_top_merge`` alone
     - 4,105
     - 4,147
     - +42
   * - mismatch flag logic alone
     - 
     - 4
     - 3 gates and 1 flop
   * - grant hold logic alone
     - 
     - 14
     - 12 gates, 1 flop and 1 port buffer

ABC maps a level as a whole, and a change of a few gates moves the
mapping of logic that did not change, so the level figures do not measure
the change. In the top, ABC's last pass went from 11,834 to 12,088 gates
with its delay at 617.21 and 618.68 ps, both under the 700 ps target, so
the growth is not a timing repair. The added logic alone takes 15 gates
and 2 flops.

The spare groups hold NAND2, NOR2, inverter, AOI22 and AO22 cells and a
scan flop with an inverted output only. A mapping by hand onto those
types takes 18 gates and the 2 flops, with five AO22 cells whose second
pair is tied low standing in for AND2. Yosys' SAT check over 30 cycles
from equal flop states found it equal to the RTL of the added logic, and
found a copy with one AOI22 input moved unequal. The mapping assumes that
revision A's netlist has ``drain_ready & egress_space`` for each lane,
``drain_pick != 0``, ``drain_after_q`` and ``run_end_kept`` as nets.

Bench patches rebased on the review cases
-----------------------------------------

The top-level bench gained the runs ``reopen_drain`` and
``reopen_queued`` (R4 and R6), and the bench patches no longer applied
without offsets. They were made again from the same changes on the bench
of c5c6479, with the two hunks of ``eco/bench_revb.patch`` that met the
new lines placed by hand. ``make sim-revb`` then ran the 14 runs of
revision A and revision B's three on the RTL of 0aa0c81 with both RTL
patches: 16 pass, and ``test=gaps`` stays a listed miss (85 cycles
against its limit of 40).
