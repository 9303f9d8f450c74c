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

Since 51db41a the revision B bench allows that beat 104 cycles, the 40 of
revision A and the 64 beats of the run that the hold lets lane 1 finish
first. ``make sim-revb`` then passes all 17 runs, with the beat leaving
after 85 cycles, and the run is no longer a miss.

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

Metal-only ECO
--------------

Revision B is put onto the frozen revision A layouts by rewiring spare
cells that are already placed. No cell is added, moved, resized or
removed, the clock tree stays as it is, and the new routes start on M2.
``make revb-lane-eco`` and ``make revb-top-eco`` run ``flow/eco_revb.tcl``
on ``build/tre_<level>/6_final.odb`` and write ``build/revb/<level>/``
(database, netlist, DEF, GDS and SPEF). The top's GDS takes the revision B
lane GDS. The figures below come from run eco-revb-lane-2 with the
scripts of commit 7dd7106 and run eco-revb-top-1 with those of 10e5998,
both on the frozen samples of revision A, with four threads on a shared
machine. The two commits differ only in how a tie left without a load
is handled, which happens in the lane alone.

How the change is found
~~~~~~~~~~~~~~~~~~~~~~~

The script does not use instance or net numbers of one build:

- Spare groups are the cells named ``spare_<group>_*``. A spare is free
  while its inputs sit on the group's tie net, and the groups nearest to
  the cells that the change connects to are used first.
- Named cells give most of the taps: ``mismatch_event_reg``,
  ``rst_n_csr_reg``, the kept buffers, ``u_merge.drain_after_q[*]_reg``
  and ``u_merge.u_run_end_keep``.
- The other nets have no name that survives synthesis.
  ``scripts/revb_logic.py nets`` simulates the netlist with the Liberty
  functions over 4,096 random states of the registers and ports and lists
  every net that equals a signal defined from named registers, with its
  polarity: the merge unit's reset, each lane's ``drain_ready`` and
  ``drain_pick != 0``. The script then takes the copy nearest to the
  spares, and the final proof decides whether the choice was right.

Revision A's netlist has no net for ``drain_ready & egress_space`` of
lanes 0 and 2, which the earlier hand mapping assumed. It does have each
``drain_ready`` in low polarity, used only by the drain arbiter, so the
hold gates ``drain_ready`` instead: all loads of that net move to an AO22
that ORs in the lane's block signal.

.. list-table:: Logic put onto spares
   :header-rows: 1

   * - Level
     - Function
     - Spares
   * - lane
     - ``flag_next = reset_n & (mismatch_event | flag & ~status_clear)``,
       and ``STATUS`` bit 0 from the flop's QN through an inverter into
       ``u_csr.u_mismatch_flag_read``
     - scan flop, AO22, NOR2 and INV of group 6, 3.2 um from the centre
       of the connected cells, and a second INV of the group as the load
       of a freed tie
   * - top
     - ``hold_next = reset_n & (drain_pick != 0 ? ~run_end_kept : hold)``;
       ``held_i = ~after_i & after_i+1`` and ``held_3 = ~after_3``;
       ``block_i = hold & ~held_i``; ``drain_ready_n_i`` OR ``block_i``
     - scan flop, 4 INV, 8 NOR2 and 5 AO22 from groups 0, 96, 94 and 23,
       6.7 to 26.7 um from the centre of the connected cells

That is 20 gates and 2 flops, within the plan's 30 gates. AOI22 is not
used. In a first mapping with three of them the detailed router found no
guide over the AOI22 output, an M1 pin that spans the cell and was never
routed in revision A (``DRT-0218 Guide is not connected to design for net
revb_drain_block_0``), also with extra M1 and M2 guides over the pin. Two
NOR2 and an inverter replace each one.

The spare flops are stitched into the scan chains. Their QN stays on the
chain and gets the new loads, and SE and SI stay as they are. The tie
that held the kept buffer's input low in the lane (``scan_out_tie_0``) is
left without a load. It takes over the input of a second spare inverter
of group 6, because the router rejects a net with one pin (DRT-0222) and
sign-off counted the tie as removed when its net was deleted.

Routing
~~~~~~~

