Run M3: make signoff from a clean checkout, with the timing-view check
=====================================================================

M3 repeated M2 on commit 9ffdbb6, which adds ``check-views`` to ``make
checks`` and writes the top's clock tree paths again in ``make top-views``.
A fresh clone in the project's folder with an empty build folder ran
``make signoff FLOW_CPUS=8-14`` (eight threads, as every flow run), from
15:32.

Both levels were rebuilt to GDS, and both sign-off runs passed:

- ``cfe_quad``: SIGNOFF PASS with 27 checks, the lock included. Its final
  netlist, SDC, database and three Liberty views and LEF are byte-equal to
  those of R3 in the build that was signed off, and the SPEF differs only
  in its ``*DATE`` line.
- ``sitka_cfe``: SIGNOFF PASS with 30 checks. sign-off's ``record`` check
  found all 16 main figures equal to ``runs/signoff.csv``, and the final
  netlist, SDC and database are byte-equal to R10's. The SPEF differs only
  in its ``*DATE`` line. The GDS files of both levels differ from the
  earlier ones, and we did not compare them beyond that.

Stamp fault
-----------

``make checks`` then reached ``check-views``, whose ``top-views`` target
found new input stamps at every top stage and started the top again from
synthesis. The top's stamps had been taken before the quad's views were
written, so they held no hash of the views. The next make took them with
the views and found a difference. M2 did not show this, because no target
after the top's sign-off reached a top stage. Commit 0eaad25 makes the
top's stamps wait for the quad's views, and ``make -n top-synth`` on an
empty build now lists the views ahead of the top's stamps.

M3 was left to finish the needless second build of the top and the own
checks on it.

Result of the remaining steps
-----------------------------

``make signoff`` ended with exit status 0 at 19:40, 4 hours 8 minutes after
the start, the second build of the top included. That build gave a final
netlist byte-equal to the first and a database byte-equal to R10's, and
the top's three Liberty views, with their tree paths written again, are
byte-equal to those in the signed-off build. Every own check and report
passed:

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

The sign-off runs in M3 used the bench of 9ffdbb6. The bench of 4ea3964
was signed off on R3's and R10's databases, which M3 shows to be the ones a
clean checkout builds.
