Divided clocks on the divider flops
===================================

The functional constraints used to create clk_half and clk_qtr on the bypass
muxes' outputs. The top-level owner reads the hand-off constraints with the
divided clocks starting at the divider flops, so ``constraints/func.sdc`` now
generates them on ``u_clocks.u_div0/QN`` and ``u_clocks.u_div1/QN`` (master
clk_samp, edges ``{1 3 5}`` and ``{1 5 9}`` as before), and the muxes carry
them to the trees. Synthesis, placement, repair, routing, the ECO stage,
sign-off and the hand-off views all take that form.

The clock-tree stage keeps the mux form. On the route-4 placement
(``9_place``), the tree builder with the flop form built clk_samp eleven
levels deep and reported its registers 322.3 ps apart; with the mux form it
built seven levels and 49.0 ps:

::

    flop form  [WARNING CTS-0928] By the timer the registers of clk_samp lie 322.3 ps apart, ...
               [INFO CTS-0017]     Max level of the clock tree: 11.
    mux form   [WARNING CTS-0928] By the timer the registers of clk_samp lie 49.0 ps apart, ...
               [INFO CTS-0017]     Max level of the clock tree: 7.

``flow/cts.tcl`` therefore sets ``divided_clocks_at_muxes`` before it reads
the constraints, with that reason written there. The tree is the same
physical tree either way, so every later stage and sign-off time it from the
flops.

Both forms on one layout
------------------------

``make clock-forms`` times the final database of route-5 (event queue of 64
entries, built from 2c42967) with extracted parasitics, each form and corner
in a session of its own. Latency is at the register clock pins, the divider
flops left out; slack is the worst of each pair, setup at SS and hold at FF.

=============================== ================ ================
Figure (ps)                     flop form        mux form
=============================== ================ ================
clk_samp latency at SS          280.7 to 340.7   280.7 to 340.7
clk_half latency at SS          267.0 to 323.5   267.0 to 323.5
clk_qtr latency at SS           297.0 to 365.6   297.0 to 365.6
clk_half latency at FF          154.8 to 188.9   154.8 to 188.9
clk_qtr latency at FF           174.9 to 214.4   174.9 to 214.4
Setup clk_samp to clk_half      +285.3           +285.3
Setup clk_samp to clk_qtr       +190.0           +190.0
Setup clk_half to clk_samp      +249.2           +249.2
Setup clk_qtr to clk_samp       +271.4           +271.4
Setup clk_half to clk_qtr       +732.4           +732.4
Setup clk_qtr to clk_half       +932.4           +932.4
Hold clk_samp to clk_half       +23.3            +23.3
Hold clk_samp to clk_qtr        +29.4            +29.4
Hold clk_half to clk_samp       +44.5            +49.1
Hold clk_qtr to clk_samp        +34.9            +34.9
Hold clk_half to clk_qtr        +39.9            +39.9
Hold clk_qtr to clk_half        +44.2            +44.2
=============================== ================ ================

The one difference is the divider's own feedback. In the flop form the
divider flop's output is the clock source, so the path from ``u_div0/QN``
through the next-state logic back to ``u_div0/D`` is launched by clk_half as
a clock used as data, and its hold slack at FF is 44.5 ps. In the mux form
the same wires are a clk_samp path from ``u_div0/CLK``, and the worst
clk_half to clk_samp hold is then the path to ``scan_out[7]``, at 49.1 ps in
both forms. Neither is near a limit. Every other latency and slack agrees to
0.1 ps.
