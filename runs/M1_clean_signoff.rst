Run M1: make signoff from a clean checkout
==========================================

M1 rebuilt both levels in a fresh clone, with an empty build folder, eight
flow threads on cores 7 to 14 and the sign-off command on the rest.

* The clone was taken at commit 454b328, and ``make signoff-quad`` built the
  quad from synthesis to GDS and ran its sign-off (SIGNOFF PASS, 26 checks).
* The clone was then moved to commit bf63a7a, whose quad inputs are the same,
  and ``make signoff`` ran. Every quad stage found its stamp unchanged and
  was not rebuilt, the quad's sign-off ran again, and the top was built from
  synthesis to GDS.
* While the top was in detailed routing, the clone was moved to commit
  9c2ffcd, which changes only sign-off's pending list, ahead of the top's
  sign-off.

Results
-------

=====================  ==============================  =======================
level                  sign-off                        compared with
=====================  ==============================  =======================
``cfe_quad``           SIGNOFF PASS, 26 checks         R3: same netlist, same
                       (``M1_quad_signoff.txt``)       slack (+165.6, +6.9 ps)
``sitka_cfe``          SIGNOFF PASS, 29 checks         R9: same netlist, same
                       (``M1_top_signoff.txt``)        figures
=====================  ==============================  =======================

The final netlists of both levels are byte for byte those of R3 and R9. The
GDS files have the same sizes and differ in 1,480 bytes (quad) and 1,332
bytes (top), which we take to be the structures' time stamps. We did not
compare them further. The lock check has nothing to judge in a clone outside the
project's own folder, so it reads N/A there, and its line is left out of
the two excerpts.

Our own checks and timing reports then ran in the same ``make signoff``:

=====================  ========================================================
check                  result in M1
=====================  ========================================================
placed quad            PASS, utilization 57.4%, 8 chains (self-test fails the
                       damaged quad)
SLVT share             PASS, quad 8.8%, top 6.1% (limit 32%)
four-state run         PASS (self-test fails without ``core_rst_n``)
scan shift             PASS, 8 quad and 36 top chains (self-test finds the
                       broken chain)
Gray buses             PASS, worst delay 112.7 ps, spread 100.9 ps
clocks, flat           PASS, ``core_clk`` insertion 510.8 ps, skew 79.2 ps
flat timing            FAIL, hold -11.4 ps at FF in shift, 7 endpoints
=====================  ========================================================

So ``make signoff`` ended with an error, on flat timing alone, which is
open in ``signoff/pending``. Every figure equals the main build's R9.
M1 took about three hours, the quad's flow and sign-off about 70 minutes
of it, while other runs shared the machine.
