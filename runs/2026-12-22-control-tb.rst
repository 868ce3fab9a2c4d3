control_tb against MATCHERS and the divider rule in reset
=========================================================

The unit testbench of the control units, ``tb/unit/control_tb.sv``, failed 39
checks on the RTL of every release, and ``eco/unit_misses.txt`` listed them.
They had two causes, both in the bench.

Causes
------

The bench wrote and read back the registers of matchers 0 to 7, but the build
has MATCHERS = 6. The rows of matchers 6 and 7 (0x01C0 to 0x01F0) are
unmapped, so the block answered those 20 accesses with ERROR, as the
specification requires, and the bench counted 34 failed checks on them. Four
of these compared ``matcher_config`` entries that the build does not have.

The divider checks judged a ``div_sync`` during reset by the rule for a
running divider, in which a divided cycle is only stretched and every high
phase keeps its length. The specification now says that a ``div_sync``
during reset sets the divider's phase directly. The divider loads its phase
at the edge after the ``div_sync`` while the clk_samp domain is still in
reset, so the cycle that this edge ends can be short or long. Three of the
bench's four pulses in reset came while the clocks were high, and the high
phase that spans the load gave 5 failed checks:

::

    FAIL at 52651678 ps: clk_qtr high phase not two clk_samp cycles
    FAIL at 52894714 ps: clk_half high phase not one clk_samp cycle
    FAIL at 52895656 ps: clk_qtr high phase not two clk_samp cycles

Fix
---

The bench now takes the matcher count from the DUT's parameter
(``dut.MATCHERS``). The present matchers are written and read back as
before. Every slot from MATCHERS to 7, and slot MATCHERS in any build, has
its five fields written and read with ERROR expected, and the bench's AHB
master checks that ``hrdata`` is 0 on each. The absent slots are written
before the present matchers are read back, so a write that lands in a present
matcher shows there.

For the divider, the bench marks the edge after a ``div_sync`` that is
sampled while ``rst_samp`` is asserted. At that edge it checks that both
divided clocks are high, and the rise and high-phase counts start again
there. From that edge on, the clocks are checked against the replica phase,
as after the first rise that follows any other ``div_sync``. The period,
high-phase and every-fourth-edge checks are unchanged for every other cycle.
The line numbers of the five ``control_tb`` hunks of ``eco/bench.patch``
moved by 14 and 28 lines, and their text is unchanged.

Results
-------

We ran all 22 unit runs of ``eco/unit_benches.py`` on release 1.0's RTL
(``make eco-unit-benches-release``) and on the patched copy
(``make eco-unit-benches``), which is also release 1.2's RTL. Release 2.0's
RTL, the patched copy with ``derivative/rtl.patch``, was run by the same
script from a scratch copy. The before figures are from the unchanged bench.

=========================== ========== ========== ========== ========== ========== ==========
Failed checks               1.0 before 1.0 after  1.1 before 1.1 after  2.0 before 2.0 after
=========================== ========== ========== ========== ========== ========== ==========
matchers 6 and 7            34         0          34         0          34         0
div_sync during reset       5          0          5          0          5          0
checks in the run           338,527    338,536    338,527    338,536    338,527    338,536
=========================== ========== ========== ========== ========== ========== ==========

::

    338536 checks, 0 failed
    BENCH PASS

The bench was also run on copies of the RTL with one change each. With the
divider's load one edge late it failed 56 checks, 4 of them "clocks not high
at the edge after a div_sync in reset". With the registers mapping eight
matchers it failed the 20 ERROR checks of slots 6 and 7 (and 10 of unknown
AHB output). With MATCHERS set to 4 and to 8 it passed. At MATCHERS = 12 it
failed the two older ERROR cases at 0x0200 and 0x0204, which are slot 8 and
assume at most eight matchers.

``eco/unit_misses.txt`` now lists nothing. ``eco/unit_benches.py`` still
expects control's run to end in listed failures and refuses an empty list, so
both targets report ``FAIL control listed 0 failed checks`` and exit 1. The
other 21 runs were as expected. They pass once control's expected outcome in
the script is ``pass``. On a copy of the script with that change, and with
listed rows refused for a bench that is expected to pass, all 22 runs were as
expected on the RTL of releases 1.0, 1.1 and 2.0.

``make eco-unit-benches-bad`` now adds a control row that no longer fails
(``clk_qtr high phase not two clk_samp cycles``) to its copy of the list, and
requires the runner to name that row as listed but passed. It passed, with
row_reader, control and trigger_late failing as required, and also under the
copy of the script.

Not run: ``make bench-unit``, ``bench-unit-mutants``, the sign-off bench and
the rest of ``make test``.
