Release 2.2: clock gates, layout and sign-off
=============================================

Release 2.2 adds 270 clock gates to release 2.1's RTL (``derivative/power/rtl.patch``)
and is laid out anew by the release flow with two stages of its own
(``derivative/power/cts.tcl`` and ``repair.tcl``). Four runs led to the signed-off
layout, w22-4. Every figure here is from those runs on this machine on
2026-12-23, and the "before" column is release 2.1's whole sign-off of the same day
(``runs/2026-12-23-w21-power-breakdown.rst``).

The gates
---------

``make w22`` synthesizes 273 ICGx2 cells, the three front-end gates of release 2.0
and 270 new ones. Counted from the final netlist by the clock nets behind each gate:

============================================ ===== ===== ==========
Group                                        Gates Flops Load share
                                                         a gate
============================================ ===== ===== ==========
Event queue entries (clk_half)               192   3,136 0.036%
Lane merge store slots                       24    792   26.5%
Register block words (matcher values and     28    845   0.03%
masks, DESKEW_SET, ACQ_QUIET, TRIG_SETS,
TRIG_TIMEOUT)
Record skid entries                          3     390   2.6%
Header parser copy words                     18    366   2.3%
Record builder (time, footer, record)        3     212   1.5 to 2.3%
Decode-table SRAM clocks                     2     macro 4.4% / 0.27%
============================================ ===== ===== ==========

5,741 of the 11,680 functional flops (49.2%) are behind a new gate, and 7,287 (62.4%)
behind any gate. Load shares are from ``make w21-load-share`` on release 2.1's RTL.

w22-1: first layout
-------------------

The register gates arrived after the clock-tree stage had been written for the two
SRAM gates alone. With a copy of the nearest leaf buffer in front of each SRAM gate,
bank 0's clock pin read 426.9 ps at SS at 11_repair, over the 420 ps cap. A copy of
the leaf's driver, one level up, gave 396.1 and 400.8 ps, and that went into the
stage. The flow's estimate at 11_repair was 22.27 mW at TT without the limits' fixed
24.0 mW of SRAM power. On release 2.0's 11_repair database the same estimate read
28.11 mW against 28.00 mW in release 2.1's sign-off, so it was taken as close enough
to route.

The routed layout had +56 ps of setup and +8.3 ps of hold in the flow, and its whole
sign-off measured 46.17 mW, but failed five checks::

    ERROR coverage  run test=workload ... Assertion failed in ...g_store[1].store_holds
    FAIL  bench     0 of 12 items passed
    ERROR rtl       read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    ERROR goals     this run measured no figure power_mw - macro_power_mw
    ERROR record    runs/signoff.csv has no row for ozona_trg_w128_lp

- The hold assertions (a gated register holds in every cycle without its load) sampled
  the load on clk_qtr. In the sign-off's simulator a store slot's load read 1 in the
  flop's own process at 970 ns and 0 in the assertion's sampled value, so the
  assertion fired although the register did exactly what the RTL says. Every hold
  assertion now samples on its gated clock, the clock of the register itself; the
  gate assertions already did. All 14 bench runs then passed in both simulators.
- The event queue entries were an unpacked array written under 64 gated clocks, which
  the RTL check reads as one memory with 64 write clocks. They are a packed array now.
- A formula goal takes a ``value`` and a name of its own, so the cells' power is
  ``cell_power_mw``.

w22-2: the changed RTL
----------------------

Synthesis of the changed RTL gave a slightly different placement, and the clock tree
check failed one pair::

    FAIL skew clk_samp->clk_qtr   ss    84.9 ps (cap 80) over 280 pairs,
         u_timebase.restart_number[3] to u_timebase.qtr_cycle[50]

With two clk_samp delay buffers the mean of clk_samp stood 43 ps ahead of the divided
clocks (322.0 against 365.1 ps at the tree stage), and clk_samp's worst sink was at
324.8 ps. The stage went back to release 2.0's three buffers.

w22-3 and w22-4
---------------

With three buffers clk_samp peaks at 341.7 ps (cap 350) and the time base pairs spread
by 67.3 ps. The clock checks, crossings, scan shift, spare cells, SLVT share and
utilisation passed. The timing abstract missed its 3 ps on one interface::

    FAIL hold  record_out    flat     61.84 abstract     35.05 difference   -26.79
         credit  23.05 residual   -6.62 at rec_data[105] (clk_qtr->clk_qtr)

The record outputs start at the skid's entry 0, which is now behind a gate. The view
is 6.6 ps more pessimistic than the flat block beyond the reconvergence credit, every
other interface agrees within 0.9 ps, and the trigger outputs, which start at ungated
flops, within 0.1 ps. The cause inside the view writer was not found. The miss stands
in ``signoff/pending`` as ``w22-abstract``, and ``make w22-views`` fails if the check
fails without that row or passes with it.

w22-4 is the whole sign-off of ``signoff/ozona_trg_w128_lp.toml`` with ``--record``
on that layout::

    PASS  power        4 of 4 items passed, 663 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=46.372 period_ns=0.8 setup_slack_ns=0.050256
      hold_slack_ns=0.005038 ... cell_power_mw=14.09
    SIGNOFF PASS ozona_trg_w128_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Insertion behind the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

