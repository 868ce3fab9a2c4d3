DRC over more of the die
========================

The sign-off's drc check runs the kit's deck on 48 of the die's 238 windows
of about 10 um (a fifth of them), and ``--seed`` draws others. Each further
draw here is ``signoff run signoff/ozona_trg.toml --only drc --seed N --out
build/drc/sN -j 4`` on the route-5 layout, whose shapes are those of route-6
and of the release: the DEF is byte-identical, and the GDS differs only in the
date fields of its structure headers. Every draw passed, with no marker
beyond the rules that stock blocks break too.

To choose the seeds, the first minutes of 100 draws were run until each had
written its window files, and each window was identified by its content (the
shape count and extent on every layer). The 100 draws together reached 229
distinct windows. Windows wholly over the record SRAMs, whose abstracts are
black boxes with no layout, were never drawn, and the number of new windows
per draw was still rising slowly at 100, so a few more windows may be
reachable. Seeds were then run in the order that covers the most windows not
yet checked.

=============== ======== ===================================
Seed            Result   Windows checked (of 229 drawn)
=============== ======== ===================================
none (route-6)  pass     48
1               pass     81
3               pass     111
4               pass     138
7               pass     155
28              pass     169
64              pass     179
=============== ======== ===================================

Map of the windows by position, north at the top: ``#`` checked, ``o``
drawn in the survey but not yet checked, ``.`` never drawn.

::

    #o#####o..#o..
    #####o##..oo..
    #####o##..##..
    ########..o#..
    ######o#..o#..
    ######o#..##..
    ########..##..
    oo######..##..
    o####o##..##..
    o####o########
    ##o###o#######
    ##############
    #####o#######o
    #####o##o#####
    #############o
    ##############
    #########oo##o

The positions come from the centre of each window's shapes, so a window at
the edge of an SRAM can show one column off. Each draw takes about an hour
of core time, and the remaining 50 windows need over 20 more draws by the
same choice, because most of them come up in few seeds. The windows not yet
checked are listed as open in the README.
