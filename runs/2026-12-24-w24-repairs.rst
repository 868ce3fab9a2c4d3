Release 2.4: four more RTL repairs, layout and sign-off
=======================================================

Release 2.3 was run against its specification and interface from the ports,
and four of its rules failed. Release 2.4 repairs them in the RTL
(``derivative/repair2/rtl.patch``) and is laid out anew by release 2.3's
flow. Every figure here is from runs on this machine on 2026-12-24.

The faults and their testbenches
--------------------------------

Each repair has a unit testbench in ``derivative/repair2/unit``. ``make
w24-repair-benches-before`` requires each to fail on release 2.3's RTL, with
a FAIL line of its own, and ``make w24-repair-benches`` requires each to pass
on release 2.4's. First FAIL line of each on release 2.3's RTL::

    deskew_skip_tb     FAIL unit 1 cycle 206: packet 2: trio 0 row of aligned cycle 200
                       reached the merge without its sync flag
    merge_end_sync_tb  FAIL cycle 113: start of the sync-only burst of row 104 fine 46,
                       expected in cycle 112 (1 trio(s), long packet, last word in sub-cycle 0, ...)
    record_wait_tb     FAIL cycle 44: record_lost fires, a record is dropped
    trigger_rearm_tb   FAIL offset 0, lag 12, rearm 0: enable reads 1, 0 triggers of the
                       next event at K + 13

======================= ===================== ===================== =====================
Testbench               Release 2.3           Release 2.4           Cases
======================= ===================== ===================== =====================
``deskew_skip_tb``      107 to 129 failed     pass, seeds 1 to 5    12 deskew units, 1,092
                        checks, seeds 1 to 5                        rows checked a run
``merge_end_sync_tb``   428 to 486 failed     pass, seeds 1 to 5    72 cases a seed
                        checks, seeds 1 to 5
``record_wait_tb``      82 to 104 failed      pass, seeds 1 to 5    6 fixed and 40 random
                        checks, seeds 1 to 5                        groups a seed
``trigger_rearm_tb``    2 failed checks       pass, 160 checks      write offsets -4 to +4
======================= ===================== ===================== =====================

The causes, briefly:

- Deskew: when the applied delays fell, the row reader let the entries of the
  skipped rows leave two a cycle, while the first rows read with the new
  delays took their flags only from head entries of their own cycle. An
  entry of such a row behind more than about four skipped entries was later
  popped as passed, and its flags were lost. The same rule applied to a
  DESKEW_SET write that lowers the delays.
- Record builder: one held register waited for its packet's triggers, and a
  packet that ended meanwhile could wait only until the next packet cut it.
  Sync-only bursts one row apart end one a cycle, so the fourth or fifth was
  dropped with ``record_lost``.
- Lane merge: found while writing ``record_wait_tb``. With a packet's last
  word and the next burst's sync word in one row, the packet is cut two
  cycles after that row (three when cut inside its header), and the merge
  kept one closed window. The next burst's sync word, one row later, found
  the window waiting and was dropped with its burst. The problem report's
  input for the record fault includes this case, so the bench draws it.
- Trigger: a trigger with ``rearm`` clear set a disarmed flag that only a low
  ``enable`` cleared. A TRIG_CTRL write in the clear's cycle wins, so
  ``enable`` never went low and the release stayed disarmed.

On release 2.4's RTL release 2.1's unit testbenches (24 runs), release
2.2's gate testbenches, release 2.3's five repair testbenches and the
sign-off's bench (12 runs) pass. ``trigger_tb``'s rearm test had kept
``enable`` set after the disarm and expected no trigger; it now clears
``enable`` on the disarm pulse as the register block does, and passes on
every release. All 46 mutants of ``make w24-mutants`` are killed; the three
of the record builder's held register are rewritten for the queue in
``tests/cases/mutants_w24``.

The bound for a header chosen at a cut
--------------------------------------

The specification's bound for matching a header chosen at a cut was given
in terms of the design's pipeline. A short testbench of the row readers,
the lane merge and the trigger (not committed) placed the loss at aligned
cycle ``L`` and the packet's last delivered word at ``R`` against the
matched word's cycle ``K``. On release 2.3's RTL, 26 runs with 17,268
packets (12,339 with the header chosen at the cut) matched exactly when
``L <= K + 2`` and ``R <= K + 1``: the merge cuts at the later of
``L + 8`` and ``R + 9``, and the parser matches up to a lag of 10. Four of
its groups gave the same on release 2.4's RTL. The specification now states
that rule.

Layout runs
-----------

An early layout of an unfinished RTL (without the lane merge repair) missed
the clk_samp insertion cap at 355.2 ps, at the deskew's half-slot flops; the
finished RTL's layouts stayed under it, and that run decided nothing else.

