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

![The routed top of run Q1](runs/sitka_cfe_layout.png)

The routed top of run Q1, drawn by `scripts/layout_picture.py`: the four
quads (green) on the south edge, the twelve SRAMs (blue) in a row along the
east arm, and the top's own cells coloured by unit (orange quad buffers,
cyan configuration, magenta calendar and egress, yellow pipeline stages,
white clock buffers, grey the rest). Signal pins are red: the SerDes lanes
on the south edge under their quads, `core_clk` and `core_rst_n` at the
notch's inner corner, egress and configuration on the east edge, test pins
on the north edge of the east arm. The northwest notch is kept free for the
clock synthesizer.

**Both levels are signed off: SIGNOFF PASS for `cfe_quad` and for
`sitka_cfe` (run Q1).** Both layouts were built in a fresh clone with an
empty build folder. The quad comes from commit 697111b, which gives its
design repair a fanout limit and so clears N2's slew miss. The top was
built again from global route at 62b86df, after two fixes to its late
repair (`doc/design_review.rst`, Closure review, C20 and C21). The quad's
sign-off ran at eeb4131 and the top's at 62b86df, both with `--record`.
The commits in between change only the bench, documents and the top's
global-route script, by the stage stamps (`runs/Q1_slew_fixes.rst`).
`signoff/pending` is empty. Our own checks and timing reports pass on Q1
except flat timing, which misses hold by 0.9 ps on two `rx_data` bits in
the shift mode (C22, below). CI was not run on this commit before it
landed, and release 1.0 has not been run.

## Targets and results

Figures from run Q1 unless the row says otherwise.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained rate per client | 850 Mchar/s | 850 at both levels | sign-off `bench` and `goals`, Q1 |
| bench runs on RTL | all pass | 12 of 12 at both levels (20 and 32 items) | sign-off, Q1 |
| line and branch coverage | 90% | quad 99.8% lines, 99.4% branches; top 99.8%, 99.6% | sign-off, Q1 |
| mutants, quad | 85% of the draw, 70% of control | 29 of 30, 20 of 20 (survivor 25, proven equivalent) | sign-off, Q1, eeb4131 |
| mutants, top | 85% of the draw, 70% of control | 27 of 30, 18 of 20 (survivors 1, 9, 20, 100, 110) | sign-off, Q1, 62b86df |
| setup at SS, quad and top | WNS >= 0 | +197.4 ps, +24.0 ps | sign-off, Q1 |
| hold at every corner, both modes | >= 0 | quad +6.6 ps (FF), top +19.5 ps (FF) | sign-off, Q1 |
| slew, capacitance | pass | pass, worst slew 243 ps quad, 255 ps top (N2: quad 336 ps) | sign-off `electrical`, Q1 |
| port buffers, clocks, constrained endpoints, exceptions | pass | pass at both levels | sign-off, Q1 |
| global route overflow, router violations | 0 | 0 at both levels (flow logs) | Q1 |
| DRC (drawn windows), LVS, equivalence, gate simulation, crossings | pass | pass at both levels | sign-off, Q1 |
| levels | pass | pass (the quad's run says PASS) | top sign-off, Q1 |
| die area (goal) | quad 8,650 um2, top 98,410 um2 | 8,643.0 um2, 98,407.3 um2 | sign-off, Q1 |
| static IR drop | quad 0.5%, top 2.5% | quad 0.25% (VDD); top 1.46% (VSS), 1.20% (VDD) | sign-off `ir`, Q1 |
| power at the workload, TT | | quad 9.76 mW; top 153.6 mW (macros estimated) | sign-off `power`, Q1 |
| SLVT share | at most 32% | quad 8.8%, top 6.2% | check-slvt, Q1 |
| core_clk skew across both levels, insertion | 100 ps, 595 ps | 86.1 ps, 519.3 ps at SS | clock-report, Q1 |
| Gray bus spread and delay | 200 ps, 700 ps | 89.2 ps, 106.7 ps at SS | gray-report, Q1 |
| flat setup and hold, both modes | >= 0 | setup +30.3 ps; **hold -0.9 ps** (shift, FF, 2 endpoints) | flat-timing, Q1 (`runs/Q1_flat_timing.md`) |
| hand-off SDCs against sign-off | within 1 ps | within 1 ps in 4 sessions at each level | check-handoff-sdc, Q1 |
| bench time (sign-off's advice) | 40 s | quad 54.0 s, top 49.3 s, on shared cores | sign-off, Q1 |
| cells, four quads and the top | 116,000 estimated | 160,836 placed: 4 x 33,942 + 25,068 | sign-off, Q1 |

Figures on paths through a macro are estimates, because `fakeregfile_128x64`
has a typical timing view only. The results of the earlier layouts are kept
in `runs/closure_notes.rst` and the earlier run records, and `runs/runs.rst`
lists every run.

## Open

- Flat hold (review C22): our flat timing of both netlists misses hold by
  0.9 and 0.4 ps at FF in the shift mode, on `rx_data_15[5]` and `[6]` into
  quad 3, where each level's sign-off passes. In shift, `scan_clk` reaches
  the quads' lane clock muxes late (a top placement buffer, then the quad's
  BUFx2 input buffer at 158 ps), and the quad's hold buffers on those
  inputs cover all but 0.9 ps. The D pins are not selected while the chains
  shift, so the miss concerns capture cycles. The mend is more hold margin
  on the quad's `rx_data` inputs and a new layout of both levels.
- Survivors of the top's draw on 62b86df: 1 and 20 (the lane's WAIT logic,
  review C14), 9 (bit 1 of the quad arbiter's `last` inverted in every
  cycle), 100 (`twin_previous` also set in LOSS) and 110 (bit 0 of the
  constant that clears the lane counters at reset). Both levels pass the
  mutant bar. After the sign-off runs the bench gained a WAIT sweep in
  `test=resets`, a check of the quad arbiter's round-robin order at the
  egress in `test=egress_backpressure` and a relock from offset 10 to 0 in
  `test=line_errors`. In copies of the RTL with each change made by hand,
  these fail on 1, 20, 9 and 100, and `make bench` passes all twelve runs
  on the RTL with all three (commit 3f562a0). The copy for 110 (counters cleared to 1)
  already fails `test=resets`, so sign-off's mutant 110 must differ from
  that reading of its listing, and it was not settled. Sign-off's draw has
  not been run on the new bench, so the mutant figures above are those of
  the signed-off bench. The quad's one survivor, 25, inverts bit 0 of
  `candidate_last`'s next value in every cycle, and `type_ready` comes an
  even number of cycles after the clear and after each other, so the
  compared value never differs; the miter `mutant_classify` (task
  `proof`) proves the copies equal.
