Top runs R5 and R6
==================

R4 left the top open on four counts: ``core_clk`` skew across both levels
(180 ps at SS against 100), static drop on VSS at the SRAM row (3.41%
against 2.5%), slew on the rx port-buffer nets (420 ps against 320) and the
32 quad-fed scan outputs that were unconstrained in shift. R5 was a trial of
the clock and port changes, built through GDS beside the main build on R3's
quad. R6 is the main build with every change.

R5: clock tree and lane ports
-----------------------------

Reading R4's routed top flat gave three causes of its skew:

* The quads' branches were chains of different lengths from the root,
  balanced by delay buffers on the placement estimate. After routing, quad 1
  arrived 20 ps ahead of quad 0 (pins at 238 and 258 ps at SS).
* The SRAM taps were set 45 to 60 ps ahead of their leaves at FF, which is
  70 to 100 ps at SS, and one SRAM found no early tap within 40 um.
* The top's registers came out 25 ps earlier at SS (18 ps at FF) than the
  estimate that balanced them, 50 ps ahead of the quads' mean.

R5 gives the quads a balanced tree of BUFx12 repeaters in the bus channel
(trunk, two arms, four legs), sets the SRAM taps at SS with a wider search,
and sets the top's registers late on the estimate by an allowance taken from
R4. A second round added a delay buffer to each ungated leaf more than 12 ps
ahead of the register mean, which the first round had shown 20 to 27 ps
early, and adjusted the allowance and the tap lead.

The 336 rx inputs also lost their port buffers. Each lane's pins stand a few
microns below the quad's own rx pins, and the buffers could stand only in the
bus channel, 90 um north over the quad. sign-off's port-buffer item counts a
hardened block's pin as a buffer (the rx clocks were already wired so), and
the quad buffers each of these pins inside. Global-route wirelength fell from
392,000 to 291,000 um.

Clock report, flat across both levels (``R5_clock_report.md``, second round):

=====================  ===========  ===========  ===========
``core_clk`` at SS     R4           R5, first    R5, second
=====================  ===========  ===========  ===========
quad pins              238 to 258   267 to 272   not read
top registers          407 to 461   454 to 513   468 to 519
quad registers         444 to 514   470 to 524   471 to 526
SRAM clock pins        334 to 497   418 to 465   442 to 499
skew (limit 100)       179.6        106.2        83.7
insertion (limit 595)  513.7        524.4        525.5
skew at FF             107.0        77.8         65.6
=====================  ===========  ===========  ===========

R5 was not run through sign-off.

R6: every change, first sign-off
--------------------------------

R6 (commits 89c6051 and 15f2fda) added the new supply grid and bump plan,
the quad views with scan arcs, and R5's clock and port changes, on R3's
quad. Its first attempt stopped in the tree stage: repair_timing reached its
default cap of 20% of the instances at 4,313 hold buffers (RSZ-0060), where
R5 had needed 4,311. The cap is now 40%, and the rerun inserted 4,519.

The whole sign-off run then passed setup and hold in both modes, clocks,
constrained (the 32 scan outputs are now timed in shift), sdc, grid, LVS,
routing, gate simulation and IR drop, which fell to 1.46% on VSS and 1.20%
on VDD (limit 2.5%). It failed four checks on two faults of our own:

::

   FAIL  structure    4 of 6 items passed
           fail loop: 32 combinational loops ... (scan_out_10_gate, scan_out_10_port_buffer), ...
           fail drivers: 32 nets with drivers that can fight ...: scan_out_10, scan_out_11, ...
   FAIL  equiv        6 of 7 items passed
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 22 pins over; worst scan_out_9_gate/A 1.24 ns (at most 0.32)
           fail port_buffers: 336 ports meet logic with no buffer or pad between: rx_data_0[0], ...
   FAIL  rtl          6 of 7 items passed
   PASS  ir           2 of 2 items passed

* The port-buffer rule takes a hardened block's pin for logic, so R5's
  direct rx connections fail it (the rx clocks are clock ports, which it
  leaves out).
* The func SDC held the quads' scan outputs at 0, which is true, but design
  repair then skipped those nets. Left unbuffered, each kept the name of the
  scan output port that the stitch had taken it off, and write_verilog joined
  it to the port: 32 loops and 32 fighting drivers in the final netlist, and
  1.24 ns of slew on the long nets.

R7 stands the quads 1.08 um above the core's edge, with two rows under them
for the rx port buffers, renames such nets after the stitch, and holds the
quads' scan outputs in sign-off only.

R7: rx port buffers under the quads
-----------------------------------

R7 (commit 845cc7c) stood the quads 1.08 um above the
core's edge. Structure, equivalence, rtl, the port-buffer rule and
constrained now pass. It failed four checks and our clock report
(``R7_top_signoff.txt``):

::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 9 pins over; worst clkbuf_leaf_90_clk_regs/A 0.3281 ns (at most 0.32)
   FAIL  slack        38 of 39 items passed
           fail hold/shift/FF: -0.002863 ns (at least 0), scan_in_3 to u_csr.word[18]$_DFF_P_/SI
   FAIL  clocks       7 of 10 items passed
           fail port_skew/func/SS/core_clk: 0.065857 ns (at most 0.05), u_csr.word[1]$_DFF_P_/CLK at 0.5075, mean 0.4416
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.7907 % (at most 2.5), 19.5 mV at input1149 (422.199, 2.43)

