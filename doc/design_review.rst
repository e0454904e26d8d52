=========================
Sitka-CFE design review
=========================

The plan was reviewed before design work from the requirements and the plan
alone. Each finding was shown with a concrete failing case, worked by reading
and arithmetic. The plan and the specification carry every fix below. Each
serious finding has a test or run that covers it.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - serious
     - An 8GFC port fills with ARB(ff), not Idle, so an Idle-only rule has
       nothing to delete. At +100 ppm the EB gains 42,500 words/s and
       overflows from half full in 0.38 ms, about 2,600 resynchronizations a
       second. FC link initialization (NOS, OLS, LR, LRR) and GbE
       auto-negotiation (only /C1/ /C2/, 10 ms per state) carry no Idle or
       /I2/ at all, and a GbE EB overflows after 2.6 ms.
     - The fill units include ARB(ff) between frames, a primitive sequence
       word that is the fourth or later identical one, and a /C1/ /C2/ pair
       equal to the one before. Each is cited to its standard.
     - ``test=rate_adapt`` (+/-200 ppm with ARB(ff) fill, FC primitive
       sequences and GbE auto-negotiation), ``test=workload`` (ARB(ff) and
       Idle fill at 8GFC)
   * - R2
     - serious
     - The delivered rate is exactly 850.000 Mchar/s, so a fixed-window count
       of 1,699 blocks in 32 us reads 849.5 and fails a correct design.
     - The figure is taken per client between two of its own deliveries at
       least 3,400 blocks apart and rounded to the nearest Mchar/s. The slot
       wait moves it by less than 0.3.
     - ``test=workload``, ``FIGURE client_mchar_per_s``
   * - R3
     - serious
     - A skip moves the read pointer by up to five words in one core cycle.
       Gray(1) to Gray(4) changes three bits, so the rx side can sample a
       pointer up to six words wrong and misjudge an overflow.
     - The pointer that crosses to the rx side is a Gray image that steps one
       code per core cycle and catches up.
     - EB unit bench (skips at full rate, assertion of one bit per
       launch-clock cycle on both Gray buses), ``test=rate_adapt``
   * - R4
     - serious
     - With only synchronous resets, ``eg_valid``, ``cfg_req_ready`` and
       ``cfg_rsp_valid`` keep their power-up values while ``core_rst_n`` is
       low and the clock is not yet running, and ``cfg_req_ready`` can take
       three more words after ``core_rst_n`` falls. An rx domain whose clock
       starts as its reset is released may never be reset.
     - Reset synchronizers assert asynchronously (DFFASRHQNx1, outside the
       chains, released in test mode). The three outputs are gated by that
       reset. Minimum lengths are given in cycles of a running clock, and the
       core side drops a lane whose ``rx_clk`` has stopped.
     - ``test=resets`` (each reset alone in mid-traffic, at its minimum
       length, stopped clocks, access in the first cycle after release),
       ``test=reset_stress``, four-state Icarus run
   * - R5
     - serious
     - A request packet that stops early (mapper abort) makes the parser take
       the next header as data and a later data word as a header, for example
       a lane-control write. Every later packet stays misparsed.
     - ``cfg_req_last`` and ``cfg_rsp_last`` delimit packets. A length,
       opcode or address error discards to the last word and returns an
       error response.
     - ``test=config_link`` (short, long and malformed packets followed by
       good ones)
   * - R6
     - serious
     - The read side has no rate until the classifier decides, so an 8GFC EB
       fills in 75 ns and counts a false overflow at every start-up. A resync
       that clears the identification leaves the lane down for good. Reads
       started together with the writes underflow at once.
     - Acquisition. The read pointer follows the synchronized write pointer
       less half the depth, nothing is forwarded, and the checks are masked
       until a rate is known. The read side re-centres on every rate change.
     - ``test=cold_start`` (every client type cold and on a rate change,
       error counts 0), ``test=protocol_mix``
   * - R7
     - moderate
     - A one-sided reset sends a pointer from 13 to 0 (Gray 01011 to 00000)
       while the other side samples it, which gives a false fill.
     - Four-phase lane reset. Pointers are cleared and synchronized copies
       ignored only while both sides hold the lane in reset.
     - ``test=reset_stress`` (resets in each cycle of a transfer between
       clocks)
   * - R8
     - moderate
     - With ``EB_DEPTH`` = 24 the modulo-48 wrap is Gray 111000 to 000000,
       three bits.
     - Any depth other than 32 uses ``2 x EB_DEPTH`` codes from the middle of
       the next larger reflected Gray code.
     - Gray-code proof over every depth from 24 to 40
   * - R9
     - moderate
     - The kit's Verilog for ``fakeregfile_128x64`` is single-port with the
       wrong pins and ORs writes into the array, and its Liberty is typical
       only.
     - Our model is written from the LEF and Liberty pins. Every macro path
       is derated 10% and its figures are marked as estimates.
     - Every bench run on RTL and netlists with that model, in particular
       ``test=egress_backpressure``, which fills and drains the buffers
   * - R10
     - moderate
     - The macros need 50 ps of hold at every corner on about 240 inputs per
       buffer. The hold buffers add thousands of cells that the top's
       estimate leaves out, and quads 2 and 3 would write the macros straight
       from the quad's registers across 100 ps of skew.
     - The macros' clock pins take an early tap of about 50 ps, every block
       port is registered again beside its buffer, and hold buffers are
       counted in the top's placed cells.
     - Top placement and routing run (hold buffer count, hold slack at FF)
   * - R11
     - moderate
     - 36 mW of macros in one 214 um row, scaled from the kit's measured
       case, gives 2.7 to 5.7% drop against a 2.0% top share.
     - The 3% is split as 0.5% for the quad and 2.5% for the top, and the
       bumps have a finer pitch over the macro row.
     - ``ir`` at both levels
   * - R12
     - moderate
     - M6 and M8 both run horizontally, so with M7 used only for vias M8
       reaches a quad's M6 pins only where straps happen to overlap.
     - Vertical M7 straps over the whole die.
     - ``grid`` and ``ir`` at the top
   * - R13
     - moderate
     - Utilization taken before the scan swap (DFFHQNx1 1.08 um to SDFHx1
       1.35 um) turns 58% into 62 to 64% before the clock tree, and 67 to 80%
       after repair.
     - Starting utilization is measured on the scan-swapped netlist.
     - Floorplan run, utilization from our script
   * - R14
     - minor
     - 72 um is 266.7 rows and 88 um is 1,629.6 sites.
     - Every size is snapped to the row and site grids.
     - Floorplan script and the floorplan check in CI
   * - R15
     - not a fault
     - The egress outputs (0.50 ns) held against a core tree of up to 595 ps
       look 0.1 to 0.27 ns short.
     - No change. The egress and configuration budgets count from the mean
       clock arrival at our registers, since the mapper's registers sit on
       the same balanced clock and the insertion cancels. Sign-off holds each
       port register within 50 ps of that mean, so an early tap would fail
       there. The specification states this.
     - ``sdc`` and ``clocks`` at the top

