DRC over more of release 2.1's die
==================================

The sign-off's drc check on ASAP7 runs the kit's KLayout deck on 48 of the
die's 238 windows of about 10 um, and ``--seed`` draws others. The whole run
is w21-2, the whole sign-off of ``signoff/ozona_trg_w128_eco.toml`` with
``--record`` (``runs/2026-12-22-w21-eco.rst``). It checked its own draw of
48 windows and passed, with 24,408 markers in 16 of the rules that stock
blocks break too, which are not judged::

    PASS  drc          3 of 3 items passed, 480 s

The further draws ran on the same GDS,
``build/w21/tree/build/flow/final.gds`` of w21-2 (sha256 edeec9a9...), which
is the file recorded in the whole run's ``report.json``. Its checksum was
taken after each draw and did not change. The release run of 8ee7d1b
rebuilt the same final DEF byte for byte, so the draws hold for the
release's layout. Each draw was run from the project's root as::

    signoff run signoff/ozona_trg_w128_eco.toml --only drc --seed N --out DIR -j 4

with 4 threads a draw, one at a time beside the release run's second half
and two at a time after it. The seeds are those of the earlier releases, in
the same order. Windows are counted by their content, as for the earlier
releases: for every layer and datatype of a window's GDS, the number of
shapes and their bounding box, rounded to 1 nm, were listed, and the sha256
of the sorted list is the window's signature. Two windows with the same
signature count once. Each draw, and the whole run, gave 48 distinct
windows.

Every draw passed. Its log ends with SIGNOFF PARTIAL, and its drc line reads 3
of 3 items passed, so no marker lies outside the rules that stock blocks break
too. The markers in those rules and the number of rules were, by seed: 24,994
in 14 for seed 1, 25,284 in 16 for seed 3, 24,175 in 16 for seed 4, 23,638 in
15 for seed 7, 23,510 in 14 for seed 28, 24,772 in 16 for seed 64, 23,305 in
16 for seed 21, 25,394 in 15 for seed 31, 23,458 in 14 for seed 60, 22,663 in
14 for seed 111, 22,871 in 15 for seed 106, 24,577 in 14 for seed 23, 24,420
in 13 for seed 80, 25,276 in 14 for seed 120, 24,847 in 16 for seed 2, 23,978
in 15 for seed 20, 23,570 in 13 for seed 81, 22,488 in 16 for seed 27, 23,823
in 15 for seed 38, 24,826 in 16 for seed 44, 24,391 in 15 for seed 63, 22,758
in 16 for seed 238, 21,968 in 14 for seed 221, 24,469 in 14 for seed 229,
24,758 in 13 for seed 271, 23,257 in 16 for seed 275, 24,060 in 13 for seed
300, 23,386 in 14 for seed 315.

=============== ======== ===================================
Seed            Result   Windows checked, with those above
=============== ======== ===================================
none (whole)    pass     48
1               pass     82
3               pass     109
4               pass     134
7               pass     151
28              pass     163
64              pass     172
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
27              pass     221
38              pass     222
44              pass     223
63              pass     224
238             pass     225
221             pass     226
229             pass     227
271             pass     228
275             pass     229
300             pass     230
315             pass     232
=============== ======== ===================================

The 28 further draws took 7 to 9 minutes each. No draw was stopped or
crashed, and every seed that the earlier releases drew was run here.

With the whole run's draw, 232 of the die's 238 windows have been checked on
release 2.1's layout, all clean. The other 6 came up in none of the draws, so
they stay unchecked. Two windows with the same content count once, so the
number left unchecked is at most 6.
