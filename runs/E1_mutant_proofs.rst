Run E1: proofs for surviving mutants
====================================

The sign-off draws of the default seed and seeds 2 to 4 left eleven
mutants that the bench does not catch. For each we built a SymbiYosys
miter of the RTL unit and a copy of it with exactly that mutant, or, where
the outputs truly change, a proof of the property that the bench relies on.
The runs are in ``tests/formal`` and are started by ``make formal-mutants``
(every claimed proof must pass) and ``make formal-mutants-damaged`` (every
damaged input must fail).

The miters were first written against the RTL of commit d0252cc. Commit
c7dd246 then added WAIT to the lane's reset handshake (``core_wait``,
``core_pending`` and the synchronizer ``u_rx_reset_sync``), and the lane
miter failed at its first step, because its lemma that a core reset always
sets ``core_down`` no longer holds in WAIT. The lane runs below were redone
on that RTL, with the power-up rule of the specification (Minimum reset
lengths) as a new assumption.

Method
------

* The mutant copy is written at run time into the run folder by
  ``mutants.py``, which renames the module and makes one change, the
  source form of the sign-off's change. The forms of quad 22, top 9, top
  control 110 and the five buffer and status mutants were read from the
  mutated netlists of their draws. Quad 22 and top 9, for example, invert
  the register's next value in every cycle, not only in reset, and top
  control 110 enables the read-clear write of LOS_COUNT during core_rst.
  The three plain stuck or constant changes were taken from their
  descriptions. A change whose text is not found exactly once stops the
  run. rtl/ is not touched.
* Both copies share every input. Every register of the two copies starts
  from the same arbitrary value, tied at the first step by
  ``init_equal.py``, which lists the flops from a first Yosys pass, so the
  new handshake registers are tied and compared without being named.
* Assumptions are taken from the specification only, as listed under
  Assumptions below.
* Multi-clock miters run with ``multiclock on`` and free clocks under the
  ratio below. The arbiter and the filled check are single-clock.
* In the lane miter the outputs of the aligner, decoder, classifier, rate
  adapter, buffer and block assembler are cut in both copies and shared
  (see Lane cut).
* Lemmas are assertions, so they are proven with the outputs. They are the
  equality of every register that the change cannot reach, written by
  ``init_equal.py``, and a few per mutant.
* Proofs use ``abc pdr``, which is unbounded, so a PASS is a proof. Searches
  for a difference use ``abc bmc3``.

Assumptions
-----------

=====================  ==========================================================  ===========================
assumption             form in the miters                                          specification section
=====================  ==========================================================  ===========================
resets at the start    core_rst and rx_rst asserted at the first step              Minimum reset lengths
reset lengths          each core_rst pulse sampled by 8 core edges, each rx_rst    Minimum reset lengths
                       pulse by 8 rx edges
power-up rule (lane)   core_rst held until the rx side has taken 8 rx edges        Minimum reset lengths
                       with rx_rst_n low
clock ratio            at least two core edges in every rx cycle (2.352 ns         Clocks and modes
                       against 1.0 ns)
register access        no access in a cycle after core_rst was sampled             Resets
buffer handshake       write-side reset is core_down through a cfe_sync, the       Lane reset handshake
(buffer miter)         read side leaves DOWN only while it sees that flag
=====================  ==========================================================  ===========================

The power-up rule is stated in the lane miter's assumptions with
``rx_powered``, which is set on the eighth rx edge of the first rx reset.
The rule is applied to every lane task, and the tasks ``*_no_rule`` drop it.

Lane mutants on c7dd246
-----------------------

The lane copies were generated again from the current ``cfe_lane.sv`` and
compared with the RTL by ``diff``. Each differs in the module name and in
the one line below, which is the line of the sign-off's change.

=====================  ====  ===============================================================
mutant                 line  change in the copy
=====================  ====  ===============================================================
quad control 104       250   ``!rx_reset`` of ``status_start`` replaced by ``1'b1``
seed 3, 3              288   ``status_cv[7] <= 1'b0`` added after the status load, every rx
                             cycle
seed 4, control 106    426   ``!core_down`` of ``config_start`` replaced by ``!1'b0``
top control 110        489   LOS_COUNT loaded with ``counter_step`` instead of 0 in core_rst
=====================  ====  ===============================================================

Lane cut
--------