Second review
=============

The plan as changed above was reviewed again in the same way, and four more
cases were found.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - S1
     - serious
     - ``eg_sof`` was tied to slot 0, so it is lost whenever client 0 has no
       block for its slot and that frame goes out without a start marker.
     - ``eg_sof`` goes with the first valid block of each calendar frame and
       is held until that block is accepted.
     - ``test=egress_backpressure`` and ``test=workload`` (``eg_sof`` on the
       first valid block of each frame)
   * - S2
     - serious
     - ESCON continuous link sequences (K28.5 and a data character) contain
       no deletable unit, so the EB of an offline port overflows again and
       again.
     - A sequence word that is the fourth or later identical one in a row is
       a fill unit.
     - ``test=rate_adapt`` (ESCON sequence at +/-200 ppm held longer than the
       drift time)
   * - S3
     - serious
     - A forced rate ended acquisition before the EB held any data, so
       reading started on an empty or stale buffer.
     - Acquisition ends only when a rate is known, half the depth has been
       written since the reset and the image equals the read pointer.
     - ``test=cold_start`` (forced 8GFC and a lane reset, then zero error
       counts and no stale data)
   * - S4
     - serious
     - FC deletion could leave one Idle before an SOF, below the two that a
       receiver needs.
     - The delete tag is given only when neither of the next two FC
       transmission words is an SOF, with a separate repeat tag.
     - ``test=rate_adapt`` (minimum gap of six primitive signals at +200 ppm,
       at least two fill words checked before each SOF)

