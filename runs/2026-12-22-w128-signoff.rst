Sign-off of the 256x128 derivative (w128-2)
===========================================

``signoff run signoff/ozona_trg_w128.toml --record`` ran on the layout of
w128-2 (the settings of f5b1709, with 44 spare groups), with clk_samp at 800
ps, in 33 minutes on a machine that ran two DRC draws beside it. It wrote the
derivative's rows of ``runs/signoff.csv``. The layout itself is described in
:doc:`2026-12-22-w128-first-layout`.

::

    PASS  frozen       4 of 4 items passed, 561 s
    PASS  slack        45 of 45 items passed, 745 s
    PASS  gatesim      24 of 24 items passed, 1390 s
    PASS  drc          3 of 3 items passed, 1478 s
    PASS  ir           2 of 2 items passed, 1808 s
    PASS  clocks       19 of 19 items passed, 1975 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ozona_trg_w128: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run before it, on the same layout, passed the same checks but
``frozen``, whose start was then release 1.0's DEF without cells or nets::

    ERROR frozen       0 of 1 items passed, 273 s
            error run: .../frozen/start.v holds no cell in ozona_trg

The start is now release 1.0's final DEF without its four 256x64 SRAMs and
their pin connections (``derivative/derivative.mk``), and the frozen table
held the ports, pin shapes, pin order and outline to it, 0 changes each. The
goals held period_ns at 0.8, the decoded rate at 4.8864 Gsym/s against 4.70,
no lost packet and no gap in the record stream, beside the locked limits' own.
The power and IR checks used the derivative's locked figures of 4.0 mW per
register file and 6.0 mW per 256x128, so both results are estimates.

The project's checks passed on the same layout (``make w128-checks`` and
``make w128-views``): the crossing report (9 clock pairs timed, no exception
among the synchronous clocks, the 176 spare flops noted as unclocked), clock
insertion and spread at SS and FF, SLVT share (1.72%), utilisation (64.9%),
the spare cells (44 groups, 1,276 cells, none missing, moved or connected,
every standard cell within 24.4 um of a group), the scan shift through all 16
chains of the final netlist (longest 849 flops, the spare flops in none), the
four-state reset at 0.8 ns, and the timing abstract against the flat block
(no interface beyond 3 ps, and the bad latency table failing 18). The spare
check failed on its committed bad case, and the floorplan and scan checks on
a spare flop put on scan_en and a chain (``make spare-scan-bad``).

========================== ================= =================
Figure                     Release 1.2       Release 2.0
                           (grade-2)         (w128-2)
========================== ================= =================
SRAMs                      seven             five
Setup at SS (sign-off)     +18.3 ps          +13.7 ps
Hold at FF (sign-off)      +9.0 ps           +9.7 ps
Shift setup / hold         +3.99 ns / 10.7   +4.38 ns / 9.7 ps
clk_samp insertion at SS   329.4 ps          318.7 ps
clk_qtr insertion at SS    365.6 ps          369.7 ps
Worst spread               51.9 ps           52.3 ps
Clock slew at TT           34.2 ps           29.9 ps
SLVT share                 0.91%             1.72%
Final utilisation          64.0%             64.9%
Cells placed               62,670            63,809
Power at TT                53.7 mW           52.0 mW
SRAM power at TT           35.9 mW           33.9 mW
IR drop                    1.98%             2.04%
Decoded rate               4.8864 Gsym/s     4.8864 Gsym/s
========================== ================= =================

The SRAMs draw 2.0 mW less, close to the 1.7 mW that the plan put on the two
fewer clock pins. The SLVT share is 1.72%, far under the 28% limit.

Worst paths
-----------

``make worst-paths`` in the derivative's copy timed the final database with
the sign-off's own SPEF, setup at SS in func and hold at FF in func and
shift, one session each. Slack in ps.

=============================== ======== =======================================================================
Path                            Slack    Start and end
=============================== ======== =======================================================================
sample bus in                   +13.7    ``samp_data[64]`` to ``u_front_end.u_input_reg.data_q[64]``
div_sync in                     +21.0    ``div_sync`` to ``u_clocks.replica[1]``
clk_samp to clk_samp            +119.2   ``u_front_end.g_trio[2].u_tracker.slot_state[8]`` to the symbol decoder
clk_qtr to clk_samp             +75.8    ``u_rst_qtr.stage2`` to ``u_timebase.realign_number[1]``
clk_samp to clk_qtr             +185.2   ``u_timebase.realign_number[0]`` to ``u_timebase.realign_events[2]``
clk_qtr to clk_qtr              +344.8   ``u_trigger.u_payload_window.payload_start[3]`` to ``u_trigger.u_payload_crc.crc[0]``
from a 256x128 output           +2,593.3 ``u_records.u_bank0.u_ram`` to ``u_records.u_skid.entry_data[199]``
into a 256x128 input            +2,124.5 ``u_records.u_banks.fill_bank`` to ``u_records.u_bank0.u_ram``
from a 128x64 output            +1,178.5 trio 0's deskew register file to ``u_deskew.u_merge.store[170]``
into a 128x64 input             +1,194.2 ``u_deskew.g_trio[2].u_writer.ram_wdata[33]`` to its register file
trigger, records out            +472.0   ``u_rst_qtr.stage2`` to ``trig_valid``
func hold at FF                 +9.7     ``u_trigger.candidate_trio[12]`` to a header parser scan input
hold into a 256x128 at FF       +17.0    ``u_trigger.u_record_builder.record_data[109]`` to bank 0
hold into a 128x64 at FF        +13.6    ``u_deskew.g_trio[0].u_writer.ram_wmask[37]`` to its register file
shift hold at FF                +9.7     the same path as func hold
=============================== ======== =======================================================================

The sample bus inputs are the worst setup paths, as in the grade, and the
record SRAMs' paths keep over 2.1 ns. Hold into the SRAMs is above the
repair's 10 ps margin at both macros.

Not checked here: the DRC deck ran on 48 of the die's 238 windows in this
run; further draws are recorded separately. No metal-only change was made on
the layout, so the paths that a change through a spare would take are not
timed.
