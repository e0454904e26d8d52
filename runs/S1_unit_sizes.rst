Run S1: cells by unit against the estimate
==========================================

The requirements planned 26,000 cells a quad and 12,000 for the top's own
logic, 116,000 in all. S1 puts a figure on every unit of the plan, once
synthesized alone and once as placed in the signed-off layouts of R3 (quad)
and R10 (top), so that the difference can be placed. It was run on
2026-12-27 from commit 61f8e07, on two cores, in 320 s::

   make unit-sizes FLOW_BUILD=/var/cache/sitka/build_r3 SIZES_CPUS=8-9

The target only reads the R3 and R10 results. It writes the table of the
specification (Floorplan, Size estimate) to ``build/unit_sizes.rst`` and its
working files to ``build/sizes``.

Synthesis of each unit
----------------------

``scripts/unit_sizes.py`` asks the ORFS makefile for every variable of each
level (its ``vars`` target, with the flow's ``DONT_USE_CELLS`` and the R3
quad views for the top), then runs ORFS's ``synth_canonicalize.tcl`` and our
``flow/scripts/synth.tcl`` with those settings. Only the top module, its
parameters and the black boxes change. Quad units read the quad's file list
and top units the top's, so at the top the SRAM is its macro and the quad
its Liberty model, as in the flow. The lane control, quad and top own-logic
runs leave the units below them as black boxes.

==================  ==============  ======  =========  ====  =======  ===============  ==============
unit                parameters      cells   registers  ICGs  buffers  flow netlist     placed
                                                                      (by unit)        (by unit)
==================  ==============  ======  =========  ====  =======  ===============  ==============
cfe_comma_align                     818     99         0     68       802              737
cfe_dec8b10b                        523     25         0     48       429              390
cfe_classify                        997     221        2     58       875              838
cfe_rate_adapt                      513     143        0     10       422              415
cfe_elastic_buf     EB_DEPTH 24     2,870   705        25    199      2,801            2,609
cfe_block_asm                       581     274        8     2        449              449
cfe_lane own logic  EB_DEPTH 24     1,553   289        10    126      1,469            1,383
cfe_lane whole      EB_DEPTH 24     7,566   1,717      45    496
cfe_quad_arb                        1,018   149        1     115      799              729
cfe_quad_csr        EB_DEPTH 24     420     89         1     22       213              203
cfe_quad own logic                  289     137        0     8        517              344
cfe_quad whole                      30,518  7,171      182   1,955    30,518           33,516
cfe_qbuf (one)                      1,065   371        0     20       955              944
cfe_calendar        CREDITS 8       167     37         0     13       139              135
cfe_egress          FIFO_DEPTH 6    4,744   1,214      8     458      3,958            3,543
cfe_csr                             3,312   546        5     272      3,108            2,874
cfe_pipe            WIDTH 146       296     147        0     0
cfe_pipe            WIDTH 43        90      44         0     0
cfe_pipe            WIDTH 32        68      33         0     0
cfe_pipe, all 18                    1,856   910        0     0        884              884
sitka_cfe own                       17      3          0     4        699              590
sitka_cfe whole                     12,611  3,928      13    809      12,611           24,522
==================  ==============  ======  =========  ====  =======  ===============  ==============

Lane figures of the last two columns are the mean of the four lanes, and
``cfe_qbuf``'s a quarter of the four. "Flow netlist" is the flow's own
synthesized database of R3 and R10 (``1_synth.odb``), counted by unit in the
same way as the placed one. Registers include the three reset-synchronizer
flops of each ``cfe_reset_sync``, which are not scan flops (12 in the quad,
so 7,159 scan flops).

Cross-check against the flow
----------------------------

The whole-module runs give exactly the flow's netlists. ``cmp`` finds S1's
``1_2_yosys.v`` of ``cfe_quad`` and ``sitka_cfe`` equal byte for byte to
those of R3 and R10: 30,518 cells for the quad, as R3's ``synth_stat.txt``
says, and 12,611 standard cells for the top, whose stat counts 12,627 with
its 4 quads and 12 SRAMs.

Synthesized alone, the units add up to more: 33,147 against 30,518 in the
quad (8.6% more) and 14,356 against 12,611 at the top (13.8% more).

