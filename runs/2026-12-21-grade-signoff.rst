Sign-off of the 1.25 GHz grade (grade-2)
========================================

``signoff run signoff/ozona_trg_1250.toml --record`` ran on the layout of
grade-2 (the settings of 6941515), with clk_samp at 800 ps, in 27 minutes
on a machine that ran the grade's checks and views beside it. It wrote the
grade's rows of ``runs/signoff.csv``. The layout itself is described in
:doc:`2026-12-21-grade-first-layout`.

::

    PASS  slack        45 of 45 items passed, 576 s
    PASS  frozen       4 of 4 items passed, 602 s
    PASS  gatesim      24 of 24 items passed, 733 s
    PASS  drc          3 of 3 items passed, 1182 s
    PASS  clocks       19 of 19 items passed, 1562 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ozona_trg_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table held the ports, pin shapes, pin order and outline to release
1.0's final layout. The goals held period_ns at 0.8, the decoded rate at
4.8864 Gsym/s against 4.70, no lost packet and no gap in the record stream,
beside the locked limits' own. The bench ran every test at
``+period_ns=0.8``, and the latency, skew and header tests passed, so the
trigger left exactly 13 clk_qtr cycles after its aligned cycle.

The project's checks passed on the same layout (``make grade-checks`` and
``make grade-views``): the crossing report (9 clock pairs timed, no
exception among the synchronous clocks, none in ``checks/multicycles.tsv``),
clock insertion and spread, SLVT share (0.91%), utilisation (64.0%), the
scan shift through all 16 chains of the final netlist (longest 849 flops,
2,643 shift cycles), the four-state reset at 0.8 ns, and the timing abstract
against the flat block (no interface beyond 3 ps, and the bad latency table
failing 16).

========================== ================= =================
Figure                     Release 1.1       Release 1.2
                           (eco-2)           (grade-2)
========================== ================= =================
clk_samp period            941.18 ps         800 ps
Setup at SS (sign-off)     +130.4 ps         +18.3 ps
Hold at FF (sign-off)      +9.9 ps           +9.0 ps
clk_samp insertion at SS   340.7 ps          329.4 ps
clk_qtr insertion at SS    365.7 ps          365.6 ps
Worst spread               51.5 ps           51.9 ps
SLVT share                 0.19%             0.91%
Final utilisation          63.8%             64.0%
Power at TT                49.2 mW           53.7 mW
IR drop                    1.88%             1.98%
Decoded rate               4.1534 Gsym/s     4.8864 Gsym/s
========================== ================= =================

Power rose by 9%, less than the 18% of the clock, because the SRAMs' fixed
figures of the specification (24 mW of the 35.9 mW in the SRAMs) do not scale
with it. The review row G9 estimated 58 mW by scaling everything.

Worst paths
-----------

``make worst-paths`` in the grade's copy timed the final database with the
sign-off's own SPEF, setup at SS and hold at FF, one session each. Slack in
ps.

======================= ======== ==================================================================
Path                    Slack    Start and end
======================= ======== ==================================================================
sample bus in           +17.3    ``samp_data[48]`` to ``u_front_end.u_input_reg.data_q[48]``
div_sync in             +36.3    ``div_sync`` to ``u_clocks.sync_seen``
clk_samp to clk_samp    +135.1   ``u_front_end.g_trio[2].u_loss.count[0]`` to ``count[4]``
clk_samp to clk_qtr     +274.1   ``u_timebase.restart_number[2]`` to ``u_timebase.qtr_cycle[0]``
clk_qtr to clk_samp     +148.6   ``u_registers.trio_enable[2]`` to ``u_front_end.g_trio[2].u_hold.settle[1]``
clk_half to clk_half    +261.8   ``u_deskew.u_slots.half_odd_data[83]`` to a trio 2 demapper register
clk_qtr to clk_qtr      +186.8   ``u_trigger.u_header_parser.chosen`` to ``u_trigger.u_payload_crc.crc[2]``
from an SRAM output     +1,300.1 trio 2's deskew register file to ``u_deskew.u_merge.store[724]``
trigger, records out    +590.0   ``u_records.u_skid.ready_seen`` to ``rec_data[97]``
func hold at FF         +9.2     ``hwdata[9]`` to ``u_bridge_hclk.held_data[9]``
shift hold at FF        +10.7    between two header parser registers
======================= ======== ==================================================================

The sample bus inputs are the grade's worst setup paths: 351.8 ps from the
west pins through a port buffer to the input register, which sits at the pin
already. What remains would come from a larger port buffer or a faster input
register, not from placement. Hold is held by the repair's 10 ps margin, as
in release 1.0, and the AHB inputs have the least of it.

Not checked here: the DRC deck ran on 48 of the die's 238 windows in this
run; the further draws are in :doc:`2026-12-21-grade-drc-windows`.
