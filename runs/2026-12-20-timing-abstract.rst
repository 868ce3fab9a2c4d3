Timing abstract against the flat block
======================================

The rules of ``flow/views.mk`` built the hand-off set into
``build/h_views/views`` from the routed database of route-4
(``build/flow/15_final.odb``, whose clock maxima are the 310.6, 315.0 and
333.3 ps of that run), with ``make -o`` holding the layout as it was. It took
46 s in seven router sessions of 4 threads, two at a time. The Liberty views
at SS and FF each come from a session of their own, with constraints that
have no driving cell. The clock insertion table is written beside them from
the other four sessions, one for each mode and corner, with the constraints as
they stand:

========  =====  ======  =====  =======  =============  =======
Clock     Mode   Corner  Sinks  Min, ps  Mean, ps       Max, ps
========  =====  ======  =====  =======  =============  =======
clk_samp  func   SS      2198   244.3    259.0 / 302.6  310.6
clk_half  func   SS      2676   250.9    255.5 / 300.8  315.0
clk_qtr   func   SS      5095   261.5    270.7 / 321.4  333.3
hclk      func   SS      142    106.4    107.5 / 128.4  129.8
clk_samp  shift  SS      2198   244.3    259.0 / 302.6  310.6
clk_half  shift  SS      2676   176.4    181.0 / 216.5  230.7
clk_qtr   shift  SS      5095   183.2    192.4 / 231.0  243.0
hclk      shift  SS      142    86.3     87.4 / 106.9   108.3
clk_samp  func   FF      2198   140.8    154.3 / 178.5  186.0
clk_half  func   FF      2676   149.2    152.2 / 177.2  186.9
clk_qtr   func   FF      5095   154.4    159.7 / 187.9  195.6
hclk      func   FF      142    62.5     63.6 / 75.0    75.9
clk_samp  shift  FF      2198   140.8    154.3 / 178.5  186.0
clk_half  shift  FF      2676   109.0    112.0 / 131.0  140.7
clk_qtr   shift  FF      5095   112.3    117.7 / 138.7  146.5
hclk      shift  FF      142    49.8     50.8 / 60.3    61.2
========  =====  ======  =====  =======  =============  =======

The figures are rising-edge arrivals at the register and SRAM clock pins (the
divider flops left out), with the derates of the constraints and the BUFx4f
driver that they put on the clock pins. Min is the earliest early arrival, max
the latest late one, and the mean (early / late) is over the registers, which
is what the port budgets count from. In shift mode every sink runs on
clk_samp through the bypass muxes, and each row holds the sinks of one
functional clock.

The Liberty writer carries part of this. It puts min and max clock tree path
arcs on the clk_samp and hclk pins, as nominal delays from the pin over its
input slew, for the functional mode only. clk_half and clk_qtr have no pin of
their own, so their sinks fold into the clk_samp arcs: at SS and zero slew
the clk_samp minimum of 14.3 ps is the divider flops and the maximum of
303.5 ps the latest clk_qtr flop. The table is therefore the reference for
the divided clocks, for shift mode and for the spread of clk_samp. We also
found that the view's setup and hold arcs hold the block's derates while its
clock-to-output arcs are nominal, so a top level must apply the same derates
to the view's cell delays.

``make abstract-check`` then timed the flat block with its extracted
parasitics and the Liberty view in a wrapper netlist that brings every pin
out, each corner in its own session, setup at SS and hold at FF, in 45 s. The
wrapper takes the flat block's written constraints: the divided clocks are
declared on the clk_samp port, every port delay is moved by the mean arrival
of the table that it counted from, and the derates stay. Because the view
relates every arc to the clk_samp pin, each port is timed only in the launch
and capture clocks that the flat block has for it (the scan ports reach flops
of all three acquisition clocks).

============== ===== ========== ============== ========== ===========
Interface      Check Flat, ps   Abstract, ps   Difference Flat credit
============== ===== ========== ============== ========== ===========
sample bus     setup 141.27     141.22         -0.05      0
div_sync       setup 147.04     146.90         -0.14      0
AHB inputs     setup 1767.47    1767.60        +0.13      0
AHB outputs    setup 1751.62    1736.46        -15.16     14.70
trigger        setup 1369.31    1335.42        -33.89     32.99
record stream  setup 1104.33    1075.11        -29.22     28.18
rec_ready      setup 1709.90    1709.38        -0.52      0
scan_in        setup 154.60     154.54         -0.06      0
scan_out       setup 237.51     237.63         +0.12      0
sample bus     hold  70.68      70.78          +0.10      0
div_sync       hold  70.98      71.13          +0.15      0
AHB inputs     hold  9.43       9.27           -0.16      0
AHB outputs    hold  125.74     117.67         -8.06      8.02
trigger        hold  67.20      52.04          -15.16     15.03
record stream  hold  54.42      39.26          -15.16     15.03
rec_ready      hold  24.77      24.57          -0.20      0
scan_in        hold  12.13      12.36          +0.23      0
scan_out       hold  40.48      40.37          -0.11      0
============== ===== ========== ============== ========== ===========

Every input agrees within 0.52 ps. The AHB, trigger and record outputs lose 8
to 34 ps in the abstract, and that loss is the flat block's clock reconvergence
credit (last column): an output budget counts from a reference register inside
the block, which shares the upper tree with the launching flop, and the flat
timing takes back the early and late derates on that shared part. In the
wrapper the reference is a number from the table, so there is no shared path
and the abstract stays pessimistic by exactly that credit. With the credit
taken off, the largest residual is 1.04 ps (record stream, setup). It comes
from the flat reference register sitting up to 0.6 ps from the mean arrival
and from the wrapper's port drivers seeing the view's pin loads.

The check fails when a residual exceeds 3 ps. That is twice the largest
residual we have seen (1.56 ps, in a second run with the divided clocks
declared on the divider flops' QN pins, which gave the same view and table)
and well below what a broken abstract costs. A first wrapper that left out
the derates missed the outputs by 11 to 44 ps, and a missing latency moves a
slack by the whole insertion delay. ``make abstract-check-bad`` runs the
wrapper with ``tests/cases/abstract_bad/latency.tsv``, the table with the
functional clk_qtr latencies removed, and passes only because the comparison
fails:

::

    FAIL setup trigger       flat   1369.31 abstract   1064.70 difference  -304.61 credit  32.99 residual -271.65 at trig_src[0] (clk_qtr->clk_qtr)
    FAIL setup record_ready  flat   1709.90 abstract   2030.73 difference   320.84 credit   0.00 residual  320.84 at rec_ready (clk_qtr->clk_qtr)
    FAIL hold  record_ready  flat     24.77 abstract   -135.16 difference  -159.93 credit   0.00 residual -159.93 at rec_ready (clk_qtr->clk_qtr)
    FAIL abstract: 6 interface checks beyond 3.0 ps

Not compared: shift mode, since the views are written from the functional
constraints, the reset inputs (timed by a maximum delay without clock
latency), test_mode and scan_en (constant in the functional mode), and
htrans[0], which has no timed path in the flat block. TT was not run. Every
timing session of the views and of the comparison read the written SPEF, but
the LEF, the GDS copy and the hand-off constraints were not read back. The
written netlist is byte for byte ``build/flow/final.v``. No top level was
timed with the views.