Every net whose pins changed is routed again, and every other net is held
as a special net for the route. Its wire is detached and comes back
unchanged afterwards, which the script checks by length and shape count.
The lane's new routes keep to M2 to M5, because the top routes over the
lane on M6 around the lane's own M6 wires. The router takes pin access
from the database.

.. list-table:: Routing of the ECO
   :header-rows: 1

   * - Figure
     - Lane (eco-revb-lane-2)
     - Top (eco-revb-top-1)
   * - nets routed again
     - 9
     - 33
   * - nets held and unchanged
     - 50,891
     - 33,218
   * - rounds, spots blocked after the first
     - 1, 0
     - 2, 4
   * - router markers, checker markers on the routed nets
     - 0, 0
     - 0, 0
   * - wire and vias of the routed nets
     - 165 um, 309 vias
     - 829 um, 775 vias
   * - V1 pads of the routed nets before and after
     - 108 and 111
     - 181 and 199
   * - ECO session
     - 3.5 min
     - 9 min

In the lane the nets routed again are the flop's QN (also a scan chain
net), ``mismatch_event_reg``'s QN, ``u_csr.status_clear``, the reset copy
``net9730``, the tie nets ``spare_6_low`` and ``scan_out_tie_0``, and
three new nets. At the top they are the QN of the four ``drain_after_q``
flops, the four ``drain_ready`` roots, ``drain_pick != 0``, a reset copy,
the kept ``run_end`` buffer's output, the new flop's QN, four tie nets
and seventeen new nets.

The router does not apply the corner spacing of M2 and M3 against held
special wires. Each round's result is therefore read afresh by the
router's checker in the box of the connected cells, and each marker
between a new route and a held wire is blocked, grown by 50 nm, for the
new routes of the next round. In run eco-revb-lane-1 (10e5998) the first
round left one (``Corner Spacing between spare_6_low and held _32630_ at
15.0710 40.9680 on M2``), which sign-off's routing check had also found
on an earlier run. In eco-revb-top-1 the first round left four on M3, and
in eco-revb-lane-2 none. Routing the held net again with the new ones,
tried first, spread the markers to further neighbours at the top in every
round (4, 3 and 3).

Two other ways were tried and dropped. A plain detailed route of the
whole lane spent 10 minutes on pin access and 13 minutes on its first
pass, and its session ended in the second pass with no message in its
log. With the held nets near the new guides left regular, the router
rerouted all 2,269 of them.

What was checked
~~~~~~~~~~~~~~~~

- ``scripts/revb_logic.py equiv`` proves the next state of every register
  that a rewired net reaches, and of the new flop, equal to the
  synthesized revision B (``build/revb/<level>/1_synth.v``), with Yosys'
  SAT over the extracted cones from the register outputs and ports. The
  cones hold 278 registers in the lane and 90 at the top, and the proofs
  take 32 and 55 seconds. In the top's synthesized revision B,
  ``drain_pending`` and ``spill_pending`` come out as ``[0..1][0..7]``
  against the frozen ``[0..3][0..3]``, and are matched by their position.
  ``make revb-equiv-selftest`` ties one input of a rewired spare low in a
  copy of each netlist, and the proof failed on both (``ERROR: Called
  with -verify and proof did fail!``).
- The sign-off command with ``signoff/tre_lane_revb.toml --only
  frozen,equiv,routing -j 4`` on eco-revb-lane-2 took 8.6 minutes, with
  the results below. Its equivalence is against the same synthesized
  revision B, over the whole lane.
- ``signoff validate`` reads both revision B configurations without
  error.
- ``--only frozen`` of ``signoff/tre_top_revb.toml`` on eco-revb-top-1
  (4.2 minutes) gives the same picture as in the lane. M1 fails with 33
  changed nets (``_00711_ (VIA12 new at 240.381 70.857)`` first), the
  other items pass, and no cell is added, removed, resized or moved.
  Its ``--only routing`` passes (9.3 minutes, no violation, open or
  short).

.. list-table:: Sign-off of eco-revb-lane-2
   :header-rows: 1

   * - Check
     - Result
   * - ``equiv``
     - passes, 6 of 6 items, compared with ``scan_en = 0``
   * - ``frozen``
     - fails on ``layer/M1`` (``9 changes: _02725_ (VIA12 new at 18.549
       31.437), net9730 (VIA12 new at 10.125 46.557), ...``). Placement,
       base layers, pins, outline, clock tree, V0 and M6 pass with no
       change. No cell added, removed, resized or moved, 9 nets rerouted.
   * - ``routing``
     - passes, no violation, open or short, no net above M6

