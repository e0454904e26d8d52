Top run R9
==========

R8 failed sign-off's ``clocks`` check on 38 port registers up to 64.8 ps
after the mean clock arrival at SS (limit 50) and on one egress clock pin at
60.05 ps of slew at TT (limit 60). Our flat clock report read 121.1 ps of
``core_clk`` skew across both levels.

Cause
-----

We read R8's routed layout with the flow's extracted parasitics. Every late
port register hangs on one of seven leaves (8 to 11, 60, 64 and 65) under
``clkbuf_4_11__f_clk_regs``. That net feeds 19 leaf buffers over about
270 um of M4 to M6, its driver takes 43 ps under 60 fF, and its far leaves
see 48 ps more wire delay than its near ones:

::

   clkbuf_3_5_1_clk_regs/Y       ^  361.4  (BUFx8, 6 loads)
   clkbuf_4_11__f_clk_regs/Y     ^  402.4  (BUFx12, 19 loads, 60.3 fF)
   clkbuf_leaf_9_clk_regs/Y      ^  480.3  (78 ps with the wire to its input)
   u_csr.word[18]$_DFF_P_/CLK    ^  484.3  (capture at SS, early)

The tree is balanced on the placement estimate, which read that net's wire
at 17 ps, and the global-route estimate read it at 60 ps. On the placement
estimate the far leaves stood only 20 to 30 ps behind the mean, and the
post-tree trims delay early leaves only. The slew miss was a long leaf net
of 13 registers in the egress's gated tree (``clknet_4_9_0__11118_``).

Fix
---

The global-route stage now measures each port register's clock as
sign-off does (midway between early and late, against the mean over all
registers) before its late repair. Leaves that hold a port register more
than 30 ps late at SS or FF move to a copy of their parent net's driver,
fed from the same net and placed among them. A leaf whose clock pins read
over 60 ps of slew at SS gives its far half to a copy of its own driver.
Only the two new buffers are legalized, and the late repair that follows
sees the new clock. Nothing else changed from R8, and up to the end of
global route R9 repeated R8 exactly (7,772 hold buffers after the tree).

::

   Late clock leaves: before, slow: mean 491.1 ps, worst +73.6 ps at u_csr.word\[18\]$_DFF_P_, 39 of 382 over 30.0 ps
   Late clock leaves: 7 leaves off clknet_4_11__leaf_clk_regs onto clkbuf_4_11__f_clk_regs_late
   Late clock leaves: u_egress.fifo_data\[16\]$_DFFE_PP_ at 70.0 ps of slew at SS, 7 of 13 sinks of clknet_4_9_0__11118_ onto clkbuf_4_9_0__11118__split
   Late clock leaves: after, slow: mean 489.8 ps, worst +22.8 ps at u_csr.word\[23\]$_DFF_P_, 0 of 382 over 30.0 ps
   Late clock leaves: after, fast: mean 322.0 ps, worst +16.0 ps at u_csr.word\[23\]$_DFF_P_, 0 of 382 over 30.0 ps

The earlier clock cost 41 ps of setup on the paths from ``eg_ready`` into
the egress's head registers, which carried hold buffers added for the late
clock. The late repair removed one buffer and resized two cells, and left
+3.5 ps of setup on the estimate. Global route had no overflow (8.4% usage)
and the router ended with no violations.

Results
-------

=========================================  ================  ================
figure                                     R8                R9
=========================================  ================  ================
port registers over 50 ps (SS), sign-off   38 of 380         none
worst register clock-pin slew at TT        60.05 ps          under 60 ps
``core_clk`` skew flat, SS and FF          121.1, 94.1 ps    79.2, 57.0 ps
``core_clk`` insertion flat, SS            552 ps            510.8 ps
setup, sign-off                            +38.3 ps          +34.6 ps
hold, sign-off, both modes                 +6.5 ps           +5.8 ps
flat hold at FF, func                      -0.6 ps           +1.1 ps
flat hold at FF, shift                     -11.4 ps          -11.4 ps
power at TT                                153.0 mW          152.9 mW
=========================================  ================  ================

The whole sign-off run on commit 9c2ffcd (``R9_top_signoff.txt``) says
SIGNOFF PASS. The Gray buses pass as in R8 (``R9_gray_report.md``).

Open after R9
-------------

Flat hold at FF in shift misses by 11.4 ps on ``scan_in_2`` to
``u_csr.drop_count[233]`` (7 endpoints, ``R9_flat_timing.md``). The inputs
count from the register nearest the mean clock arrival. Flat, that mean
takes in the quads' 12,652 registers, and the reference is a register in
``u_quad_1`` at 300.9 ps, while the captures at the top arrive at about
376 ps. Sign-off sees the top's registers alone (a mean of 340 ps for
``scan_clk`` at FF in R8) and passes. Closing it in the layout would take
about 12 ps more hold delay on the scan and configuration inputs, which we
have not done.
