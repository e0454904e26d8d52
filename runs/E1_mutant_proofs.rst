Run E1: proofs for surviving mutants
====================================

The sign-off draws of the default seed and seeds 2 to 4 left eleven
mutants that the bench does not catch. For each we built a SymbiYosys
miter of the RTL unit and a copy of it with exactly that mutant, or, where
the outputs truly change, a proof of the property that the bench relies on.
The runs are in ``tests/formal`` and are started by ``make formal-mutants``
(every claimed proof must pass) and ``make formal-mutants-damaged`` (every
damaged input and every bounded difference must fail).

One run found a power-up behaviour of the RTL itself, described under
Finding. It blocks two of the lane proofs and was not worked round.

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
  descriptions. rtl/ is not touched.
* Both copies share every input. Every register of the two copies starts
  from the same arbitrary value, tied at the first step by
  ``init_equal.py``, which lists the flops from a first Yosys pass.
* Assumptions are taken from the specification only: both resets asserted
  from the start and each pulse at least 8 cycles of its clock (Minimum
  reset lengths), at least two core edges in every rx cycle (Clocks and
  modes, 2.352 ns against 1.0 ns), no register access in a cycle after
  core_rst was sampled (no port takes a transfer in reset, Resets, and the
  quad's register unit clears its strobes with core_rst), and for the buffer the lane's reset handshake (the write side's
  reset is core_down through a cfe_sync, and the core side leaves DOWN only
  while it sees the write side's reset flag).
* Multi-clock miters run with ``multiclock on`` and free clocks under the
  ratio above. The arbiter and the filled check are single-clock.
* In the lane miter the outputs of the aligner, decoder, classifier, rate
  adapter, buffer and block assembler are cut in both copies and shared.
  This is sound for a mutant whose changed cell is in none of their
  fan-in cones, because those signals are then the same function of the
  shared inputs and common state in both copies, and a free value covers
  every value they can take. It holds for top control 110, seed 3 3 and
  seed 4 control 106. For seed 4 control 106 the change does reach the
  rate adapter, but only through ``config_ack`` and ``forced_type_rx``,
  which the miter compares instead.
* Lemmas are assertions, so they are proven with the outputs. They are the
  equality of every register that the change cannot reach, written by
  ``init_equal.py``, and a few per mutant.
* Proofs use ``abc pdr``, which is unbounded, so a PASS is a proof. Searches
  for a difference use ``abc bmc3``.

Results
-------

Times are from ``taskset -c 8-9 make formal-mutants`` (all proofs, 41 s
together) and ``make formal-mutants-damaged`` (1 min 47 s, before the damaged run of
seed 3 11 was added, which took 3 s alone). The bounded buffer runs and the
stopped proofs were run by hand with ``sby`` on the same files.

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
     - PROVEN equivalent, all five outputs (also with one clock, 4 s)
     - 14 s
   * - quad control 104
     - cfe_lane
     - 
     - 
     - NOT ATTEMPTED, see Not done
     - 
   * - top 9
     - cfe_quad_arb with a lane model
     - rst at the first edge, blocks of one lane at least 18 cycles apart
     - abc pdr
     - PROVEN property, not equivalence (see below)
     - 4 s
   * - top control 110
     - cfe_lane, units cut
     - resets, clock ratio, no access after a sampled core_rst
     - abc pdr
     - PROVEN equivalent: reg_rdata, block_valid, block_data
     - 20 s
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
     - resets, clock ratio, no access after a sampled core_rst
     - abc bmc3
     - FAIL at step 23 from a power-up state (see Finding); the proof
       (abc pdr) was stopped undecided after about 15 min
     - 99 s
   * - seed 3, 11
     - cfe_quad_arb with a lane model
     - as top 9
     - abc pdr
     - PROVEN property, not equivalence (see below)
     - 4 s
   * - seed 3, 27
     - the buffer's distance function, both copies
     - pointer indices below 24
     - abc pdr
     - PROVEN for every pointer pair with index below 24 (combinational)
     - 0 s
   * - seed 4, control 106
     - cfe_lane, units cut, config_ack and forced_type_rx compared
     - resets, clock ratio, compared once the rx side has seen core_down
       for four rx edges in a row
     - abc pdr
     - NOT PROVEN: the first versions failed on power-up states, the last
       was stopped undecided after about 5 min
     - 
   * - seed 3 control 106, seed 4 control 104
     - cfe_elastic_buf
     - as seed 2, 20
     - abc bmc3
     - BOUNDED, no difference to 40 steps; the expected late overflow
       flag is deeper
     - 181 s

Every step of a multi-clock run is half a period of the faster clock at
most, so 40 steps are 20 core cycles or less, well short of the twelve
writes that the buffer needs before it reads. The bounded buffer runs
therefore say nothing about either reading.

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
* Top control 110 loads LOS_COUNT with ``los_step`` during core_rst. The
  lemmas show that ``core_down`` is set from the first sampled reset edge
  and ``los_step`` is 0 from the second, so the counter is 0 from the
  third. The reset is 8 cycles, and no register is read during it.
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
quad 22            no reset at the start, lemmas off               client_type, step 3            3 s
top 9              blocks of one lane back to back                 lane waits over 3, step 7      2 s
seed 3 11          blocks of one lane back to back                 lane waits over 3, step 10     3 s
top control 110    core resets of 2 cycles                         reg_rdata, step 7              26 s
seed 3 27          depth 25 (legal, not built)                     filled comparison              0 s
=================  ==============================================  =============================  ====

Finding
-------

The bounded run of seed 3 3 fails on a trace in which the RTL copy itself
reads a count that no line error caused. From a random power-up state,
with core_rst high for its 8 core cycles and rx_rst_n low from the start:

* ``cv_total`` powers up at 0xF2 and ``rx_reset`` at 0. At the first rx
  edge (step 15 of 23) ``status_start`` fires and ``status_cv`` takes 0xF2.
* A random 1 in the ``rx_down`` synchronizer sets ``core_seen`` during
  core_rst, and the synchronizer then empties to 0. ``core_seen`` is kept
  through core_rst by design.
* One core edge after core_rst ends (step 17) the core side leaves DOWN,
  although the rx side's reset has not reached it, and ``status_capture``
  takes the random transfer (``status_req_core`` 1, ``status_ack`` 0).
* CV_COUNT becomes 0x00F2, and the read of address 0x03 at step 23
  returns 0x00F2 where 0 is expected. The mutant returns 0x0072, which is
  the difference the miter reports. The rx reset then takes the lane down
  again, but the counters keep the value.

A slow rx clock makes this likely: at ESCON's 100 ns period the 8 ns core
reset ends long before the first rx edge, and a ``core_seen`` that powers
up at 1 with ``rx_down_core`` at 0 is enough by itself. The same transfer
also loads ``protocol_core`` and ``sync_core``, and asks for a resync when
the random ``status_ovf`` is not 0. The specification (Resets) says that
core_rst_n clears all counters and that each lane's core side goes down
and takes its rx side down through the handshake, and this trace leaves
the core side up without it. The trace is
``build/formal_mutants/mutant_lane_seed3_3_bounded/engine_0/trace.vcd``.
It was not worked round, so the proofs of seed 3 3 and seed 4 control 106
from a random start stay open. No RTL change was made.

Not done
--------

* Quad control 104 was not run. Its reading is not equivalence (the
  mutant starts every status interval one rx cycle early after a lane
  reset, which moves the counts between transfers), and a lane check from
  a random start meets the finding above first. The task ``control_104``
  (abc bmc3, 120 steps) is in the lane file but was never started.
* Seed 3 3 and seed 4 control 106 are not proven. Both need the power-up
  behaviour settled first.
* The buffer mutants (seed 2 20, seed 2 24, seed 3 control 106) were only
  checked to 40 steps, and these bounded runs were not shown to fail on a
  bad input. A difference needs the buffer running with a fill
  near its top, which bmc3 did not reach in about 3 minutes at 41 steps.
  The readings are not settled by these runs.
* Seed 3 27 is proven for the comparison only, with the pointer range
  taken from the one-clock pointer proof.
