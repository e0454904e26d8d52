Run M5: both levels rebuilt from the lane handshake fix
======================================================

The LANE_CTRL sweep of ``test=resets`` found that a lane could stay down
after a lane reset written in the cycle after its release (review C1).
Commit c7dd246 added the core side's WAIT state and a synchronizer on
``rx_reset`` to each lane, so both layouts had to be built again. M5 did it
from a clean checkout and then signed off the final commit on the result.

First part: a clean clone of c7dd246
------------------------------------

A fresh clone with an empty build folder ran ``make signoff
FLOW_CPUS=8-14`` (eight threads, as every flow run) from 02:53. The stage
stamps give the times:

============  ============  ==========
stage         quad          top
============  ============  ==========
synthesis     02:54         04:48
floorplan     02:56         04:49
placement     03:01         04:55
clock tree    03:04         04:59
global route  03:15         05:09
route         04:27         05:50
final (GDS)   04:29         05:55
============  ============  ==========

The quad's detailed routing took 71 minutes against R3's 30, because the
cores were shared with the benches and proofs of the same day; it ended
with 0 violations, as R3 did, after the same number of iterations. Global
route left no overflow at either level, and the top's worst setup slack
there was +6.65 ps against R10's +6.84 ps.

Both sign-off runs failed on figures that the rebuild had to move, and on
nothing else:

    SIGNOFF FAIL cfe_quad (not signed off): 27 passed; failed: record; ...
    FAIL  record       14 of 16 items passed
      excepted_endpoints: 1032, recorded as 1020 (within 0.02)
      setup_slack_ns: 0.20322, recorded as 0.16561 (within 0.02)
    SIGNOFF FAIL sitka_cfe (not signed off): 29 passed; failed: levels; ...
      levels: build/signoff/cfe_quad/report.json says FAIL
    PASS  record       16 of 16 items passed

The quad's excepted endpoints rose by 12 with the new synchronizer in each
lane, and its setup slack by 38 ps. ``signoff run signoff/cfe_quad.toml --only exceptions,slack
--record`` wrote the quad's six figures (commit 606e4dc), and the top's
``levels`` failure followed from the quad's verdict alone. The run was
stopped during the own checks at 06:23, since the final commit was ready.

Second part: the final commit on the same layouts
-------------------------------------------------

The same clone was checked out at c2e887d (the merged bench, checks and
documents), and ``make signoff FLOW_CPUS=8-14`` ran again from 06:24. The
stamps are taken over the flow's inputs' content, and none had changed, so
no flow stage ran again; only the top's timing views, which the first part
had not reached, were written. Both levels said SIGNOFF PASS, the quad with 28 checks at 07:16 and the
top with 30 at 08:07, goals, ``levels`` and ``record`` included
(``runs/M5_quad_signoff.txt``, ``runs/M5_top_signoff.txt``):

    SIGNOFF PASS cfe_quad: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sitka_cfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The mutants came out at 29 of 30 and 19 of 20 in the quad and 27 of 30 and
19 of 20 at the top. Two of the top's survivors are mutants of the new WAIT
logic (review C14). The bench took 58 s in the top's run, with the cores
shared with CI, and sign-off noted it as over 40 s. The own checks and the
timing reports ran after the top and ended at 08:50. Every check and
self-test passed, and so did the Gray report (worst spread 87.1 ps, delay
116.7 ps) and the clock report (``core_clk`` skew 93.8 ps, insertion
543.9 ps), but flat timing failed, so ``make signoff`` ended with exit
status 2:

    flat-timing: FAIL, worst setup slack 82.1 ps, worst hold slack -12.9 ps;
      func FF: hold slack -12.9 ps, 5 endpoints below zero;
      shift FF: hold slack -10.4 ps, 4 endpoints below zero

The misses are the top's configuration inputs into ``u_csr``
(``cfg_req_valid`` to ``req_ready`` and ``take``, ``cfg_rsp_ready`` to
``rsp_valid``, ``cfg_req_last`` and ``cfg_req_data[0]``). Flat, a port
delay counts from a mean clock arrival that takes in the quads' registers,
and R10 put a delay buffer behind each such input for that mean. M5's quads
reach their registers at other times, and the buffers no longer cover it,
while sign-off, which times the top against the quads' views, finds +13.7
ps. The fix is an ECO on the top's input buffers, not yet made
(``runs/M5_flat_timing.md``).

Figures
-------

==============================  ==============  ==============  ==============
figure                          quad, M5        top, M5         R3 and R10
==============================  ==============  ==============  ==============
setup at SS                     +203.2 ps       +49.7 ps        +165.6, +33.8
hold, worst corner and mode     +6.7 ps         +13.7 ps        +6.9, +23.9
power at TT                     9.80 mW         153.7 mW        9.63, 152.9
static drop, VSS and VDD        pass            1.46%, 1.20%    pass, 1.45%,
                                                                1.20%
placed cells                    33,570          25,217          33,516, 24,522
die area                        8,643.0 um2     98,407.3 um2    unchanged
==============================  ==============  ==============  ==============

The second part timed the same layouts and gave the same figures.

What was not done
-----------------

* The final commit was not built from an empty folder: its layouts are
  those of the first part, whose inputs it leaves byte-equal (stage stamps).
* The top's DRC was judged on sign-off's default draw only; quad draws 2
  to 4 ran on M5 (``runs/D1_drc_draws.rst``).
* Release bars (``--release``) were not run.
* The flat hold misses above are not fixed.
