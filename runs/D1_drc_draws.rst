Run D1: DRC window draws beyond the default
==========================================

signoff's ``drc`` check runs the kit's deck on a draw of windows, not on the
whole die: 203 of the top's 1012 windows and 36 of the quad's 90. A seed
draws other windows. To see more of R3's quad and R10's top than one draw
shows, we ran the check alone with more seeds on the signed-off GDS:

    signoff run signoff/sitka_cfe.toml --only drc --seed N --out build/drc_seeds/top_sN

=========  ============  =======  ===========================  ==========
level      seed          windows  deck                         time
=========  ============  =======  ===========================  ==========
top        default       203      pass, 0 judged violations    in the whole run
top        2             203      pass, 0 judged violations    1131 s
top        3             203      pass, 0 judged violations    1124 s
top        4             203      pass, 0 judged violations    1057 s
top        5             203      pass, 0 judged violations    1151 s
top        6             203      pass, 0 judged violations    1135 s
top        7             203      pass, 0 judged violations    1318 s
top        8             203      pass, 0 judged violations    1242 s
top        9             203      pass, 0 judged violations    1368 s
top        10            203      pass, 0 judged violations    1449 s
top        11            203      pass, 0 judged violations    2003 s
top        12            203      pass, 0 judged violations    2398 s
quad       default       36       pass, 0 judged violations    in the whole run
quad       2             36       pass, 0 judged violations    186 s
quad       3             36       pass, 0 judged violations    211 s
quad       4             36       pass, 0 judged violations    1267 s
quad       5             36       pass, 0 judged violations    1406 s
quad       6             36       pass, 0 judged violations    2180 s
quad       7             36       pass, 0 judged violations    1388 s
quad       8             36       pass, 0 judged violations    1354 s
quad       9             36       pass, 0 judged violations    1437 s
=========  ============  =======  ===========================  ==========

Each draw also compared the GDS with the database (no wire, via, pin or
cell missing or different). The markers of the 19 rules that stock blocks
break too (317,765 in the seed-2 draw) are not judged by the check, and we
did not read them.

Seeds 2 and 3 at the top ran on seven cores each, one after the other, and
seeds 4 and 5 side by side with the quad's draws after them. The quad's
seeds 4 to 6 ran later on one core each, beside other runs, and the top's
seeds 6 to 10 on eight and seven cores, two at a time.

Overlap of the draws
--------------------

The windows are the squares of a grid of about 10 um over the die's bounding
box (44 by 23 at the top, 10 by 9 at the quad), and each draw keeps its cuts
in ``drc/window*.gds``. ``scripts/drc_windows.py`` places every cut on its
square again, as the square whose box, enlarged by the cut's margin of
0.6 um, touches the most of the cut's shapes, and takes the union over the
draws. A cut with no wiring above M1 holds only the tap cell that sign-off
adds, and lies in the notch.

    $PYTHON_EXE scripts/drc_windows.py --jobs 7 build/signoff/sitka_cfe/drc build/drc_seeds/top_s2/drc ...

=========  =====================  ==============  ===========  ==============
level      draw                   cuts in notch   new squares  squares so far
=========  =====================  ==============  ===========  ==============
top        default                18              185          185
top        2                      19              75           260
top        3                      25              55           315
top        4                      14              53           368
top        5                      16              47           415
top        6                      16              42           457
top        7                      18              34           491
top        8                      26              30           521
top        9                      16              27           548
top        10                     18              26           574
top        11                     21              19           593
top        12                     17              16           609
quad       default                0               36           36
quad       2                      0               20           56
quad       3                      0               14           70
quad       4                      0               11           81
quad       5                      0               1            82
quad       6                      0               1            83
quad       7                      0               1            84
quad       8                      0               2            86
quad       9                      0               0            86
=========  =====================  ==============  ===========  ==============

Every cut of a draw landed on a square of its own, so the placement is
consistent, though one or two cuts in each top draw fitted two squares
equally and were given the first. About 209 of the top's 1012 squares lie
wholly in the notch, which leaves about 803 that hold part of the die. The
ten top draws have therefore seen 574 of them, about 71%, and the quad's
six draws 83 of its 90 squares. The draw favours squares that
hold more wires, so each new seed adds fewer squares than an independent
draw would (26 for the tenth at the top, one each for the quad's fifth and
sixth). About 229 squares of the top and 7 of the quad have not been
through the deck. Each quad square stands four times in the top's die, so
the top's draws also see parts of the quad that its own draws missed, but
we did not map them back. The script was checked only by
that consistency and by the notch cuts, not against a list of the windows
from sign-off itself, which prints none.

Top seeds 11 and 12 ran on four cores each, and quad seeds 7 to 9 on one
core each, beside other runs. After twelve draws the top has seen 609 of
the about 803 squares that hold part of its die (76%), and the quad after
nine draws 86 of its 90. The quad's draws have stopped adding squares
(1, 2 and 0 for the last three), while the top's still add 16 to 19 a
draw. We stopped there because the layouts were rebuilt (below), so about
194 squares of R10's top and 4 of R3's quad have not been through the deck.

The rebuilt layouts of run M5
-----------------------------

Commit c7dd246 changed the lane's reset handshake, and run M5 rebuilt both
levels from it, so the draws above belong to R3 and R10. On M5's quad the
default draw and seeds 2 to 4 (one core each) all passed, with 0 judged
violations, in 1462 to 1526 s each:

=========  =====================  ==============  ===========  ==============
level      draw                   cuts in notch   new squares  squares so far
=========  =====================  ==============  ===========  ==============
quad       default                0               36           36
quad       2                      0               20           56
quad       3                      0               14           70
quad       4                      0               11           81
top        default                19              184          184
top        2                      20              77           261
top        3                      26              56           317
=========  =====================  ==============  ===========  ==============

The counts equal R3's draw for draw, since the draw follows the wiring
density, which the small change left alike. Seeds 5 to 7 were stopped to
free their cores for the mutant draws. At the top, the default draw of the
final sign-off run and seeds 2 and 3 (2181 s on four cores and 2786 s on
three) all passed. 9 of the quad's 90 squares of M5 and about 486 of the
top's about 803 have not been through the deck.

The layouts of run Q1
---------------------

Q1 rebuilt both levels again. On its quad the default draw of the
sign-off run and seeds 2 to 6 (``--only drc --seed N``, four cores each,
430 to 550 s a draw) were placed back on the grid by
``scripts/drc_windows.py``:

=========  ==============  ===========  ==============
draw       cuts in notch   new squares  squares so far
=========  ==============  ===========  ==============
default    0               36           36
2          0               22           58
3          0               13           71
4          0               11           82
5          0               1            83
6          0               1            84
=========  ==============  ===========  ==============

Every draw passed with 0 judged violations. The draws had nearly stopped
adding, and 6 of the quad's 90 squares of Q1 have not been through the
deck. At the top only the default
draw of the sign-off run was made (203 of 1012 windows, passed), so most
of the top's squares of Q1 have not been through the deck.
