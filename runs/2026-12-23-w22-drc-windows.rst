DRC over more of release 2.2's die
==================================

The sign-off's drc check on ASAP7 runs the kit's KLayout deck on 48 of the
die's 238 windows of about 10 um, and ``--seed`` draws others. The whole run is
w22-4 (``runs/2026-12-23-w22-signoff.rst``), which passed its own draw. The
further draws ran on the same GDS, ``build/w22/tree/build/flow/final.gds``
(sha256 bca39680...), one at a time with 4 threads beside the release run of
770de2b, which rebuilt the same final DEF byte for byte::

    signoff run signoff/ozona_trg_w128_lp.toml --only drc --seed N --out DIR -j 4

The seeds are the first twelve of the earlier releases, in the same order.
Windows are counted by their content, as for the earlier releases: for every
layer and datatype of a window's GDS, the number of shapes and their bounding
box were listed, and the sha256 of the sorted list is the window's signature.
Every draw passed with ``drc 3 of 3 items passed``.

=============== ======== ===================================
Seed            Result   Windows checked, with those above
=============== ======== ===================================
none (whole)    pass     48
1               pass     81
3               pass     108
4               pass     136
7               pass     154
28              pass     167
64              pass     178
21              pass     187
31              pass     193
60              pass     199
111             pass     204
106             pass     207
23              pass     208
=============== ======== ===================================

208 of the 238 windows are checked and clean. The other 30 stay unchecked: the
remaining 16 seeds of the earlier releases were not run for lack of time.
