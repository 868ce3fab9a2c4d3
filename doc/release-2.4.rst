OZONA-TRG release 2.4
=====================

Release 2.4 is release 2.3 with four more faults of its RTL repaired. Its
registers, ports and ID (0x4F5A0102) are release 2.3's, and it was laid out
anew by release 2.3's flow in release 2.0's die, pins, pin order, macro
places, power grid and spare cell plan at 1.25 GHz. Its release commit is the
commit of ``main`` whose message begins "Release 2.4 signed off", and ``make
w24`` builds and signs it off. ``make signoff`` rebuilds releases 1.0, 1.2, 2.0,
2.2, 2.3 and 2.4. The README's table gives its figures with the run that made
them.

.. figure:: layout-2.4.png
   :width: 60%

   Release 2.4's layout, with the 276 clock gates ringed in red.

What changed
------------

Each fault broke a rule that the specification already stated. Each repair
has a unit testbench in ``derivative/repair2/unit`` that fails on release
2.3's RTL and passes on release 2.4's (``make w24-repair-benches-before`` and
``make w24-repair-benches``).

=============================== ================================== ======================
Fault in release 2.3            Repair                             Testbench
=============================== ================================== ======================
When the applied delays fall    The event queue drops every entry  ``deskew_skip_tb``
(at the automatic lock, or a    of the skipped rows at one clk_qtr
DESKEW_SET write), the entries  edge, in the cycle after the
of the skipped rows leave two a change.
cycle, and with more than about
four of them the next packet's
flags are lost, so it is not
recorded.
A packet's record waits for its The record builder keeps up to     ``record_wait_tb``
triggers, and a packet that     four closed records in order, and
ends meanwhile (a sync-only     the packet tag has three bits.
burst) is dropped with the
``record_lost`` assertion.
A sync-only burst whose sync    Closed windows wait in a queue of  ``merge_end_sync_tb``,
word shares a row with the      two in the lane merge.             ``record_wait_tb``
previous packet's last word
starts late, and the burst
after it gives no record.
A TRIG_CTRL write that wins     The release holds events off only  ``trigger_rearm_tb``
over a trigger's clear of       in the cycle of the disarm pulse.
``enable`` leaves the release
disarmed with ``enable`` read
as 1.
=============================== ================================== ======================

The RTL is release 2.3's with ``derivative/repair2/rtl.patch``. The unit
testbench ``trigger_tb`` now clears ``enable`` on a disarm pulse, as the
register block does, and passes on every release. The specification now
gives the bound for matching a header chosen at a cut in aligned cycles of
the loss and the packet's words, which holds for release 2.3 as well.

Software sees no other difference, and the ID does not tell release 2.4 from
releases 2.1 to 2.3.

What is still open
------------------

- At one record in every clk_qtr cycle, sustained, the second bank fills
  before the reader has emptied the first, and records beyond it are dropped
  and counted as overflow, as the specification's full-bank rule says.

Known faults
------------

Release 2.5 (:doc:`release-2.5`) repairs two faults of release 2.4's lane
merge:

- Bursts that end inside their header words, back to back at 4.25 Gsym/s,
  overrun the merge: with one or two words a trio the ``window_queue_room``
  assertion fires, and with four words a trio's store overflows and later
  records lose their header copies.
- A packet cut while another trio still holds more than three of its words
  makes the next packet wait while those words are dropped, and with three
  trios and one trio a row late the next packet can be lost.

For the top level
-----------------

Nothing changes at the pins, and the LEF, the pin table and the port budgets
are release 2.0's. The clock insertion delays and scan chains are release
2.4's own. :doc:`integration` (Release 2.4) gives both.
