Run Q1: slew closed at both levels
==================================

N2's quad failed sign-off on slew alone: two placement buffers on the
elastic buffers' read select (``forward_index[0]`` of lanes 1 and 3) drove
113 and 121 loads and read 336 ps once routed, against 320 ps, where the
global-route estimate had met the flow's 256 ps target. Q1 gives the quad's
design repair a fanout limit of 48 (a flow-only line in the quad's SDC),
so those nets are split before routing. Both levels were built in a fresh
clone (commit 697111b) with an empty build folder, on eight threads pinned
to cores 0-7, and the top's flow was run again twice from global route
after the fixes below (commits 2fa0662, 4f8f723, 62b86df). The bench and
document commits between them change no flow input, by the stage stamps.

============  ======  ======
stage         quad    top
============  ======  ======
synthesis     22:48   00:12
placement     22:56   00:19
clock tree    22:58   00:24
global route  23:04   01:03
route         23:59   01:42
final, views  00:05   01:53
============  ======  ======

The quad
--------

Design repair now splits the read-select trees (540 buffers on four nets,
against 428 in N2), and no net is left with more than 48 loads. Global
route left no overflow, setup was +180.9 ps and hold +10.0 ps there, and the
router ended with 0 violations.

``signoff run signoff/cfe_quad.toml --record`` at commit eeb4131 ran from
00:27 to 02:05 on cores 8-14 (``runs/Q1_quad_signoff.txt``)::

    PASS  electrical   13 of 13 items passed, 89 s
            pass slew/func/SS 0 pins over; worst place1525/A 0.2426 ns (at most 0.32)
    SIGNOFF PASS cfe_quad: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

A first start at 00:22 was stopped after six minutes, because
``signoff/pending`` still held the slew row of N2 and ``electrical`` fails
a row under which nothing fails. Both rows were dropped and the run started
again.

=========================  ===========  ===========
figure                     N2           Q1
=========================  ===========  ===========
placed cells               33,939       33,942
cell area                  5,297.9 um2  5,278.3 um2
setup slack (SS)           +173.9 ps    +197.4 ps
hold slack (FF)            +7.2 ps      +6.6 ps
worst slew (SS)            336 ps       243 ps
power at the workload, TT  9.81 mW      9.76 mW
static IR drop             0.22%        0.25%
mutants                    27/30 19/20  29/30 20/20
bench time                 39.5 s       54.0 s
=========================  ===========  ===========

The bench gained three phases that catch N2's survivors 5 and 28 and the
control draw's 103 (``test=frame_faults``, ``test=line_errors``,
``test=egress_backpressure``). Survivor 25 inverts bit 0 of
``candidate_last``'s next value in every cycle, and ``type_ready`` comes
an even number of cycles apart and from the clear, so the compared value
never differs. The miter ``mutant_classify`` (task ``proof``) proves the
two copies equal, and sign-off's own proof did not decide it. The bench
took 54.0 s against the 40 s advice, on cores shared with the top's flow.
The three phases add about 15 us of simulated time.

The top
-------

The first top build of Q1 stopped in detailed routing, because the late
repair at global route had left ten pins between 396 and 703 ps of slew::

    u_csr.word[7]$_DFF_P_/D               320.00  703.33 -383.33 (VIOLATED)
    g_csr_pipe[0].u_answer_at_quad.data_out[16]$_DFF_P_/D  320.00  395.93  -75.93 (VIOLATED)

Two causes were found in the log and the database:

- The configuration inputs into ``u_csr`` missed setup by up to 47 ps once
  their hold delay buffers were in, and the setup repair met them by
  taking out 160 buffers, among them the ones that design repair had just
  put on the long input nets. In N2 the same step found one endpoint. The
  late setup repair now keeps every buffer (``-skip_buffer_removal``), and
  design repair runs once more after it.
