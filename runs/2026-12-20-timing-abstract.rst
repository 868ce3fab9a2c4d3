Timing abstract against the flat block
======================================

``make views`` built the hand-off set from the routed database of route-6,
the clean run of 5c14d31 (the layout of the 64-entry event queue), in seven
router sessions of 4 threads, two at a time. The Liberty views at SS and FF
each come from a session of their own, with constraints that have no driving
cell. The clock insertion table is written beside them from the other four
sessions, one for each mode and corner:

========  =====  ======  =====  =======  =============  =======
Clock     Mode   Corner  Sinks  Min, ps  Mean, ps       Max, ps
========  =====  ======  =====  =======  =============  =======
clk_samp  func   SS      2198   280.7    286.6 / 335.1  340.7
clk_half  func   SS      4247   267.0    271.4 / 319.1  323.5
clk_qtr   func   SS      5098   297.0    302.3 / 355.9  365.6
hclk      func   SS      142    110.8    112.9 / 134.1  137.7
clk_samp  shift  SS      2198   280.7    286.6 / 335.1  340.7
clk_half  shift  SS      4247   179.8    184.2 / 221.0  225.4
clk_qtr   shift  SS      5098   202.4    207.7 / 246.6  256.3
hclk      shift  SS      142    91.7     93.8 / 113.8   117.3
clk_samp  func   FF      2198   163.9    171.4 / 198.0  204.6
clk_half  func   FF      4247   154.8    158.5 / 184.6  188.9
clk_qtr   func   FF      5098   174.9    177.8 / 207.8  214.4
hclk      func   FF      142    64.4     66.7 / 78.4    81.2
clk_samp  shift  FF      2198   163.9    171.4 / 198.0  204.6
clk_half  shift  FF      4247   109.2    112.8 / 132.6  136.9
clk_qtr   shift  FF      5098   125.5    128.4 / 150.0  156.6
hclk      shift  FF      142    52.1     54.5 / 64.3    67.1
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
the clk_samp minimum is the divider flops and the maximum the latest clk_qtr
flop. The table is therefore the reference for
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
sample bus     setup 141.26     141.87         +0.60      0
div_sync       setup 129.70     130.20         +0.49      0
AHB inputs     setup 1836.92    1837.11        +0.19      0
AHB outputs    setup 1673.08    1657.37        -15.71     14.86
trigger        setup 1124.77    1091.16        -33.61     32.81
record stream  setup 981.24     947.60         -33.64     32.81
rec_ready      setup 1701.04    1701.04        +0.00      0
scan_in        setup 189.31     189.89         +0.58      0
scan_out       setup 249.31     249.29         -0.01      0
sample bus     hold  60.40      60.15          -0.25      0
div_sync       hold  61.74      61.53          -0.21      0
AHB inputs     hold  10.52      10.28          -0.24      0
AHB outputs    hold  142.19     131.51         -10.68     10.61
trigger        hold  70.44      52.61          -17.83     18.03
record stream  hold  73.41      55.45          -17.96     18.03
rec_ready      hold  21.34      21.08          -0.25      0
scan_in        hold  23.70      23.51          -0.19      0
scan_out       hold  36.73      36.88          +0.15      0
============== ===== ========== ============== ========== ===========

Every input agrees within 0.6 ps. The AHB, trigger and record outputs lose 10
to 34 ps in the abstract, and that loss is the flat block's clock reconvergence
credit (last column): an output budget counts from a reference register inside
the block, which shares the upper tree with the launching flop, and the flat
timing takes back the early and late derates on that shared part. In the
wrapper the reference is a number from the table, so there is no shared path
and the abstract stays pessimistic by exactly that credit. With the credit
taken off, the largest residual is 0.89 ps (record stream, setup); on the
route-4 layout, where the check was first run, it was 1.04 ps. It comes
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

    FAIL setup trigger       flat   1124.77 abstract    788.89 difference  -335.88 credit  32.81 residual -303.07 at trig_valid (clk_qtr->clk_qtr)
    FAIL setup record_ready  flat   1701.04 abstract   2056.92 difference   355.88 credit   0.00 residual  355.88 at rec_ready (clk_qtr->clk_qtr)

On route-6 the other interfaces fail too, by 6 to 33 ps, because the bad
table keeps route-4's other rows; the target judges only the clk_qtr
interfaces.

Not compared: shift mode, since the views are written from the functional
constraints, the reset inputs (timed by a maximum delay without clock
latency), test_mode and scan_en (constant in the functional mode), and
htrans[0], which has no timed path in the flat block. TT was not run. Every
timing session of the views and of the comparison read the written SPEF, but
the LEF, the GDS copy and the hand-off constraints were not read back. The
written netlist is byte for byte ``build/flow/final.v``. No top level was
timed with the views.
