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

![The routed top of run N2](runs/sitka_cfe_layout.png)

The routed top of run N2, drawn by `scripts/layout_picture.py`: the four
quads (green) on the south edge, the twelve SRAMs (blue) in a row along the
east arm, and the top's own cells coloured by unit (orange quad buffers,
cyan configuration, magenta calendar and egress, yellow pipeline stages,
white clock buffers, grey the rest). Signal pins are red: the SerDes lanes
on the south edge under their quads, `core_clk` and `core_rst_n` at the
notch's inner corner, egress and configuration on the east edge, test pins
on the north edge of the east arm. The northwest notch is kept free for the
clock synthesizer.

**The design is not signed off.** Both levels were rebuilt in run N2 from
the RTL of commit fdcbfaf, which fixes four lane pipeline faults
(`doc/design_review.rst`, Closure review, C16 to C19), and the top's flow
now repairs the configuration inputs' hold against the flat reference (C15,
runs N1 and N2). The quad's sign-off on the same layout at commit afaca22
(bench and documents only changed since fdcbfaf) says SIGNOFF FAIL on one
check: `electrical` finds 28 pins over the 320 ps slew limit, worst 336 ps,
on the read select of two lanes' elastic buffers, which a BUFx10 drives to
113 and 121 loads. Its other 26 checks pass. A slew ECO on the routed quad
was tried and dropped, because the detailed router, asked for the four
changed nets, started routing the whole block again
(`runs/N2_lane_fixes.rst`). The top was signed off in part, leaving out
`levels`, `power`, `ir` and `record`, which read the quad's failed run. Of
that run, the checks listed in `runs/N2_top_signoff.txt` passed (slack,
electrical, clocks, constrained, exceptions, sdc, macros, placement, grid,
routing, LVS, equivalence and crossings), and bench, coverage, mutants,
gate simulation, the RTL match, DRC and goals had not finished when this
landed. Our own checks and timing reports all
pass on N2, flat timing included. The layouts come from a fresh clone with
an empty build folder. CI was not run on this commit before it landed.

## Targets and results

Figures from run N2 unless the row says otherwise. "M5" marks a figure of
the previous layouts that N2 did not measure again.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained rate per client | 850 Mchar/s | 850 | quad sign-off `bench`, N2 |
| bench runs on RTL | all pass | 12 of 12 (20 of 20 items) | quad sign-off `--only bench,mutants`, 5d1f390 |
| line and branch coverage | 90% | quad 99.8% lines, 99.4% branches; top not finished | N2 |
| mutants, quad | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (survivor 25, proven equivalent) | quad sign-off `--only bench,mutants`, 5d1f390 |
| mutants, top | 26 of 30, 14 of 20 | not finished | N2 (top, partial run) |
| setup at SS, quad and top | WNS >= 0 | +173.9 ps, +41.2 ps | N2 |
| hold at every corner, both modes | >= 0 | quad +7.2 ps (FF), top +20.7 ps (FF) | N2 |
| slew, capacitance | pass | **quad fails**: 28 pins over 320 ps, worst 336 ps; top passes | N2 |
| port buffers, clocks, constrained endpoints, exceptions | pass | pass at both levels | N2 |
| global route overflow, router violations | 0 | 0 at both levels (flow logs) | N2 |
| DRC (drawn windows), LVS, equivalence, gate simulation, crossings | pass | quad pass; top LVS, equivalence and crossings pass, DRC, gate simulation and the RTL match not finished | N2 |
| levels | pass | not run at the top (the quad's run failed) | N2 |
| die area (goal) | quad 8,650 um2, top 98,410 um2 | 8,643.0 um2; top not finished (M5: 98,407.3 um2, same floorplan) | N2 |
| static IR drop | quad 0.5%, top 2.5% | quad 0.22%; top not run (M5: VSS 1.46%, VDD 1.20%) | N2, M5 |
| power at the workload, TT | | quad 9.81 mW; top not run (M5: 153.7 mW, macros estimated) | N2, M5 |
| SLVT share | at most 32% | quad 8.8%, top 6.0% | check-slvt, N2 |
| core_clk skew across both levels, insertion | 100 ps, 595 ps | 93.5 ps, 543.3 ps at SS | clock-report, N2 |
| Gray bus spread and delay | 200 ps, 700 ps | 98.4 ps, 115.9 ps at SS | gray-report, N2 |
| flat setup and hold, both modes | >= 0 | setup +62.8 ps, hold +7.9 ps (M5: hold -12.9 ps) | flat-timing, N2 (`runs/N2_flat_timing.md`) |
| hand-off SDCs against sign-off | within 1 ps | within 1 ps in 4 sessions at each level | check-handoff-sdc, N2 |
| bench time (sign-off's advice) | 40 s | 52.7 s in the quad's `--only bench,mutants` run, on a loaded machine (N2: 39.5 s) | 5d1f390 |
| cells, four quads and the top | 116,000 estimated | 160,428 placed: 4 x 33,939 + 24,672 (M5: 159,497) | N2 |

Figures on paths through a macro are estimates, because `fakeregfile_128x64`
has a typical timing view only. The results of the earlier layouts are kept
in `runs/closure_notes.rst` and the M5 records, and `runs/runs.rst` lists
every run.

## Open

- Quad slew: the read select `forward_index[0]` of lanes 1 and 3 reaches
  336 ps at its far loads against 320 ps (sign-off `electrical`). The flow's
  estimate at global route met its 256 ps target there, and the extracted
  wires did not. The planned fix is a fanout limit on the quad's design
  repair, which needs a new layout of both levels, and then the full
  sign-off of both levels with `--record`.
- The top's `levels`, `power`, `ir` and `record` checks were not run on N2,
  and the top is not signed off. Both misses stand in `signoff/pending`.
- Survivor: quad 25 inverts bit 0 of `candidate_last`'s next value in every
  cycle out of reset. `type_ready` comes once in 4096 cycles at a fixed
  distance from the clear, so the bit is right whenever it is compared, and
  the miter `mutant_classify` (task `proof`) proves the copies equal on the
  current RTL. Quad 5 (`fc_eof`), 28 (`double_comma`) and control 103
  (`status_start` during rx reset) are caught by `test=frame_faults`,
  `test=line_errors` and `test=egress_backpressure`. The top's draw was not
  run again. The bench's runs took 52.7 s in that run, over the sign-off's
  advice of 40 s. The new phases add about 15 us of simulated time to three
  runs, under 2 s. The rest of the rise against N2 is taken to be load from
  other jobs, because the twelve runs repeated one after another on one
  core took 57.5 s at a load average of 13.
- The odd-comma phase of `test=line_errors` fails on the old aligner only
  in its rx-reset half; its loss-of-sync half recovers by chance on the old
  aligner too (review C16).
- DRC is judged on drawn windows: the quad's default draw saw 36 of its 90
  squares on N2, and further draws were not run on N2 (M5's draws are in
  `runs/D1_drc_draws.rst`, review C13).
- Power-up: `core_rst_n` must outlast 8 cycles of every rx clock with its rx
  reset low (review C8); a lane without a running rx clock at power-up is
  undefined until its first rx reset.
- The size limit `cells` of the sign-off limits is the size check's ceiling,
  set at twice the specification's estimate on purpose, since synthesis
  settings alone move a count by half. The estimate itself was low (see the
  last row of the table and the specification, Size estimate).
- Release 1.0 has not been run.
- No ECO or metal-change scripts are in the tree; the layouts come from
  full flow runs.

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