Found in integration
====================

These faults came up when the units were first run together, at the top
level and at the chosen depth. Each changed the specification, so each was
worked through in the same way as the cases above.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - I1
     - serious
     - Decoding starts before the aligner has found the word boundary, so
       every lane counted dozens of code violations and disparity errors at
       start-up (CV 22, DE 49 at 232 ns with sync still 0).
     - Errors are counted only on words decoded while in sync.
     - ``test=protocol_mix``, ``test=cold_start`` (zero counts after start)
   * - I2
     - serious
     - GbE carrying 1518-byte frames at the minimum gap gives two or three
       idles a 256-word window, under the 8 hits needed, so the old rule
       (four windows without a decision clear the protocol) dropped the
       identification and re-centred the EB in mid-traffic.
     - A declared protocol is cleared only by four consecutive windows in
       which its own checker misses, or by a window without sync.
     - ``test=protocol_mix`` (full-load GbE, identification polled),
       ``test=line_errors`` (foreign ordered sets clear it)
   * - I3
     - serious
     - An ESCON stream of idles gives the aligner no word phase, so a
       continuous sequence can arrive as words of a data character and K28.5.
       Such words carried no fill tag and the EB overflowed.
     - ESCON sequence words are taken with K28.5 in either character, in the
       classifier and in the rate adapter.
     - ``test=rate_adapt`` (ESCON lanes started with idles on a shifted line)
   * - I4
     - serious
     - After a core reset the first rate window took its start sample before
       the rx word counter's reset had crossed. Two equal samples gave a rate
       of 0, a false stopped clock and a lane restart about 9 us later.
     - The first window after a core-side clear counts from 0.
     - ``test=resets`` (core reset, FC1G lanes checked afterwards)
   * - I5
     - serious
     - The EB read side kept running while the core side was down and the rx
       side had not yet answered, so a stopped rx clock ended in an underflow,
       and a stale "half written" flag could restart reading on old words.
     - The read side stays in acquisition for the whole core DOWN and forgets
       the written count during any reset.
     - ``test=resets`` (stopped rx clock), ``test=cold_start`` (forced 8GFC
       with a lane reset, no stale data)
   * - I6
     - serious
     - At ``EB_DEPTH`` = 24 the write side's overflow view runs about five
       words ahead of the true fill (image and synchronizer lag), so it fired
       two words above the deletion threshold and broke the stream.
     - The overflow check allows for the lag, and the thresholds are derived
       from the depth with that lag in hand.
     - ``test=rate_adapt`` (fill-only lane at 7,500 ppm, 5-word clock step)
   * - I7
     - moderate
     - An ESCON frame delimiter pairs K28.5 with a control character, which
       the ESCON checker counted as a miss, so an ESCON lane with frames
       could stay unidentified.
     - K28.5 next to any control character counts as an ESCON hit. FC and GbE
       never send that pair.
     - ``test=protocol_mix`` (ESCON with frames)
   * - I8
     - moderate
     - ``scan_en`` and ``test_mode`` are held at 0 by case analysis, so the
       resizer saw no transition and left 7,851 SE pins on one unbuffered net
       (8,132 slew violations).
     - The resize step lifts that case analysis, and the nets get a buffer
       tree.
     - run P1 (no slew violation after the fix)
   * - I9
     - minor
     - An explicit clock gate for each EB entry made the RTL bench 2.4 times
       slower in Verilator (workload 15 s), too slow for the runs that
       signoff repeats.
     - The entries are plain enabled registers, and synthesis infers the
       same ICGs.
     - bench run times (about 17 s for all runs)

Closure review
==============

