# Sitka-CFE

Sitka-CFE is the client front end of a storage muxponder. It takes sixteen
8b/10b client lanes from the SerDes row, aligns and decodes each one,
identifies the client (Fibre Channel 1G to 8G with FICON reported as FC,
gigabit Ethernet, ESCON), adapts it to its nominal rate against the 1.0 GHz
core clock by deleting or repeating whole fill units, and hands 16-character
blocks to the GFP-T mapper, one block per core cycle at most. It is built in
ASAP7 as a hierarchy: the partition `cfe_quad` (four lanes) is hardened once
and placed four times under the top `sitka_cfe`, which holds four quad
buffers of three `fakeregfile_128x64` macros each, the egress calendar and
the configuration unit.

![The routed top: the L-shaped die with the four quads on the south edge and the twelve SRAMs along the east arm](runs/sitka_cfe_route.png)

Both levels are signed off by the `signoff` command. The RTL is frozen at
commit 89614ad. The partition `cfe_quad` is laid out by run R3 and the top
`sitka_cfe`, built on that quad, by run R10 (commit 75acea2), and a clean
checkout rebuilds both with equal netlists and figures (runs M2 to M4).
With the bench of commit dcfddcb, both say SIGNOFF PASS (the quad with 27
checks, the top with 30): DRC, LVS, equivalence,
gate-level simulation, setup and hold in both modes at every corner, clocks,
slew and port buffers, constrained endpoints, static IR drop, mutants and
the 850 Mchar/s goal among them. Our own checks pass too, flat timing
across both levels included. The open items are weaknesses of the bench
and a DRC that is judged on drawn windows (see Status). The picture is the
top of run R10.

## Targets and results

