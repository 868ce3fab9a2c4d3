OZONA-TRG release 2.5
=====================

Release 2.5 is release 2.4 with the lane merge's packet end repaired. Its
registers, ports and ID (0x4F5A0102) are release 2.4's, and it was laid out
anew by release 2.4's flow in release 2.0's die, pins, pin order, macro
places, power grid and spare cell plan at 1.25 GHz. Its release commit is the
commit of ``main`` whose message begins "Release 2.5 signed off", and ``make
w25`` builds and signs it off. ``make signoff`` rebuilds releases 1.0, 1.2,
2.0, 2.2, 2.3, 2.4 and 2.5. The README's table gives its figures with the run
that made them.

.. figure:: layout-2.5.png
   :width: 60%

   Release 2.5's layout, with the 276 clock gates ringed in red.

What changed
------------

Bursts that end inside their header words, back to back, overran the lane
merge in release 2.4. Each such burst is a packet cut inside its header, and
the merge ended a packet only in a cycle after its last word, so one packet
took its word cycles and one more. Bursts of one or two words a trio came
faster than that, and the lane merge's ``window_queue_room`` assertion fired
within about six bursts. With four words the merge's store overflowed after
about a dozen bursts, and later records showed no header and a bad-copy
count of 0 where a copy had arrived. This broke the specification's record
and throughput rules at 4.25 Gsym/s, on one trio and on three.

The merge now ends a packet in the cycle that gives its last words, or in
its first cycle when its words are already there, and the next packet
starts in the cycle after. The trigger and the record builder take a start
and a loss in one cycle as a packet of that cycle alone. The RTL is release
2.4's with ``derivative/repair3/rtl.patch``.

The same cause had a second case, in release 2.4 as well. A packet cut
while another trio still held more than three of its words made the next
packet wait up to two cycles while those words were dropped, three a cycle.
With three trios at 4.25 Gsym/s and one trio a row late, the store of a
trio running ahead then overflowed and the next packet was lost. A cut now
takes out all of its packet's words at once.

The repair is checked by four new unit testbenches in
``derivative/repair3/unit``, each of which fails on release 2.4's RTL and
passes on release 2.5's (``make w25-repair-benches-before`` and ``make
w25-repair-benches``), and by release 2.5's sync_loss run of the top-level
testbench (``tests/cases/w25``, ``make w25-failing-case``).

========================== ==================================================
Testbench                  What it checks
========================== ==================================================
``merge_burst_rate_tb``    Bursts of 0 to 12 words back to back at the top
                           symbol rate on one, two and three trios: every
                           word once in its packet, one record per burst
``header_cut_bound_tb``    The bound for matching a header chosen at a cut
``trigger_one_cycle_tb``   Packets of one cycle alone, back to back, with a
                           header chosen at the cut, and words outside a
                           packet
``merge_cut_leftover_tb``  Packets cut while another trio still holds their
                           words, and the packet right after
========================== ==================================================

A header chosen at a cut is now matched when ``L <= K + 2`` and ``R <= K +
2``, where release 2.4 needed ``R <= K + 1``, because the cut comes one
cycle earlier when the packet's last delivered word decides it. The
specification gives both.

Software sees no other difference, and the ID does not tell release 2.5 from
releases 2.1 to 2.4.

What is still open
------------------

- At one record in every clk_qtr cycle, sustained, the second bank fills
  before the reader has emptied the first, and records beyond it are dropped
  and counted as overflow, as the specification's full-bank rule says.
- A trio's next sync word that falls inside the previous packet's window,
  while that window is still open, is left out with its burst and raises
  the alignment error. The specification does not say so.

For the top level
-----------------

Nothing changes at the pins, and the LEF, the pin table and the port budgets
are release 2.0's. The clock insertion delays and scan chains are release
2.5's own. :doc:`integration` (Release 2.5) gives both.
