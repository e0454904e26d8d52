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

![The routed top of run M5](runs/sitka_cfe_layout.png)

The routed top of run M5, drawn by `scripts/layout_picture.py`: the four
quads (green) on the south edge, the twelve SRAMs (blue) in a row along the
east arm, and the top's own cells coloured by unit (orange quad buffers,
cyan configuration, magenta calendar and egress, yellow pipeline stages,
white clock buffers, grey the rest). Signal pins are red: the SerDes lanes
on the south edge under their quads, `core_clk` and `core_rst_n` at the
notch's inner corner, egress and configuration on the east edge, test pins
on the north edge of the east arm. The northwest notch is kept free for the
clock synthesizer.

Both levels were rebuilt in run M5 from the RTL of commit c7dd246, which
fixes a lane reset fault that the bench found (`doc/design_review.rst`,
Closure review, C1). On the final commit c2e887d, with the same layouts,
both levels say SIGNOFF PASS: the quad with 28 checks and the top with 30,
the die-area goals, `levels` and `record` among them. Our own checks ran
after the top's sign-off in the same run. All pass but flat timing, which
finds 5 hold misses of up to 12.9 ps at FF on the top's configuration inputs
(4 of the same in shift mode), where sign-off, timing the top against the
quads' views, finds +13.7 ps. `make signoff` therefore ended with exit
status 2. The delay buffers that R10 put behind those inputs were sized for
R10's quads, and M5's quads reach their registers at other times; the fix is
an ECO on the top, not yet made. CI passed on a clean clone of c2e887d with
an empty HOME, in 57 minutes on seven cores shared with that run. The run
record is `runs/M5_clean_signoff.rst`. The design is not yet released:
release 1.0 (`signoff run --release` and the hand-off package from the
release commit) is still to be run.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained rate per client | 850 Mchar/s | 850 | bench `test=workload`, M5 final run |
| bench runs on RTL | all pass | 12 of 12 | M5 final run, c2e887d |
| line and branch coverage | 90% | 99.8% lines, 99.6% branches (top; quad 99.8%, 99.4%) | M5 final run |
| mutants, quad | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | M5 final run (quad) |
| mutants, top | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | M5 final run (top) |
| mutants, top, other draws | 26 of 30, 14 of 20 | seed 2: 29 of 30, 20 of 20; seed 3: 27 of 30, 20 of 20; seed 4: 30 of 30, 19 of 20 (seed 5 not run) | `--seed N`, c2e887d |
| setup at SS, quad and top | WNS >= 0 | +203.2 ps, +49.7 ps | M5 |
| hold at every corner, both modes | >= 0 | quad +6.7 ps (FF), top +13.7 ps (shift, FF) | M5 |
| slew, port buffers, clocks, constrained endpoints | pass | pass at both levels | M5 |
| global route overflow, router violations | 0 | 0 at both levels | M5 |
| DRC (drawn windows), LVS, equivalence, gate simulation, crossings, levels | pass | pass at both levels | M5 final run |
| die area (goal) | quad 8,650 um2, top 98,410 um2 | 8,643.0 um2, 98,407.3 um2 | M5 |
| static IR drop | quad 0.5%, top 2.5% | quad pass, top VSS 1.46%, VDD 1.20% | M5 |
| power at the workload, TT | | quad 9.80 mW, top 153.7 mW (macros estimated) | M5 |
| SLVT share | at most 32% | quad 9.0%, top 5.8% | check-slvt, M5 final run |
| core_clk skew across both levels, insertion | 100 ps, 595 ps | 93.8 ps, 543.9 ps at SS (R10: 79.4 ps, 510.6 ps) | clock-report, M5 (`runs/M5_clock_report.md`) |
| Gray bus spread and delay | 200 ps, 700 ps | 87.1 ps, 116.7 ps at SS | gray-report, M5 (`runs/M5_gray_report.md`) |
| flat setup and hold, both modes | >= 0 | **fails**: setup +82.1 ps, hold -12.9 ps at FF in func (5 endpoints behind `cfg_req_*`/`cfg_rsp_ready`) and -10.4 ps in shift (4 endpoints); R10 had +7.6 ps | flat-timing, M5 (`runs/M5_flat_timing.md`) |
| hand-off SDCs against sign-off | within 1 ps | within 1 ps in all 8 sessions at both levels | check-handoff-sdc, M5 |
| bench time (sign-off's advice) | 40 s | 58 s in the top's run (shared cores), 48.9 s with one run to a core, over | M5 final run; review C12 |
| cells, four quads and the top | 116,000 estimated | 159,497 placed at the smallest depth (24): 4 x 33,570 + 25,217, and 135,135 synthesized | M5, S2 (`runs/S1_unit_sizes.rst`) |

Figures on paths through a macro are estimates, because `fakeregfile_128x64`
has a typical timing view only. The results of the earlier layouts (R3 and
R10) are kept in `runs/closure_notes.rst`, and `runs/runs.rst` lists every
run.

## Open

- Flat hold on M5: -12.9 ps at FF on `cfg_req_valid`, `cfg_req_last`,
  `cfg_req_data[0]` and `cfg_rsp_ready` into `u_csr`, and -10.4 ps in shift
  (`runs/M5_flat_timing.md`). Sign-off itself passes; our own flat check
  fails. It needs the top's input delay buffers re-sized by an ECO.
- Bench time: the twelve runs take 48.9 s with one run to a core (58 s in
  the top's sign-off on shared cores), over the 40 s that sign-off advises,
  because the closure checks sit in directed phases at the ends of runs
  (review C12).
- Survivors: quad 23 (the classifier's `candidate_last`, proven equivalent)
  and control 103 (`status_start` with `!rx_reset` stuck at 1, a reading);
  at the top, 9 (order of service, proven to serve each lane within 4
  cycles), control 110 (proven equivalent), and two mutants of the new WAIT
  logic, 1 (WAIT ended after one cycle) and 20 (LANE_STATUS without the
  pending cause), which the LANE_CTRL sweep does not reach and which need a
  finer sweep around the release; in the other draws, seed 2's 24, seed 3's
  3, 11 and 27 and seed 4's control 106. Proofs and readings are in review
  rows C9 and C11 and in `runs/E1_mutant_proofs.rst`; seed-3 3, seed-4
  control 106 and quad control 104 are bounded only.
- DRC is judged on drawn windows. On M5, the quad's draws have seen 81 of
  its 90 squares, and the top's three draws 317 of about 803
  (`runs/D1_drc_draws.rst`, review C13). The rest has not been through the
  deck.
- Power-up: `core_rst_n` must outlast 8 cycles of every rx clock with its rx
  reset low (review C8); a lane without a running rx clock at power-up is
  undefined until its first rx reset.
- The size limit `cells` of the sign-off limits is the size check's ceiling,
  set at twice the specification's estimate on purpose, since synthesis
  settings alone move a count by half. The estimate itself was low (see the
  last row of the table and the specification, Size estimate).
- The final commit c2e887d was signed off on the layouts that a clean
  `make signoff` of c7dd246 built in the same clone (its flow inputs are
  byte-equal, by the stage stamps); no build of c2e887d from an empty folder
  has been run.
- Release 1.0 has not been run; the README's figures come from M5.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS at every level counts as signed off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, SymbiYosys, OpenSTA and the Python
that `$PYTHON_EXE` names, with the KLayout module, all as installed on the
build machine.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: unit tests, signoff's lock, design, bench, coverage and mutants at both levels, the quad's flow through placement with the placed-design check and its self-test, and the early checks of both levels |
| `make signoff` | both levels from a clean checkout to GDS, the `signoff` command on each, our own checks and the timing reports |
| `make handoff` | the hand-off package of both levels with its MANIFEST (see `doc/integration.rst`) |
| `make bench` | all bench runs on RTL in Verilator, outside signoff |
| `make unit`, `make formal`, `make formal-mutants` | unit tests, the Gray proof for every depth, and the mutant proofs |
| `make quad-place`, `make top-final` | the flow by stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`) |
| `make checks`, `make timing-reports` | our own checks and timing reports |
| `make unit-sizes`, `make layout-picture` | cells per unit, and the picture above |

Build output goes to `build/`, which may be a link to a scratch disk. The
top's sign-off reads the quad's last sign-off run for its `levels` check and
for the quads' power, so the quad's run must end before the top's starts.
