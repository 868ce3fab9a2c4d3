DRC over more of the derivative's die
=====================================

The sign-off's drc check on ASAP7 runs the kit's KLayout deck on 48 of the
die's 238 windows of about 10 um, and ``--seed`` draws others. The whole run
is the whole sign-off of ``signoff/ozona_trg_w128.toml`` with ``--record``
(``runs/2026-12-22-w128-signoff.rst``). It checked its own draw of 48 windows
and passed, with 24,406 markers in 16 of the rules that stock blocks break
too, which are not judged::

    PASS  drc          3 of 3 items passed, 1478 s
            note: 24406 markers lie in 16 rules that stock blocks break too, and are not judged

The further draws here ran on the same GDS,
``build/w128/tree/build/flow/final.gds`` of w128-2 (sha256 724a9106...),
which is the file recorded in the whole run's ``report.json``. Its checksum
was taken before the first draw and again after each draw, and did not
change. The release run rebuilt the same final DEF byte for byte, so the
draws hold for the release's layout.

The whole sign-off ran twice on this layout. The first run ended at 02:49
and failed on ``frozen`` alone, and the draws started after it. The second
started at 02:55 and passed at 03:28, so it ran beside the first five draws.
The window signatures of the whole run were taken from the first run's drc
folder and taken again from the second run's folder, and both gave the same
48 windows.

Each further draw was run from the project's root as::

    signoff run signoff/ozona_trg_w128.toml --only drc --seed N --out DIR -j 4

with 4 threads a draw, in the seed order of the table. Seeds 1 and 3 ran
together, then 4 and 7. A third pair would have run past 03:35, after which
the draws were to run one at a time, so from seed 28 on one draw ran at a
time. Windows are counted by their content, as for release 1.0
(``runs/2026-12-20-drc-windows.rst``) and the grade
(``runs/2026-12-21-grade-drc-windows.rst``). For every layer and datatype
of a window's GDS, the number of shapes and the bounding box of those shapes,
rounded to 1 nm, were listed, and the sha256 of the sorted list is the
window's signature. Two windows with the same signature count once. Each
draw, and the whole run, gave 48 distinct windows.

Every draw that ran passed. Its log ends with SIGNOFF PARTIAL, and its drc
line reads 3 of 3 items passed, so no marker lies outside the rules that
stock blocks break too. The "note:" lines gave 22,657 to 25,386 markers a
draw in 13 to 16 of those rules. By seed they were 24,980 markers in 14 rules
for seed 1, 25,268 in 16 for 3, 24,175 in 16 for 4, 23,577 in 15 for 7,
23,506 in 14 for 28, 24,772 in 16 for 64, 23,299 in 16 for 21, 25,386 in 15
for 31, 23,448 in 14 for 60, 22,657 in 14 for 111, 22,867 in 15 for 106,
24,563 in 14 for 23, 24,398 in 13 for 80, 25,272 in 14 for 120, 24,837 in 16
for 2, 23,972 in 15 for 20 and 23,560 in 13 for 81.

=============== ======== ===================================
Seed            Result   Windows checked, with those above
=============== ======== ===================================
none (whole)    pass     48
1               pass     82
3               pass     109
4               pass     134
7               pass     150
28              pass     162
64              pass     171
21              pass     181
31              pass     189
60              pass     195
111             pass     201
106             pass     203
23              pass     206
80              pass     211
120             pass     214
2               pass     216
20              pass     217
81              pass     219
27              not run
38              not run
44              not run
63              not run
238             not run
221             not run
229             not run
271             not run
275             not run
300             not run
315             not run
=============== ======== ===================================

The 17 further draws took 13 to 17 minutes each with 4 threads, on a machine
that was running other sign-off runs at the same time. The seeds come from
the draws on the earlier releases, in the same order. No draw was started
after 06:20, the end of the time set aside for them, so seeds 27, 38, 44, 63,
238, 221, 229, 271, 275, 300 and 315 were not run. No draw was stopped or
crashed.

With the whole run's draw, 219 of the die's 238 windows have been checked on
release 2.0's layout, all clean. The other 19 came up in none of the 17
draws nor in the whole run's draw, so they stay unchecked. Two windows with
the same content count once, so the number left unchecked is at most 19.
