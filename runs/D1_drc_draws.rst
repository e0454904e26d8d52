Run D1: DRC window draws beyond the default
==========================================

signoff's ``drc`` check runs the kit's deck on a draw of windows, not on the
whole die: 203 of the top's 1012 windows and 36 of the quad's 90. A seed
draws other windows. To see more of R10's top than one draw shows, we ran
the check alone with two more seeds on the signed-off GDS:

    signoff run signoff/sitka_cfe.toml --only drc --seed N --out build/drc_seeds/top_sN

=========  ============  =======  ===========================  ==========
level      seed          windows  deck                         time
=========  ============  =======  ===========================  ==========
top        default       203      pass, 0 judged violations    in the whole run
top        2             203      pass, 0 judged violations    1131 s
top        3             203      pass, 0 judged violations    1124 s
quad       default       36       pass, 0 judged violations    in the whole run
=========  ============  =======  ===========================  ==========

Each draw also compared the GDS with the database (no wire, via, pin or
cell missing or different). The markers of the 19 rules that stock blocks
break too (317,765 in the seed-2 draw) are not judged by the check, and we
did not read them.

We did not work out how far the three top draws overlap, so the share of
the die that the deck has seen is not known. The quad's GDS had one draw.
Seeds 4 and 5 at the top and further draws of the quad were planned but
not run, because their cores went to the bench's mutant draws.