w24-1 is release 2.3's flow on release 2.4's RTL (f5a9f61 without its
settings file). Synthesis gave 61,222 cells (release 2.3: 56,024), the
placed utilisation rose to 70.1%, and timing after routing was met (+12.5 ps
setup at SS, +9.7 ps hold at FF in the flow's report). The flow's clock check
failed one pair::

    FAIL skew clk_qtr  ss  97.2 ps (cap 80) over 494780 pairs,
         u_deskew.g_trio[0].u_reader.read_cycle[6] (386.6) to u_deskew.g_trio[0].u_ram.u_ram/rclk (289.4)

The clock tree stage gives each register file clock pin a copy of the
nearest leaf buffer of its clock. For trio 0's read clock that was a buffer
7.3 um away whose four sinks are clock gates, with its input at 258.9 ps
against 356.0 ps at the leaves that drive registers, so the copy clocked the
register file a gate and a net early. Release 2.4's settings make the stage
pass over buffers that drive only clock gates for an ungated register file
pin (the gated decode-table pins keep the old rule, which their cap needs).

w24-2 is the same RTL with that setting (f5a9f61). The stage took a leaf
19.1 um away and put the pin at 392.9 ps; the flow's checks passed (worst
spread 49.8 ps, clk_samp insertion 348.3 ps against 350). The whole sign-off
without ``--record`` passed 28 checks and failed one::

    FAIL  mutants      1 of 2 items passed
    all      83.333 % (at least 85), 25 of 30 caught
    survivor 23 (all): ozona_event_queue.sv:125: 'from_read || below_write' inverted,
      in the logic of u_deskew.g_trio[1].u_queue.held

Survivor 23 is the new skip logic's window mask when the queue's pointers
have wrapped, and no top-level case had a lock over more than a few skipped
entries. Release 2.4's skew run (``tests/cases/w24/skew``, written by
``derivative/repair2/cases.py``) is release 2.1's skew case followed by ten
automatic locks with 12 or 40 code-error fill words per trio in the skipped
rows and the next packet 4 to 11 rows after the measurement packet; the
generator checks that each trio's queue window wraps at some lock. Release
2.3's RTL fails it (the packet after the lock is lost at 4 to 7 rows and in
both 40-word rounds), release 2.4's passes it (310 records, 258 triggers),
and rerun on the draw's binary it catches survivor 23 in its round at 10
rows. The bench takes the folder with ``+cases=tests/cases/w24``, so the
sign-off's twelve runs stay twelve.

w24-3 is w24-2's layout (the final DEF is the same file, 25a8e80d...) with
the bench of 722130b. Its whole sign-off with ``--record``::

    PASS  mutants      2 of 2 items passed
    figures: ... power_mw=46.48 period_ns=0.8 setup_slack_ns=0.019626
      hold_slack_ns=0.009914 ... cell_power_mw=14.181
    SIGNOFF PASS ozona_trg_w128_fix2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================ =============== ===============
Figure                           Release 2.3     Release 2.4
                                 (w23-2)         (w24-3)
================================ =============== ===============
Power at TT, cells               46.05, 13.77    46.48, 14.18 mW
Setup at SS                      +26.2 ps        +19.6 ps
Hold at FF                       +4.0 ps         +9.9 ps
Insertion clk_samp, half, qtr    341.3, 363.0,   348.3, 380.2,
                                 407.1 ps        400.7 ps
Worst spread                     55.5 ps         49.8 ps
SLVT share                       0.68%           2.87%
Cells synthesized, placed        56,024, 65,316  61,217, 71,199
Utilisation, start and final     56.8%, 66.3%    60.1%, 70.0%
IR drop, worst rail              1.93%           1.99%
Coverage, lines / branches       97.7 / 95.3%    97.5 / 94.7%
Mutant draw, all / control       90 / 80%        86.7 / 80%
================================ =============== ===============

The worst setup path at SS is the sample bus (``samp_data[18]``), the worst
hold at FF a scan path in the lane merge's store. The project's own checks
passed: crossings (nine clock pairs, no exception), clock insertion and
spread at SS and FF, scan shift through all 16 chains, the spare cells (all
free), the four-state reset run, and the timing abstract, within 3 ps at
every interface. The ECO stage found no slew or capacitance miss on the
constant nets. Final DEF sha256 25a8e80d..., GDS 05511f32.... Release 2.2's
and 2.3's layouts were rebuilt after the shared clock-tree stage took the
setting, and their final DEFs are byte for byte as recorded (5f231b51...,
0b2bf040...).

Not done
--------

- No further DRC draws on release 2.4's layout beyond the whole run's.
- The record builder's mark of a record on its way out and the reload of a
  full queue in the cycle it sends are reached by no testbench; by the
  pipeline's timing neither is needed at a depth of four.
- The lane merge's queue depth of two rests on reasoning, with an assertion
  behind it.
- The skew case's lock rounds check records and reads only; the queue
  phases before them clear the matchers, so they raise no trigger.