Cutting a unit output and sharing it is sound for a mutant whose change is
in none of the fan-in cones of the cut signals. Those signals are then the
same function of the shared inputs and common state in both copies, and a
free value covers every value they can take. The new registers are in the
handshake, outside every cut unit, but they drive ``core_down`` and so the
resets of the classifier's core side, the buffer's read side and the block
assembler. The cut stays sound because the fan-in of ``core_wait``,
``core_pending`` and ``rx_reset_core`` is the handshake itself, the core
causes (core_rst, LANE_CTRL.lane_reset, and ``clock_stopped`` and
``rate_valid``, which are cut and shared) and ``rx_reset`` and ``rx_down``,
and no lane mutant changes any of them:

* top control 110 changes ``counter[2]`` only, which reaches ``reg_rdata``,
* seed 3 3 changes ``status_cv``, which reaches ``cv_step`` and CV_COUNT,
* seed 4 control 106 reaches the rate adapter through ``config_ack`` and
  ``forced_type_rx``, which the miter compares instead,
* quad control 104 reaches the buffer through ``resync``, which the miter
  compares from ``rx_powered`` on. Compared from the start, the copies
  differed at step 2, on a transfer taken from the random power-up state.
  The buffer is then held in its power-up lane reset, and this task is a
  search, not a proof.

The lemmas of ``init_equal.py`` include the equality of ``core_wait``,
``core_pending`` and ``u_rx_reset_sync`` in both copies, and they are
proven with the outputs of top control 110.

Handshake facts
---------------

Top control 110 needs no status capture in a cycle after a sampled core
reset. Before c7dd246 that followed from ``core_down``. Now a core reset in
WAIT leaves ``core_down`` at 0 until WAIT ends, so the proof needs the
reason why no status arrives then: in WAIT ``status_ack`` and the copy of
``status_req`` are 0, and the rx side toggles ``status_req`` no earlier
than one rx edge after ``rx_reset`` falls, so that copy reaches the core
side only after WAIT has ended. These facts concern the RTL copy alone. The
task ``handshake`` proves them on it under the same assumptions and cut,
and ``control_110`` assumes them. This is sound, because every trace of the
miter gives a trace of the single copy. Asserted in the miter itself,
beside the outputs, they were still undecided after about 4 minutes of
``abc pdr``, and with the first of them alone the proof was stopped
undecided after about 30 minutes.

Results
-------

All runs are on the RTL of commit c7dd246 (rtl/ unchanged up to this
record), except the buffer runs, which were made on d0252cc.
``cfe_elastic_buf.sv`` has not changed since. Proofs and damaged inputs are
from ``taskset -c 6 make formal-mutants BUILD=build/fm2 MUTANT_SBY_JOBS=1``
(2 min 13 s, every task PASS) and ``make formal-mutants-damaged`` with the
same settings (2 min 32 s, every task FAIL, make exit 0), on the tree of
this record. Tasks of one file share the one job, so a task's time
includes waiting for it, and top control 110 took 62 s alone. The other
lane runs were made by hand with ``sby -j 1`` on one core, each stopped by
its time-out.

.. list-table::
   :header-rows: 1
   :widths: 13 20 24 9 24 10

   * - mutant
     - unit
     - assumptions
     - engine
     - result
     - time
   * - quad 22
     - cfe_classify, output of the rate meter's synchronizer cut and
       shared
     - core_rst at the first core edge, clocks free
     - abc pdr
     - PROVEN equivalent, all five outputs (also with one clock, 17 s)
     - 15 s
   * - quad control 104
     - cfe_lane, units cut, resync compared
     - all lane assumptions
     - abc bmc3
     - BOUNDED, no difference in steps 0 to 44 (time-out); the expected difference is deeper, see Not done
     - 600 s
   * - top 9
     - cfe_quad_arb with a lane model
     - rst at the first edge, blocks of one lane at least 18 cycles apart
     - abc pdr
     - PROVEN property, not equivalence (see below)
     - 5 s
   * - top control 110
     - cfe_lane, units cut
     - all lane assumptions, handshake facts
     - abc pdr
     - PROVEN equivalent: reg_rdata, block_valid, block_data
     - 107 s
   * - handshake facts
     - cfe_lane alone, units cut
     - all lane assumptions
     - abc pdr
     - PROVEN
     - 34 s
   * - seed 2, 20
     - cfe_elastic_buf
     - handshake, clock ratio, compared from the first release
     - abc bmc3
     - BOUNDED, no difference to 40 steps; a difference needs a fill
       near 28 and is deeper
     - 87 s
   * - seed 2, 24
     - cfe_elastic_buf
     - as seed 2, 20
     - abc bmc3
     - BOUNDED, no difference to 40 steps
     - 54 s
   * - seed 3, 3
     - cfe_lane, units cut
     - all lane assumptions, handshake facts
     - abc bmc3, abc pdr
     - BOUNDED, no difference in steps 0 to 57 (bmc3, time-out); the
       proof is undecided, ``abc pdr`` stopped twice by its time-out, the
       second time with the power-up lemmas
     - 600 s, 2 x 600 s
   * - seed 3, 11
     - cfe_quad_arb with a lane model
     - as top 9
     - abc pdr
     - PROVEN property, not equivalence (see below)
     - 5 s
   * - seed 3, 27
     - the buffer's distance function, both copies
     - pointer indices below 24
     - abc pdr
     - PROVEN for every pointer pair with index below 24 (combinational)
     - 0 s
   * - seed 4, control 106
     - cfe_lane, units cut, config_ack and forced_type_rx compared
     - all lane assumptions, handshake facts, compared once the rx side
       has seen core_down for four rx edges in a row
     - abc pdr
     - undecided, ``abc pdr`` stopped by its time-out with no
       counterexample; BOUNDED, no difference in steps 0 to 54
       (bmc3, time-out)
     - 600 s, 480 s
   * - seed 3 control 106, seed 4 control 104
     - cfe_elastic_buf
     - as seed 2, 20
     - abc bmc3
     - BOUNDED, no difference to 40 steps; the expected late overflow
       flag is deeper
     - 181 s

