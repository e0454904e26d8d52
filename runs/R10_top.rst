Top run R10
===========

R9 passed sign-off, but our flat timing across both levels missed hold at
FF in the ``shift`` mode by up to 11.4 ps, from ``scan_in_2`` to
``u_csr.drop_count[233]`` and from six configuration data bits to
``u_csr.word`` (7 endpoints). Those inputs count from the register nearest
the mean clock arrival. Flat, that mean takes in the quads' 12,652
registers, and the reference was a register in ``u_quad_1`` at 300.9 ps,
while the top's captures arrived at about 376 ps. Sign-off sees the top's
registers alone (a mean of 339 ps for ``scan_clk`` at FF) and passed.

R10 adds one step to the global-route stage, ahead of the late repair:
each register behind ``cfg_req_data`` or a scan input takes a BUFx2 delay
buffer at its data pin. That buffered 36 pins (32 data bits and the top's
four scan chains), and the estimate's worst setup stayed at +3.5 ps. The
run restarted from global route on R9's tree. ``insert_buffer`` crashed
while naming its own buffer in this flat netlist, so the step names each
buffer and net.

==================================  ============  ============
figure                              R9            R10
==================================  ============  ============
flat hold at FF, shift              -11.4 ps      +8.0 ps
flat hold at FF, func               +1.1 ps       +7.6 ps
flat setup at SS                    +43.4 ps      +42.4 ps
setup, sign-off                     +34.6 ps      +33.8 ps
hold, sign-off, both modes          +5.8 ps       +23.9 ps
port registers from the mean, SS    23.6 ps       23.6 ps
clock-pin slew at TT                43.3 ps       42.0 ps
``core_clk`` skew flat, SS          79.2 ps       79.4 ps
IR drop, VSS and VDD                1.45%, 1.20%  1.45%, 1.20%
power at TT                         152.9 mW      152.9 mW
==================================  ============  ============

The whole sign-off run on commit 75acea2 (``R10_top_signoff.txt``) says
SIGNOFF PASS with 29 checks, the router ended with no violations, and our
clock, Gray and flat reports pass (``R10_clock_report.md``,
``R10_gray_report.md``, ``R10_flat_timing.md``). R10 was not rebuilt from
a clean checkout. Run M1 rebuilt R9, and R10 differs from it only in this
step of the global-route stage.
