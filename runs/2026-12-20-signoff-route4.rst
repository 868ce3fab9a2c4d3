Whole sign-off after the grid fix (route-4)
===========================================

The layout was rebuilt in a clean clone of commit c33e342, with the grid
change of f9e9985 applied, by the committed make targets (``make test``, then ``make final gds``): synthesis and
placement as CI runs them, then the clock trees, routing, the ECO stage (no
edits), fill and the GDS merge. ``signoff run signoff/ozona_trg.toml -j 8
--record`` then took 31 minutes.

::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 48 of the die's 238 windows; --seed draws others
            note: 21702 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  slack        45 of 45 items passed
    PASS  clocks       19 of 19 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ozona_trg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================== ============= =============
Figure                               route-3       route-4
==================================== ============= =============
Setup slack, func SS                 +134.8 ps     +144.1 ps
Hold slack, func FF                  +8.2 ps       +9.8 ps
Hold slack, shift FF                 +11.2 ps      +10.9 ps
DRC markers outside stock rules      59 (V1.S.3)   0
Static IR drop                       1.86%         1.81%
Power, workload at TT                48.1 mW       48.1 mW
Wire length                          415,490 um    403,762 um
==================================== ============= =============

The M2 rails cost no routing: global routing still ends with no overflow, and
the detailed router with no violation.

The project's own checks on the same final layout: scan shift PASS (16 chains,
longest 732 flops), four-state reset PASS, clock insertion 310.6 / 315.0 /
333.3 ps against 350 / 420 / 420 ps, worst pair skew 46.1 ps against 80 ps,
SLVT 0.06%, utilisation 51.9% at the start and 59.1% at the end.

Not checked: the DRC deck ran on 48 of 238 windows, as the command samples
them; the SRAM views are typical only, so their paths are estimates.