Every step of a multi-clock run is half a period of the faster clock at
most. An rx cycle holds two core edges and so takes at least four steps,
and the power-up reset alone is 8 rx cycles. A lane search to 57 steps
therefore ends about six rx cycles after it, when the handshake has barely
brought the lane up. The bounded lane runs therefore say
nothing about a running lane, and the bounded buffer runs (20 core cycles or
less) nothing about the buffer's reading.

Arbiter property (top 9, seed 3 11)
-----------------------------------

Both mutants change the order of service, so the outputs differ. What the
bench and the block assembler rely on was proven instead, for the RTL and
for both mutants:

* ``lane_ready`` is one-hot, only for a valid lane, and set whenever a
  lane is valid,
* after each grant ``blk_lane`` names the granted lane and ``blk_data``
  holds that lane's block,
* no lane waits more than three cycles, so none is served later than four
  cycles after its block is done, and no assembler overruns.

``blk_valid`` does not depend on ``last`` at all. The lane model sets a
lane's valid when its block is done and clears it when taken or when the
lane goes down, with blocks of one lane at least 18 cycles apart (the
specification, Block assembler). The order within one lane cannot change,
because a lane holds one finished block at a time.

Notes on the proofs
-------------------

* Quad 22 toggles ``candidate_last`` in every cycle out of reset. The
  window timer has a period of 4096 and ``type_ready`` comes at timer
  value 4, so the copies differ exactly by the timer's low bit and agree
  whenever the value is read. The lemmas say this and are proven with the
  outputs.
* Top control 110 loads LOS_COUNT with ``los_step`` during core_rst. After
  power-up no status is captured after the first edge of a core reset (the
  handshake facts), so ``los_step`` is 0 from the second edge and the
  counter from the third. The power-up reset starts from any handshake
  state. Within four rx edges ``rx_down`` has crossed and holds the core
  side in DOWN, and the copies agree two rx edges later, well inside the
  eight that the rule requires. No register is read during a reset.
* Seed 3 27 forces bit 1 of the index difference in the wrapped case. At a
  depth of 24 the value just below the threshold of 12 (a difference of
  -13 or -14) already has bit 1 set, so the comparison never changes. Its
  operands are ``wr_sync`` and ``fill_base``, whose indices stay below 24
  by the pointer proof of the specification's Elastic buffer section (the
  project's Gray-cycle proof, one clock) and because ``fill_base`` is 0 or
  a copy of ``wr_sync``. This dependency was not proven in the two-clock
  miter.

Damaged inputs
--------------

Each claimed proof was run once on a bad input and failed:

=================  ==============================================  =============================  ====
proof              bad input                                       failed assertion               time
=================  ==============================================  =============================  ====
quad 22            no reset at the start, lemmas off               client_type, step 3            2 s
top 9              blocks of one lane back to back                 lane waits over 3, step 7      4 s
seed 3 11          blocks of one lane back to back                 lane waits over 3, step 9      4 s
handshake facts    rx and core clocks in any order                 WAIT facts, step 15            40 s
top control 110    no power-up rule, lemmas off                    reg_rdata, step 19             94 s
seed 3 3           no power-up rule (the earlier finding)          reg_rdata, step 19             142 s
seed 3 27          depth 25 (legal, not built)                     filled comparison              0 s
=================  ==============================================  =============================  ====

