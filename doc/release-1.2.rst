OZONA-TRG release 1.2
=====================

Release 1.2 is release 1.1's function as a faster grade, with clk_samp at
1.25 GHz (20 GS/s on every wire pair) instead of 1.0625 GHz. It was
synthesized and laid out anew inside release 1.0's die, with release 1.0's
pins in their places and order, so that a top level takes either grade in the
same place. Its release commit is f2ba862, and its release run is recorded
in ``runs/README.rst``.
``make signoff`` rebuilds release 1.0, its 1.1 ECO and the grade from the
committed files and runs all three sign-offs, and ``make grade`` builds and
signs off the grade alone. The README's table gives the figures of each
release with the run that made them.

What changed
------------

================================ ============================================
Item                             Change
================================ ============================================
clk_samp, clk_half, clk_qtr      800 ps, 1.6 ns and 3.2 ns (release 1.1:
                                 941.18 ps, 1.88 ns and 3.76 ns)
hclk, scan shift                 unchanged, 200 MHz and 100 MHz
RTL, ID                          release 1.1's, unchanged; ID 0x4F5A0101
Decoded rate                     4.70 Gsym/s on every trio (4.0 in release
                                 1.1), the same 4.25 samples per UI
Trigger latency                  13 clk_qtr cycles, 41.6 ns
Functional constraints           ``constraints/1250/func.sdc``: the periods
                                 and the bounds that follow them
Layout                           placement, clock tree, routing and scan
                                 chains of its own; die, core, pins and pin
                                 order as release 1.0
================================ ============================================

How it was made
---------------

The grade's budgets, closure levers and targets are in :doc:`implementation`
(Release 1.2), and the review of that plan is the last section of
:doc:`design_review`. ``grade/grade.mk`` builds a copy of the project in
``build/grade/tree`` whose RTL, testbench and model are release 1.1's patched
copies, whose constraints are the grade's, and whose settings are the
release's with ``grade/settings.tcl`` appended. The release flow then runs in
that copy unchanged. Release 1.0's RTL, constraints, flow and database, and
release 1.1's ECO, stay as they were.

The grade closed by implementation alone. The one setting that differs from
release 1.0 is the number of delay buffers at the clk_samp root, which keeps
that tree 20 ps under its 350 ps cap (``runs/2026-12-21-grade-first-layout.rst``).
Its sign-off configuration, ``signoff/ozona_trg_1250.toml``, has the same
limits as release 1.0, a frozen table against release 1.0's final layout for
ports, pins, pin order and outline, and the grade's goals.

For the top level
-----------------

The block sits in the same place with the same pins, but its clock insertion
delays, scan chains and power are the grade's own. :doc:`integration`
(Release 1.2) lists what changes: the top's tree is balanced to the grade's
latency table, the controller's divided clock still comes from the same
div_sync, and the trigger leaves 13 clk_qtr cycles, 41.6 ns, after the
aligned cycle. Read ID to tell the functions apart; it is release 1.1's
0x4F5A0101 in both grades, so the grade is told by the clock the top gives
it.
