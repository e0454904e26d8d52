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
=====================  =============  =============  =============  =============  =============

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

The twelve runs take about 34 s together on RTL, against signoff's 40.

Survivors
---------

The survivors of each draw on 8911dcc, with our reading of each, are
listed under Status in the README. Those of seed 4 (7, 24 and 29) can be
caught and are open.
