=====================================
HO1: plain constraints for hand-off
=====================================

The hand-off used to copy the committed SDCs. They source the sign-off
helper and branch on variables of our flow and of sign-off, so outside both
they gave the flow's repair variant (an output minimum of -100 ps at the
quad, and ``scan_in`` free in func mode). ``make handoff`` now writes each
level's constraints from a session that reads the routed layout, the kit's
libraries of one corner, the SPEF and the committed SDC with sign-off's
variables (``SIGNOFF_MODE``, ``SIGNOFF_CORNER``, ``SIGNOFF_ROLE`` and
``clock_tree_built``). Every SDC command is noted with its evaluated
arguments and written back with the comment that gives its reason. Port
delays keep the register that ``at_mean_arrival`` chose as their reference
pin, which differs by corner, so there is one file per mode and corner.

The first shift files named other reference registers than sign-off. Sign-off
reads the kit's sequential libraries with the condition removed from the
clock gates' ``CLK`` to ``GCLK`` fall arc. With the kit's own files, OpenSTA
reports that arc disabled as constant once ``scan_en`` is 1
(``report_disabled_edges``: ``CLK GCLK constant SE=1``), and the registers
behind clock gates lose their clock. The hand-off now carries those nine
libraries in ``liberty/``, rewritten by ``scripts/clock_gate_liberty.awk``,
and they are byte-identical to sign-off's copies.

Results
=======

Run with ``make handoff check-handoff-sdc check-handoff-sdc-selftest
HANDOFF_FLOW= FLOW_BUILD=/var/cache/sitka/build_r3`` on the layouts of R3
(quad) and R10 (top), against copies of sign-off's last runs on them. Every
session read its file without a warning, and its ``write_sdc`` equalled
sign-off's ``effective.sdc`` line for line.

==========  =====  ======  ==================  ==================
level       mode   corner  setup WNS (ps)      worst hold (ps)
==========  =====  ======  ==================  ==================
cfe_quad    func   SS      165.613 (165.613)   22.123 (22.123)
cfe_quad    func   FF      410.833 (410.833)   6.907 (6.907)
cfe_quad    shift  SS      6288.420 (6288.420) 22.123 (22.123)
cfe_quad    shift  FF      6464.295 (6464.295) 6.907 (6.907)
sitka_cfe   func   SS      33.763 (33.763)     62.796 (62.796)
sitka_cfe   func   FF      218.663 (218.663)   23.885 (23.885)
sitka_cfe   shift  SS      5920.900 (5920.900) 62.796 (62.796)
sitka_cfe   shift  FF      6208.949 (6208.949) 23.885 (23.885)
==========  =====  ======  ==================  ==================

Sign-off's figures are in parentheses. With the kit's own sequential
libraries, the shift sessions are optimistic:

::

   cfe_quad shift SS setup WNS: sta 8961.254 ps, sign-off 6288.420 ps, difference +2672.834 ps
   cfe_quad shift SS worst hold slack: sta 30.825 ps, sign-off 22.123 ps, difference +8.702 ps
   sitka_cfe shift SS setup WNS: sta 8849.892 ps, sign-off 5920.900 ps, difference +2928.992 ps

The self-test reads a copy of the quad's func SDC at SS with ``core_clk`` at
900 ps:

::

   FAIL func SS (cfe_quad_slow.sdc): setup WNS 120.2 ps against sign-off's 165.6 ps, beyond 1 ps

Not checked
===========

* The TT files are compared outside the make target only, by running
  ``scripts/check_handoff_sdc.py --corners TT`` once. All four sessions
  matched sign-off exactly (for example the top's func setup WNS, 155.760 ps).
* ``make handoff`` was run without its flow prerequisites, because the
  layouts were read from a folder of another build. A clean ``make
  signoff`` satisfies them.
* The files were read by OpenSTA only.
