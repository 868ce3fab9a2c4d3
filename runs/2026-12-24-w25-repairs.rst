Release 2.5: the lane merge's packet end, layout and sign-off
=============================================================

Release 2.4 was run against its specification from the ports, and bursts
that end inside their header words, sent back to back at 4.25 Gsym/s,
overran its lane merge. Release 2.5 repairs the merge
(``derivative/repair3/rtl.patch``) and is laid out anew by release 2.4's
flow. Every figure here is from runs on this machine on 2026-12-24.

The fault
---------

A packet ended only in a cycle in which it gave no word, and a packet with
words handed the merge over to the next one in that cycle only once its six
header words had gone. A burst of one to five words a trio is a packet cut
inside its header, so it held the merge for its word cycles and one more,
while such bursts come every 1.1 to 2.9 rows. With one or two words the
window queue filled within about six bursts and ``window_queue_room`` fired;
with four words the eight-word store of the trio overflowed at about the
twelfth burst, and later records showed no header and a bad-copy count of 0.
A queue of 16 windows in a trial build only delayed the store overflow.

The merge now ends a packet in the first cycle that leaves a position free
after its last words, which can be its first cycle, and the next packet
starts in the cycle after; the hand-over at the cut is gone. A trio whose
own sync word is in the current row is not taken as ended, although the
reader's state before the row says so. ``merge_start`` now comes with the
packet's first words and ``merge_lost`` with its last, so the trigger and
the record builder take a start and a loss in one cycle as a packet of that
cycle alone.

While testing that change, ``merge_cut_leftover_tb`` found a second case of
the same cause, on release 2.4 as well. Seed 2, case 142: three trios at a
UI of 4 samples, trio 0 a row late, the cut packet 6/11/7 words a trio. At
the cut trio 1 still held four of the cut packet's words beyond the three
oldest, which left three a cycle, so the next packet waited two cycles while
trio 2, a row ahead, held six words and took three more into its eight-word
store. The store overflowed, the packet was doomed, and its record came
truncated with no header where a complete long packet was sent. A cut now
takes every word of its packet out of the stores at once, and the packet
takes no word of the row of its cut. An intermediate build that also
dropped stale words eight a cycle was stopped: each of the two changes
covered the case alone, and a mutant of either then survived every bench.

The testbenches
---------------

Each of the four unit testbenches in ``derivative/repair3/unit`` fails on
release 2.4's RTL (``make w25-repair-benches-before``) and passes on release
2.5's (``make w25-repair-benches``), and seeds 1 to 20 were run by hand as
well. First FAIL line of each on release 2.4's RTL, seed 1::

    header_cut_bound_tb    FAIL R = K + 2, L = K + 2: record bit 120 is 0, expected 1
                           (K 66 on trio 1, L = K + 2, R = K + 2)
    merge_burst_rate_tb    FAIL cycle 915: start while the burst 0 of group 14 (1 trio(s),
                           0 word(s), UI 4, 20 bursts) at row 907 fine 53 runs
    merge_cut_leftover_tb  FAIL cycle 73: the cut packet of row 63 fine 60 (case 0, fixed,
                           short next packet behind held words, ...) ended, expected in cycle 72
    trigger_one_cycle_tb   FAIL one_cycle_alone: 2 records seen, 3 expected

``merge_burst_rate_tb``'s first line on release 2.4 is the old framing (a
start with ``merge_lost`` was a hand-over there). Its lines on the fault
itself follow, with 23 ``window_queue_room`` errors at seed 1::

    FAIL cycle 1096: no start for the burst 10 of group 18 (1 trio(s), 1 word(s),
      UI 4 or 5, 15 bursts) at row 1083 fine 35
    1 word(s), UI 4: 74 bursts, 74 packets, 60 starts, 60 records

========================== =================== =================== ==============================
Testbench                  Release 2.4         Release 2.5         Cases
========================== =================== =================== ==============================
``merge_burst_rate_tb``    154 of 37,278       pass, seeds 1 to 20 0 to 12 words a trio, one to
                           checks failed                           three trios, UI 4 or 4 and 5,
                                                                   6 to 20 bursts a group
