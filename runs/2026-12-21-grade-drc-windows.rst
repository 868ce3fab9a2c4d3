DRC over more of the grade's die
================================

The sign-off's drc check on ASAP7 runs the kit's KLayout deck on 48 of the
die's 238 windows of about 10 um, and ``--seed`` draws others. The whole run
of ``signoff/ozona_trg_1250.toml`` checked its own draw of 48 windows and
passed, with 24,096 markers in 16 of the rules that stock blocks break too,
which are not judged. The further draws here ran on the same GDS,
``build/grade/tree/build/flow/final.gds`` of grade-2 (sha256 1a0b93c6...),
which is the file recorded in the whole run's ``report.json``. Its checksum
was taken again after each draw and did not change. The release run rebuilt
the same final DEF byte for byte, and its GDS differs only in the date fields
of its structure headers, so the draws hold for the release's layout.

Each further draw was run from the project's root as::

    signoff run signoff/ozona_trg_1250.toml --only drc --seed N --out DIR -j 4

with 4 threads a draw and two draws at a time, in the seed order of the
table. Windows are counted by their content, as for release 1.0
(``runs/2026-12-20-drc-windows.rst``): for every layer and datatype of a
window's GDS, the number of shapes and the bounding box of those shapes,
rounded to 1 nm, were listed, and the sha256 of the sorted list is the
window's signature. Two windows with the same signature count once. 
Each draw, and the whole run, gave 48 distinct windows.

Every draw that ran passed. Its log ends with SIGNOFF PARTIAL, and its drc
line reads 3 of 3 items passed, so no marker lies outside the rules that
stock blocks break too. The "note:" lines gave 22,554 to 25,956 markers a
draw in 11 to 16 of those rules. By seed: 1, 25,037 in 16 rules; 3, 24,696
in 16; 4, 22,728 in 16; 7, 24,027 in 16; 28, 24,897 in 15; 64, 23,727 in 14;
21, 24,332 in 16; 31, 25,956 in 15; 60, 24,272 in 16; 111, 22,624 in 11; 106,
22,554 in 16; 23, 25,126 in 16; 80, 23,819 in 15; 120, 25,138 in 16; 2,
25,100 in 16; 20, 22,987 in 14; 81, 23,920 in 16; 27, 24,394 in 16; 38,
24,901 in 16; 44, 24,700 in 16; 63, 25,908 in 16; 238, 24,356 in 16.

=============== ======== ===================================
Seed            Result   Windows checked, with those above
=============== ======== ===================================
none (whole)    pass     48
1               pass     82
3               pass     110
4               pass     139
7               pass     155
28              pass     164
64              pass     174
21              pass     181
31              pass     187
60              pass     193
111             pass     198
106             pass     201
23              pass     203
80              pass     207
120             pass     211
2               pass     212
20              pass     213
81              pass     215
27              pass     219
38              pass     221
44              pass     221
63              pass     222
238             pass     223
221             not run
229             not run
271             not run
275             not run
300             not run
315             not run
=============== ======== ===================================

The 22 further draws took 15 to 21 minutes each with 4 threads, on a machine
that was running the release run at the same time. The seeds come from the
draws on release 1.0 and 1.1, in the same order. The time set aside for them
ran out before seeds 221, 229, 271, 275, 300 and 315, which were not run. No
draw was stopped or crashed.

With the whole run's draw, 223 of the die's 238 windows have been checked
on the 1.25 GHz grade's layout, all clean. The other 15 came up in none of
the 22 draws nor in the whole run's draw, so they stay unchecked. Since they
were never drawn, they cannot be described. Two windows with the same
content count once, so the number left unchecked is at most 15.
