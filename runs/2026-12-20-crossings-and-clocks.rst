Crossings and clock trees of the routed block
=============================================

``make crossings`` and ``make clock-tree`` read the final database of
route-5 (the layout that the clean run of 5c14d31 rebuilt to the same DEF)
with extracted parasitics, SS in one router session and FF in another, in
about 30 s each. Both passed. The crossing check first failed on this layout
with ``FAIL bridge synchronizer u_bridge_hclk.u_acknowledge_sync.stage1 has no
second register``: the scan chain runs from that flop into the second stage's
scan input, and the second stage's D input sits behind an inverter, which the
check skipped once it had met the flop. The check was mended (5c14d31) and
the report below is from the mended check.

Crossings among the synchronous clocks
--------------------------------------

Every pair has paths, none has an exception, and there is no multicycle path
in the constraints, so no enable needs a proof. Setup is at SS and hold at
FF, in ps; "reg to reg" counts the endpoints captured by registers, the rest
being ports and SRAM pins.

::

         launch    capture   endpoints reg to reg setup ss ps hold ff ps  exceptions
    PASS clk_samp  clk_samp       4401       4248      +129.7      +10.4  none
    PASS clk_samp  clk_half        190        185      +284.6      +23.3  none
    PASS clk_samp  clk_qtr         103         96      +189.3      +29.0  none
    PASS clk_half  clk_samp          8          1      +249.3      +44.5  none
    PASS clk_half  clk_half       8721       8721      +512.6      +12.7  none
    PASS clk_half  clk_qtr         128        128      +732.4      +39.9  none
    PASS clk_qtr   clk_samp        101         92      +271.5      +36.7  none
    PASS clk_qtr   clk_half       3166       3166      +932.4      +44.2  none
    PASS clk_qtr   clk_qtr       10625      10485      +277.8      +11.7  none
    PASS multicycles: none among clk_samp, clk_half, clk_qtr in constraints/func.sdc, and none listed in checks/multicycles.tsv

The hclk bridge is bounded by ``set_max_delay 3764.72 -ignore_clock_latency``
in each direction, with hold checks left out because the synchronizers
resolve the arrival:

::

    PASS bridge hclk -> clk_qtr: 48 endpoints, path_delay, worst slack +3244.9 ps at u_bridge_qtr.access_data[24]$_DFFE_PP_/D
      qualified    u_bridge_qtr.access_address (14 bits), access_data (32 bits), access_write (1 bit)
      synchronizer u_bridge_qtr.u_request_sync.stage1 -> u_bridge_qtr.u_request_sync.stage2
    PASS bridge clk_qtr -> hclk: 35 endpoints, path_delay, worst slack +3545.6 ps at u_bridge_hclk.error$_DFFE_PP_/D
      qualified    u_bridge_hclk.error (1 bit), read_data (32 bits)
      synchronizer u_bridge_hclk.u_acknowledge_sync.stage1 -> u_bridge_hclk.u_acknowledge_sync.stage2
      synchronizer u_bridge_hclk.u_ready_sync.stage1 -> u_bridge_hclk.u_ready_sync.stage2

``make crossings-bad`` appends ``set_false_path -from [get_clocks clk_samp]
-to [get_clocks clk_half]`` to the functional constraints, and the check then
fails with ``FAIL crossing clk_samp -> clk_half: false path at line 112``.

Insertion and spread
--------------------

The tree has 11,690 sinks at both corners: 11,675 registers, 10 SRAM clock
pins, 3 clock gates and the 2 divider flops, and 488,341 launch and capture
register pairs. SS is judged, FF recorded.

============ ========= ========= ====== =========================================
Clock        SS, ps    FF, ps    Cap    Latest sink at SS
============ ========= ========= ====== =========================================
clk_samp     340.7     204.6     350    ``u_front_end.g_trio[0].u_decoder.symbol_value[0]``
clk_half     323.5     188.9     420    ``u_deskew.g_trio[1].u_queue.entry[21][7]``
clk_qtr      365.6     214.4     420    ``u_bridge_qtr.access_data[0]``
hclk         137.7     81.2      none   ``u_ahb_slave.hrdata[30]``
============ ========= ========= ====== =========================================

The widest spread at a crossing pair is 51.4 ps at SS (30.9 ps at FF),
clk_half to clk_qtr inside trio 2's event queue, against 80 ps; within a
domain it is 16.2 ps (clk_qtr). clk_samp has 9.3 ps left under its cap at
its latest sink, because the clock-tree stage delays the clk_samp tree to
meet the divided trees at the crossings; the divided trees' mean latency
rose by about 30 ps with the deeper event queue, whose 1,568 new clk_half
registers gave the trees another level.

``make clock-tree-cap-bad`` judges the same measurement against a clk_samp
cap of 300 ps and fails with ``FAIL insertion clk_samp ss 340.7 ps (cap
300)``; ``make clock-tree-bad`` fails on the committed case of a gated
register and an SRAM clock pin over their caps.

What these checks leave out: the spread compares late arrival with late
arrival, not late launch with early capture; clock-gate enables are not in
the pairs (they are timed by the gating checks of the sign-off); and the
divider flops are sinks but not in pairs, since their inputs come from the
tree about 260 ps after their own clock and only timing analysis covers them.
