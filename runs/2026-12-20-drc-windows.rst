DRC over more of the die
========================

The sign-off's drc check runs the kit's deck on 48 of the die's 238 windows
of about 10 um (a fifth of them), and ``--seed`` draws others. Each further
draw here is ``signoff run signoff/ozona_trg.toml --only drc --seed N --out
build/drc/sN -j 4`` (``-j 8`` for seed 1) on the route-5 layout, whose shapes are those of route-6
and of the release: the DEF is byte-identical, and the GDS differs only in the
date fields of its structure headers. Every draw passed, with no marker
beyond the rules that stock blocks break too.

To choose the seeds, the first minutes of 137 draws were run until each had
written its window files, and each window was identified by its content (the
shape count and extent on every layer). The 137 draws together reached 234
distinct windows of the 238; the number of new windows per draw had fallen
to about one in ten draws, so a few windows come up very seldom. Seeds were
run in the order that covers the most windows not yet checked, until the
time set aside for them ran out.

=============== ======== ===================================
Seed            Result   Windows checked (of 234 drawn)
=============== ======== ===================================
none (route-6)  pass     48
1               pass     81
3               pass     111
4               pass     138
7               pass     155
28              pass     169
64              pass     179
21              pass     186
31              pass     192
60              pass     198
111             pass     203
106             pass     207
23              pass     210
80              pass     213
120             pass     216
2               pass     217
20              pass     218
81              pass     220
27              pass     221
38              pass     222
44              pass     223
63              pass     224
=============== ======== ===================================

The 21 further draws took 12 to 38 minutes each with 4 threads (8 for seed
1) on a loaded machine, about an hour of core time each. 224 windows, 94% of the die's 238,
have now been checked once or more, all clean. 10 windows that the survey
reached and about 4 that it never reached are unchecked; the greedy order
needs about 10 more draws for the 10, since each comes up in few seeds.

Windows are counted by content, not by position. A window over the record
SRAMs holds little but the long straps and wires that cross it, so its
position cannot be told reliably from its shapes, and the unchecked windows
are therefore not listed by place.
