Event queue overflow on release 1.0
===================================

The specification has always said that a full deskew event queue drops the
new entry and that the packet it belongs to may then be lost or recorded
wrongly. Release 1.0 showed nothing of this at its ports or registers, and
the README carried an estimate, not a test, of the delay at which traffic
with dense code errors fills the queue. This run measures it.

The case
--------

``queue_overflow`` is generated from the model of release 1.1 (the patched
generator, ``tests/cases/eco/queue_overflow``). Each phase starts with
``rst_n`` and a ``div_sync`` that keeps the phase, programs the same delay on
all three trios and sends the same traffic:

1. a packet with code errors in exactly 61 clk_half cycles of each trio,
   which leaves 63 entries queued at 100 rows;
2. the next packet, whose sync word is the 64th entry, so that at 100 rows
   every code error of its own is dropped and its record keeps bit 119 clear;
3. three packets with code errors on three of every four words;
4. six short packets with a code error in H1.

Each phase then reads ID, DESKEW_STATUS and PACKETS. After the phases the case
runs the sequence of the hazard review at 100 rows: bursts that overflow
trios 0 and 2 with DESKEW_STATUS read at six phases around the first drop, a
write to DESKEW_STATUS, a realigning ``div_sync``, ``deskew_restart``, a lanes
change, an ``hresetn`` pulse, accesses during ``rst_n``, and overflow on
trio 1 alone and on trio 2 alone. The model gives the
first delay at which this traffic drops an entry as 39 rows, so the phases
run at 30, 38, 39 and 100 rows. Traffic with a flag in every clk_half cycle
drops from 30 rows on (the model's unit tests, and a unit-level run of the
queue on both RTLs in the hazard review, doc/design_review.rst).

Release 1.0 under the new case
------------------------------

``make eco-failing-case`` runs release 1.0's RTL under the patched bench. The
release's queue reports each drop as an assertion error, and the model
predicts the same drops, entry by entry, at the same clk_samp edge and trio:

========== ===================== ============================
Delay      Entries dropped,      Packets without a record
(rows)     trio 0 / 1 / 2
========== ===================== ============================
30         0 / 0 / 0             0
38         0 / 0 / 0             0
39         2 / 1 / 3             0
100        259 / 262 / 264       3
========== ===================== ============================

The four phases account for 791 of the run's 931 drop messages, and the
review sequence for the rest; both totals are the model's. The split by trio
comes from the model, since the simulator's message names no instance. At 100
rows the dropped entries carried 785 code errors, 12 sync words and 10 loss
events, by the model's count.

In the phases, all 41 records matched the model, including the record that
lost its code-error bit and the three packets that were lost. Release 1.0
already does what the release 1.1 specification says for the records; what it
lacks is the indication. The run failed on 27 checks, all of them register
reads (4 of ID and 23 of DESKEW_STATUS; the bench prints the first 20)::

    FAIL edge 565: AHB read 0000 (commands.hex line 8): expected OKAY with 4f5a0101 under mask ffffffff, seen OKAY with 4f5a0100
    FAIL edge 8539: AHB read 000c (commands.hex line 26): expected OKAY with 39272727 under mask ffffffff, seen OKAY with 01272727
    FAIL edge 11662: AHB read 000c (commands.hex line 34): expected OKAY with 39646464 under mask ffffffff, seen OKAY with 01646464

and so on. At 39 and at 100 rows, DESKEW_STATUS reads 0x01xxxxxx where bits
29:27 must be set: entries were dropped and nothing showed it. That is the
reason for release 1.1.

With ``eco/rtl.patch`` applied, all twelve runs of the patched bench and
``queue_overflow`` pass (``make eco-bench`` runs the twelve through the
sign-off command).