Timing was read in sta sessions typed by hand, not by a committed
script, on each netlist with its extracted SPEF and the level's SDC, one
corner a session. The ECO leaves the worst slacks as they were, within
0.1 ps, and the new logic has margin at both corners.

.. list-table:: Timing by hand (ps)
   :header-rows: 1

   * - Figure
     - Lane, revision A
     - Lane, eco-revb-lane-2
     - Top, revision A
     - Top, eco-revb-top-1
   * - worst setup slack at SS
     - +3.3
     - +3.3
     - -102.0
     - -102.0
   * - worst hold slack at FF
     - +1.8
     - +1.8
     - -29.2
     - -29.3
   * - worst setup slack through the new logic at SS
     - 
     - +593.1
     - 
     - +108.8
   * - worst hold slack through the new logic at FF
     - 
     - +35.9
     - 
     - +67.1

The frozen check fails on M1, as expected from the way it counts vias.
Every V1 via has a pad on M1, and the check counts a V1 via that is new,
gone or on another net as a change of M1. The router draws no M1 wire,
but every new connection to a cell pin needs a V1 via, and a route that
replaces a net's wire puts its vias elsewhere along the pins. In the lane
55 V1 vias stand where revision A had none and 52 of revision A's are
gone, compared in the DEFs of the frozen check. The pad is 22 nm high,
so on the 18 nm horizontal pin bars it also reaches 2 nm past the pin.
That holds for 34 of the 111 pads of the lane's new routes and 41 of the
108 removed ones, and for 64 of 199 and 60 of 181 at the top, so the M1
mask changes by those slivers. Keeping every layer through M1 identical,
as the plan asks, is therefore not possible with this router.

The lane on route-lane-9
~~~~~~~~~~~~~~~~~~~~~~~~

Run eco-revb-lane-3 (26ae5b1) made the lane's change on the final
database of route-lane-9, the lane that the next top is built on. The
nearest copy of the core reset, ``net9763``, runs 57 um along the lane's
west edge. Routed again with its new load, it kept a corner spacing marker
against a held net at one of its own pins in all four rounds, and the
first attempt stopped there. The script now passes over that copy, and
with the next one (``net9765``) the nine nets routed in two rounds with
no marker. The proof covers the next state of 130 registers.

The full sign-off run lane-revb on it, with the bench patch that still
held revision A's 40 cycles in ``test=gaps``, gives:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - passes, +2.9 ps of setup at SS and +3.4 ps of hold at FF, as in
       revision A
   * - ``clocks``, ``electrical``, ``ir``, ``power``
     - pass, port skew 29.1 ps, clock slew 47.5 ps, 0.84%, 37.44 mW
   * - ``equiv``, ``rtl``, ``lvs``, ``drc``, ``routing``, ``placement``
     - pass
   * - ``frozen``
     - fails on ``layer/M1`` alone (9 nets, ``_02724_ (VIA12 new at
       14.769 42.165)`` first). No cell added, removed, resized or moved.
   * - ``bench``, ``coverage``, ``mutants``, ``gatesim``
     - fail on ``test=gaps`` (84 cycles against 40), which the others
       need as a passing run

The bench's limit for revision B is now 104 cycles (51db41a), and
``make sim-revb`` passes all 17 runs. The full sign-off run lane-revb2
with ``--record`` on that bench (the patches of 51db41a) then gives ``SIGNOFF OPEN``:
28 checks pass, ``frozen`` stays open on M1 alone, and bench, coverage
(99.57% of lines, 99.29% of branches), mutants (every mutant of both draws
caught) and gatesim pass, with the same slack, skew, IR and power as
above. The gate count on the two lane
netlists reads 6 gates used (limit 30): five spares connected and the
read buffer of ``STATUS`` bit 0 moved onto the flag. The XOR of the two
GDS files takes 217 s and differs only on M1, in 23 shapes, the V1 pads
of the frozen check.

Keeping M1 as it is needs every spare pin to reach M2 already in
revision A, through a V1 via and a short M2 stub of its own, so that
the ECO only draws M2 and above. That is a change to revision A's spare
insertion and routing, and it is not made.

