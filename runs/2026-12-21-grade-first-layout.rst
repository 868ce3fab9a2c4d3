First layout of the 1.25 GHz grade
==================================

Runs grade-synth-1, grade-1 and grade-2 took release 1.1's RTL through the
release flow with the grade's functional constraints (clk_samp at 800 ps),
in the grade's copy of the project (``make grade-final``).

Synthesis and the misses by class
---------------------------------

Synthesis against 800 ps gave 55,020 cells and 11,680 registers. Its own
estimate, with ideal clocks and wires by fan-out, missed by 150 ps at worst
and 5.1 ns in all, every listed path on clk_qtr::

    Endpoint u_trigger.u_release.slot_row[23]$_DFFE_PP_/D, slack -149.8594
    Startpoint u_trigger.u_sequencer.latest[2]$_SDFFE_PP1P_/CLK, rising edge of clk_qtr

That path is 57 cells deep: a 24-stage full-adder chain of the timestamp
compare (1.3 ns), then a decode that drives 31 loads. The first global
placement, timed with placement parasitics and ideal clocks, showed no miss
in any class:

============ ========= ===========
Group        WNS (ps)  Failing
============ ========= ===========
clk_samp     +173.8    0 of 2,203
clk_half     +271.4    0 of 4,655
clk_qtr      +359.4    0 of 5,546
hclk         +1,799.8  0 of 172
============ ========= ===========

So no class needed more than the flow's own sizing, and the plan was to go
on to the tree unchanged and judge the clock caps and the port budgets
there, where the mean clock arrival enters.

grade-1
-------

Behind the tree and its repair every group met with placement parasitics,
clk_samp by 0.35 ps. Global routing had no overflow, detailed routing left no
violation, and the final layout met with the flow's extraction (clk_samp
+11.5 ps, at the sample bus input registers). SLVT cells were 0.9% of 62,387.
The whole sign-off passed every check but ``record``, which had no row for
the grade yet:

    PASS  slack        45 of 45 items passed, 557 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... power_mw=53.761 period_ns=0.8 setup_slack_ns=0.015301 hold_slack_ns=0.008386 ...

The project's clock tree check passed too, but clk_samp's worst sink was
347.3 ps against the 350 ps cap. The tree stage had put four delay buffers
at the clk_samp root, because the divided trees ended at 375 ps by its
estimate against 299 ps for clk_samp::

    cts: mean latency clk_samp 299.0 ps, divided clocks 378.3 ps
    cts: mean latency clk_samp 315.5 ps, divided clocks 374.8 ps
    cts: mean latency clk_samp 332.9 ps, divided clocks 374.8 ps
    cts: mean latency clk_samp 350.4 ps, divided clocks 374.8 ps
    cts: mean latency clk_samp 367.8 ps, divided clocks 374.8 ps

The loop stops only when the gap is under half a step, and it put the
clk_samp tree within a few picoseconds of the divided trees, which spends
the insertion margin to save spread that the 80 ps cap does not need.

grade-2
-------

The grade's settings allow three delay buffers instead of six
(``clock_delay_steps``). With the same netlist and placement seed:

================================== ========== ==========
Figure                             grade-1    grade-2
================================== ========== ==========
clk_samp insertion, worst sink     347.3 ps   329.4 ps
clk_half insertion                 359.4 ps   357.5 ps
clk_qtr insertion                  365.9 ps   365.6 ps
Worst spread at a crossing pair    33.3 ps    51.9 ps
Setup WNS clk_samp (flow)          +11.5 ps   +13.6 ps
Hold WNS at FF (flow)              +9.0 ps    +8.9 ps
Cells                              62,387     62,670
================================== ========== ==========

The scripted repair stage on the routed database found nothing to mend::

    eco: worst setup 13.56 ps, worst hold 8.89 ps over both modes on extracted wires
    eco: no edits

The worst spread is now between ``u_timebase.restart_number`` on clk_samp
and ``u_timebase.qtr_cycle`` on clk_qtr, 28 ps under its cap, and clk_samp
has 20.6 ps under its cap. The whole sign-off of grade-2 is recorded in
``2026-12-21-grade-signoff.rst``.

The flow's setup repair works to a margin of 10 ps. clk_samp ends a few
picoseconds above it, at the sample bus input registers, whose budget is
351.8 ps from the west pins, while the divided clocks keep 100 ps or more. No
class was left for a second attempt.
