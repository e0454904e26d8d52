Run B2: exact restart, overflow and loss-of-sync figures
========================================================

Three bench checks rested on figures that the specification did not give:
the restart after the read image walks back at a rate change (top survivor
3, a bit of ``image_down`` inverted), the write at which an overflow is
flagged (control survivors of seeds 3 and 4, the ``image_gray`` step
condition stuck at 1), and the aligner's loss of sync one word after the
fourth bad word. We derived each figure from the RTL, wrote it once in the
documents and made the bench take it from a named constant.

Figures
-------

=========================================  ==================================  =====================================
figure                                     value                               where
=========================================  ==================================  =====================================
LANE_CTRL write to ``rd_client_type``      8 core edges after the last word    specification, Lane control
access cycle of a lane register            edges 6 to 7 after the last word    interface, Register bus timing
restart after a walk of ``k`` words        ``k + 2`` edges after the change    specification, Elastic buffer
restart after a walk back, longest         ``D/2 + 2`` = 14 cycles             specification, Elastic buffer
first read after the restart               ``ceil(1600/step)``, +2 in fill     specification, Elastic buffer
write that is flagged as overflow          ``D/2 + 6`` = 18th after the start  specification, Elastic buffer
status transfer at rx edges >= 5 ns apart  every 4th edge, carries ``n + 2``   specification, Lane control
loss of sync                               sync falls on edge 6, one word on   specification, Capture and comma
                                                                               alignment
=========================================  ==================================  =====================================

A model of the walk, outside the repository, stepped the image from every
pointer position for walks of 1 to 12 words at ``D`` = 24. The RTL's image
arrives in exactly ``k`` steps. With the inverted bit the image arrives
within 20 steps, off time at 38 to 40 of the 48 positions for walks of 10
to 12 words, and off time for a walk of 10 or of 11 from every centre
position.
A probe of lane 0 in ``test=line_errors`` (a scratch copy of the bench)
showed the fourth bad word's start sampled at ``rx_data`` on one edge, the
aligned word at the aligner output three edges later, ``word_error`` on the
next edge and ``sync`` falling on the one after, as the specification now
says.

Checks and mutants
------------------

The mutants were applied by hand to copies of the RTL in the build folder,
in every lane, and the bench was built against each with unoptimised C++.

=======================  ==========================================  ====================================
mutant                   check                                       result
=======================  ==========================================  ====================================
none                     ``test=egress_backpressure``                BENCH PASS
none                     ``test=line_errors``                        BENCH PASS
``image_down`` bit 2     restart one cycle before and at first read  25 failures, 15 of 16 lanes
``image_gray`` step      overflow at the 18th write                  70 failures, late pass on every lane
``flags[3].valid`` = 1   cut Idle not repeated (``LOSS_WORDS``)      12 failures, INS_COUNT 1 per FC lane
=======================  ==========================================  ====================================

Some lines from the mutant runs::

  BENCH FAIL 59451.850 ns: lane 3 LANE_STATUS 00003166 one cycle before reading may restart after a walk back of 11 words (write taken at cycle 54428)
  BENCH FAIL 65658.600 ns: lane 3 OVF_COUNT 0 after the transfer that starts 2 edges after the flagged write, expected 1
  BENCH FAIL 74403.500 ns: lane 9 counter 9 reads 1 after a loss of sync that cut an Idle, expected 0

The restart check takes the walk from the fill step it sees, so a lane
that is late for a fill of 2 is checked at 1. In this run the first drain
gave walks of 10 on nine lanes and 11 on seven, and the second drain 11 on
all. Lane 13 walked 11 words twice, at positions where the inverted bit
arrives on time, so that lane does not see this mutant. The overflow late
pass missed the mutant once in 32 lane passes, where the rx side sampled
the image on the cycle it was level, and the other pass of that lane
caught it.

Bench cost
----------

Wall time of the built simulator (optimised build, seed 1, one core), three
runs each, on a machine shared with other jobs:

============================  ==============  ==============
run                           before          after
============================  ==============  ==============
``test=egress_backpressure``  2.6 to 3.2 s    3.4 to 3.7 s
``test=line_errors``          4.4 to 4.8 s    4.5 to 5.8 s
============================  ==============  ==============

Sign-off's own bench check on the committed bench (``signoff run
signoff/sitka_cfe.toml --only design,bench,mutants --seed 4 -j 3``) passed::

  PASS  bench        32 of 32 items passed, 1831 s
          note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

Sign-off reported 41 s to 42 s for the runs on dcfddcb. The same run's
draw of seed 4 now catches 30 of 30 and 19 of 20 in control (18 of 20 on
dcfddcb). Control mutant 104, the ``image_gray`` step condition in lane 10,
fails the overflow check::

  BENCH FAIL 65680.600 ns: lane 10 OVF_COUNT 0 after the transfer that starts 2 edges after the flagged write, expected 1
  PASS  mutants      2 of 2 items passed, 2614 s
          note: survivor 106 (control): rtl/cfe_lane.sv:408: u_quad_0.gen_lane[3].u_lane.core_down stuck at 0 in '!core_down', in the logic of u_quad_0.gen_lane[3].u_lane.config_start

Control mutant 106 (a configuration transfer started while the lane is
down) is still open. The other draws were not run on this bench.
``test=egress_backpressure`` now simulates 70 us instead of 52 us, and its
watchdog rose from 60 us to 80 us. ``test=line_errors`` is unchanged in
behaviour. The other ten runs were timed once each before and after and
moved by up to 1 s either way with the machine's load.

Not checked
-----------

The restart check sees the ``image_down`` mutant only at walks where its image
arrives off time, so a lane whose two walks both fall on such positions
(lane 13 here) does not see it. The access cycle (edge 6) and the type's
arrival (edge 8) are checked only together, through the restart reads.