- ``csr_rdata[31:16]`` of each quad are tied low inside it and have no arc
  in its views, so design repair sees no driver on their nets. Quad 0's
  bit 16 ran unbuffered to its answer register 220 um away. Every quad
  output without an arc now gets a BUFx4 at the quad's pin (64 nets).

With both, global route ended at +0.7 ps setup and +35.0 ps hold with no
pin over the slew limit and no overflow, and the router with 0 violations.
The flow's final report read +14.3 ps of setup and 64.7 ps of slew margin.

``signoff run signoff/sitka_cfe.toml --record`` at commit 62b86df ran from
02:06 to 03:29 on cores 4-14, after the quad's run had ended
(``runs/Q1_top_signoff.txt``)::

    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS sitka_cfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ===============  ===============
figure                     N2               Q1
=========================  ===============  ===============
placed cells (own)         24,672           25,068
cell area (own)            not finished     3,285.3 um2
setup slack (SS)           +41.2 ps         +24.0 ps
hold slack (FF)            +20.7 ps         +19.5 ps
worst slew (SS)            pass             255 ps
power at the workload, TT  not run          153.6 mW
static IR drop             not run          1.46% VSS
mutants                    not finished     27/30 18/20
DRC (203 of 1012 windows)  not finished     pass
=========================  ===============  ===============

The top's worst setup path is the configuration input ``cfg_req_data[10]``
into ``u_csr.word[10]``, whose hold delay buffers now cost it the margin
that N2 had. The top's draw left five survivors: 1 and 20 (the WAIT logic
of review C14, still open), 9 (bit 1 of the quad arbiter's ``last``
inverted in every cycle), 100 (``twin_previous`` also set in LOSS) and
110 (bit 0 of the counters' reset constant). After the sign-off runs the
bench gained checks that fail on hand-made copies of 1, 20, 9 and 100
(``test=resets``, ``test=egress_backpressure``, ``test=line_errors``).
The copy made for 110 already failed ``test=resets``, so sign-off's form of
it is still to be found. The draw was not run again on the new bench.

Own checks
----------

``make -k checks timing-reports`` on the same layouts (cores 0-7, from
01:54 to 02:37). Every check and self-test passed, and so did the Gray
and clock reports, but flat timing failed on hold:

    gray-report: PASS, 60 buses, worst delay 106.7 ps (top lane 12 EB write pointer at SS), worst spread 89.2 ps (top lane 11 EB read image at SS)
    clock-report: PASS, 17 clocks, worst insertion 519.3 ps, skew 86.1 ps on core_clk and 12.3 ps on the rx clocks
    flat-timing: FAIL, worst setup slack 30.3 ps, worst hold slack -0.9 ps; shift FF: hold slack -0.9 ps, 2 endpoints below zero

The two misses are ``rx_data_15[5]`` and ``[6]`` into quad 3 in the shift
mode at FF (-0.9 and -0.4 ps). In shift, ``scan_clk`` reaches the quads'
lane clock muxes through a placement buffer of the top and the quad's
BUFx2 input buffer (158 ps at FF), so those rx registers are clocked 92 ps
after the flat mean arrival, and the quad's hold buffers on the input cover
all but 0.9 ps. Sign-off, which times each level against its own reference,
passes both. The miss stands open (review C22), because mending it needs
more hold margin on the quad's ``rx_data`` inputs and a new layout of both
levels. ``runs/Q1_flat_timing.md``, ``runs/Q1_clock_report.md`` and
``runs/Q1_gray_report.md`` are the reports as written.

``make handoff`` then wrote the package of both levels from the same
layouts; its MANIFEST names commit 62b86df, marked dirty because the
sign-off runs had just rewritten ``runs/signoff.csv``, and PASS for both
levels. DRC was judged on the top's default draw of 203 of its 1012 windows, and
on the quad's default draw and seeds 2 to 6, which saw 84 of its 90
squares (``runs/D1_drc_draws.rst``). Every draw passed.
