First layouts of the 256x128 derivative
=======================================

Runs w128-synth-1, w128-1 and w128-2 took release 1.1's RTL with the memory
patch (``derivative/rtl.patch``) through the release flow with the grade's
clocks, in the derivative's copy of the project (``make w128-final``). w128-1
has no spare cells, w128-2 has them.

Synthesis and the misses by class
---------------------------------

Synthesis against 800 ps gave 55,070 cells and 11,680 registers, 50 cells
more than the grade's 55,020. Its estimate,
with ideal clocks and wires by fan-out, missed by 162.7 ps at worst and 4.2
ns in all, on the same clk_qtr path as the grade's first synthesis::

    Endpoint u_trigger.u_release.slot_row[27]$_DFFE_PP_/D, slack -162.7002
    Startpoint u_trigger.u_sequencer.latest[1]$_SDFFE_PP1P_/CLK, rising edge of clk_qtr

The first global placement of w128-1, timed with placement parasitics and
ideal clocks, showed no miss in any class:

============ ========= ============
Group        WNS (ps)  Failing
============ ========= ============
clk_samp     +154.5    0 of 4,414
clk_half     +335.1    0 of 8,900
clk_qtr      +285.7    0 of 10,613
hclk         +1,818.5  0 of 311
============ ========= ============

The macro script put the two 256x128 where release 1.0's record columns
stand (x 77.76 and 112.752 um, y 77.76 um, pins west), and the floorplan
check passed with five macros, 16 chains of 138 to 849 flops and 62.1%
placed utilisation. The plan was to go on to the tree with the grade's
settings unchanged.

w128-1
------

Behind the tree and its repair every group met, clk_samp by 6.4 ps with
placement parasitics. Global routing had no overflow, detailed routing left
no violation, and the final layout met with the flow's extraction (clk_samp
+42.3 ps). The whole sign-off of ``signoff/ozona_trg_w128.toml`` passed 28
checks, with setup +43.8 ps at SS, hold +8.9 ps at FF, 51.8 mW at TT and
2.04% of static drop, and failed two::

    ERROR frozen       0 of 1 items passed, 334 s
            error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell
            referenced (fakeram_256x64) for instance (u_records.u_bank0_high.u_ram)
    ERROR record       0 of 1 items passed, 0 s

``record`` had no row for the derivative yet. ``frozen`` reads the start
layout, release 1.0's final DEF, with the derivative's macro views, and
release 1.0's record cells name the 256x64, which this configuration does not
load. The frozen table keeps only ports, pins, pin order and outline, so the
start is now release 1.0's final DEF without its COMPONENTS, NETS and
SPECIALNETS sections (``build/w128/release-1.0-outline.def``, made by
``derivative/derivative.mk``), which holds the die, rows, tracks and pins
that the table compares. Read with the derivative's views it gives 417 pins
and 1,315 rows.

w128-2
------

w128-2 adds the spare cells: 44 groups of 29 LVT cells on the 21.6 um
lattice, 1,276 cells in all, the gates fixed before global placement and the
flops after stitching. Four lattice points over bank 1 have no free rows in
their square and were dropped, and 14 groups moved off their points, two by
10.75 um beside the deskew column.

Two of the project's checks failed on the first pass, each on the spare
flops' tied-off clock pins::

    FAIL clock tree: build/flow/checks/clock_tree/sinks.tsv:2: spare_c0r0_sdfhx1_0/CLK has clocks '', not one
    FAIL constraints: unclocked register/latch pins: spare_c0r0_sdfhx1_0/CLK spare_c0r0_sdfhx1_1/CLK ...

Both now leave out a spare flop whose clock pin has no clock, and still fail
on any other register without one. The crossing report lists the 176 spare
flops in a note.

With the same netlist and placement seed, clk_samp setup fell by about 30 ps,
still at the sample bus input registers. The spare groups of the west strip
take rows among those registers, which may account for it, but the two
placements differ as a whole, so the spares' share is not separated:

================================== ========== ==========
Figure                             w128-1     w128-2
================================== ========== ==========
Spare cells                        none       1,276
Setup WNS clk_samp (flow)          +42.3 ps   +13.3 ps
Setup at SS (sign-off)             +43.8 ps   +13.7 ps
Hold at FF (sign-off)              +8.9 ps    +9.7 ps
clk_samp insertion, worst sink     318.3 ps   318.7 ps
clk_qtr insertion, worst sink      387.3 ps   369.7 ps
Cells placed                       62,447     63,809
Utilisation                        63.9%      64.9%
Power at TT                        51.8 mW    52.0 mW
IR drop                            2.04%      2.04%
================================== ========== ==========

w128-2 met every class, so no setting changed and the repair stage on the
routed database had nothing to mend. Its whole sign-off is
:doc:`2026-12-22-w128-signoff`.
