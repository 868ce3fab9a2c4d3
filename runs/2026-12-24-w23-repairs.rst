Release 2.3: five RTL repairs, layout and sign-off
==================================================

Release 2.2 was run against its specification and interface from the ports,
and five of its rules failed. Release 2.3 repairs them in the RTL
(``derivative/repair/rtl.patch``) and is laid out anew by release 2.2's flow
with an ECO stage of its own. Every figure here is from runs on this machine
on 2026-12-24. Release 2.2's layout was rebuilt first on the same machine,
and its final DEF equalled w22-4's byte for byte (5f231b51...).

The faults and their testbenches
--------------------------------

Each repair has a unit testbench in ``derivative/repair/unit``. ``make
w23-repair-benches-before`` requires each to fail on release 2.2's RTL, with
a FAIL line of its own, and ``make w23-repair-benches`` requires each to pass
on release 2.3's. First FAIL line of each on release 2.2's RTL::

    deskew_lock_tb       FAIL unit 3 cycle 123: packet 1: trio 2 row of aligned cycle 117
                         reached the merge without its sync flag
    divider_reset_tb     FAIL phase 0, div_sync 6 edges after rst_n rises, edge 454: event
                         queue clear_edge high at a clk_qtr edge
    header_cut_match_tb  FAIL cut_in_word_3: 0 triggers seen, 1 expected
    merge_sync_only_tb   FAIL cycle 71: no start for the burst of row 62 fine 63 (one trio,
                         sync words late in the row)
    trigger_restart_tb   FAIL out_of_phase: event past its release cycle at tick 44
                         (event_too_late)

============================ ================== ==================== =================
Testbench                    Release 2.2        Release 2.3          Cases
============================ ================== ==================== =================
``deskew_lock_tb``           40 failed checks   pass (note)          five deskew units
``merge_sync_only_tb``       686 failed checks  pass                 100 bursts a phase
``trigger_restart_tb``       38 failed checks   pass, 161 checks     11 restarts
``header_cut_match_tb``      16 failed checks   pass, 56 checks      8 cuts
``divider_reset_tb``         11 failed checks   pass                 4 phases x 12
``control_tb`` (restored)    3 failed checks    pass                 as before
``trigger_tb`` (all)         2 failed checks    pass                 as before
============================ ================== ==================== =================

Note: ``deskew_lock_tb`` draws its skews and data from a fixed start value
and reads no seed, so its runs with seeds 1 to 9 were nine runs of one case.

Records of sync-only bursts through the merge and the trigger, one trio:

============================== =========== ===========
Bursts, 100 a phase            Release 2.2 Release 2.3
============================== =========== ===========
one row apart                  50          100
1.5 rows apart                 75          100
1.75 rows apart                88          100
============================== =========== ===========

The causes, briefly:

- Deskew: ``resync`` blanked three rows after any change of the applied
  delays, and at the lock the third already held the rows after the
  measurement packet. Blanking one row was not enough alone: the queue
  entries of the measurement packet still stood ahead of the first new row's
  entries, and its own sync entry was dropped. The readers now address the
  register files with the delay about to apply, and the skipped rows'
  entries leave from the cycle of the change.
- Lane merge: a packet held the merge for at least two cycles, and a sync
  word that arrived while the window waited was left out. With that mended,
  the record builder closed one record every two cycles and dropped the next
  with its ``record_lost`` assertion, so the builder's held register now
  drives the outputs and reloads in the cycle it sends.
- Trigger: the restart was guessed from a jump of the count and flushed for
  four cycles, while the merge still delivered words of old rows two cycles
  later, and a new count of old + 1 was not seen at all.
- Header parser: a header chosen at the cut went to the record but made no
  match. Once matched, the loop that picks the matched H2 could take the row
  of a copy that never arrived in the packet, so only arrived copies count.
- Divider: ``load = sync_seen & rst_samp`` acted while the clk_qtr domain
  already ran. With the load confined to ``rst_qtr``, the clear-edge
  assertion still fired for a ``div_sync`` 1 to 6 edges after ``rst_n``,
  always with ``rst_samp`` high, because the half-slot pipeline carries the
  old phase for up to three clk_half cycles. The assertion now rests until
  ``rst_samp`` falls; no clear can reach a queue before the bridge leaves
  reset.

On release 2.3's RTL the 14 runs of the top-level testbench pass (workload
4.8864 Gsym/s, 0 lost packets, 0 stream gap cycles), and so do release
2.1's 24 unit runs, the test-mode benches and the 44 mutants of the gating.

Layout runs
-----------