* The floorplan change gave the tree builder a different register tree. One
  of its nets fed 20 leaf buffers over 120 um of the bus channel. The
  estimate after the tree read 281 ps of slew there, routing gave 328 ps at
  SS and 340 ps at FF, and the 190 registers behind those leaves arrived at
  550 ps against a mean of about 460 ps, so core_clk skew across both levels
  read 151.7 ps (``R7_clock_report.md``), and 24 configuration-port
  registers sat up to 66 ps from the mean (limit 50).
* The strip under the quads had no M6 and was fed only from the channels
  between the quads, about 100 um from the east end of quad 3.
* One scan input missed hold by 2.9 ps in shift at FF, where the flow had
  repaired to its 25 ps margin.

R8 splits any tree net that reads over 220 ps of slew after the tree, moves
the quads to 1.35 um with an M6 pair along the strip, and repairs hold to a
35 ps margin.

R8: split slow tree nets, fed strip, 35 ps hold margin
------------------------------------------------------

R8 (commit 9063974) stands the quads 1.35 um above the core's edge with an M6
supply pair along the strip, splits any tree net that reads over 220 ps of
slew after the tree (none did in this tree), and repairs hold to 35 ps, which
took 7,772 hold buffers after the tree, against 5,219 in R7. Global route
had no overflow (8.4% usage), the router ended with no violations, and the
flow's own report gave +6.8 ps of setup at global route.

The whole sign-off run (``R8_top_signoff.txt``) passes 28 checks: DRC,
LVS, electrical, slack in both modes at every corner (setup +38.3 ps, hold
+6.5 ps), constrained, structure, equivalence, routing, gate simulation,
mutants (27 of 30, 18 of 20), levels and IR drop (VSS 1.45%, VDD 1.20%).
Power is 153.0 mW at TT. It fails ``clocks``:

::

   FAIL  clocks       5 of 10 items passed
           fail port_skew/func/SS/core_clk: 0.064778 ns (at most 0.05), u_csr.word[18]$_DFF_P_/CLK at 0.5181, mean 0.4534; 38 of 380 port registers over
           fail slew/func/TT: 60.051 ps (at most 60), u_egress.fifo_data[76]$_DFFE_PP_/CLK; 1 of 3928 pins over

Our clock report (``R8_clock_report.md``) reads 121.1 ps of ``core_clk``
skew at SS and 94.1 ps at FF, with insertion at most 552 ps. The quads'
registers span 449 to 506 ps at SS and the SRAM pins start at 431 ps, but
six leaves of the top's register tree (leaves 8 to 11, 64 and 65, about 50
registers) arrive at 544 to 552 ps. The port-skew miss is on the
configuration unit's input registers, up to 518 ps at SS against the mean
of 453 ps that sign-off takes. None of these leaves was early or slow on the
estimate after the tree, so neither trim touched them. The Gray buses pass (``R8_gray_report.md``, worst delay
112.7 ps, spread 100.9 ps).

Flat timing across both levels (``R8_flat_timing.md``) passes setup in both
modes (+44.4 ps at SS) but misses hold at FF on the configuration and scan
inputs: -0.6 ps in func (``cfg_req_data[23]`` to ``u_csr.word[23]``) and
-11.4 ps in shift (``scan_in_2`` to ``u_csr.drop_count[233]``, 8 endpoints).
Those inputs count from the mean clock arrival. Flat, that mean probably
takes in the quads' registers as well as the top's, which sign-off sees
alone. This reading was not checked.

Open after R8
-------------

* ``clocks``: 38 port registers up to 65 ps from the mean (limit 50), and
  one egress register's clock pin at 60.05 ps of slew at TT (limit 60). The
  configuration unit's input registers hang on ``clkbuf_4_11__f_clk_regs``,
  which drives 19 leaf buffers and 71 fF (read in sign-off's hold path at
  FF), as R7's late registers hung on a net of 20. A trial after R8 moved
  each leaf more than 12 ps behind the ungated mean up one level, right
  after the SRAM taps. It found only two such leaves there, although the
  estimate at the end of the tree stage still showed the late leaves, 20 to
  30 ps behind the mean. So they fall behind in a later step of that stage
  (the gated-branch, quad-branch and block-latency trims, or the hold repair
  and legalization after them), and which one was not found. The trial was
  not routed, and its script is not kept. An ECO that moves those registers
  to an earlier tap on the routed layout was not run either.
* ``core_clk`` skew across both levels, 121.1 ps at SS, from the late
  leaves. R5's trial, with the quads flush on the core's edge, read 83.7 ps.
* Flat hold at FF on the configuration and scan inputs, -0.6 ps in func and
  -11.4 ps in shift.
* R8 took 49% more hold buffers than R7 for its 35 ps margin. A margin for
  the scan inputs alone would cost less.
