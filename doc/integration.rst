=============================
Sitka-CFE integration notes
=============================

Sitka-CFE is delivered as one hard block, ``sitka_cfe``, that contains four
copies of the hard partition ``cfe_quad`` and twelve ``fakeregfile_128x64``
macros. These notes are for the chip's integration owner. The ports,
registers and packet formats are in the interface document, and the design
itself in the specification.

Views
=====

``make handoff`` writes the views of both levels into ``build/handoff/``
from the final databases. Each Liberty view is written in a session with one
corner loaded, from the constraints without ``set_driving_cell``, so a view
carries no delay of an assumed driver and the fast view keeps its own
clock-to-output.

Every clock pin of ``sitka_cfe`` carries a minimum and a maximum clock tree
path. They give the clock's earliest and latest arrival over all its sinks,
without derate, and a quad's own tree path is added at each quad pin. For
``core_clk`` and the rx clocks they come from the func mode, and for
``scan_clk`` from the shift mode. Note that an rx clock has no tree at the
top. Its pin is wired to its quad, so its tree path is that quad's own.

==================  ===================================================
view                content
==================  ===================================================
GDS                 ``LEVEL.gds``, streamed with the platform's layer map
LEF                 ``LEVEL.lef``, the abstract with pins and blockages
Liberty             ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
netlist             ``LEVEL.v``, the final netlist with scan
SPEF                ``LEVEL.spef``, one extraction for every corner
SDC                 ``LEVEL_CORNER.sdc`` (func) and ``LEVEL_shift_CORNER.sdc``
                    for ``slow``, ``typ`` and ``fast``
kit libraries       ``liberty/``, the kit's sequential libraries as
                    sign-off reads them
manifest            ``MANIFEST``: SHA-256, size, source, layout, sign-off
                    verdict and commit of every file
pin order           ``LEVEL.pins.csv``: port, edge, layer, x, y in um
timing report       ``timing.md``: each Gray bus's spread and delay, and
                    each clock's insertion delay and skew, flat
==================  ===================================================

Constraints
===========

The hand-off SDCs hold the constraints that sign-off times, written plain
from a session that reads the routed layout as sign-off does. They need
neither the sign-off installation nor any variable of our flow, and they
load in a plain OpenSTA session with the level's netlist and SPEF, the
kit's libraries of one corner and, at the top, the quad's view and the
register file's view of that corner. Times are in ps and loads in fF.

The port budgets count from the mean arrival of the clock at the block's
registers. Each file names the register nearest that mean as the
``-reference_pin`` of its port delays, and a comment gives the mean and that
register's own arrival in ps. The register differs between corners, so
there is one file for each mode and corner. A tool that cannot take a
reference pin can add the register's arrival from the comment to each delay
instead. The comment gives the midpoint of the early and late arrival, so
such a port delay is off by up to half the derate spread (about 5% of the
arrival, 11 ps at SS in the quad).

Sign-off reads the kit's sequential libraries with the condition removed
from the clock gates' ``CLK`` to ``GCLK`` fall arc. With the kit's own
files, OpenSTA disables that arc once ``scan_en`` is held at 1, and every
register behind a clock gate is then unclocked in shift mode. The
libraries in ``liberty/`` replace the kit's files of the same name. We
check every hand-off SDC in such a session against sign-off's run of the
same layout, at SS and FF in both modes: the worst setup and hold slack
must agree within 1 ps.

``MANIFEST`` notes that the top's GDS holds ``fakeregfile_128x64`` as an
empty cell, because the kit has no layout for the macro.

Outline and pins
================