Figures come from the runs named in the last column; `runs/` holds a record
of each. Figures before detailed routing use estimated parasitics, and every
figure on a path through a macro is an estimate, because the macro has a
typical view only.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained rate per client | 850 Mchar/s | 850 | bench `test=workload`, e798c71 |
| bench runs on RTL | all pass | 12 of 12 | signoff on dcfddcb (top) |
| line and branch coverage | 90% | 99.8% lines, 99.6% branches | signoff coverage on dcfddcb (top) |
| mutants, top | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff on dcfddcb (top) |
| mutants, quad | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff on dcfddcb (quad) |
| mutants, top, other draws | 26 of 30, 14 of 20 | seed 2: 28 of 30, 20 of 20; seed 3: 27 of 30, 19 of 20; seed 4: 30 of 30, 18 of 20; seed 5: 30 of 30, 20 of 20 | `--seed N` on dcfddcb, `runs/B1_mutant_draws.rst` |
| setup at SS, quad | WNS >= 0 | +166 ps | signoff on R3 |
| setup at SS, top | WNS >= 0 | +33.8 ps | signoff on R10 (top) |
| hold, top, both modes | >= 0 | +23.9 ps (shift, FF) | signoff on R10 (top) |
| slew, top | 320 ps | none over | signoff on R10 (top) |
| hold, quad, both modes | >= 0 | +7 ps (FF) | signoff on R3 |
| slew, quad | 320 ps | none over | signoff on R3 |
| port buffers, quad | every switching port | all | signoff on R3 |
| port buffers, top | every switching port | all | signoff on R10 (top) |
| port registers' clock, top | within 50 ps of the mean | none over, worst +23.6 ps at SS (R8: 38 over, up to 65 ps) | signoff on R10 (top) |
| register clock-pin slew at TT, top | 60 ps | 42.0 ps (R8: 60.05 ps) | signoff on R10 (top) |
| global route overflow | 0 | 0 at both levels | R3 quad, R10 top |
| router violations | 0 | 0 at both levels | R3 quad, R10 top |
| whole signoff run, quad | SIGNOFF PASS | SIGNOFF PASS, 27 checks | signoff on dcfddcb (R3's layout, `runs/final_quad_signoff.txt`); R3 (`runs/R3_quad_signoff.txt`), M2 to M4 |
| whole signoff run, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | signoff on dcfddcb (R10's layout, `runs/final_top_signoff.txt`); R10 (75acea2, `runs/R10_top_signoff.txt`), M2 to M4 |
| DRC window draws | pass | top: default and seeds 2 to 10, 203 of 1012 windows each, 574 distinct squares of the die; quad: default and seeds 2 to 6, 36 of 90 each, 83 distinct; all pass | `--only drc --seed N` on R3 and R10, `runs/D1_drc_draws.rst` |
| DRC, LVS, routing, top | clean | pass | signoff on R10 (top) |
| equivalence, RTL comparison, gate simulation, crossings, levels, top | pass | pass | signoff on R10 (top, `runs/R10_top_signoff.txt`) |
| power, top workload | | 152.9 mW at TT | signoff on R10 (top) |
| unconstrained endpoints, top | none | none in either mode | signoff on R10 (top) |
| static IR drop, quad | 0.5% | pass | signoff on R3 |
| power, quad workload | | 9.63 mW at TT | signoff on R3 |
| quad starting utilization | 58% | 57.5% | check-placed, R1 |
| SLVT share | at most 32% | quad 8.8% (R3), top 6.1% (R10) | check-slvt in M4 |
| core_clk insertion, flat | 595 ps | 510.6 ps at SS | clock-report on R10 (`runs/R10_clock_report.md`) |
| core_clk skew across both levels | 100 ps | 79.4 ps at SS, 56.3 ps at FF (R8: 121.1 ps at SS) | clock-report on R10 |
| rx_clk insertion and skew | 595 ps, 80 ps | at most 257 ps, at most 17 ps at SS | clock-report on R10 |
| Gray bus spread and delay | 200 ps, 700 ps | 101.0 ps, 112.7 ps at SS, flat | gray-report on R10 (`runs/R10_gray_report.md`) |
| flat setup and hold, both modes | >= 0 | setup +42.4 ps, hold +7.6 ps (R9: -11.4 ps in shift) | flat-timing on R10 (`runs/R10_flat_timing.md`) |
| timing views | one corner a session, delays fall SS to TT to FF, tree paths on every clock pin | pass, quad 368 and top 514 arcs (before V1 the top's rx clocks had no tree path) | check-views on R3 and R10, V1, M3 and M4 (`runs/V1_timing_views.rst`) |
| static IR drop, top | 2.5% | VSS 1.45%, VDD 1.20% (R4: 3.41% and 2.26%) | signoff on R10 (top) |
| cells, four quads and the top | about 116,000 | about 148,000 at the smallest depth (24) | R1 |

## Status

Closed:

- Specification, interface, integration notes and the review table
  (`doc/`), with the faults found in integration.
- Full-size RTL of both levels, frozen at commit 89614ad with `EB_DEPTH` =
  24, unit tests, and a formal proof of the elastic buffer's Gray cycle for
  every depth from 24 to 40.
- The self-checking testbench (twelve runs) and its reference model.
  signoff's lock, design, bench, coverage, gate simulation and mutants pass
  at both levels on commit dcfddcb (mutants: quad 29 of 30 and 19 of 20,
  top 28 of 30 and 19 of 20).
  Since 796d689 the bench counts errors and fill units past 255, runs test
  mode on `scan_clk` with the rx clocks, `core_clk` and the rx resets left
  active, and holds the FC, ESCON and GbE identification under more
  off-rate and faulty traffic on all sixteen lanes. Since b33c924 it writes
  the elastic buffer one word at a time with the rx clocks stopped and
  checks its fill, repeats and restarts exactly. Since 4ea3964 it sends
  commas of each running disparity at all 20 bit offsets on every lane and
  stops every lane's rx clock. Since dcfddcb it cuts an FC Idle by a loss
  of sync, releases an rx reset on a held K28.5 word, and sends an LR near
  miss in every FC gap, and `test=frame_faults` sends all four of its
  unknown ordered sets, of which three had gone out as D0.0 data because
  Verilator filled only the first element of their initialiser. Other
  draws at the top rose from 19 (seed 2), 23 (seed 3), 21 (seed 4) and 24
  (seed 5) of 30 to 28, 27, 30 and 30 (`runs/B1_mutant_draws.rst`).
- The partition `cfe_quad`: SIGNOFF PASS on run R3 (26 checks), and again
  with 27 checks, lock included, on commit dcfddcb
  (`runs/final_quad_signoff.txt`).
- The top `sitka_cfe`: SIGNOFF PASS on run R10 (29 checks,
  `runs/R10_top_signoff.txt`), and again with 30 checks, lock included, on
  commit dcfddcb (`runs/final_top_signoff.txt`). The records are
  `runs/R10_top.rst`, `runs/R9_top.rst`, and `runs/R5_R6_top.rst` for runs
  R5 to R8. Since R4, a supply grid with
  M8 and M9 at 2.0 um and the bumps on the straps' crossings took the static
  drop from 3.41% to 1.45%; the rx port buffers stand in a strip of rows
  under the quads, between each die pin and its quad pin; and the quad's
  timing views carry the scan ports' shift arcs, so that the 32 quad-fed
  scan outputs are timed in shift.
- Clocks. The quads' `core_clk` branches are a balanced repeater tree, the
  SRAM clock taps are set at SS, and at global route every leaf that holds
  a port register more than 30 ps after the mean moves to a copy of its
  parent net's driver (R9). `core_clk` skew across both levels is 79.4 ps
  at SS (limit 100), and sign-off's port registers lie within 23.6 ps of
  the mean (limit 50).
- The Gray buses (worst 112.7 ps of delay, 101.0 ps of spread) and flat
  timing across both levels in both modes (setup +42.4 ps at SS, hold
  +7.6 ps at FF), R10. Each register behind a configuration or scan input
  takes a delay buffer (R10), because flat those inputs count from a mean
  that takes in the quads' registers, about 40 ps earlier at FF in shift.
- Constraints for both levels in the `func` and `shift` modes, and the
  sign-off configuration.
- The hand-off views of both levels (`make handoff`, built on R3's quad and
  R10's top): GDS, LEF, Liberty for SS, TT and FF with the scan ports' shift
  arcs, netlist, SPEF, SDC and pin order. Each Liberty view comes from
  sessions that read its own corner's libraries alone, and every delay in
  the views falls from SS to TT to FF (`check-views`, run V1,
  `runs/V1_timing_views.rst`). V1 found the top's clock tree paths wrong or
  missing, because `write_timing_model` leaves out a quad's own latency,
  and the top's views now carry tree paths measured over every sink. Beyond
  that check and the sign-off runs, the views were compared with nothing.
- The flow with our own floorplan, pin, power, scan and clock hooks, and our
  own checks: placed floorplan and scan targets (with a self-test), SLVT
  share, a four-state run, a scan shift through all 36 chains, timing views,
  Gray buses, clocks and flat timing (each with a self-test).

Open (the pending list of sign-off is empty, and no check of our own
fails):

- Mutants that survive the default draw while the check passes (top and
  quad runs on commit dcfddcb):
  - quad 22 (`candidate_last` bit 0 inverted while no type is ready), quad
    104 (`status_start` with `!rx_reset` stuck at 1) and top 110 (a lane
    counter's reset value) are, by our reading of the RTL, equivalent in
    every legal use. The first flips an even number of times between the
    values read, the second starts transfers that carry only zeros while
    the core side is down, and the third is written over from the third
    reset cycle of an 8-cycle minimum reset.
  - top 9 (the quad arbiter's last grant after reset) changes only the
    order in which lanes are served, each within 4 cycles, and the
    specification sets no latency that fine.
  - top 3 (`image_down` bit 2 in the elastic buffer) changes only the cycle
    at which reading restarts after the pointer image walks back at a rate
    change. By a model of the walk, which is not in the repository, the
    image converges within 20 cycles from every pointer position and walk of
    1 to 12 words. The specification does not give
    the latency from a LANE_CTRL write to the client type at the buffer, so
    a check would first have to measure it on upward walks, which do not
    use `image_down`, and then time downward walks of 10 words or more. That
    check was not built, and the restart check of `test=egress_backpressure`
    sees the mutant only by chance. It is open.
- Other draws at the top pass, seeds 2 to 5 on dcfddcb, and each new draw
  so far has found gaps that the bench then had to close (seed 5 caught 24
  of 30 on b33c924, and 30 of 30 now). Their survivors, with our reading:
  - seed 2: 20 (the overflow flag one word early, inside the one-word
    margin that a depth of 24 leaves) and 24 (`read_clear` stuck at 0, whose
    image walks to zero during the half-depth wait anyway). Both look
    equivalent in legal use, but neither is proven.
  - seed 3: 3 (`status_cv` bit 7, which needs 128 code violations in one
    status interval of about 12 cycles, while sync holds only with four good
    words between bad ones, so only a stopped `core_clk` outside a core
    reset could reach it), 11 (the arbiter's first grant, order of service
    only), 27 (bits 0 and 1 of the raw pointer difference in `filled`,
    equivalent at a depth of 24), and in control 106 (the `image_gray` step
    condition, below).
  - seed 4: in control 104 (the `image_gray` step condition: the image steps
    one past a level target and back, so a start can come a cycle later and
    an overflow is flagged one write late, which the specification bounds
    only to within two status transfers) and 106 (a configuration transfer
    started while the lane is down). The second is not proven equivalent: a
    forced type written while the lane is held down might leave a stale type
    on the rx side for one handshake after the release. Both are open.
  - seed 5: none.
- The loss-of-sync check that `test=line_errors` gained on dcfddcb places
  the loss right after the first word of an Idle by the aligner's latency
  (sync drops one word after the fourth error), which is the RTL's and not
  a figure of the specification. A change of that latency would fail the
  check without a fault.
- Some mutants are caught only in random stretches of a run, so a change
  to those stretches can lose them. A check once added to a random stretch
  of `test=ordered_sets` lost seed-4 mutant 4 that way, and every check
  added since runs in a directed phase at the end of its run.
- The bench accepts a block that was on its way when an rx reset started for
  2 us after the reset, so stale data on a lane that has delivered nothing yet
  is caught only after that window. Blocks queued before the reset can leave
  much later under back-pressure, so a tighter bound would have to count
  egress-ready cycles, not time.
- The twelve runs took 41 s in sign-off's top run on dcfddcb, and sign-off
  notes that over 40 s makes gate simulation and mutants slow.
- DRC is judged on drawn windows: at the top ten draws of 203 of the 1012
  windows passed, and at the quad six draws of 36 of 90
  (`runs/D1_drc_draws.rst`). Together they cover 574 of the about 803
  squares that hold part of the top's die, and 83 of the quad's 90
  (`scripts/drc_windows.py`), so about 229 squares of the top and 7 of the
  quad have not been through the deck.

Die outline (run R1): an L, the bounding box of 432.864 x 227.340 um
(98,407 um2) less the northwest notch of 194.832 x 113.670 um (22,147 um2)
for the clock synthesizer, 76,260 um2 in all. Each quad is 98.496 x 87.750 um.

`make signoff` rebuilt both levels from a clean checkout to GDS in run M2
(`runs/M2_clean_signoff.rst`): a fresh clone of commit 796d689, whose flow
is R10's, with an empty build folder, ended with exit status 0 after 2 hours
48 minutes. Both levels said SIGNOFF PASS (26 and 29 checks), sign-off's
`record` check found every main figure equal to `runs/signoff.csv`, the
netlists, SDC and SPEF equal those of R3 and R10 but for the SPEF's date,
and every own check and timing report passed with R10's figures. The
earlier run M1 (`runs/M1_clean_signoff.rst`) rebuilt R9's flow the same way
and ended with an error on flat timing alone, which R10 closed.

Run M3 (`runs/M3_clean_signoff.rst`) repeated it on commit 9ffdbb6, which
adds the timing-view check. Both levels were rebuilt with netlists, SDC and
databases byte-equal to R3's and R10's, and both said SIGNOFF PASS (27 and
30 checks, `record` included). The view check's target then started the top
again from synthesis, because the top's stamps had been taken before the
quad's views existed. Commit 0eaad25 orders them. That second build came
out byte-equal too, and `make signoff` ended with exit status 0 after 4
hours 8 minutes with every own check and report passing.

Run M4 (`runs/M4_clean_signoff.rst`) repeated it on commit fe7bb12, which
holds that fix. The top was built once, `make signoff` ended with exit
status 0 after 2 hours 56 minutes, both levels said SIGNOFF PASS (27 and 30
checks, `record` included), every own check and report passed, and the
netlists, SDC, databases, LEF and Liberty views of both levels are
byte-equal to those of R3 and R10. The bench changed after fe7bb12, and the
sign-off of the final bench ran on R3's and R10's layouts.

CI (`.ci/run`, which runs `make ci`) passed on a clean clone of commit
7e8299c with an empty HOME, in 17 minutes on seven cores: unit tests, lock,
design, bench, coverage and mutants at both levels, the quad's flow through
placement with the placed-design check and its self-test, and the early
checks of both levels. Later commits changed documents and the DRC window
script, which CI does not run. In a clone outside the project's own folder
the lock check reads N/A.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS at every level counts as signed off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, SymbiYosys and the Python that
`$PYTHON_EXE` names, with the KLayout module (for `scripts/drc_windows.py`),
all as installed on the build machine.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: unit tests, signoff's lock, design, bench, coverage and mutants at both levels, the quad's flow through placement with the placed-design check and its self-test, and the early checks of both levels |
| `make signoff` | both levels from a clean checkout to GDS, the `signoff` command on each, and our own checks |
| `make bench` | all bench runs on RTL in Verilator, outside signoff |
| `make unit`, `make formal` | unit tests, and the Gray proof for every depth |
| `make quad-place`, `make top-final` | the flow by stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`) |
| `make checks`, `make timing-reports` | our own checks and timing reports |
| `make handoff` | GDS, LEF, Liberty (with the scan ports' shift arcs), netlist, SPEF, SDC and pin order of both levels |

Build output goes to `build/`, which may be a link to a scratch disk.
The top's sign-off reads the quad's last sign-off run for its `levels`
check and for the quads' power, so the quad's run must have ended before
the top's starts. Run side by side, the top failed `levels` and counted the
quads without their power (114.4 mW against 152.9 mW).
