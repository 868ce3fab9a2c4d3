First whole sign-off (route-3)
==============================

The first whole run of ``signoff run signoff/ozona_trg.toml`` took 29 minutes
on 8 cores, on the layout of commit 4096d14 (MATCHERS = 6, 49,724 cells).

::

    PASS  slack        45 of 45 items passed
    PASS  clocks       19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
    FAIL  drc          3 of 4 items passed
            fail rule/V1.S.3: 59 of 'Min. corner-to-corner spacing between two V1 instances—both
            without a 5 nm M2 end-cap : 30nm' at (24.01, 130.70) ... and 56 more; stock blocks have none
    SIGNOFF FAIL ozona_trg (not signed off): 26 passed; failed: structure, drc, record

Every other check passed: lock, design, bench, coverage, mutants, size,
crossings, macros, placement, grid, routing, power, corners, parasitics,
electrical, sdc, constrained, exceptions and goals.

Causes and fixes:

- ``structure``: the AHB slave reads only ``htrans[1]``, because single
  accesses make NONSEQ and SEQ alike and IDLE and BUSY alike. ``htrans[0]`` is
  now listed under ``[[allow]]`` with that reason.
- ``drc``: every marker sat at an M5 strap (x on the 5.4 um strap pitch) just
  above an M1 rail. The grid joined the M1 rails straight to M5, so each such
  V1 had no M2 end cap, and a signal V1 beside it broke the corner spacing.
  The grid now doubles the M1 rails with M2 rails and lands the straps on M2,
  as the kit's own grid does (commit f9e9985). ``signoff run --only drc`` on
  the rebuilt layout passed with no marker outside the stock rules.
- ``record``: there was no ``runs/signoff.csv``. The next whole run writes it
  with ``--record``.

Main figures of this run:

====================================== ==============
Figure                                 Value
====================================== ==============
setup_slack_func_SS_ns                 0.1348
hold_slack_func_FF_ns                  0.0082
hold_slack_shift_FF_ns                 0.0112
clock_latency_ns                       0.2935
clock_slew_ps                          29.1
ir_drop_pct                            1.86
power_mw (TT, workload)                48.1
utilisation_pct                        59.1
lines_percent, branches_percent        98.3, 96.6
mutants_percent, control_mutants       90, 95
====================================== ==============

sign-off's ``clock_skew_ns`` (0.265) counts the two divider flops, which are
clocked from the pin ahead of the tree by plan and launch nothing but the
divided clocks. The project's own check, which treats them as clock sources,
reads 24.6 ps at the worst crossing pair.
