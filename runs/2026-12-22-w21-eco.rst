Release 2.1: the metal-only change on release 2.0's routed database
====================================================================

Release 2.1 makes DESKEW_STATUS bits 25, 26 and 29:27 write-1-to-clear.
``derivative/eco/rtl.patch`` gives the register block the write decode and
the new ID (0x4F5A0102) and the event queues a clear that acts only at the
clk_half edge in the middle of the write's clk_qtr cycle, qualified by the
inverted output of each trio writer's ``stage2_high`` flop. The layout change
is ``make w21-eco``: 40 gates of ``derivative/eco/spare_patch.tcl`` made from
free spare cells of release 2.0's final database, each the free spare of its
type nearest to the pins it joins. No cell was added, removed, moved or
resized. The patch table is ``doc/eco-2.1.inc.rst``.

Routing
-------

The first router session rewired the spares and sorted the 97 changed nets:
90 new nets, nets that lost a pin and nets wired on M5 and below were routed
again in full, and 7 nets with wiring on M6 or M7 that only gained pins kept
their wiring and got a branch. The second session, from the patched DEF,
made the other 64,122 nets special with their 1,392,404 shapes and routed
the changed nets and branches on M2 to M5 (1,637 um). The splice put their
wiring into the patched DEF.

A first try gave every one of 26 gaining nets a branch. The router then
reported 214 violations, most of them the old wiring against the net's own
pins, which stay on another net in that session, and it stopped with a real
short between two address branches (``_007159_`` and ``_007160_`` on M2);
extraction failed on it. Routing nets wired on M5 and below in full left 7
branches, and the router's check of the whole final DEF then found no
violation, as on release 2.0's.

Results
-------

The whole sign-off of ``signoff/ozona_trg_w128_eco.toml`` (run 1, without
``--record``) passed every physical, timing, equivalence and frozen check
and failed only on the bench, as listed in ``signoff/pending``::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       14 of 14 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  bench        13 of 17 items passed
    SIGNOFF FAIL ozona_trg_w128_eco (not signed off): 24 passed; failed: design, bench, coverage, mutants, gatesim, record

========================== ================ ================
Figure                     Release 2.0      Release 2.1
========================== ================ ================
Setup, SS                  +13.7 ps         +15.6 ps
Hold, FF                   +9.7 ps          +9.7 ps
Clock slew                 29.9 ps          29.9 ps
Wire length                433,087 um       434,375 um
M5 wire                    68,309 um        69,188 um
M6 and M7 wire             63,151 um        63,151 um
Nets rerouted              (none)           97
Cells added, moved         (none)           0, 0
Spares used                0 of 1,276       40 (16 NAND2, 14 NOR2, 7 AO22, 3 INV)
Power, IR drop (estimates) 52.0 mW, 2.04%   52.0 mW, 2.04%
========================== ================ ================

The project's checks on the ECO'd layout passed (``make w21-checks
w21-views``): clock insertion 318.7, 351.9 and 369.8 ps and spread 52.3 ps
at SS, SLVT 1.72%, utilisation 64.9%, the scan shift through all 16 chains,
the spare check with the patch table (40 used, 1,236 free), the floorplan
check with the patch table on the placement, which the change keeps, the
four-state reset on release 2.1's RTL, and the timing abstract against the
flat block. The new clk_qtr to clk_half path is timed as a single-cycle path
of clk_half with no exception: +587.5 ps setup at SS and +30.0 ps hold from
``u_bridge_qtr.access`` to trio 0's ``overflow``.

Not done or not checked: release 2.1's cases and bench patch are not
finished, so its bench, coverage, mutants and gate-level runs fail; no
whole sign-off with ``--record`` and no release run of all five releases was
made; the failing case on release 2.0's RTL was not run.