* A unit alone must drive every output itself. DFFHQNx1 has only QN, so each
  registered output bit takes an INVx1 (the 146-bit pipe stage has 147
  registers and 148 inverters), while flattened, two stages in a row absorb
  the inversion. The 18 pipe stages drop from 1,856 cells alone to 884.
* No constant or unused output crosses a unit's boundary when it is alone.
  Flattened, the rate adapter keeps 107 of its 143 registers, the arbiter
  loses a fifth of its cells and the register slave half.
* Logic that feeds several units is counted at the level above them in the
  flow netlist, which is why the quad's and the top's own logic grow there
  (289 to 517, 17 to 699).

From the flow netlist to the placed database the count of synthesized logic
falls by exactly the buffers that placement removes before it buffers again
and by the two tie cells that synthesis leaves for the flow to copy::

   [INFO RSZ-0026] Removed 1955 buffers.     (R3, 3_3_place_gp.log)
   [INFO RSZ-0026] Removed 809 buffers.      (R10, 3_3_place_gp.log)

30,518 - 1,955 - 2 = 28,561 and 12,611 - 809 - 2 = 11,800, the placed logic
of the quad and the top.

Placed cells by name
--------------------

``scripts/unit_cells.tcl`` (``openroad -no_init -exit``) writes every
instance, pin and port of a database, and the Python script classes each
instance in this order:

* by master type: taps, edge cells, fill and decaps apart, then macros, then
  tie cells,
* by name, for the cells the flow adds (below),
* by name, for synthesized registers (named after the wire they drive, with
  a ``$_DFF..._`` suffix) and the cells that the RTL instantiates (``u_*``),
  whose unit is their path, for example
  ``gen_lane\[2\].u_lane.u_buffer.g_entry\[13\]...``,
* unnamed synthesized cells (``_12345_``), 21,382 of the quad's 28,561 and
  7,870 of the top's 11,800, take the deepest common path of the registers,
  macro pins and output ports that they drive, through other unnamed cells
  and the flow's buffers. A cell that drives two units goes to the level
  above them.

Any other name is a cell without a class. There were none at either level,
and the script fails above 0.1% of a level's cells.

======================  ==============================================  ======  =======
class                   names found (step)                              R3      R10
======================  ==============================================  ======  =======
clock tree              ``clkbuf_*`` (CTS, with ``clkbuf_leaf_*``,      1,532   805
                        ``clkbuf_regs_*`` and trees behind ICGs),
                        ``clkload*`` (CTS dummy loads, 457 and 301),
                        ``delaybuf_*`` (CTS), at the top also
                        ``clock_root``, ``quad_clock_trunk_*``,
                        ``quad_clock_arm_*``, ``u_quad_*_clock_*``,
                        ``clock_tree_delay_*``, ``*_delay_*``,
                        ``*_rclk_buffer``, ``*_wclk_buffer``,
                        ``*_split`` and ``*_late`` (our clock scripts)
hold buffers            ``hold*`` (repair_timing), at the top also      2,276   8,260
                        ``input_delay_*`` (36, global-route step)
slew and timing repair  ``place*`` (repair in timing-driven global      825     2,052
                        placement, 397 and 1,313), ``load_slew*``
                        (393 and 289), ``wire*`` (35 and 285), at
                        the top also ``*_repeater_*`` (bus
                        repeaters, 165)
port buffers            ``input*``, ``output*`` (port buffering),       282     605
                        ``scan_*_port_buffer`` (scan stitch)
scan output gates       ``scan_out_*_gate`` (scan stitch)               8       36
tie cells               TIEHI and TIELO masters, named after their      32      964
                        load
taps, fill (apart)      ``TAP_TAPCELL_ROW_*``, ``PHY_EDGE_ROW_*``,      34,054  114,247
                        ``FILLER_*`` (FILLER and DECAP masters)
macros (apart)          ``u_quad_*``, ``u_qbuf_*.u_sram_*.u_macro``             16
without a class                                                         0       0
======================  ==============================================  ======  =======

The patterns for ``rebuffer*``, ``split*``, ``clone*`` and ``max_length*``
stay in the script but matched nothing. The full list of names with their
counts is ``build/sizes/flow_prefixes.tsv``.

