Run M4: make signoff from a clean checkout, with the stamp fix
=============================================================

M4 repeated M3 on commit fe7bb12, which holds the fix of the stamp fault
that M3 found (0eaad25: the top's stage stamps are taken after the quad's
views exist). A fresh clone in the project's folder with an empty build
folder ran ``make signoff FLOW_CPUS=8-14`` (eight threads, as every flow
run) from 20:22 to 23:18, and ended with exit status 0 after 2 hours 56
minutes, against 4 hours 8 minutes for M3.

The top was built once. Its log holds one synthesis of ``sitka_cfe``, and
``check-views`` reached the top's views without starting a stage again.

============================  =======  ======================================
step                          end      result
============================  =======  ======================================
quad to GDS                   21:23    netlist, SDC, database, LEF and the
                                       three Liberty views byte-equal to R3's
quad sign-off                 21:34    SIGNOFF PASS, 27 checks, record 16/16
top to GDS                    22:25    netlist, SDC, database, LEF and the
                                       three Liberty views byte-equal to R10's
top sign-off                  22:47    SIGNOFF PASS, 30 checks, record 16/16
own checks and reports        23:18    all pass, see below
============================  =======  ======================================

The SPEF of both levels differs from R3's and R10's in its ``*DATE`` line
alone. The GDS files differ, and we did not compare them beyond that.

============================  ==============================================
check                         result
============================  ==============================================
check-placed (and self-test)  pass, quad utilization 57.4%
check-slvt                    quad 8.8%, top 6.1% of cells (limit 32%)
check-four-state (self-test)  pass
check-scan (and self-test)    36 chains at the top, 8 in the quad, all flush
check-views (and self-test)   quad 368, top 514 delay arcs in order
gray-report                   worst delay 112.7 ps, spread 101.0 ps
clock-report                  core_clk insertion 510.6 ps, skew 79.4 ps
flat-timing                   setup +42.4 ps, hold +7.6 ps
============================  ==============================================

Each self-test's bad input failed as intended (a moved pin and an open
chain, a run without ``core_rst_n``, a broken chain, a fast view with slow
delays).

The sign-off runs in M4 used the bench of fe7bb12, whose mutants came out
as on 4ea3964: quad 29 of 30 and 19 of 20, top 28 of 30 and 19 of 20. The bench changed after
it, and the sign-off of the final bench ran on the layouts of R3 and R10,
which M4 rebuilt byte for byte.
