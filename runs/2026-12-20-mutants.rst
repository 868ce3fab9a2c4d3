Mutants and the directed tests that answer them
===============================================

The first mutant run on the testbench (before the second round of tests)
caught 23 of 30 mutants over all modules, under the bar of 26, and 16 of 20 in
control logic. A run on the older cases at MATCHERS = 6 caught 20 of 30. The
second round added directed tests for each survivor that a port can show:
header copies that differ in H0 only, TRIG_INFO on trios 1 and 2 with non-zero
delays, accesses while rst_n is low, near misses of the sync word and of the
window, B twice in one window, and a full bank drained with rec_ready high.

The third round answers the four survivors that the whole sign-off left. Its
run is ``signoff run signoff/ozona_trg.toml --only
lock,design,bench,coverage,mutants`` on the RTL of bb21978 (event queue of 64
entries) with the regenerated ``skew`` and ``match_header`` cases. All twelve
runs passed, and coverage came to 98.05% of lines (1,763 of 1,798) and 96.42%
of branches (538 of 558).

================== =========== ===========
Run                All (of 30) Control (of 20)
================== =========== ===========
first round        23          16
second round       27          19
whole sign-off     90%         95%
third round        28 (93.3%)  19 (95%)
================== =========== ===========

The row reader
--------------

The survivor in ``ozona_row_reader.sv`` line 89 (trio 0 ``sync_at`` bit 0) acts
only when the reader drops an entry of a row it has passed and, in the same
cycle, takes the next entry for the row it reads, in the first half of that
row. That happens after a delay decrease while events are queued, and the
testbench can place the AHB write only within about 120 edges.

We made the timing not matter. In ``+test=skew`` trio 0 runs alone at one
word per row (a UI of 64/7 samples), each word ending in the first half of its
row, and every fill word after the footer has a code error, so each row has
one queue entry. When the delay falls from 16 to 0, 96 rows after the sync
word and over 20 rows after the packet's record, the reader drops two
passed entries a cycle and reads one new row a cycle, so its last dropping
cycle always takes the entry of the row it reads as the second one. The
mutant sets a sync flag in that row, the block writes a record for a packet
that was never sent, and the PACKETS read fails:

::

    FAIL edge 13410: AHB read 003c (commands.hex line 31): expected OKAY with 00000013 under mask ffffffff, seen OKAY with 00000014

We moved the write from 80 edges earlier to 140 edges later than the case
places it, in steps of 20, which covers the 120 edges in which it may act.
Without the mutant every place passed, and with it every place failed as
above. The third round's run counts the mutant as caught by ``test=skew``.

The clock gates and the time base
---------------------------------

The other three survivors change no port, so each is now a patch in
``tests/cases/mutants/`` with a unit testbench that looks inside its module:

=================== =========================== ===================================================
Survivor            Unit testbench              First failed check on the patched copy
=================== =========================== ===================================================
trio 2 gate test    ``tb/unit/clocks_tb.sv``    trio 2 clock ran at edge 55, after its drain
input stuck at 1
trio gate drain     ``tb/unit/clocks_tb.sv``    trio 0 clock missed edge 40, the first of its
count inverted                                  drain
time base reset     ``tb/unit/timebase_tb.sv``  restart without a div_sync at edge 25, right
constant                                        after the reset
=================== =========================== ===================================================

``clocks_tb`` counts each trio's gated edges after its enable falls (exactly
15, then none while it stays low) and follows the drain count from 15 down to
0; it also checks the divider grid after a div_sync during reset and out of
phase, and the gates in reset and in test mode. ``timebase_tb`` allows a
restart of the time base only at the first clk_qtr edge after a div_sync, and
checks the count from 0 after each reset. ``make bench-unit`` runs them with
``tb/unit/row_reader_tb.sv`` on ``rtl/``, and ``make bench-unit-mutants``
shows every patch failing its bench (the row reader's patch too).

These three stay survivors in the sign-off's count, which takes only benches
whose top holds the block. The unit testbenches use the kit's cell models and
run in the simulator only. Under Verilator those models let one divider flop
see another's new value at the same edge, and ``timebase_tb`` then saw a
clk_qtr cycle of three edges, so they are not run there.
