OZONA-TRG release 2.0
=====================

Release 2.0 is the 1.25 GHz grade of release 1.2 with each bank of the decode
table in one 256x128 single-port SRAM instead of two 256x64, and with spare
cells for the metal-only changes of later steppings. Its function at the
ports and registers is release 1.1's, cycle for cycle, at the grade's clocks.
It was synthesized and laid out anew inside release 1.0's die, with release
1.0's pins in their places and order, so that a top level takes it in the
same place. Its release commit is the commit of ``main`` whose message begins
"Release 2.0", and its release run is
recorded in ``runs/README.rst``. ``make signoff`` rebuilds release 1.0, its
1.1 ECO, the grade and the derivative from the committed files and runs all
four sign-offs, and ``make w128`` builds and signs off the derivative alone.
The README's table gives the figures of each release with the run that made
them.

What changed
------------

================================ ============================================
Item                             Change
================================ ============================================
Decode table                     two fakeram_256x128 (16.72 x 84 um), one per
                                 bank; release 1.2 had four fakeram_256x64
Macros                           five: three 128x64 deskew register files and
                                 two 256x128
RTL                              release 1.1's with ``derivative/rtl.patch``:
                                 the record memory wrapper is 128 bits wide,
                                 and each bank has one instance; ID 0x4F5A0101
Spare cells                      44 groups of 29 LVT cells on a 21.6 um
                                 lattice, 1,276 cells and 170.0 um2, named
                                 ``spare_*``, tied off, in no chain or tree
Clocks, budgets, exceptions      the grade's, in ``constraints/w128`` for
                                 func and shift
Limits                           ``signoff/ozona_trg_w128.limits.toml``:
                                 release 1.0's, with 6.0 mW per 256x128
Layout                           placement, clock tree, routing and scan
                                 chains of its own; die, core, pins and pin
                                 order as release 1.0
================================ ============================================

How it was made
---------------

The memory organization, the floorplan of the two tall macros, the SRAM path
budgets and the spare-cell plan are in :doc:`implementation` (Release 2.0),
and the review of that plan is the last section of :doc:`design_review`.
``derivative/derivative.mk`` builds a copy of the project in
``build/w128/tree`` beside the grade's. Its RTL is release 1.1's patched copy
with the memory patch applied, its testbench and model are release 1.1's, its
constraints are the derivative's, and its settings are the release's with the
grade's and ``derivative/settings.tcl`` appended. The record macro and its
count are settings of the flow and a make variable of synthesis and the
checks, so release 1.0's flow builds exactly what it built before: its final
DEF rebuilt byte for byte after the change.

The two 256x128 stand where release 1.0's record columns stood, one per
column, and the derivative closed with the grade's settings. The spare gates
are fixed before global placement and the spare flops after the chains are
stitched, and the spare check, the floorplan check and the scan check hold
them to the plan (``runs/2026-12-22-w128-first-layout.rst``).

For the top level
-----------------

Nothing changes at the pins. The block's memory list, clock insertion delays,
scan chains, power and spare cells are its own; :doc:`integration` (Release
2.0) lists them with the spare-cell table. ID reads 0x4F5A0101 as in releases
1.1 and 1.2, since nothing that software sees has changed.