Where the flow's cells go
-------------------------

Each buffer of the flow is followed through other buffers and inverters to
what it drives (``build/sizes/flow_cells_by_unit.tsv``).

* Quad hold buffers: 1,082 before the core-side outputs (minimum external
  delay 0), 640 before the rx capture registers (8 a bit), 59 before the
  core port registers, and 495 elsewhere, mostly before the block assembler
  (194) and the EB (137).
* Top hold buffers: 2,566 into ``cfe_egress``, 1,825 into the quad buffers'
  registers, 547 before SRAM pins, 1,005 into ``cfe_csr``, 790 into the pipe
  stages, and 1,463 into several units at once.
* Repair buffers fed from ``scan_en`` and ``test_mode``: 426 of the quad's
  825, and 338 of the top's 2,052.

Synthesis settings
------------------

Two trials changed one setting each, for both whole modules, on one core
each (the second with ``--dont-use 'SDF* ICG* DFFHQx4_ASAP7*'`` and its own
work folder)::

   python3 scripts/unit_sizes.py --flow-build /var/cache/sitka/build_r3 \
     --dont-use '*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' \
     --work build/trials/area --table build/trials/area.rst \
     --only cfe_quad sitka_cfe --set ABC_AREA=1 --jobs 1


====================================================  ========  ========
setting                                               cfe_quad  sitka_cfe
====================================================  ========  ========
the flow's (S1)                                       30,518    12,611
``--set ABC_AREA=1`` (ABC's area script)              30,174    12,354
small cells allowed (``--dont-use`` without the       28,849    12,335
``x1p`` and ``xp`` patterns)
====================================================  ========  ========

The synthesis settings move the count by 1% to 5%, so they are not where the
estimate went wrong. The trials were not placed, and the flow keeps its
settings.

Self-test
---------

``make unit-sizes-selftest`` links the R3 and R10 results into a folder of
its own, replaces the quad's routed database by a copy in which 200 hold
buffers are renamed ``eco_fix_*`` (``tests/cases/damage_sizes.tcl``), and runs
the same script on it::

   Damaged: 200 hold buffers renamed eco_fix_*
   FAIL unit-sizes cfe_quad: 200 of 33516 placed cells without a class (limit 0.1%), for example eco_fix_0 eco_fix_1 eco_fix_2 eco_fix_3 eco_fix_4
   PASS unit-sizes sitka_cfe: 0 of 24522 placed cells without a class (limit 0.1%)
   PASS unit-sizes-selftest: the quad with 200 unknown cell names fails

On the real databases both levels pass with 0 of 33,516 and 0 of 24,522.

Not counted or not checked
--------------------------

* Taps, edge cells, fill and decaps, the 12 SRAMs and, at the top, the four
  quads are left out of every count.
* The unit of an unnamed synthesized cell rests on the tracing rule. We
  checked it only by the agreement of the flow-netlist column with the
  units synthesized alone and with the placed column, not by a second
  method.
* Cell area was not compared unit by unit. The figures are counts.
* The estimate gave no figure for ``cfe_quad`` own logic, for the arbiter
  and register slave apart, or for the pipe stages apart from reset and test.
* No flow stage was run. The R3 and R10 results were only read.

Run S2: the same count on M5
----------------------------

Commit c7dd246 added the WAIT state and a synchronizer to each lane, and run
M5 rebuilt both layouts from it. ``make unit-sizes`` on M5's results (two
cores, 27 December) gave:

    PASS unit-sizes cfe_quad: 0 of 33570 placed cells without a class (limit 0.1%)
    PASS unit-sizes sitka_cfe: 0 of 25217 placed cells without a class (limit 0.1%)

=============================  ==========  ==========
figure                         R3 and R10  M5
=============================  ==========  ==========
lane control, synthesized      1,553       1,619
quad, synthesized whole        30,518      30,631
quad, placed                   33,516      33,570
top, placed                    24,522      25,217
top hold buffers               8,260       8,947
design, placed                 158,586     159,497
=============================  ==========  ==========

The specification's size table now gives S2's synthesized and M5's placed
figures. The top's own logic is unchanged. Of its 695 more cells, 687 are hold
buffers, which the flow placed anew against the rebuilt quads' views.