- The bench's runs took 54 s (quad) and 49 s (top) against the sign-off's
  advice of 40 s, on cores shared with other jobs (N2: 39.5 s). The
  phases added since N2 lengthen three runs by about 15 us of simulated
  time, and the phases added after the sign-off runs were not timed under
  sign-off.
- The odd-comma phase of `test=line_errors` fails on the old aligner only
  in its rx-reset half; its loss-of-sync half recovers by chance on the old
  aligner too (review C16).
- DRC is judged on drawn windows (review C13). On Q1 the quad's default
  draw and seeds 2 to 6 saw 84 of its 90 squares, and the top's default
  draw 203 of its 1012 windows, all passing (`runs/D1_drc_draws.rst`).
  The rest has not been through the deck.
- Power-up: `core_rst_n` must outlast 8 cycles of every rx clock with its rx
  reset low (review C8); a lane without a running rx clock at power-up is
  undefined until its first rx reset.
- The size limit `cells` of the sign-off limits is the size check's ceiling,
  set at twice the specification's estimate on purpose, since synthesis
  settings alone move a count by half. The estimate itself was low (see the
  last row of the table and the specification, Size estimate).
- Release 1.0 (`signoff run --release` at both levels) has not been run.
- The layouts come from full flow runs. `eco/quad_slew/` keeps the slew
  ECO that was tried on N2's routed quad and dropped, because the detailed
  router began to route the whole block again (`runs/N2_lane_fixes.rst`).
  It runs at commit afaca22, with `quad_eco.tcl` copied to `flow/scripts/`
  and `flow_mk.patch` applied, as `make quad-eco`. Nothing in the build or
  CI calls it.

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
