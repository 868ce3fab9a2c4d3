OZONA-TRG release 2.3
=====================

Release 2.3 is release 2.2 with five faults of its RTL repaired. Its
registers, ports and ID (0x4F5A0102) are release 2.2's, and it was laid out
anew by release 2.2's flow in release 2.0's die, pins, pin order, macro
places, power grid and spare cell plan at 1.25 GHz, with an ECO stage of its
own. Its release commit is the commit of ``main`` whose message begins
"Release 2.3", and ``make w23`` builds and signs it off. ``make signoff``
rebuilds releases 1.0, 1.2, 2.0, 2.2 and 2.3. The README's table gives its
figures with the run that made them.

.. figure:: layout-2.3.png
   :width: 60%

   Release 2.3's layout, with the 273 clock gates ringed in red.

What changed
------------

Each fault broke a rule that the specification already stated, except the
third and fifth, whose rules the specification now gives. Each has a unit
testbench in ``derivative/repair/unit`` that fails on release 2.2's RTL and
passes on release 2.3's (``make w23-repair-benches-before`` and ``make
w23-repair-benches``).

=============================== ================================== =====================
Fault in release 2.2            Repair                             Testbench
=============================== ================================== =====================
After the automatic lock, the   The row readers address the        ``deskew_lock_tb``
packet that follows the         register files a cycle ahead of
measurement packet within about the applied delay, only the one
four rows is lost, because      row read with the old delay is
three rows are blanked after    blanked, and the queue entries of
any change of the delays.       the rows that a falling delay
                                skips leave from the cycle of the
                                change.
Sync-only bursts less than two  The next packet starts in the cut  ``merge_sync_only_tb``
rows apart: every second burst  of a packet with no words, a sync
gives no record, because a      word that arrives while the window
packet holds the merge for two  waits opens the next window, and
cycles and the record builder   the record builder takes the next
closes one record every two.    record in the cycle it sends one.
A ``div_sync`` in traffic:      The trigger takes the time base's  ``trigger_restart_tb``
events of words read before the restart, marks the packets whose
restart are raised or arm the   words were read before it as
sequencer, and an assertion     stale, drops their matches, and
fires.                          disarms the sequencer.
A packet cut inside its header  The header chosen at the cut is    ``header_cut_match_tb``
words is recorded with its      matched within the bound that the
header but never matched.       specification gives.
A ``div_sync`` in the first     The divider loads directly only    ``divider_reset_tb``,
clk_samp edges after ``rst_n``  while the clk_qtr domain is in     ``control_tb``
rises loads the divider while   reset, and the deskew's clear-edge
the clk_qtr domain runs and     check rests until the front ends
cuts a clk_qtr cycle short.     leave reset.
=============================== ================================== =====================

The RTL is release 2.2's with ``derivative/repair/rtl.patch``. The unit
testbenches ``control_tb`` and ``trigger_tb`` now check the repaired rules
too, and on the RTL of releases 1.0 to 2.2 they fail exactly the checks
listed in ``eco/unit_misses.txt``. Each record leaves the builder one clk_qtr
cycle earlier than before, and PACKETS, REC_COUNT and OVERFLOW move a cycle
earlier with it. The specification gives no record latency.

Software sees no other difference, and the ID does not tell release 2.3 from
release 2.2.

Known faults
------------

Release 2.4 (:doc:`release-2.4`) repairs four faults of release 2.3:

- When the applied delays fall, more than about four queue entries on a trio
  in the skipped rows (code errors in the measurement packet, for example)
  can cost the packets that start in the first rows after the change,
  because the read side takes two entries a cycle.
- A packet whose trigger is still pending, followed by sync-only bursts one
  row apart, loses a record with the ``record_lost`` assertion.
- A sync-only burst whose sync word shares a row with the previous packet's
  last word starts late, and the burst after it gives no record.
- A TRIG_CTRL write that wins over a trigger's clear of ``enable`` leaves
  the release disarmed while ``enable`` reads 1.

Of two sync-only bursts whose sync words end in one clk_qtr cycle of a trio,
only the second starts a packet, as the specification's lane merge section
states. At one record in every clk_qtr cycle, sustained, the second bank
fills before the reader has emptied the first, and records beyond it are
dropped and counted as overflow, as the specification's full-bank rule says.

For the top level
-----------------

Nothing changes at the pins, and the LEF, the pin table and the port budgets
are release 2.0's. The clock insertion delays and scan chains are release
2.3's own. :doc:`integration` (Release 2.3) gives both.
