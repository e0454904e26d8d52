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
quad       default       36       pass, 0 judged violations    in the whole run
quad       2             36       pass, 0 judged violations    186 s
quad       3             36       pass, 0 judged violations    211 s
=========  ============  =======  ===========================  ==========

Each draw also compared the GDS with the database (no wire, via, pin or
cell missing or different). The markers of the 19 rules that stock blocks
break too (317,765 in the seed-2 draw) are not judged by the check, and we
did not read them.

Seeds 2 and 3 at the top ran on seven cores each, one after the other, and
seeds 4 and 5 side by side with the quad's draws after them. We did not
work out how far the draws overlap, so the share of each die that the deck
has seen is not known. If the draws were independent, five draws of 20% of
the top's windows would leave about a third of them unseen.
