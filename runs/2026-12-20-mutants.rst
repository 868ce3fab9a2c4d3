Mutants and the second round of tests
=====================================

The first mutant run on the testbench (before the second round of tests)
caught 23 of 30 mutants over all modules, under the bar of 26, and 16 of 20 in
control logic. A run on the older cases at MATCHERS = 6 caught 20 of 30. The
second round added directed tests for each survivor that a port can show:
header copies that differ in H0 only, TRIG_INFO on trios 1 and 2 with non-zero
delays, accesses while rst_n is low, near misses of the sync word and of the
window, B twice in one window, and a full bank drained with rec_ready high.

================== =========== ===========
Run                All (of 30) Control (of 20)
================== =========== ===========
first round        23          16
second round       27          19
whole sign-off     90%         95%
================== =========== ===========

Survivors left, each with the reason no test was added:

- ``ozona_row_reader.sv`` line 89, trio 0 ``sync_at`` bit 0: the path runs
  only when the reader drops an entry it has already passed, after a delay
  decrease while events are queued. The testbench places an AHB write only
  within a window of about 120 edges, not in the one clk_qtr cycle needed.
- ``ozona_timebase.sv`` line 28, a reset constant: it gives one extra restart
  pulse in the first clk_qtr cycle after reset, when the time base lands on
  the same count and the units it reaches are still idle.
- The test input of trio 2's clock gate stuck at 1: a disabled trio's clock
  keeps running, which changes power only, since its stages are held idle.
- ``ozona_clocks.sv``, the trio gate's drain count (control): it shows only if
  a trio is disabled and enabled again within 15 clk_samp cycles, and two AHB
  writes cannot come that close.
