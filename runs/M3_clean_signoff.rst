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
checks on it. What it gave is below.

Result of the remaining steps
-----------------------------

Not yet finished when this record was written.