From the clock tree check's tables of w22-4's layout (``make w22-checks``), late
arrival of the rising edge, against 420 ps on the divided clocks:

================================= ========= ========= =========================================
Sink                              SS        FF        Where
================================= ========= ========= =========================================
Bank 0 clock pin, behind its gate 392.7 ps  227.5 ps  ``u_records.u_bank0.u_ram/clk``
Bank 1 clock pin, behind its gate 389.7 ps  225.6 ps  ``u_records.u_bank1.u_ram/clk``
Deskew register files, worst      392.4 ps  226.5 ps  trio 2 ``rclk`` (ungated)
clk_half flops behind a gate      346.4 ps  202.7 ps  ``u_deskew.g_trio[0].u_queue.entry[901]``
clk_qtr flops behind a gate       376.9 ps  223.8 ps  a header copy word at SS, a packet time
                                                      flop at FF
================================= ========= ========= =========================================

The worst sinks of each clock are listed in the table below; the gated ones sit within
the spread of the ungated ones.

Before and after
----------------

Power at TT on the workload, in mW, from each sign-off's ``power/instances.tsv``
(``make w21-power-breakdown``, ``make w22-power-breakdown``). The limits' fixed
24.0 mW of SRAM power comes on top of the macros' row in both.

===================================== ========= =========
Part                                  2.1       2.2
===================================== ========= =========
Flops                                 10.333    7.213
Clock tree                            3.840     2.850
Clock gates                           0.010     0.077
Other cells                           3.892     3.950
Macros (views)                        9.923     8.282
Cells alone (goal cell_power_mw)      18.07     14.09
Total with the fixed 24.0 mW          51.997    46.372
===================================== ========= =========

The gated groups' own flops, in mW:

===================================== ========= =========
Group                                 2.1       2.2
===================================== ========= =========
Event queue entries                   2.236     0.004
Lane merge store                      0.334     0.136
Matcher values and masks              0.291     0.001
Other gated register words            0.020     0.000
Record skid entries                   0.148     0.005
Header parser copy words              0.138     0.012
Record builder groups                 0.078     0.003
===================================== ========= =========

The two SRAM gates took 1.64 mW of clock-pin power off the macros, and the clock tree
lost 0.99 mW, since a gate now stands for 16 to 130 flop pins on it. Power recovery
behind the repair moved 399 cells off LVT and 254 off SLVT against the release
stage on the same tree, and saved about 0.03 mW at TT, where leakage is 3% of the
power.

================================= ===================== =====================
Figure                            2.1 (w21-2, today's)  2.2 (w22-4)
================================= ===================== =====================
Setup at SS, func / shift         +15.6 ps / +4.38 ns   +50.3 ps / +4.38 ns
Hold at FF, func / shift          +9.7 ps / +9.7 ps     +5.0 ps / +8.1 ps
Insertion at SS, clk_samp         318.7 ps              341.7 ps
Insertion at SS, clk_half/clk_qtr 351.9 / 369.8 ps      349.0 / 392.7 ps
Worst spread, domain or crossing  52.3 ps               67.6 ps
Bank 0 / bank 1 clock pin, SS     369.7 ps (2.0)        392.7 ps / below it
Clock slew at TT                  29.9 ps               32.3 ps
Cells synthesized / placed        55,263 / 63,809       55,733 / 65,733
Cell area                         9,468 um2             9,761 um2
Final utilisation                 64.9%                 66.3%
SLVT share                        1.72%                 1.01%
IR drop                           2.04%                 1.97%
Coverage, lines / branches        98.6% / 97.2%         98.6% / 96.1%
Mutants, all / control            96.7% / 95%           93.3% / 85%
================================= ===================== =====================

Worst paths
-----------

Setup: the sample bus inputs, +50.4 ps, as in the earlier releases. Hold in func at
FF: ``haddr[6]`` into ``u_ahb_slave.bridge_address[6]``, +5.5 ps in the worst-path
report (+5.0 in the sign-off), an input port budget that the gates do not touch.
Hold in shift at FF: the scan hop from the ungated ``u_queue.write_pointer[6]`` into
the gated ``u_queue.entry[254]``, +8.1 ps, whose capture clock arrives 27.7 ps after
the launch clock; the flow's hold repair fixed every such hop.

What failed or went unchecked
-----------------------------

- The timing abstract misses its 3 ps limit on the record outputs at FF by 3.6 ps
  (pessimistic), listed in ``signoff/pending``.
- Hold at FF is thinner than release 2.1's (+5.0 against +9.7 ps); the flow repairs
  to 10 ps at its own extraction.
- The sign-off's own mutant draw caught fewer control mutants (85% against 95%),
  still within the limits; the draw differs with the RTL. The 44 mutants of the
  gating are all killed by ``make w22-mutants``.
- The estimate's netlist simulation starts every flop and latch at 0, since from X the
  hclk resets stay unknown in the cell models.
- DRC: the whole run's draw and 12 further draws checked 208 of the 238
  windows, all clean (``runs/2026-12-23-w22-drc-windows.rst``); 30 are
  unchecked.
