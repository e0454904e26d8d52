Runs
====

One row for each run that decided something. Timing is at the SS corner
unless a column says otherwise; figures before the clock tree use ideal
clocks and placement parasitics. A record of each run sits beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - source
   * - P1
     - cfe_quad
     - detailed placement
     - 0 (worst +171)
     - 0
     - +12
     - not run
     - not run
     - 5,125
     - working tree before commit 4563c57
   * - P2
     - sitka_cfe
     - detailed placement
     - 0 (worst +96)
     - 0
     - +17
     - not run
     - not run
     - 2,286 (own cells)
     - working tree before commit 4563c57, quad views from P1
   * - C1
     - cfe_quad
     - global route
     - 0 (worst +172)
     - 0
     - +6 (FF)
     - 0
     - not run
     - 5,546 before hold repair, +6.2% after
     - P1's database, flow before the scan reorder
   * - C2
     - cfe_quad
     - global route
     - 0 (worst +163)
     - 0
     - +10
     - 0
     - not run
     - +1.6% for hold repair
     - P1's database, scan chains reordered by clock leaf
   * - T1
     - sitka_cfe
     - clock tree
     - 0 (worst +1)
     - 0
     - +8 (FF)
     - not run
     - not run
     - +0.2% for hold repair
     - P2's database, quad views from C2, own clock structure
   * - F1
     - cfe_quad
     - detailed route, stopped in its fourth iteration (about 240 violations)
     - 0 (worst +183)
     - 0
     - +10
     - 0
     - 929 after the third iteration
     - 5,241 (64%)
     - commit 333f3fe, ``EB_DEPTH`` 24
   * - F2
     - sitka_cfe
     - detailed route, stopped in its third iteration (264 violations)
     - 0 (worst +11)
     - 0
     - +10
     - 0
     - 505 after the second iteration
     - not read
     - commit 333f3fe, quad views from F1's global route
   * - R1
     - cfe_quad
     - GDS, whole signoff run (FAIL: slack, electrical, record; crossings and
       structure fixed in the configuration)
     - 0 (worst +170)
     - 0
     - +7.9 in the flow, -232 in signoff (scan paths into gated registers)
     - 0
     - 0 (router), drc pass
     - 5,197
     - commit 89614ad, eight threads
   * - R1
     - sitka_cfe
     - GDS, signoff run started (gatesim fails: SRAM clock taps on a gated
       branch)
     - 0 (worst +63)
     - 0
     - +1.3
     - 0
     - 0 (router)
     - 18,016 cells
     - commit 89614ad, quad views from R1's global route
   * - R2
     - cfe_quad
     - GDS, whole signoff run (FAIL on the record's stale pending row; OPEN:
       shift hold, scan port buffers)
     - 0 (worst +168 signoff)
     - 0
     - +25 func, -114 shift (crossing D pins)
     - 0
     - 0 (router), drc pass
     - 5,234
     - commit 7e26e97 flow, RTL 89614ad, eight threads
   * - R3
     - cfe_quad
     - GDS, whole signoff run: **SIGNOFF PASS**, 26 checks
     - 0 (worst +166 signoff)
     - 0
     - +7 (FF)
     - 0
     - 0 (router), drc pass
     - 5,250
     - commit 9e2487a flow, RTL 89614ad, eight threads
   * - R3
     - sitka_cfe
     - GDS, whole signoff run (OPEN: ir, slack, electrical, constrained;
       the other failures are pending rows that R3 cleared)
     - 0 (worst +74 signoff)
     - 0
     - -5.6 (FF, shift)
     - 0
     - 0 (router), drc pass
     - 2,637 (own cells)
     - flow of commit 5910b62, quad of R3, eight threads
   * - R4
     - sitka_cfe
     - GDS, whole signoff run (25 pass; OPEN: ir on VSS, electrical,
       constrained)
     - 0 (worst +69 signoff)
     - 0
     - +1
     - 0
     - 0 (router), drc pass
     - 2,982 (own cells)
     - flow of commit bee7f1b, quad of R3, eight threads

   * - R5
     - sitka_cfe
     - GDS, trial beside the main build (no signoff run); our clock report
       passes (83.7 ps)
     - 0 (worst +64 in the flow)
     - 0
     - not read
     - 0
     - 0 (router)
     - not read
     - commits 6e96d6c and after, quad of R3
   * - R6
     - sitka_cfe
     - GDS, whole signoff run (25 pass; FAIL: structure, equiv, rtl,
       electrical)
     - 0 (worst +53 signoff)
     - 0
     - +1.5
     - 0
     - 0 (router), drc pass
     - 2,929 (own cells)
     - commit 15f2fda, quad of R3, views with scan arcs
   * - R7
     - sitka_cfe
     - GDS, whole signoff run (25 pass; FAIL: electrical, slack, clocks,
       ir)
     - 0
     - 0
     - -2.9 (shift, FF, one scan input)
     - 0
     - 0 (router)
     - not read
     - commit 845cc7c, quad of R3
   * - R8
     - sitka_cfe
     - GDS, whole signoff run (28 pass; FAIL: clocks)
     - 0 (worst +38 signoff)
     - 0
     - +6.5
     - 0
     - 0 (router), drc pass
     - 3,229 (own cells)
     - commit 9063974, quad of R3
   * - R9
     - sitka_cfe
     - GDS, whole signoff run (SIGNOFF PASS, 29 checks)
     - 0 (worst +35 signoff)
     - 0
     - +5.8
     - 0
     - 0 (router), drc pass
     - 3,231 (own cells)
     - commit bf63a7a, quad of R3
   * - R10
     - sitka_cfe
     - GDS, whole signoff run (SIGNOFF PASS, 29 checks)
     - 0 (worst +34 signoff)
     - 0
     - +23.9
     - 0
     - 0 (router), drc pass
     - 3,234 (own cells)
     - commit 75acea2, quad of R3
   * - M2
     - both
     - GDS from a clean checkout, whole signoff run at both levels
       (SIGNOFF PASS, 26 and 29 checks), own checks pass
     - 0 (worst +166 quad, +34 top)
     - 0
     - +6.9 quad, +23.9 top
     - 0
     - 0 (router), drc pass
     - equal to R3 and R10
     - commit 796d689, clean clone
   * - M3
     - both
     - GDS from a clean checkout, whole signoff run at both levels
       (SIGNOFF PASS, 27 and 30 checks), own checks pass; the top was built
       twice by a stamp fault
     - 0 (worst +166 quad, +34 top)
     - 0
     - +6.9 quad, +23.9 top
     - 0
     - 0 (router), drc pass
     - equal to R3 and R10
     - commit 9ffdbb6, clean clone
   * - M4
     - both
     - GDS from a clean checkout, whole signoff run at both levels
       (SIGNOFF PASS, 27 and 30 checks), own checks pass; the top built
       once, 2 h 56 min in all
     - 0 (worst +166 quad, +34 top)
     - 0
     - +6.9 quad, +23.9 top
     - 0
     - 0 (router), drc pass
     - equal to R3 and R10
     - commit fe7bb12, clean clone
   * - M5
     - both
     - GDS from a clean checkout of c7dd246 (the lane handshake fix); both
       sign-off runs passed but for the moved figures (``record``) and the
       top's ``levels``, which followed from it; then c2e887d on the same
       layouts: the quad SIGNOFF PASS with 28 checks
     - 0 (worst +203 quad, +50 top)
     - 0
     - +6.7 quad, +13.7 top
     - 0
     - 0 (router), drc pass
     - quad 5,267 (33,570 cells), top 25,217 own cells
     - commits c7dd246 and c2e887d, clean clone
   * - N1
     - both
     - GDS of an interim quad (the aligner's first mend) and of the top
       with the flow-only hold target on the configuration inputs; only
       ``slack`` and ``clocks`` of sign-off, and flat timing
     - 0 (worst +43 top)
     - 0
     - +15.4 top, flat +4.4
     - 0
     - 0 (router), drc not run
     - not read
     - commit 9e44256 (the interim RTL), working checkout
   * - N2
     - both
     - GDS from a fresh clone of fdcbfaf (the four lane fixes); the quad's
       sign-off fails on ``electrical`` alone (slew 336 ps on two nets); the
       top signed off in part
     - 0 (worst +174 quad, +41 top)
     - 0
     - +7.2 quad, +20.7 top
     - 0
     - 0 (router), quad drc pass
     - quad 5,298 (33,939 cells)
     - commits fdcbfaf and afaca22, clean clone
   * - Q1
     - both
     - GDS from a fresh clone of 697111b (the quad's fanout limit), the
       top again from global route after its late-repair fixes; SIGNOFF
       PASS at both levels; flat hold misses by 0.9 ps in shift
     - 0 (worst +197 quad, +24 top)
     - 0
     - +6.6 quad, +19.5 top, flat -0.9
     - 0
     - 0 (router), drc pass at both levels
     - quad 5,278 (33,942 cells), top 3,285 (25,068 cells)
     - commits 697111b to 62b86df, clean clone
   * - V1
     - both
     - timing views of R3 and R10 checked; the top's clock tree paths
       written again from every sink's arrival
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - working tree before the commit that adds ``check-views``
