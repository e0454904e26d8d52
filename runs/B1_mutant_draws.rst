Run B1: mutant draws beyond the default
=======================================

signoff's mutants check draws 30 mutants over all modules and 20 more in
control logic, from a seed. The default draw passed at both levels on
commit b31af48, but the draw of ``--seed 2`` caught only 19 of 30 at the
top, so we judged the bench on further draws and extended it until each
passed. The other draws ran as ``signoff run signoff/sitka_cfe.toml --only
design,bench,mutants --seed N``. The default draws come from whole sign-off
runs, except those of the first extension, which ran with ``--only``.

Results
-------

=====================  =============  =============  =============  =============  =============
bench                  top, default   quad, default  top, seed 2    top, seed 3    top, seed 4
=====================  =============  =============  =============  =============  =============
b31af48                28/30, 19/20   27/30, 19/20   19/30 (fail)   not run        not run
first extension        28/30, 19/20   27/30, 19/20   28/30, 20/20   23/30 (fail)   not run
0c49ed2                28/30, 19/20   27/30, 19/20   28/30, 20/20   27/30, 15/20   21/30 (fail)
5a434c9                28/30, 19/20   27/30, 19/20   not run        not run        not run
8911dcc                28/30, 19/20   27/30, 19/20   28/30, 20/20   27/30, 15/20   27/30, 17/20
b33c924                28/30, 19/20   29/30, 19/20   28/30, 20/20   27/30, 17/20   30/30, 17/20
4ea3964                28/30, 19/20   29/30, 19/20   28/30, 20/20   27/30, 18/20   30/30, 18/20
dcfddcb                28/30, 19/20   29/30, 19/20   28/30, 20/20   27/30, 19/20   30/30, 18/20
=====================  =============  =============  =============  =============  =============

A fifth draw, ``--seed 5`` at the top, was first run on b33c924 and caught
24 of 30 (17 of 20 in control), which fails. On 4ea3964 it catches 29 of 30
and 19 of 20, and on dcfddcb 30 of 30 and 20 of 20. The rows for b33c924
and 4ea3964 were measured on working trees whose bench files equal those
commits, with ``--only design,bench,mutants``, except the default draws of
4ea3964 and dcfddcb, which come from their whole sign-off runs.

The bars are 26 of 30 and 14 of 20. The first extension was not committed
on its own, and 0c49ed2 holds it. Its seed 2 figure came from a tree just
before its last phase (GbE frames in ``test=ordered_sets``), which only adds
checks. On 0c49ed2 the top's default draw and
seeds 2 and 3 were measured on the working tree just before the commit,
which differed from it in one comment. Seed 4 was the first draw that no
change had been made for, and it failed on 0c49ed2, so passing the draws
that the bench was extended for says little about the next one.

What the bench gained
---------------------

* Counters read back exactly across the carry into their upper byte
  (CV_COUNT, DE_COUNT, DEL_COUNT, INS_COUNT), in ``test=frame_faults``. The
  phase first stood in ``test=workload``, where its 20% off-rate fill moved
  the rx clocks' mean period to 2.319 ns and failed sign-off's power check,
  which times the workload at the signed-off 2.352 ns. It was moved before
  any whole run was recorded.
* Test mode on ``scan_clk`` with the rx clocks and ``core_clk`` running at
  their own rates, and the rx resets pulsed, in
  ``test=egress_backpressure``. This caught the clock-mux and reset-bypass
  mutants, and gives ``scan_clk`` a period in the bench.
* Commas of one running disparity at every bit offset, in
  ``test=config_link``.
* More off-rate FC, GbE and ESCON traffic on all sixteen lanes, /I2/ after
  short /C1/ /C2/ runs, no sync on a silent line, and FC misses in every
  window, in ``test=ordered_sets``, ``test=line_errors`` and
  ``test=frame_faults``.

On b33c924:

* ``test=egress_backpressure`` first stops every rx clock with the lanes on
  ESCON and writes words one at a time, so that the elastic buffer's fill is
  known exactly: 12 in acquisition after 11 words, 29 after 17 more. A change
  to 8GFC must drain it with one repeat at each fill from 7 to 1, and at a
  fill held at 8 nothing may be repeated.
* ``test=frame_faults`` ends each payload with NOS, OLS, LR and LRR shapes
  led by D28.5, which are data.

On 4ea3964, each new phase at the end of its run, so that no earlier random
stream moves:

* Commas of each running disparity, and K28.5 D8.4 words, at all 20 bit
  offsets on every lane, and K28.7 D12.1 words, which never give sync, in
  ``test=config_link``.
* A stopped rx clock on every lane, seen in LANE_STATUS, in ``test=resets``.
* FC declared on the eighth Idle set of a window and not on the seventh,
  and spaced bad words that cost one loss of sync, in ``test=line_errors``.
* A violation beside the K28.5 that opens each ESCON idle run, in
  ``test=ordered_sets``.

A check for seed-3 control mutant 97 first went into a random stretch of
``test=ordered_sets``. It shifted that run's random stream, and seed-4
mutant 4 then survived, so the check was moved to a directed phase at the
end of the run. Some mutants are caught only by a random stretch, and a
change there can lose them.

On dcfddcb, again each new phase at the end of its run:

* In ``test=line_errors``, each FC lane loses sync right after the first
  word of an Idle that follows an EOF and an R_RDY, and comma-free data then
  drains its buffer. LOS_COUNT, CV_COUNT, UNF_COUNT and INS_COUNT must read
  1, 4, 1 and 0, so the cut Idle word may not be repeated. The moment of the
  loss rests on the aligner dropping sync one word after the fourth error,
  which is the RTL's latency and not a figure of the specification.
* Also in ``test=line_errors``, every lane is reset with its rx clock
  stepped one edge at a time while the line carries K28.5 D21.4 words,
  which the character path still holds at the release. K28.1 words and
  eight FC Idle sets follow, and FC must be declared from the first window.
* In ``test=ordered_sets``, an LR whose third character is D10.2 opens every
  FC gap, and the protocol must fall from 1 to 0 within seven windows.
* ``test=frame_faults`` now sends all four unknown ordered sets. Verilator
  filled only the first element of their array initialiser, which is made
  of function calls (a SIDEEFFECT warning), so three of every four had been
  D0.0 data words since the phase was written. Each set is now assigned on
  its own line, and a print of the sets showed all four on the line.

Each new check failed on the mutant it was written for, with the bench
built against that mutant's netlist from a sign-off mutants folder: seed-5
mutant 5 (lane 9, INS_COUNT 1), seed-3 control 93 (lane 8, protocol 0) and
seed-5 control 97 (lane 9).

The twelve runs took about 38 s together on RTL on 4ea3964. On dcfddcb
sign-off reports 42 s, with a note that over 40 s makes gate simulation and
mutants slow. It is a note, not a failure, and the runs were not shortened.

Survivors
---------

The survivors of each draw on dcfddcb, with our reading of each, are
listed under Status in the README. The draws on dcfddcb ran on the
committed files: seeds 2 to 5 with ``--only design,bench,mutants`` and the
default draws in the whole sign-off runs. The new checks were first
measured on the working tree before the frame-fault fix (the quad's
default draw excepted), with the same scores in every draw.
