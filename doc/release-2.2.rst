OZONA-TRG release 2.2
=====================

Release 2.2 is release 2.1's function at lower power. Its registers, ports,
cycles and ID (0x4F5A0102) are release 2.1's, so software sees no
difference. 270 new clock gates stop the clocks of the register groups that
seldom load and of the two decode-table SRAMs, and the block was laid out
anew in release 2.0's die, pins, pin order, macro places, power grid and
spare cell plan at 1.25 GHz. Its release commit is the commit of ``main``
whose message begins "Release 2.2", and ``make w22`` builds and signs it off.
``make signoff`` rebuilds all six releases. The README's table gives its
figures with the run that made them.

.. figure:: layout-2.2.png
   :width: 60%

   Release 2.2's layout. The 273 clock gates are ringed in red: the event
   queue entries in the deskew columns, the lane merge and register block
   words, the header parser's copy words, the record path, and one gate
   beside each decode-table SRAM's clock pin.

What changed
------------

================================ ============================================
Item                             Change
================================ ============================================
Function, registers, ID          none (release 2.1's)
RTL                              release 2.1's with ``derivative/power/rtl.patch``:
                                 one ``ozona_clock_gate`` per event queue
                                 entry (192), lane merge store slot (24),
                                 written register word (28), record skid
                                 entry (3), header copy word (18), record
                                 builder group (3) and decode-table SRAM (2);
                                 ``test_mode`` to the units that hold them
Clock-tree stage                 ``derivative/power/cts.tcl``: each gated SRAM
                                 pin keeps a buffer of its own behind its
                                 gate, and the gate's clock input hangs on a
                                 copy of a tree buffer one level above the
                                 nearest leaf
Repair stage                     ``derivative/power/repair.tcl``: power
                                 recovery behind the timing repair
Layout                           laid out anew in release 2.0's die, pins,
                                 pin order, macro places, grid and spare cell
                                 plan, every spare free
Testbench and model              release 2.1's, unchanged; two test-mode
                                 benches of release 2.2's own in
                                 ``derivative/power/unit``
Sign-off                         ``signoff/ozona_trg_w128_lp.toml``: release
                                 2.0's limits and constraints, a frozen table
                                 against release 2.0's final layout, and the
                                 power goal of 48.0 mW at TT
================================ ============================================

How it was made
---------------

The groups come from release 2.1's sign-off power run, ranked by unit and by
register group, and from the share of workload cycles in which each group
loads (``runs/2026-12-23-w21-power-breakdown.rst``). A held scan flop spends
1.33 fJ a cycle at its clock pin, and a shut ICGx2 about 1.5 fJ with its own
pin, so a gate pays from two flops on. Each gate takes its group's existing
load condition as its enable, and each register keeps that condition beside
its gate, so the equivalence proof reads the gates as enables. Assertions
beside each gate check that its clock pulses only for a load, and two
testbenches run with ``test_mode`` high to check that every gate then passes
every edge. All 44 mutants of the gating are killed (``make w22-mutants``).

The layout was judged before routing with the flow's own power estimate, the
timer's report on the repaired clock-tree database with the workload's
activity on that netlist. On release 2.0's database the same estimate came
within 0.4% of the sign-off figure. The run record is
``runs/2026-12-23-w22-signoff.rst``.

For the top level
-----------------

Nothing changes at the pins, and the LEF, the pin table and the port budgets
are release 2.0's. The clock insertion delays include the gates, and the
scan chains hold the gated flops. :doc:`integration` (Release 2.2) gives both
tables.