With free clocks the handshake facts fail where the core clock has not
run during the eight rx reset edges, so the core side is still in its
power-up state (WAIT with ``status_ack`` at 1). Without the power-up rule,
top control 110 fails from a core side that powers up in WAIT. The core
reset then cannot raise ``core_down`` before the rx clock has run, the core
side captures random status transfers during the reset, and the mutant's
LOS_COUNT keeps ``los_step`` (0x40) at its end. The read of LOS_COUNT at step
19 differs.

The earlier bad input of top control 110, core resets of two cycles, was
not seen to fail in 4 minutes of ``abc pdr`` under the power-up rule. A
short reset now matters only after the long power-up reset and a status
transfer, which is deeper, so it was taken off the damaged list. It stays
in the file as ``control_110_damaged``.

Power-up
--------

The earlier bounded run of seed 3 3 failed at step 23 on a trace that
started from a random power-up state. ``core_seen`` powered up at 1 with
``rx_down_core`` at 0, the core side left DOWN one core edge after an 8-cycle
core_rst, before the rx side had seen any rx edge, and captured a status
transfer of random counts (CV_COUNT 0x00F2 in the RTL, 0x0072 in the
mutant). The specification (Minimum reset lengths) now requires core_rst_n
to stay low until every rx_clk has run 8 cycles with its rx reset low, and
that start is illegal. With the rule assumed, the bounded run
(``seed3_3_bounded``, before the handshake facts were added to it) finds no
difference in steps 0 to 57. The task ``seed3_3_no_rule`` keeps the old
start as a damaged input and still fails, now at step 19.

The top-level bench meets the rule. Its power-up asserts ``core_rst_n`` and
every ``rx_rst_n`` in the same instant, holds the rx resets for ten periods
of the slowest configured rx clock (at least 20 ns), releases each at a
low phase of its clock, and releases ``core_rst_n`` only after all of them,
at the next falling core edge. Every rx clock runs from the start of the
power-up and none is stopped before it, so each lane takes at least 10 rx
edges with its reset low while the core reset is held (1000 ns at ESCON).
Later core resets (``test=resets``, 8 cycles, with or without a stopped core
clock) are not power-ups and are not bound by the rule.

Not done
--------

* Quad control 104 is not settled. Its reading is not equivalence. The
  mutant can start a status transfer in the last HOLD cycle, one rx edge
  before the RTL, which moves the counts between transfers and so the value
  of a counter read between them. A search must pass the power-up reset,
  the handshake, two transfers and a read, roughly 25 rx cycles or 100
  steps, and ``abc bmc3`` reached step 44 in 600 s.
* Seed 3 3 is not proven. Its difference from power-up is gone under the
  rule, and a search finds none to step 57, which ends soon after the lane
  comes up. A CV total of 128 or more in one status interval is what would
  show the mutant, and the lemmas that say it never comes after a reset
  are part of the undecided proof.
* Seed 4 control 106 is not proven. The earlier counterexamples from
  power-up states do not come back under the rule and the handshake facts,
  but ``abc pdr`` did not decide in 600 s and the search reached step
  54 only.
* The buffer mutants (seed 2 20, seed 2 24, seed 3 control 106) were only
  checked to 40 steps, and these bounded runs were not shown to fail on a
  bad input. A difference needs the buffer running with a fill near its
  top, which bmc3 did not reach in about 3 minutes at 41 steps. The
  readings are not settled by these runs.
* Seed 3 27 is proven for the comparison only, with the pointer range
  taken from the one-clock pointer proof.
* The search of quad control 104 was not run on a bad input in this
  round. Seed 3 3's search has its bad input in ``seed3_3_no_rule``. The
  miter of seed 4 control 106 with ``config_start`` stuck at 1
  (``control_106_damaged``) fails at step 61 on the lemma that a
  difference in the first stage of ``u_config_req_sync`` comes with
  ``core_down`` in the first stage of ``u_core_down_sync`` (``abc pdr``,
  601 s), but its bounded form was not run on it.
* The power-up rule covers lanes whose rx clock runs at power-up. A lane
  whose clock starts later is undefined until its next rx reset, and no
  run covers it.
