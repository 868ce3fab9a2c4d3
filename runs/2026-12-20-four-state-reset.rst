Four-state reset simulation of the divider
==========================================

The first four-state run of the top-level testbench (run reset_acq) failed at
once:

::

    56 failed checks, the first at edge 8: rec_valid is x while rst_n is low
    BENCH FAIL

The clock divider has no reset, by design, and ``div_sync`` loaded only the
replica phase counter. While the divider disagreed with the replica it held,
but an unknown count stays unknown, so clk_qtr and clk_half never left X, and
nothing behind them was reset. Verilator starts every flop at a random value
and so never showed it.

The fix (commit f5becbc) lets a ``div_sync`` during reset load the divider at
3 outright. Nothing is clocked out of reset then, so a short divided pulse does
no harm, and while running the divider still only stretches a cycle. The same
run then passed: ``BENCH PASS`` after 7,113 edges, with the bench's check that
no control output is unknown once both resets are released.

``make four-state`` now runs this simulation, and ``make four-state-bad`` runs
it on the old divider and must fail.