w23-1 is release 2.2's flow on the repaired RTL. The flow reported
+22.5 ps of setup and +5.8 ps of hold after routing, and the whole sign-off
passed 28 checks but failed one::

    FAIL  electrical   11 of 13 items passed
    max slew (SS)
    rebuffer655/A                          0.320000    0.325725   -0.005725 (VIOLATED)
    rebuffer650/A                          0.320000    0.324949   -0.004949 (VIOLATED)
    u_deskew.u_merge.g_store[11].u_store_gate.u_cell/SE  0.320000  0.324402  -0.004402 (VIOLATED)

All 13 pins are on ``test_mode``'s buffer tree, behind an INVx1 that drives
11 loads over about 100 um (20 fF). The router's timer gave the same pins
48 ps, because ``test_mode`` is under case analysis and the timer gives a
constant net no slew; with the case analysis lifted it read 326.3 ps,
within a picosecond of the sign-off. So the repair stage never saw these
nets. Release 2.2's layout had the same kind of tree and happened to stay
under the limit.

w23-2 adds ``derivative/repair/eco.tcl`` as release 2.3's ECO stage. It
lifts the case analysis on ``test_mode`` and ``scan_en``, found 12 slew
misses and no capacitance miss, and ``repair_design`` with the flow's
margins resized 2 instances; the case analysis is set back before the timing
rounds, which had nothing to do. The router finished with no violations.
With the case analysis lifted, the final database reads no slew or
capacitance miss.

w23-2's whole sign-off of ``signoff/ozona_trg_w128_fix.toml`` with
``--record``::

    PASS  electrical   13 of 13 items passed, 215 s
    PASS  power        4 of 4 items passed
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=46.047 period_ns=0.8 setup_slack_ns=0.026242
      hold_slack_ns=0.004038 ... cell_power_mw=13.772
    SIGNOFF PASS ozona_trg_w128_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================ ============== ===============
Figure                           Release 2.2    Release 2.3
                                 (w22-4)        (w23-2)
================================ ============== ===============
Power at TT, cells               46.37, 14.09   46.05, 13.77 mW
Setup at SS                      +50.3 ps       +26.2 ps
Hold at FF                       +5.0 ps        +4.0 ps
Insertion clk_samp, half, qtr    341.7, 349.0,  341.3, 363.0,
                                 392.7 ps       407.1 ps
Worst spread                     67.6 ps        55.5 ps
SLVT share                       1.01%          0.68%
Cells synthesized, placed        55,733, 65,733 56,024, 65,316
Utilisation                      66.3%          66.3%
IR drop, worst rail              1.97%          1.93%
Coverage, lines / branches       98.6 / 96.1%   97.7 / 95.3%
Mutant draw, all / control       93.3 / 85%     90 / 80%
================================ ============== ===============

The worst setup path at SS is the ``div_sync`` input (+26.5 ps in the
flow's report on the sign-off parasitics), then the sample bus inputs
(+45.9 ps); release 2.2's was the sample bus. Hold at FF is +7.0 ps in func
and +4.0 ps in shift by the sign-off; the same report puts the shift path at
the ``scan_en`` input (+4.7 ps) and the func path into bank 0's SRAM from the
record builder's held register (+7.7 ps). The clk_qtr
insertion peak, 407.1 ps against 420, is trio 2's register file read clock.
The project's own checks passed: crossings, clock insertion and spread at SS
and FF, scan shift through all 16 chains, the spare cells (all free), the
four-state reset run, and the timing abstract, which is within 3 ps at every
interface (record outputs' hold within 0.05 ps). Final DEF sha256
0b2bf040..., GDS 0544cb89....

Mutants
-------

The sign-off's draw left two survivors. ``u_clocks.load`` stuck at 0 is
caught by ``clocks_tb``, ``control_tb`` and ``divider_reset_tb``, and by the
top-level testbench in the simulator's four-state run (``rec_valid`` unknown
while ``rst_n`` is low), but not in the sign-off's two-state run, which
starts the divider from random values. An event queue entry whose load ignores
``push && !full`` (entry 32) survived every testbench: a push dropped at a
full queue then overwrites the oldest entry when the write pointer sits on
that entry. ``derivative/power/unit/queue_entries_tb.sv`` fills the queue at
each of the 64 pointer positions, pushes into it full and checks every entry
on the way out; it fails on the mutant ("offset 32: entry 0 reads 7ffff,
pushed 00200") and passes on releases 2.2 and 2.3. Both mutants are in
``tests/cases/mutants_w23`` and run with ``make w23-mutants``.

Not done
--------

- No further DRC draws on release 2.3's layout beyond the whole run's.
- No top-level generated case for the five faults; each test is a unit
  testbench. The model refuses a ``div_sync`` while a trigger is pending and
  a cut header that would match, so the third and fourth faults would need
  the model extended first.
