OZONA-TRG release 2.1
=====================

Release 2.1 is release 2.0 with the sticky bits of DESKEW_STATUS made
write-1-to-clear, so that firmware can clear an alarm it has handled without
a block reset. Bits 25 (out of range), 26 (alignment error) and 29:27 (event
queue overflow of trios 2, 1 and 0) are cleared by a write of 1, a write of 0
leaves them as they are, and a cause in the clear's clk_qtr cycle wins. ID
reads 0x4F5A0102. Every other register, port and cycle is release 2.0's.

Release 2.0's wafers are committed, so the change is metal-only. It rewires
40 of release 2.0's spare cells on release 2.0's final database, and no cell
is added, removed, moved or resized. Its release commit is the commit of
``main`` whose message begins "Release 2.1", and ``make w21`` builds and signs
it off from release 2.0's database. ``make signoff`` rebuilds all five
releases. The README's table gives its figures with the run that made them.

.. figure:: layout-2.1.png
   :width: 60%

   Release 2.1's layout. The spare cell groups are outlined, and the 40 spares
   that the change uses are marked.

What changed
------------

================================ ============================================
Item                             Change
================================ ============================================
Function                         DESKEW_STATUS 29:25 write-1-to-clear; ID
                                 0x4F5A0102
RTL                              release 2.0's with ``derivative/eco/rtl.patch``:
                                 the register block's write decode and clear,
                                 and a clear input to each event queue that
                                 acts at the middle clk_half edge of the
                                 write's clk_qtr cycle
Layout                           release 2.0's final database with 40 spare
                                 gates rewired (16 NAND2, 14 NOR2, 7 AO22,
                                 3 INV) and 97 nets routed again on M2 to M5
Base layers, M6 to M9            release 2.0's, held by the frozen table
Testbench and model              release 1.1's with
                                 ``derivative/eco/bench.patch``: the model's
                                 clear, 2.1's cases in ``tests/cases/w21``,
                                 and two unit testbenches for the exact edge
                                 and the set-over-clear rule
Sign-off                         ``signoff/ozona_trg_w128_eco.toml``: release
                                 2.0's limits and constraints, a frozen table
                                 against release 2.0's final layout
================================ ============================================

How it was made
---------------

The clear of a queue bit had to pick one of the two clk_half edges of the
write's clk_qtr cycle, or a drop at the middle edge would be lost (review row
E1 in :doc:`design_review`). The queue takes it where the inverted output of
the trio writer's ``stage2_high`` flop is high, which is the middle edge, so
no flop was needed. The layout change is a scripted stage on the routed
database: it finds the nets and pins by query, takes the nearest free spare of
each type, and routes only the changed nets on M5 and below while every other
net is held as special wiring. The run is recorded in
``runs/2026-12-22-w21-eco.rst``, and the patch table is in
:doc:`integration` (Release 2.1).

The testbench reads only the ports. Where the ports cannot tell in which
clk_qtr cycle a write lands, the model leaves a queue bit unchecked, and the
exact edge is checked by ``tb/unit/event_queue_tb.sv`` in 2.1's copy. The
clear case fails on release 2.0's RTL and passes on release 2.1's (``make
w21-failing-case``).

For the top level
-----------------

Nothing changes at the pins, and the LEF, the pin table and the port budgets
are release 2.0's. Firmware that relied on these bits staying set until
``rst_n`` must clear them by a write of 1. :doc:`integration` (Release 2.1)
lists the changed masks, the used and the remaining spares, and the clock
insertion delays of the changed layout.