Before hand-off we went once more through what a block owner would still
hold open: the survivors of the mutant draws, the exception that sign-off
could not prove, the reset and restart figures that the bench had only
bounded, and the hand-off views. Each row ends with a check that was seen
to fail on the fault it targets, or with the reason why none can exist.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - C1
     - serious
     - A LANE_CTRL.lane_reset write that lands in the core cycle after a
       lane leaves DOWN raised ``core_down`` again 1 ns later, before any
       ``rx_clk`` edge sampled it low. HOLD answers only once, so ``seen``
       never came and the lane stayed down until its next rx reset
       (LANE_STATUS ``00000031`` 100 ns after the release write). Any core
       cause in that window did the same.
     - The core side waits after a release (WAIT) until the rx side is seen
       in RUN, through a new ``cfe_sync`` on ``rx_reset``. A cause raised
       in WAIT is kept and taken when WAIT ends, and LANE_STATUS ``[0]``
       reads 1 while it waits. Both layouts were rebuilt from this RTL.
     - ``test=resets``, LANE_CTRL sweep (73 write offsets around lane 0's
       rx reset, nominal and 20% slow ``rx_clk``, with and without
       lane_reset), which failed on the RTL of 89614ad
   * - C2
     - moderate
     - The hold false path of the quad's shift mode (first synchronizer
       stages and ``forced_type_rx``) lies inside ``scan_clk``, and
       sign-off's ``exceptions`` check cannot prove it.
     - ``check-scan`` forces the D pin of each of those flops to the
       opposite of SI at every shift edge and fails unless the flop takes
       SI. The set is read from the SDC's own patterns and compared with
       OpenROAD's ``get_pins``. The SDC's comment names the check.
     - ``check-scan``, and ``check-scan-hold-selftest``, which ties one
       such flop's SE low and fails on that flop
   * - C3
     - minor
     - The specification gave about 148,000 placed cells, a count taken at
       run R1 before the top's hold margin was raised, against 116,000
       estimated.
     - The size table in the specification, Size estimate, gives estimate,
       synthesized and placed cells for each unit and for what the flow
       adds. Three quarters of the shortfall is cells that the flow adds,
       hold buffers most of all.
     - ``make unit-sizes`` (run S1), with a self-test that renames 200
       cells and fails
   * - C4
     - serious
     - ``make handoff`` copied the flow's SDC files, which without the
       sign-off tool's helper and variables give the flow's repair
       variant (an output minimum of -100 ps at the quad, ``scan_in``
       free in func). The kit's own sequential Liberty also disables the
       clock gates' fall arc with ``scan_en`` held at 1, which left the
       gated registers unclocked in shift, 2.7 to 3.0 ns optimistic.
     - Plain SDCs are written for each level, mode and corner from a
       session that reads the committed SDC as sign-off does, and the
       hand-off carries the sequential libraries as sign-off reads them.
     - ``check-handoff-sdc`` (plain ``sta``, slack within 1 ps of
       sign-off's), and its self-test with a 900 ps ``core_clk``
   * - C5
     - moderate
     - Top survivor 3 (``image_down`` bit 2 inverted) moves only the cycle
       at which reading restarts after the pointer image walks back at a
       rate change. The specification gave neither the latency from a
       LANE_CTRL write to the type at the buffer nor the restart time, so
       the bench could not time the restart.
     - The interface gives the register access edge, and the specification
       gives the type's arrival at the buffer (edge 8 after the request's
       last word) and the restart (edge k + 2 after the type changes, for a
       walk of k words). The bench drains every lane at ESCON with its
       ``rx_clk`` stopped, forces 1GFC to make walks of 10 to 12 words, and
       reads LANE_STATUS in the cycle before and at the predicted restart.
     - ``test=egress_backpressure``, which fails on the mutant on 15 of 16
       lanes (lane 13 walks where the mutant restarts on time)
   * - C6
     - moderate
     - Control survivors of seeds 3 and 4 (the ``image_gray`` step
       condition stuck at 1) flag an overflow one write late, which the
       specification bounded only to within two status transfers.
     - The specification gives the exact write (from a fill of ``D``/2, the
       18th write after reading starts, which takes the fill from 29 to
       30) and when a status transfer carries the flag. The bench places a
       transfer 2 edges after that write, where a late flag is missed, and
       1 edge after, where an early one would be counted.
     - ``test=egress_backpressure``, which fails on the mutant (31 of 32
       late passes); the seed-4 draw now catches control 104
   * - C7
     - minor
     - The loss-of-sync check of ``test=line_errors`` placed the cut Idle by
       the aligner's latency as built, not by a stated figure.
     - The specification, Capture and comma alignment, gives the latency
       (``sync`` falls on the 6th ``rx_clk`` edge counted from the one that
       samples the fourth bad word, and the word after the next is the
       first dropped). The bench takes ``LOSS_WORDS`` from there.
     - ``test=line_errors``, which still fails on the seed-5 mutant it was
       built for
   * - C8
     - serious
     - A bounded check of the lane from a random power-up state found the
       core side leaving DOWN one edge after an 8-cycle core reset, before
       a slow ``rx_clk`` had reset the rx side. ``seen`` came from a random
       synchronizer state, and one status transfer of random counts was
       captured (CV_COUNT read ``00F2``).
     - The rx side clears only on its own clock, so no core-side logic can
       know its state before its first edges. The specification, Minimum
       reset lengths, and the integration notes now require ``core_rst_n``
       to stay low until every ``rx_clk_n`` has run 8 cycles with its rx
       reset low at power-up. The lane proofs assume it.
     - ``mutant_lane`` bounded check (``runs/E1_mutant_proofs.rst``)
   * - C9
     - minor
     - Survivors read as equivalent had only a written reading.
     - SymbiYosys miters of the unit against its mutated copy: quad 22 and
       top control 110 proven equivalent, top 9 and seed-3 11 proven to
       keep every lane served within 4 cycles (order of service differs,
       so not equivalent), seed-3 27 proven equivalent for every pointer
       below the depth of 24. Seed-2 20 and 24 and the ``image_gray``
       mutant are bounded to 40 steps only, which is short of a buffer
       restart, and stay readings. On the corrected handshake and under
       the power-up rule, seed-3 3, seed-4 control 106 and quad control
       104 show no difference to 57, 54 and 44 steps, and the unbounded
       engine did not decide them in 600 s each. Quad control 104 is
       expected to differ deeper (a transfer one ``rx_clk`` edge early),
       and stays a reading. Every miter fails on its bad input.
     - ``make formal-mutants`` and ``make formal-mutants-damaged``
       (``runs/E1_mutant_proofs.rst``)
   * - C10
     - moderate
     - The bench accepted any block that was on its way when an rx reset
       started for 2 us after it. Stale data from a lane that had delivered
       nothing yet was caught only after that window, and under
       back-pressure old blocks can leave much later.
     - The specification, Blocks in flight at a lane reset, gives which
       blocks may still leave (those the arbiter took up to the fifth
       ``core_clk`` edge after the first ``rx_clk`` edge of the reset) and
       how many: at most 2 with ``eg_ready`` at 1, exactly the client's
       egress share plus BUF_LEVEL_n when ``eg_ready`` is held at 0. The
       bench counts them after every reset of every run, and
       ``test=resets`` ends with a drain sweep that checks the exact count
       behind a stalled egress.
     - every run, and ``test=resets``; a copy of the RTL with ``rx_down``
       reaching the core side 48 cycles late fails (19 blocks against 17,
       and a third block where 2 may leave)
   * - C11
     - minor
     - Seed-4 control 106 (``config_start`` with ``!core_down`` stuck at 1)
       survives, including the LANE_CTRL sweep of C1.
     - No check can see it at the ports, by this reading: ``core_clear``
       equals ``core_down & core_seen``, so the mutant differs only in DOWN
       cycles before ``seen``. A transfer it starts there toggles
       ``config_req`` at least one cycle after ``core_down`` rose, and both
       cross through three-stage ``cfe_sync`` on ``rx_clk``, so the rx side
       is already held clear (``rx_clear``) when the toggle arrives.
       ``core_clear`` holds ``config_req`` at 0 from ``seen`` to the
       release, so nothing stale is taken afterwards. Argued, not proven.
     - ``test=resets`` LANE_CTRL sweep passes on the mutant; the lane
       miter of ``runs/E1_mutant_proofs.rst`` found no difference to 54
       steps and did not decide it unbounded
   * - C12
     - minor
     - Sign-off asks for the twelve runs to take under 40 s together, since
       gate simulation and mutants repeat them. They took 41 s before this
       review and 48.9 s after its checks (measured one run to a core).
     - Not met, and listed. The new checks sit in directed phases at the
       ends of runs, and cutting the random stretches that come before
       them would lose mutants that only those stretches catch (seen once
       in ``test=ordered_sets``). A perf profile of ``test=ordered_sets``
       spent about a third of its time in Verilator's scheduling of timed
       waits and triggers, which no check adds to.
     - sign-off's ``bench`` note (``rtl_simulation_s``)
   * - C13
     - moderate
     - Sign-off's ``drc`` check runs the deck on a draw of windows (203 of
       the top's 1012, 36 of the quad's 90), so parts of the die have never
       been through the deck.
     - Further draws with other seeds, each placed back on the grid by
       ``scripts/drc_windows.py``. On R3 and R10, nine quad draws saw 86 of
       90 squares and had stopped adding, and twelve top draws saw 609 of
       about 803 and still added 16 a draw. On M5, four quad draws saw 81
       of 90 and three top draws 317 of about 803. Every draw passed. The rest is not checked, and is listed.
     - ``runs/D1_drc_draws.rst``
   * - C14
     - moderate
     - Two mutants of the WAIT logic of C1 survive the final bench at the
       top (M5): WAIT ended after one cycle (``core_wait & rx_reset_core &
       !rx_down_core`` stuck at 0), which brings back the fault of C1 for
       a cause in the second cycle after a release, and LANE_STATUS
       ``[0]`` without ``core_pending``, which shows 0 while a cause waits.
     - The LANE_CTRL sweep of C1 placed its writes 1 ns apart across the
       reset, but not relative to the release cycle, and read LANE_STATUS
       only after the lane had settled. A WAIT sweep now ends
       ``test=resets``. Lane 0 is held down by lane_reset, its ``rx_clk``
       is stopped in HOLD and a LANE_CTRL write releases it, so the core
       side stays in WAIT. With a running ``rx_clk`` the first mutant fails
       only when no ``rx_clk`` edge falls in its two cycles out of DOWN,
       and the stopped clock makes that certain. The write takes effect on
       edge 7 after its last word is taken (the interface, Register bus
       timing), so DOWN ends on edge 8. A second cause then comes in a
       counted cycle, either ``core_rst_n`` reaching the lane in cycles 1
       to 4 (one later if its path has all three stages of the reset
       table), or a second lane_reset write at the closest spacing of the
       link (14 cycles) and up to 3 cycles later. LANE_STATUS ``[0]`` is
       read while the cause waits, and after the clock returns the lane
       must run and deliver a block sent after the release.
     - ``test=resets``, WAIT sweep. A copy of the RTL with WAIT ended after
       one cycle fails in the first trial (lane 0 not running 3 us later,
       LANE_STATUS ``00000031`` as in C1), and a copy without
       ``core_pending`` in ``[0]`` fails at every read while a cause waits
       (LANE_STATUS ``00003000`` after the core reset, ``00003030`` after
       the write)
   * - C15
     - serious
     - Flat timing of M5 (both netlists, each quad's parasitics under its
       instance) misses hold by up to 12.9 ps at FF on five configuration
       inputs into ``u_csr``, in both modes. Sign-off at the top, against
       the quads' views, passes with +13.7 ps.
     - Flat, the port delays count from a mean arrival that also takes in
       the quads' registers, which sat ahead of the top's own mean at FF.
       The top's flow now repairs those inputs' hold against a reference
       40 ps earlier than sign-off's (a flow-only target in the top's
       SDC), so the resizer adds what each path needs. Flat hold is +8.6 ps
       in N1 and +7.9 ps overall in N2.
     - ``flat-timing`` on M5, N1 and N2 (``runs/N2_flat_timing.md``)
   * - C16
     - serious
     - A K28.5 on an odd character as the first comma after a loss of sync
       or an rx reset set an offset 10 bits from the stream's. Every later
       comma then lay in code group 1 at the locked offset, which ACQ
       neither counted nor took as a foreign comma, so the lane never
       reached sync (LANE_STATUS ``00003000``) until a reset or a line
       error.
     - An odd word (comma in code group 1 at the locked offset, none in
       code group 0) returns ACQ to LOSS, as clause 36 does with a comma in
       the odd position. Code group 1 is seen at the locked offset - 10 for
       offsets 10 to 19, and the word is judged one cycle later for them.
     - ``test=line_errors``, odd-comma rounds (13 lanes, two bit phases,
       after a loss of sync and as the first comma after an rx reset), and
       the aligner's unit bench, both failing on the RTL of 75ae522
   * - C17
     - serious
     - A slip of exactly one code group left FC and GbE lanes in sync in
       the shifted pairing, with K28.5 in character 1, so no fill was
       tagged and the EB overflowed or underflowed until a reset.
     - In SYNC an odd word counts as a bad word, unless the protocol in use
       is ESCON or two consecutive words with a comma in both code groups
       (ESCON idles) have come since LOSS. A single such word is what a
       gain that repeats a K28.5 leaves on an FC or GbE line, and the
       aligner's first mend, which took one word, kept such a lane in the
       shifted pairing (the bench's lane 7).
     - ``test=line_errors``, code-group slip (8GFC and GbE lanes at 3,000
       to 5,000 ppm losing or gaining one code group, and ESCON lanes that
       must keep sync and fill in either phase), and the aligner's unit
       bench (slips at every offset, a gain that repeats K28.5)
   * - C18
     - serious
     - After an FC frame whose EOF carried a line error, the FC state stayed
       "in a frame", so Idle and ARB(ff) were never tagged until the next
       SOF. Lanes 200 ppm off overflowed or underflowed, and the plan row
       of ``test=frame_faults`` expected the same of fill after an unknown
       EOF-like set.
     - An Idle or ARB(ff) in a frame also ends it. The first fill word
       stands in for the EOF and is not tagged, and the SOF lookahead keeps
       two fill words before every SOF.
     - ``test=frame_faults``, last phase (an EOFt with a violation in each
       of its characters in turn, then fill only, at +/-2.5%), and the rate
       adapter's unit bench
   * - C19
     - minor
     - A code group of valid sub-blocks that is in neither column (for
       example 101101 1101 at RD-) was counted as a disparity error.
     - After a 6b sub-block that sets the disparity itself, a 4b disparity
       error means neither column, so it is a code violation.
     - ``test=line_errors``, groups in neither column (CV_COUNT and
       DE_COUNT exact), and the decoder's unit bench over all 1024 groups
       at both disparities
   * - C20
     - serious
     - N2's quad failed sign-off on slew. Two placement buffers on the
       elastic buffers' read select drove 113 and 121 loads and read
       336 ps once routed (limit 320 ps), where the global-route estimate
       had met the flow's 256 ps target.
     - The quad's design repair has a fanout limit of 48 loads (a
       flow-only line in its SDC), so such trees are split before routing.
       The worst slew in Q1 is 243 ps.
     - the quad's ``electrical`` on Q1 (``runs/Q1_slew_fixes.rst``)
   * - C21
     - serious
     - The top's late repair at global route can undo its own slew repair.
       In Q1's first top build the setup repair met the configuration
       inputs by taking out 160 buffers, and ten pins were left at up to
       703 ps. The quad outputs tied low inside the quad (``csr_rdata``
       bits 31 to 16) have no arc in its views, so design repair never
       buffers their nets, and one ran 220 um unbuffered (396 ps).
     - The late setup repair keeps every buffer, and design repair runs
       once more after it. Every quad output without an arc gets a BUFx4
       at the quad's pin.
     - the top's global-route log and ``electrical`` on Q1
   * - C22
     - moderate
     - Flat timing of Q1 misses hold by 0.9 and 0.4 ps at FF in the shift
       mode on ``rx_data_15[5]`` and ``[6]`` into quad 3, and sign-off at
       both levels passes. In shift, ``scan_clk`` reaches the quads' lane
       clock muxes through a top placement buffer and the quad's BUFx2
       input buffer (158 ps at FF), so those registers are clocked 92 ps
       after the flat mean arrival, and the quad's hold buffers on the
       input cover all but 0.9 ps.
     - Open. The D pin is not selected while the chains shift, so the
       miss matters for capture cycles only. The mend is a few picoseconds
       more hold margin on the quad's ``rx_data`` inputs (a flow-only
       target in its SDC), which needs a new layout of both levels.
     - ``flat-timing`` on Q1 (``runs/Q1_flat_timing.md``)
