Port skew of the divider flops
==============================

The first sign-off reading of the routed block (route-2, ``signoff run
--only slack,electrical,clocks``) passed slack in both modes at SS, TT and FF
(setup +124 ps, hold +5.2 ps) and the electrical limits, but failed the port
skew of clk_samp:

::

    port_skew/func/SS/clk_samp  0.25411 ns (at most 0.047059), u_clocks.u_div0/CLK at 0.02785,
                                mean 0.282; 2 of 166 port registers over

The two divider flops are clocked from the clk_samp pin ahead of the tree, by
plan, so that the divided trees start early. The load of the divider during
reset (the fix of the four-state run) had made them registers of the div_sync
port, and a port register must sit within 30 ps of the mean arrival.

The fix (4096d14) registers div_sync in a flop on the clk_samp tree and loads
the divider from that flop one edge later, at 0 on the replica's grid, so the
divided clocks still rise at ``j + 1 + 4k``. No port now reaches the divider
flops. All twelve testbench runs and the four-state run pass unchanged.

========================= ============= =============
Figure                    route-2       route-3
========================= ============= =============
Setup, clk_samp (flow)    +125 ps       +132 ps
Hold at FF (flow)         +6.8 ps       +8.9 ps
Clock skew, worst pair    37 ps         24.6 ps
clk_samp insertion margin 39 ps         35.2 ps
========================= ============= =============
