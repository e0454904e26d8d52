Run V1: timing views, one corner a session and the top's clock tree paths
=========================================================================

A timing view that is written with several corners loaded takes the slow
corner's clock-to-output into the fast view, and that hides hold misses at
the level above. Our flow writes each corner's view in a session of its own
(``make quad-views`` and ``make top-views``), and V1 adds a check that says
so from the files. The check found no such fault, but it found that the
top's own views had wrong or missing clock tree paths.

Views checked
-------------

``check-views`` (``scripts/check_views.py``) reads, for each level, the logs
of the six view sessions (func and shift at SS, TT and FF) and the three
Liberty views with their latency files. It fails when a session read a
library of another corner, when any delay value of a clock-to-output,
combinational or tree-path arc does not fall from SS to TT to FF, when the
views' arcs differ, or when a clock pin has no tree path. Its self-test gives
it the quad's views with the slow view copied into the fast one and a slow
library added to the fast session's log, and it fails on both.

On the views of R3 (quad) and R10 (top), in the build that signed them off:

- Every session read its own corner's libraries alone (15 files at the quad,
  17 at the top).
- The quad passed with 368 delay arcs in order. Its ``csr_ack``
  clock-to-output at the smallest load is 467.3, 327.6 and 248.4 ps at SS,
  TT and FF.
- The top failed. ``scan_clk``'s latest tree path was 209.2 ps at SS against
  419.4 ps at TT, and the sixteen rx clocks had no tree path at all.

Cause
-----

``write_timing_model`` writes a clock's tree path from its arrival at the
register clock pins, and at a hardened block's pin it leaves out the block's
own latency. Where the earliest sink was a quad, the top's minimum was the
delay to the quad's pin alone (172.4 ps at TT, against 303.9 ps to the quad's
first register). OpenSTA takes a block's pin as a register clock only where
the block launches data on it, and no quad output is launched by an rx
clock, so the rx clocks got none. The ``scan_clk`` arcs come from the shift
session's view, with the same fault.

Fix
---

The top's views keep what ``write_timing_model`` writes, and then each clock
pin's tree paths are written again (``flow/scripts/tree_latency.tcl`` and
``patch_tree_paths.py``, in ``make top-views``). A session of the same corner
and mode as the view measures each clock's arrival, without derate, at every
register clock pin and every input of a hardened block. The quad's tree path
at that corner is added at its pins, and the earliest and latest sums give
the new arcs. The quad's views are not touched, because the quad holds no
hardened block.

The new latest arrivals of ``core_clk`` and ``scan_clk`` equal those that
``write_timing_model`` wrote to 0.1 ps in eleven of twelve values, which
confirms the sinks and the removed derate. The exception is ``scan_clk``'s
rise at SS, written as 209.2 ps, which is less than any register's arrival
at that corner. We found no reason for it.

======================  ======  ==========================  ==========================
clock tree path (ps)    corner  before (rise, fall)         after (rise, fall)
======================  ======  ==========================  ==========================
core_clk, earliest      SS      397.0, 241.2                396.9, 433.0
core_clk, earliest      TT      172.4, 180.2                303.9, 317.7
core_clk, earliest      FF      144.4, 147.5                250.4, 255.7
core_clk, latest        SS      480.8, 535.7                480.8, 535.7
scan_clk, earliest      SS      147.3, 139.6                450.4, 452.4
scan_clk, latest        SS      209.2, 601.4                550.2, 601.4
scan_clk, latest        TT      419.4, 450.6                419.4, 450.6
rx_clk_0, earliest      SS      none                        202.3, 217.1
rx_clk_0, latest        SS      none                        229.5, 251.0
rx_clk_0, latest        FF      none                        130.9, 136.3
======================  ======  ==========================  ==========================

After the fix both levels pass, the top with 514 delay arcs in order.

Not checked
-----------

Tree paths do not take part in the top's sign-off, which reads the quad's
views only, so none of this changes a signed-off figure. No level above
``sitka_cfe`` exists here to read its views, and the views' data arcs were
compared with nothing beyond this check.
