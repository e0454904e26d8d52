Run M2: make signoff from a clean checkout, R10's flow
=====================================================

M2 rebuilt both levels in a fresh clone of commit 796d689, whose flow is
R10's, with an empty build folder. ``make signoff`` ran with eight flow
threads on cores 7 to 14 (``FLOW_CPUS=7-14``), while bench work shared
the other cores. It started at 08:21 and ended with exit status 0 after
2 hours 48 minutes.

Results
-------

=====================  ==============================  =======================
level                  sign-off                        compared with
=====================  ==============================  =======================
``cfe_quad``           SIGNOFF PASS, 26 checks         R3: same figures,
                       (``M2_quad_signoff.txt``)       record 16 of 16
``sitka_cfe``          SIGNOFF PASS, 29 checks         R10: same figures,
                       (``M2_top_signoff.txt``)        record 16 of 16
=====================  ==============================  =======================

The ``record`` check compared each run's main figures with
``runs/signoff.csv`` and found all 16 within 2% at both levels. The figures
are in fact equal: setup +165.6 ps and hold +6.9 ps in the quad, setup
+33.8 ps and hold +23.9 ps in the top, 152.9 mW.

We compared the built files with the main build's R3 quad and R10 top:

=====================  ==========================  ==========================
file                   ``cfe_quad``                ``sitka_cfe``
=====================  ==========================  ==========================
``1_2_yosys.v``        equal                       equal
``6_final.v``          equal                       equal
``6_final.sdc``        equal                       equal
``6_final.spef``       equal but for ``*DATE``     equal but for ``*DATE``
``6_final.gds``        same size, 1,480 bytes      same size, 1,332 bytes
                       differ                      differ
=====================  ==========================  ==========================

We take the GDS differences to be the structures' time stamps, as in M1,
and did not compare the GDS files further.

The lock check has nothing to judge in a clone outside the project's own
folder, so it reads N/A there, and its line is left out of the two
excerpts.

Own checks
----------

The same ``make signoff`` then ran our own checks and timing reports:

=====================  ========================================================
check                  result in M2
=====================  ========================================================
placed quad            PASS, utilization 57.4%, 8 chains (self-test fails the
                       damaged quad)
SLVT share             PASS, quad 8.8%, top 6.1% (limit 32%)
four-state run         PASS (self-test fails without ``core_rst_n``)
scan shift             PASS, 8 quad and 36 top chains (self-test finds the
                       broken chain)
Gray buses             PASS, worst delay 112.7 ps, spread 101.0 ps
clocks, flat           PASS, ``core_clk`` insertion 510.6 ps, skew 79.4 ps,
                       rx clocks' skew 16.7 ps
flat timing            PASS, setup +42.4 ps, hold +7.6 ps
=====================  ========================================================

Every figure equals the main build's R10. The self-tests of the Gray,
clock and flat timing reports are not part of ``make signoff`` and did not
run in M2.