The die is an L: the bounding box of 432.864 x 227.340 um (98,407 um2) less
the northwest notch of 194.832 x 113.670 um (22,147 um2) that holds the
clock synthesizer, 76,260 um2 in all (run M5, equal to R1's outline). The
notch is a keep-out for every layer of the block. Each quad is 98.496 x
87.750 um and sits on the south edge. The pin order file is the reference,
and it is generated from the layout. Pins of run M5, by edge:

==========  =====  ======  =====================================================
edge        pins   layer   ports
==========  =====  ======  =====================================================
south       352    M5      ``rx_clk_n``, ``rx_data_n`` (20 each), ``rx_rst_n_n``,
                           lane ``n`` under its own quad column, west to east
east        221    M4      ``eg_*`` (151), ``cfg_req_*`` and ``cfg_rsp_*`` (70)
north       75     M5      ``scan_in_*``, ``scan_out_*`` (36 each), ``scan_clk``,
                           ``scan_en``, ``test_mode``, on the east arm
notch       2      M5      ``core_clk`` and ``core_rst_n`` at its inner corner
==========  =====  ======  =====================================================

Signals use M2 to M7 at the top and M2 to M6 inside the quads. M8 and M9
carry power only.

Power
=====

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps: 2.0 um wide,
one VSS and VDD pair centred on each column of a 21.6 um bump lattice, over
M8 straps of 2.0 um at a 10.8 um pitch. The chip's bumps or M9 grid must
land on those straps. The static drop (VSS 1.45% and VDD 1.20% on R10, the
limit being 2.5% for the top and 0.5% for a quad) was computed by sign-off
with ideal sources at 123 VDD and 144 VSS points on M9, one for each bump of
that lattice and its two neighbours 6 um above and below, as listed in
``flow/sitka_cfe/power_sources.toml``. A chip that feeds the block from
fewer or other points must compute the drop again, with the block's own
current map. Power at the workload was 152.9 mW at TT on R10, with each
SRAM macro counted at 3 mW, an estimate.

Clocks and budgets
==================

``core_clk`` is a 1.0 GHz clock. Each ``rx_clk_n`` is the SerDes's recovered
clock of lane ``n``, asynchronous to ``core_clk`` and to the other lanes. The
port budgets below are the ones the block was closed to.

==============================  ===========================================
port                            budget
==============================  ===========================================
``rx_data_n``                   0.10 ns to 1.06 ns after ``rx_clk_n`` at the
                                pin, so the PHY's window is kept at the pin
``eg_*`` outputs                0.50 ns, from the mean arrival of
                                ``core_clk`` at the block's registers
``eg_ready``                    0.55 ns, from the same mean arrival
``cfg_*``                       0.45 ns each way, from the same mean arrival
==============================  ===========================================

Clock tree paths of the top's timing views (run M5), without derate, in
ps: the earliest and the latest arrival over each clock's sinks, a quad's
own tree included. Each rx clock's figures cover all sixteen pins.

==============  ==============  ==============  ==============
clock           SS              TT              FF
==============  ==============  ==============  ==============
``core_clk``    403.2 to 512.2  306.8 to 406.2  252.8 to 348.6
``rx_clk_n``    197.2 to 233.5  142.7 to 168.0  112.4 to 132.4
``scan_clk``    466.2 to 593.1  350.6 to 453.1  276.9 to 385.2
==============  ==============  ==============  ==============

The egress and configuration budgets assume that the mapper's registers sit
on the same balanced chip clock as ours, so the insertion delay cancels.
A chip clock that reaches the mapper earlier or later than our mean arrival
must be subtracted from these budgets. The block's insertion delay at each
corner is in the timing report.

Resets
======

* ``core_rst_n`` is asynchronous and active low. It must stay low for at
  least 8 ``core_clk`` cycles with the clock running. ``eg_valid``,
  ``cfg_req_ready`` and ``cfg_rsp_valid`` fall as soon as it falls, even
  without a clock.
* ``rx_rst_n_n`` comes from the SerDes and is low while its CDR is not
  locked. It must stay low for at least 8 cycles of that lane's running
  ``rx_clk_n`` (800 ns at ESCON's 10 MHz).
* At power-up every ``rx_rst_n_n`` must be low together with ``core_rst_n``,
  and ``core_rst_n`` must stay low until every ``rx_clk_n`` has run 8 cycles
  with its ``rx_rst_n_n`` low (800 ns at ESCON). The rx side clears only on
  its own clock, so a core side released before that can leave reset on a
  random handshake state and count one random status transfer. A lane whose
  ``rx_clk_n`` does not run at power-up is undefined until it gets an rx
  reset with its clock running.

Test
====

``test_mode`` = 1 selects ``scan_clk`` at every clock root, and ``scan_en``
= 1 shifts. There are 36 chains: ``scan_in_0`` to ``scan_in_3`` are the
top's own, and chain ``4 + 8q + c`` is chain ``c`` of quad ``q`` (0 to 3 for
the rx domains of its lanes, 4 to 7 for its core domain). Every ``scan_out``
is gated by ``scan_en``, so it is 0 in functional mode. SDFHx1 has only an
inverting output, so each chain inverts at every stage. The reset
synchronizers' flops are outside the chains and are held released while
``test_mode`` is 1.

Chain lengths of run M5, in flops:

================================  =========  ==================================
chains                            flops      clock domain
================================  =========  ==================================
0 to 3 (top's own)                981, 981,  ``core_clk``
                                  981, 982
``4 + 8q`` to ``7 + 8q``          999 each   lanes 0 to 3 of quad ``q``
``8 + 8q`` to ``11 + 8q``         795, 796,  ``core_clk`` of quad ``q``
                                  796, 796
================================  =========  ==================================

The shift was simulated through all 36 chains of the routed netlists
(``check-scan``), which also forces the D pin of every first synchronizer
stage and ``forced_type_rx`` flop opposite to its scan input at each shift
edge, since the shift mode's constraints drop those flops' hold checks. No
ATPG pattern set has been made, and no stuck-at coverage was measured.

Memory model
============

The kit's ``fakeregfile_128x64`` has a typical Liberty view only and no
layout. Every path through a macro is derated by a further 10%, and every
figure on such a path is an estimate. The block's own simulation model of
the macro (``rtl/fakeregfile_128x64.sv``) follows the macro's LEF and
Liberty pins. The kit's Verilog model has other pins and must not be used.

What was not checked
====================

* DRC is judged on drawn windows. On M5 the quad's draws have seen 81 of
  its 90 squares of about 10 um and the top's 317 of about 803, and the
  rest has not been through the deck (``runs/D1_drc_draws.rst``).
* The SRAM macro has a typical view and no layout, so its timing, power and
  the GDS around it are estimates, and the GDS holds it as an empty cell.
* The static drop assumed ideal sources at the feed points above. No
  dynamic drop or electromigration was analysed, and ASAP7 gives no
  current limits.
* The kit has no antenna rules and no LVS deck. LVS traced the GDS's metal
  and vias to the cells' pins without extracting devices.
* The hand-off views were read by OpenSTA and our checks only.