Both levels on the databases of 552dad0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On rebuild-lane-2 the lane's change (eco-revb-lane-5) took the spare
cells, rounds and proof of eco-revb-lane-3 again. Sign-off run lane-revb-3
gives ``SIGNOFF OPEN``: 29 checks pass, ``frozen`` stays open on M1 alone
(the same 9 nets), and slack (+2.9 ps at SS, +3.4 ps at FF), clocks,
IR (0.84%), bench, coverage (99.57% of lines, 99.29% of branches) and
mutants (100% of both draws) pass. The gate count reads 6 gates, and the
XOR of the two GDS files differs in 23 M1 shapes (97 s). The log of that
ECO run was overwritten by a second start that was stopped before it
wrote anything else; the figures above come from the first run's output
read at the time.

On route-top-7 the top's change (eco-revb-top-2) ran for the first time
since eco-revb-top-1. Its netlist has the root of ``drain_ready_3`` in
high polarity (``_12962_``, a NAND2 output), which the script now gates as
``ready & ~block_3`` through an inverter and an AO22 whose second pair
stays on its group's tie-low net (3dd319e). It took 19 spare cells from
groups 0, 47, 41 and 40, 2.8 to 28.8 um from the centre of the connected
cells, and routed the 34 nets in four rounds: the checker found markers
between the new nets and held ones near (230, 253) um, in the channel
between the lane rows, and once an M3 end-of-line marker between two new
nets alone, which the script now blocks for the next round instead of
stopping (7d796f1). The fourth round left no marker on the routed nets
(the router reported 7 markers in its own box, which the checker did not
place on a routed net).

The gate count on the two top netlists reads 29 gates used, within the
limit of 30; the inverter for the high-polarity lane is the 29th.

The proof fails. The solver's counter-example holds the grant
(``drain_hold_q`` set) with ``drain_after_q`` all clear, so lane 3 is the
held lane and lanes 0 to 2 are blocked. Revision B's synthesized netlist
then does not grant lane 2, while the rewired netlist does
(``lane_drain_grant[2]``, ``drain_after_q[3]`` and the lane's pending and
last-read registers differ). So some use of lane 2's ready in
route-top-7's netlist does not pass through the root net that
``scripts/revb_logic.py`` found for it (``_12948_``, 3 loads moved). Which
one was not found in this pass. The database is therefore not revision B,
and it was not given to the sign-off command; the XOR on it was started
and its result is in ``build/checks/revb/tre_top_xor.log`` only.

The missed use of lane 2's ready was then read from the netlist (commit
8d5f2ec). Besides ``_12948_ = AND2(drain_waiting_q[2] QN, drain_req_q[2]
QN)``, which carries ``~drain_ready_2``, an OA211 (``_22690_``) takes the
positive copies of both registers on its A1 and A2 pins, so its output
``_12954_`` is ``drain_ready_2 & B & C`` and no net of its own carries
the OR. A structural search over the four lanes (every cell whose inputs
include a copy of both registers of one lane) found only this one beyond
the five roots already known. ``scripts/revb_logic.py`` now takes such a
cell's output as a root too, of high polarity where it implies the
signal and of low polarity where its complement does, and the proof
decides the rest. A high root is now gated by one AO22 with the root on
both pairs, ``ready & (~hold | held_i)``, so ``block_i`` and an inverter
are made only for lanes with a low root.

On route-top-7 and the rebuilt lane (``make revb-top-eco`` in a build
folder of its own, 4 threads):

- eco-revb-top-3 (8d5f2ec): 18 spare cells; the proof passes for all 71
  registers that the rewired nets reach. The gate count, which counted
  each load of a gated root as a changed cell, read 30 for the top alone.
- eco-revb-top-4 (a16e2d1): each root's driver now moves onto a new net
  into the AO22, which drives the root net and its loads, so one existing
  cell changes per root instead of every load (5 instead of 12). The
  proof passes for all 71 registers; the router left no marker on the 34
  routed nets after three rounds.

The gate count checked each level against 30 on its own, while the two
changes together must stay within 30. ``make revb-gate-count`` now sums
the lane's and the top's netlists, every differing instance counted
(spares and rewired cells alike); its self-test also fails on 16 rewired
spares in each of two levels. On eco-revb-lane and eco-revb-top-4: lane 6
(5 spares, 1 rewired), top 23 (18 spares, 5 rewired), 29 together.