``header_cut_bound_tb``    72 of 1,094 failed  pass, seeds 1 to 20 8 fixed and 200 random packets
                                                                   with the header chosen at the
                                                                   cut
``trigger_one_cycle_tb``   26 of 112 failed    pass, seeds 1 to 20 six groups at the trigger's
                                                                   input
``merge_cut_leftover_tb``  373 of 7,538 failed pass, seeds 1 to 20 fixed and 180 random cuts with
                                                                   words left on a trio
========================== =================== =================== ==============================

Release 2.5's sync_loss run of the top-level testbench
(``tests/cases/w25/sync_loss``, written by ``derivative/repair3/cases.py``
with release 2.1's generator and model) is release 2.1's sync_loss case
followed by twenty rounds of bursts that end inside their header words, on
one trio (CTRL 0x10B) and on three (0x30B), and by rounds of long packets
with code errors in single payload words. On release 2.4's RTL it fails
(``make w25-failing-case``) with 16 ``window_queue_room`` errors and FAIL
lines on records only::

    FAIL edge 5528: record 26: expected 0040000000000000000000000000e1de under mask
      ffffffffffffffffffffffffffffffff, seen 0040000000000000000000000000e22e (differs in time)

The bench reads it with ``+cases=tests/cases/w25``, so the sign-off's twelve
runs stay twelve.

Release 1.0's ``tb/unit/deskew_tb.sv``, release 2.3's ``merge_sync_only_tb``
and release 2.4's ``merge_end_sync_tb`` check the merge's framing cycle by
cycle. With ``+lost_with_last_word`` they take release 2.5's framing: within a
cycle a start, then words, then ``merge_lost``, and a start with
``merge_lost`` as a packet of one cycle. Without it their logs on release
2.4's RTL are byte for byte as before. On release 2.5's RTL without the
option they fail only on framing: ``deskew_tb`` 175 errors in 12 of its 13
tests, all of one check (``merge_lost`` in a cycle with a word),
``merge_sync_only_tb`` 179 failed checks and ``merge_end_sync_tb`` 1,360,
with every start and record there. With the option they pass, and every
unit testbench run of release 2.5 gets it. ``merge_end_sync_tb``'s expected
cycles under the option follow release 2.5's rule for the end, which every
measured cycle met.

The bound for a header chosen at a cut
--------------------------------------

The measurement bench of release 2.4's record, extended to cut any trio,
ran 42 runs on both releases (15,641 packets with the header chosen at the
cut) and 63 more on release 2.5 (14,276). Release 2.4 matched exactly when
``L <= K + 2`` and ``R <= K + 1``; release 2.5 matches exactly when
``L <= K + 2`` and ``R <= K + 2``, because the merge cuts at the later of
``L + 8`` and ``R + 8`` instead of ``R + 9``. When a packet's last words fill
all positions of their cycle, release 2.5 cuts a cycle later; 23 packets did
so, all with ``L = R = K``, and none with ``R = K + 2``. The specification
now states the new bound and the old one for releases 2.3 and 2.4, and
``header_cut_bound_tb`` checks it.

Mutants
-------

``make w25-mutants`` runs release 2.4's 46 mutants and nine of the repair's
own (``tests/cases/mutants_w25``) on release 2.5's RTL, with the top-level
runs, the unit testbenches, the gate testbenches and, new for this release,
the unit testbenches of ``derivative/repair3/unit``. All 55 are killed. Of
the nine, the framing of one-cycle packets in the trigger and record builder
is caught only by ``trigger_one_cycle_tb``, a cut that takes at most three
words of a trio only by the fixed cases of ``merge_cut_leftover_tb`` (at seed
2 alone before those were added), and the end taken behind stale words only
by its failed-window case, which holds the merge locked as programmed delays
do.

Layout runs
-----------

w25-1 is release 2.4's flow on the first repair RTL: 61,345 cells
synthesized, 70.3% final utilisation, setup after routing +0.2 ps at SS on
the sample bus in the flow's report. Its lane merge drew a note of the
simulator that its values might differ from run to run; the end logic was
rewritten into the emission loop, which removed the note, and nothing else of
that run was kept.

w25-2 is the second RTL (setup +20.8 ps in the flow's report, clk_samp
insertion 344.4 ps). Its whole sign-off passed every check it reached but
the mutant draw, 25 of 30 (83.3%, limit 85), and was stopped when
``merge_cut_leftover_tb`` found the second case above. w25-3, with stale
words dropped eight a cycle, was stopped in its repair stage.

w25-4 is the final RTL. Synthesis gave 61,191 cells (release 2.4: 61,217)
and the flow's checks passed: clk_samp insertion 334.7 ps, worst spread
41.2 ps, final utilisation 70.3%. The ECO stage resized one cell for slew on
the constant nets. Its whole sign-off without ``--record`` failed two
checks::

    FAIL  mutants      1 of 2 items passed
    fail all: 83.333 % (at least 85), 25 of 30 caught
    note: survivor 8 (all): ozona_trigger.sv:257: 'in_packet[position] && slot_code_error[position]'
      stuck at 0, in the logic of u_trigger.u_record_builder.payload_code_error
    ERROR record       0 of 1 items passed
    error run: runs/signoff.csv has no row for ozona_trg_w128_fix3

Survivor 8 drops a payload code error at one of the nine word positions,
the fifth, and no packet of the bench had its only code error there. The
sync_loss case's code-error rounds now place single payload code errors at
every position on three trios and at each of six on two; a copy of the RTL
with each position dropped in turn fails the run, each at its own records.
The other four survivors are release 2.4's.

w25-5 is w25-4's layout with the bench of a4cfc2d. Its whole sign-off
with ``--record``::

    PASS  mutants      2 of 2 items passed
    figures: ... power_mw=46.748 period_ns=0.8 setup_slack_ns=0.031822
      hold_slack_ns=0.007306 ... cell_power_mw=14.474
    SIGNOFF PASS ozona_trg_w128_fix3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================ =============== ===============
Figure                           Release 2.4     Release 2.5
                                 (w24-3)         (w25-5)
================================ =============== ===============
Power at TT, cells               46.48, 14.18    46.75, 14.47 mW
Setup at SS                      +19.6 ps        +31.8 ps
Hold at FF                       +9.9 ps         +7.3 ps
Insertion clk_samp, half, qtr    348.3, 380.2,   334.7, 380.1,
                                 400.7 ps        372.6 ps
Worst spread                     49.8 ps         41.2 ps
SLVT share                       2.87%           3.84%
Cells synthesized, placed        61,217, 71,199  61,191, 71,875
Utilisation, start and final     60.1%, 70.0%    60.2%, 70.3%
IR drop, worst rail              1.99%           1.99%
Coverage, lines / branches       97.5 / 94.7%    99.0 / 96.8%
Mutant draw, all / control       86.7 / 80%      86.7 / 85%
================================ =============== ===============

The project's own checks passed: crossings (nine clock pairs, no
exception), clock insertion and spread at SS and FF, scan shift through all
16 chains, the spare cells (all free), the four-state reset run, and the
timing abstract, within 3 ps at every interface. Final DEF sha256
59888702..., GDS fa32612d....

Not done
--------

- No further DRC draws on release 2.5's layout beyond the whole run's.
- A trio's next sync word inside the previous packet's still-open window is
  left out with an alignment error; ``merge_cut_leftover_tb`` keeps its
  next packets clear of it, and the specification does not state it.
- The late cut of a packet whose last words fill their cycle was not shown
  to stay within ``R <= K + 2`` for three trios.
- ``merge_burst_rate_tb`` seldom catches release 2.4's fault at two words a
  trio at the tightest legal gap it models; the sync_loss case does.
- The record builder's mark of a record on its way out and the reload of a
  full queue in the cycle it sends are still reached by no testbench.
