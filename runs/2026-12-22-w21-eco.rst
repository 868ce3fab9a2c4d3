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

The first whole sign-off of ``signoff/ozona_trg_w128_eco.toml`` (w21-1, on
dadf742, without ``--record``) passed every physical, timing, equivalence and
frozen check and failed only on the bench, whose release 2.1 part was not
finished::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       14 of 14 items passed
    FAIL  bench        13 of 17 items passed
    SIGNOFF FAIL ozona_trg_w128_eco (not signed off): 24 passed; failed: design, bench, coverage, mutants, gatesim, record

The bench then got release 2.1's cases and checks (below), and w21-2, the
whole sign-off with ``--record`` on the same layout (the ECO's scripts are
dadf742's, final DEF sha256 19570b87...), gave::

    PASS  bench        16 of 16 items passed, 94 s
    PASS  design       14 of 14 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  slack        45 of 45 items passed, 220 s
    PASS  frozen       14 of 14 items passed, 226 s
    PASS  coverage     3 of 3 items passed, 226 s
    PASS  lvs          7 of 7 items passed, 293 s
    PASS  gatesim      24 of 24 items passed, 471 s
    PASS  drc          3 of 3 items passed, 480 s
    PASS  mutants      2 of 2 items passed, 484 s
    SIGNOFF PASS ozona_trg_w128_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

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
Coverage, lines / branches 98.1% / 96.4%    98.6% / 97.2%
Mutants, all / control     96.7% / 95%      96.7% / 95%
========================== ================ ================

The two sign-off mutant survivors are those of the earlier releases (a time
base reset constant and a trio gate's drain count), which change no port.

The project's checks on the ECO'd layout passed (``make w21-checks
w21-views``): clock insertion 318.7, 351.9 and 369.8 ps and spread 52.3 ps
at SS, SLVT 1.72%, utilisation 64.9%, the scan shift through all 16 chains,
the spare check with the patch table (40 used, 1,236 free), the floorplan
check with the patch table on the placement, which the change keeps, the
four-state reset on release 2.1's RTL, and the timing abstract against the
flat block. The crossing check times every clk_qtr to clk_half path as a
single-cycle path of clk_half with no exception; its worst over the block is
+587.5 ps setup and +30.0 ps hold. The record of w21-1 gave those two figures
for the new path, which was wrong: they are the worst of the whole pair.

Worst paths
-----------

``make w21-spare-paths`` timed the final database with w21-2's SPEF through
the outputs of the 40 used spares, in func, the worst endpoint of each clock
pair. ``make worst-paths`` gave release 2.0's figures for the rest of the
block (the sample bus inputs stay the worst setup paths, at +15.6 ps).

==================== ======== ============================================================
Path                 Slack    Start and end
==================== ======== ============================================================
clk_qtr to clk_half  +616.1   ``u_bridge_qtr.access`` to trio 0's queue ``overflow``
setup at SS
clk_qtr to clk_qtr   +1,739.7 ``u_bridge_qtr.access_address[6]`` to
setup at SS                   ``u_registers.access_read_data[0]`` (the ID bit)
clk_qtr to clk_qtr   +64.5    ``u_records.u_reader.table_data[1]`` to
hold at FF                    ``u_registers.access_read_data[1]``
clk_qtr to clk_half  +85.4    ``u_bridge_qtr.access_data[28]`` to trio 1's ``overflow``
hold at FF
clk_half to clk_half +88.6    trio 2's writer ``stage2_high`` to its ``overflow``
hold at FF
==================== ======== ============================================================

Testbench
---------

The first bench of release 2.1 compared DESKEW_STATUS with signals inside
the design, which the sign-off's design check refuses and which the netlist
runs cannot reach. It was replaced. Release 2.1's generator and model now
write their own cases where they differ from release 1.1's
(``tests/cases/w21``: the ID reads, the review run with the clear sequence
at its end, and the clear case alone), so the bench keeps twelve runs and
reads only the ports. Where the ports do not tell in which clk_qtr cycle a
write lands and that decides a queue bit, the model leaves the bit
unchecked. The exact clk_half edge of the queue clear is checked by a new
unit testbench of the event queue, and the rule that a cause wins over a
clear in one clk_qtr cycle, for bits 25 and 26, by one of the register
block. ``control_tb`` reads the new ID in release 2.1's copy.

Running the unit testbenches on release 2.1's copy showed the clear_edge
phase assertion failing in ``control_tb``'s div_sync test: after time base
restarts in two clk_qtr cycles in a row, the writer's half-slot phase is
inverted at one clk_qtr edge. The assertion now rests in the cycle after a
restart, and the specification states what a clear does in those two
cycles.

``make w21-failing-case`` runs the clear case on release 2.0's RTL, which
fails it on 9 reads of DESKEW_STATUS and nothing else, and on release 2.1's,
which passes. ``make w21-mutants`` caught all 11 mutants of the change: four
by the register block's unit testbench, two by the event queue's, two by the
phase assertion in the clear case, and three by the clear case's reads.
A read that also cleared the bits survived at first, because the unit
testbench drove no data on reads; it now drives ones.

Not checked: the status_clear sweep's steps are not shown by any port to
reach a drop at the middle and at the closing edge of the write's cycle (the
event queue's unit testbench checks both edges). DRC covers 232 of the die's
238 windows with 28 further draws (``runs/2026-12-22-w21-drc-windows.rst``).