``make revb-xor`` on the same pair: the lane's GDS differs from revision
A in 23 M1 shapes (113 s), the top's in 144 M1 shapes (1,355 s), which
include the four placements of the lane's revision B (how many are the
top's own was not counted); no other layer
through M1 differs. M1 therefore stays open at both levels, for the
reason given above.

On route-top-8 (eco-revb-top-5, ``make revb-top-eco`` at 8 threads, commit
e738a47, on eco-revb-lane of a16e2d1's script): the same five roots
gated, 18 spare cells, 34 nets routed in two rounds with no marker on
them, the proof passes for all 70 registers that the rewired nets reach,
and the gate count reads 29 for both changes (lane 6, top 23). Its XOR
and its sign-off run were not made in that pass.

On late-top-8d, route-top-8 with the late ECO round (eco-revb-top-6,
``make revb-top-eco`` at 4 threads, commit 653fa3d): the same five roots
gated, 18 spare cells and 5 rewired cells, 34 nets routed in two rounds
with no marker on them, and the proof passes for all 70 registers. The
gate count reads 29 (lane 6, top 23). Of the V1 pads of the routed nets,
52 of 151 reached past their pin before and 62 of 168 after. ``make
revb-xor`` (about 22 minutes) fails on M1 alone: 23 shapes in the lane
and 140 in the top, whose GDS holds the four placements of the lane's
revision B (how many of the 140 are the top's own was not counted). Its
sign-off run was not made.

On late-top-8e (eco-revb-top-7, the same make target at 4 threads, commit
e52dc42), the build folder's top since then: the same roots, spares and
rewired cells, but the checker found an M2 short between
``revb_drain_pick_none`` and the held net ``_00711_`` at (240.04,
251.24) um after each of the four routing rounds, each round blocking the
spot anew, and the ECO stopped with its error. The spot lies among the
merge's registers, where the late round put clock buffers beside the
registers it skewed; whether those caused the short was not checked.
Proof, gate count and XOR were not run on it, and revision B has no
database on the top of the build folder.

Frozen M1 on the rebuilt lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On eco-revb-lane-6 (rebuild-lane-3, commit 0b9c096) sign-off's frozen
check lists 9 nets that change M1, each with a new V1 via, and a
KLayout session that merges M1 of both GDS and lists the pieces of their
XOR found 23, every one an 18 nm wide and 11 nm tall sliver: 12 in
revision A alone and 11 in revision B alone, in pairs on one pin. Each is
the half of a V1 pad that lies past the end of a pin bar or stub, where
the router had landed the via; revision A's via on such a pin stood at
another spot of the same pin than revision B's. A pad that lies wholly
inside its pin leaves the M1 mask as it was, but sign-off's frozen check
counts each new via by its net (``VIA12 new at``), so no new connection
to a cell, whose pins are all on M1, can pass it.

A try in a folder of its own set each routed pin's preferred access point
to the spot of a via that revision A had on that pin (76 pins), or to a
spot whose pad stays inside the pin (6 pins), before routing: the router
kept its own spots, and 22 slivers remained. The script was not kept.

Open
~~~~

- M1 is not identical to revision A (above). Both levels' frozen M1
  items stand in ``signoff/pending``.
- The timing above comes from sessions typed by hand. No committed
  script reports the ECO's timing.
- Of the top's sign-off checks on its ECO result only ``frozen`` and
  ``routing`` ran.
- The top's ECO did not route on late-top-8e: one M2 short against a
  held net stayed through its four rounds. Routing now releases a held
  net whose marker comes back at the same spot in the next round, and
  runs up to six rounds. On late-top-9 (eco-revb-top-8) the short between
  ``revb_drain_pick_none`` and ``_00711_`` came back in rounds 2, 4 and 5
  (at 240.007 um in round 2, at 240.043 um in rounds 4 and 5, so it was
  released after round 5), and round 6 routed ``_00711_`` again with the
  34 new nets and left no marker; the proof passes for 70 registers. Its
  gate count, XOR and sign-off were not run, and no revision B has run on
  late-top-10, the build folder's top.
- The lanes keep their revision A abstracts and timing views at the top.
- The revision B bench was not run on the ECO netlists.
