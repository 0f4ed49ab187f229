w1: other DRC draws on the two-grade layout
============================================

The sign-off DRC check runs the kit's deck on 36 of the die's 176 windows, and ``--seed N`` draws others.
``signoff run signoff/acu.toml --only drc --seed N -j 6`` ran with seeds 2 to 18, one after another, on the
final GDS of run r11 (build of commit 073b8e6), while run r12 ran beside them. r12's GDS has the same
geometry as r11's (KLayout's LayoutDiff found the two layouts equal; only the files' time stamps differ),
and their DEFs are byte-identical, so every figure here holds for r12's GDS.

Result
------

Every draw passed: ``PASS  drc  3 of 3 items passed`` in 301 to 363 s each, no marker beyond the stock
rules, and the GDS equal to the database in wires and cells.

``make drc-windows`` (``scripts/drc_windows.py``) names each window by its clip's content and counts the
distinct windows over r11's own draw (seed 1) and seeds 2 to 18::

    seed  1: 36 not in the draws before it      seed 10:  1
    seed  2: 26                                 seed 11:  6
    seed  3: 21                                 seed 12:  1
    seed  4: 16                                 seed 13:  0
    seed  5: 13                                 seed 14:  0
    seed  6:  6                                 seed 15:  0
    seed  7:  6                                 seed 16:  1
    seed  8:  8                                 seed 17:  2
    seed  9:  3                                 seed 18:  1
    distinct windows over 18 draws: 147 of 176

The draw is not uniform. Placing each clip on the die by the centres of its layers' extents showed that the
two easternmost columns of windows, over the SRAM columns (the macros sit at x = 79.0 and 91.4 um), were
drawn once between them in 18 draws, while a window of the other columns was drawn up to 12 times (a few of
the westmost column not at all; this placement on an 11 by 16 grid is approximate and merges a few windows). So
the 29 windows never drawn lie nearly all over the SRAMs, and have never been through the deck: the routing and power straps that cross the SRAMs
there are unchecked by DRC. More seeds would add few of them. The command offers no other way to choose
windows, and the project does not run the deck itself, since the DRC check is the sign-off command's.

The count's bad inputs: ``make drc-windows-cases`` fails the script on a folder without clips and on a clip
that holds only the die's boundary (both seen to fail, commit 546a8fa).
