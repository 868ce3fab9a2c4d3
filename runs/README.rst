Runs
====

One row per run that reached a new stage or decided something. Setup is the
worst slack at SS with 5% OCV (clk_samp, clk_half, clk_qtr), hold the worst at
FF. Before the clock tree the clocks are ideal. The flow's own figures come
from its stage reports in ``build/flow``; the sign-off figures from
``signoff run`` with its own extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Cells, utilisation
   * - synth-1
     - MATCHERS 8, before 0449849
     - synthesis
     - -84 (estimate)
     - -3,261 (estimate)
     - not timed
     - not routed
     - not routed
     - 54,642 cells
   * - place-1
     - MATCHERS 8, before 0449849
     - detailed placement
     - +160 / +444 / +341
     - 0
     - not timed
     - not routed
     - not routed
     - 51,232 cells, 57.5%
   * - route-1
     - 0449849, MATCHERS 8
     - detailed route
     - +78 / +273 / +192
     - 0
     - +9.2
     - 3 tracks
     - 0
     - 58.8%
   * - route-2
     - 7540289, MATCHERS 6
     - detailed route, GDS; sign-off slack, electrical, clocks
     - +125 / +299 / +212 (sign-off +124)
     - 0
     - +6.8 (sign-off +5.2)
     - 0
     - 0
     - 49,671 cells, 59.0%
   * - route-3
     - 4096d14
     - detailed route, GDS, views; whole sign-off
     - +132 / +259 / +236
     - 0
     - +8.9
     - 0
     - 0
     - 49,731 cells, 59.1%
   * - route-4
     - 4096d14, grid of f9e9985
     - detailed route, GDS, views; whole sign-off: PASS
     - +138 / +259 / +202 (sign-off +144.1)
     - 0
     - +9.2 (sign-off +9.8)
     - 0
     - 0
     - 49,724 cells, 59.1%
   * - route-5
     - 2c42967 (event queue of 64 entries)
     - detailed route, GDS; sign-off timing, logic and layout groups
     - +130 / +285 / +190
     - 0
     - +10.2
     - 0
     - 0
     - 55,362 cells, 63.8%
   * - route-6
     - 5c14d31, clean clone
     - detailed route, GDS, views; whole sign-off: PASS
     - +130 / +285 / +189 (sign-off +130.0)
     - 0
     - +10.2 (sign-off +9.9)
     - 0
     - 0
     - 55,355 cells, 63.8%
   * - release
     - 7319cfd, clean clone
     - as route-6, the same DEF; whole sign-off with the release bars: PASS
     - +130 / +285 / +189 (sign-off +130.0)
     - 0
     - +10.2 (sign-off +9.9)
     - 0
     - 0
     - 55,355 cells, 63.8%
   * - eco-1
     - release 1.1 patch on release 1.0's database, a5cec88 to 199b1da
     - ECO to GDS: 226 cells added, 68 removed, 0 moved, 715 nets rerouted;
       whole sign-off FAIL on parasitics, power and IR drop (the new flops'
       names)
     - +130 / +285 / +190 (sign-off +130.4)
     - 0
     - +10.2 (sign-off +9.9)
     - 0
     - 0
     - release 1.0's cells with 226 added and 68 removed, 63.8%
   * - eco-2
     - 063a264
     - as eco-1 with the flops named as the database names registers; whole
       sign-off of ``ozona_trg_eco``: PASS, 29 checks
     - +130 / +285 / +190 (sign-off +130.4)
     - 0
     - +10.2 (sign-off +9.9)
     - 0
     - 0
     - as eco-1, 63.8%
   * - release-1.1
     - 2364f3a, clean clone
     - release 1.0 rebuilt (the DEF of 7319cfd), then the ECO as eco-2; both
       whole sign-offs with the release bars: PASS
     - +130 / +285 / +190 (sign-off +130.4)
     - 0
     - +10.2 (sign-off +9.9)
     - 0
     - 0
     - as eco-2, 63.8%
   * - grade-synth-1
     - release 1.1's RTL at 0.8 ns, 4a72eb9
     - synthesis of the 1.25 GHz grade
     - -150 (estimate, clk_qtr)
     - -5,086 (estimate)
     - not timed
     - not routed
     - not routed
     - 55,020 cells
   * - grade-1
     - 4a72eb9, release settings
     - grade to GDS; whole sign-off: every check passed but ``record`` (no
       row yet); clk_samp insertion 347.3 ps against 350
     - +11.5 / +145.7 / +117.3 (sign-off +15.3)
     - 0
     - +9.0 (sign-off +8.4)
     - 0
     - 0
     - 62,387 cells, 64.0%
   * - grade-2
     - 6941515, three clock delay buffers
     - grade to GDS; clk_samp insertion 329.4 ps, spread 51.9 ps; whole
       sign-off of ``ozona_trg_1250`` with ``--record``: PASS, 29 checks
     - +13.6 / +148.8 / +99.7 (sign-off +18.3)
     - 0
     - +8.9 (sign-off +9.0)
     - 0
     - 0
     - 62,670 cells, 64.0%
   * - release-1.2
     - 4cd3be0 and f2ba862, clean clone
     - release 1.0 rebuilt, then the ECO and the grade (the DEF of grade-2);
       whole sign-offs with the release bars: PASS
     - +13.6 / +148.8 / +99.7 (sign-off +18.3)
     - 0
     - +8.9 (sign-off +9.0)
     - 0
     - 0
     - as grade-2, 64.0%
   * - w128-synth-1
     - release 1.1's RTL with the memory patch at 0.8 ns, 0ff0f82
     - synthesis of the 256x128 derivative
     - -163 (estimate, clk_qtr)
     - -4,180 (estimate)
     - not timed
     - not routed
     - not routed
     - 55,070 cells
   * - w128-1
     - 0ff0f82, the grade's settings, no spare cells
     - derivative to GDS; whole sign-off: every check passed but ``frozen``
       (the start layout's 256x64) and ``record`` (no row)
     - +42.3 / +135.5 / +85.0 (sign-off +43.8)
     - 0
     - +7.2 (sign-off +8.9)
     - 0
     - 0
     - 62,447 cells, 63.9%
   * - w128-2
     - f5b1709, 44 spare groups
     - derivative to GDS; whole sign-off with ``--record``: every check
       passed but ``frozen`` (an outline-only start holds no cell); on the
       start without the 256x64 the whole sign-off with ``--record`` gave
       PASS, 29 checks
     - +13.3 / +154.6 / +89.2 (sign-off +13.7)
     - 0
     - +9.6 (sign-off +9.7)
     - 0
     - 0
     - 63,809 cells, 64.9%
   * - release-2.0
     - 4d93172, clean clone
     - release 1.0, the ECO, the grade and the derivative rebuilt in one
       ``make signoff``; whole sign-offs with the release bars: PASS
     - +13.3 / +154.6 / +89.2 (sign-off +13.7)
     - 0
     - +9.6 (sign-off +9.7)
     - 0
     - 0
     - as w128-2, 64.9%
   * - w21-1
     - dadf742, release 2.0's final database with 40 spares rewired
     - metal-only change to GDS; whole sign-off: every check passed but the
       bench and those that rest on it (release 2.1's cases unfinished)
     - sign-off +15.6
     - 0
     - sign-off +9.7
     - not routed globally (97 nets routed beside held nets)
     - 0
     - 63,809 cells, 64.9%
   * - w21-2
     - the layout of dadf742 with the bench of the release 2.1 commit
     - whole sign-off with ``--record``: PASS, 29 checks
     - sign-off +15.6
     - 0
     - sign-off +9.7
     - not routed globally
     - 0
     - as w21-1, 64.9%
   * - release-2.1
     - 8ee7d1b, clean clone
     - all five releases rebuilt in one ``make signoff``; whole sign-offs
       with the release bars: PASS
     - sign-off +15.6 (release 2.1)
     - 0
     - sign-off +9.7 (release 2.1)
     - as the runs above
     - 0
     - as w21-2, 64.9%

   * - w22-1
     - release 2.2's first RTL (fd192b2)
     - detailed route, GDS; whole sign-off: bench, coverage, rtl, goals and
       record failed (46.17 mW at TT)
     - +56 (flow); sign-off +60.5
     - 0
     - +8.3 (flow); sign-off +8.2
     - 0
     - 0
     - 55,647 synthesized, 66.2%
   * - w22-2
     - 1cb378e with two clk_samp delay buffers
     - detailed route; clock check failed (clk_samp to clk_qtr spread
       84.9 ps, cap 80)
     - +72.8 (flow)
     - 0
     - not read
     - 0
     - 0
     - 55,733 synthesized
   * - w22-3
     - 1cb378e
     - detailed route, GDS, project checks; timing abstract 6.6 ps beyond its
       limit on the record outputs' hold at FF, listed as pending
     - as w22-4
     - 0
     - as w22-4
     - 0
     - 0
     - 65,733 cells, 66.3%
   * - w22-4
     - the layout of w22-3 (2dcd6ca)
     - whole sign-off with ``--record``: PASS, 29 checks, 46.37 mW at TT
     - sign-off +50.3
     - 0
     - sign-off +5.0
     - 0
     - 0
     - 65,733 cells, 66.3%

   * - release-2.2
     - 770de2b, clean clone
     - all six releases rebuilt in one ``make signoff``; whole sign-offs
       with the release bars: PASS
     - sign-off +50.3 (release 2.2)
     - 0
     - sign-off +5.0 (release 2.2)
     - as the runs above
     - 0
     - as w22-4, 66.3%

   * - w23-1
     - release 2.3's RTL (5f2aaf9)
     - detailed route, GDS, project checks; whole sign-off: electrical
       failed (13 pins of test_mode's tree over the slew limit at SS, by up
       to 5.7 ps)
     - +22.5 (flow); sign-off +26.2
     - 0
     - +5.8 (flow); sign-off +4.0
     - 0
     - 0
     - 56,024 synthesized, 66.3%
   * - w23-2
     - w23-1 with release 2.3's ECO stage (2 cells resized)
     - whole sign-off with ``--record``: PASS, 29 checks, 46.05 mW at TT
     - sign-off +26.2
     - 0
     - sign-off +4.0
     - 0
     - 0
     - 65,316 cells, 66.3%

   * - release-2.3
     - 922aa3b, clean clone
     - releases 1.0, 1.2, 2.0, 2.2 and 2.3 rebuilt in one ``make signoff``;
       whole sign-offs with the release bars: PASS
     - sign-off +26.2 (release 2.3)
     - 0
     - sign-off +4.0 (release 2.3)
     - as the runs above
     - 0
     - as w23-2, 66.3%

   * - w24-1
     - release 2.4's RTL (f5a9f61 without its settings)
     - detailed route, GDS; the flow's clock check failed: clk_qtr spread
       97.2 ps at trio 0's register file read clock
     - +12.5 (flow)
     - 0
     - +9.7 (flow)
     - 0
     - 0
     - 61,222 synthesized, 70.1%
   * - w24-2
     - w24-1 with release 2.4's settings (f5a9f61)
     - project checks pass; whole sign-off: mutants failed, 25 of 30 (83.3%)
     - sign-off +19.6
     - 0
     - sign-off +9.9
     - 0
     - 0
     - 71,199 cells, 70.0%
   * - w24-3
     - w24-2's layout with release 2.4's skew case (722130b)
     - whole sign-off with ``--record``: PASS, 29 checks, 46.48 mW at TT
     - sign-off +19.6
     - 0
     - sign-off +9.9
     - 0
     - 0
     - 71,199 cells, 70.0%
   * - w25-1
     - the first repair RTL, before 6f54f71
     - detailed route, GDS; the flow's checks passed; replaced by a rewrite
       of the end logic
     - +0.2 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 0
     - 61,345 synthesized, 70.3%
   * - w25-2
     - the second repair RTL, before 6f54f71
     - whole sign-off stopped after its mutant draw failed, 25 of 30 (83.3%),
       when a unit testbench found the cut leftovers
     - +20.8 (flow)
     - 0
     - not read
     - 0
     - 0
     - 61,415 synthesized, 70.2%
   * - w25-3
     - a build that also dropped stale words eight a cycle
     - stopped in the repair stage
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
   * - w25-4
     - release 2.5's RTL (6f54f71)
     - whole sign-off: mutants failed, 25 of 30 (83.3%); record had no row
     - sign-off +31.8
     - 0
     - sign-off +7.3
     - 0
     - 0
     - 71,875 cells, 70.3%
   * - w25-5
     - w25-4's layout with release 2.5's sync_loss case (a4cfc2d)
     - whole sign-off with ``--record``: PASS, 29 checks, 46.75 mW at TT
     - sign-off +31.8
     - 0
     - sign-off +7.3
     - 0
     - 0
     - 71,875 cells, 70.3%

Release runs and CI rehearsals
------------------------------

Each release run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of the release commit with ``build/`` empty, and each rehearsal is ``.ci/run``
in a fresh clone with an empty HOME.

============ ======== ============================================== ==========
Commit       Run      Result                                         Time
============ ======== ============================================== ==========
7319cfd      release  SIGNOFF PASS ``ozona_trg``, 29 checks          66 min
7319cfd      CI       passed                                         21 min
2364f3a      release  SIGNOFF PASS ``ozona_trg``, 29 checks,         83 min
                      and ``ozona_trg_eco``, 30 checks
2364f3a      CI       passed                                         15.6 min
e93de29      CI       passed, the unit-testbench runs included       11.7 min
85d7935      CI       passed, the grade's bench, placement,          24.9 min
                      early run and equivalence included
4cd3be0      release  stopped after ``ozona_trg`` passed (29         50 min
                      checks): the ECO's copy of the project
                      had no link to grade/
f2ba862      release  the same clone at f2ba862, ``make              98 min
                      eco-signoff grade-signoff``: SIGNOFF
                      PASS ``ozona_trg_eco`` (30 checks) and
                      ``ozona_trg_1250`` (30 checks)
b6936a5      CI       passed, on an otherwise idle machine           20.5 min
4d93172      release  SIGNOFF PASS ``ozona_trg`` (28 checks),        141 min
                      ``ozona_trg_eco`` (29), ``ozona_trg_1250``
                      (30) and ``ozona_trg_w128`` (30)
4d93172      CI       passed, the derivative's bench,                21.3 min
                      placement, early run and equivalence
                      and the spare check's bad case
                      included, beside the release run
585d04a      CI       passed, on an otherwise idle machine           22.0 min
8ee7d1b      release  SIGNOFF PASS ``ozona_trg`` (29 checks),        86 min
                      ``ozona_trg_eco`` (30), ``ozona_trg_1250``
                      (30), ``ozona_trg_w128`` (30) and
                      ``ozona_trg_w128_eco`` (30)
8ee7d1b      CI       passed, release 2.1's cases, unit benches,     8.4 min
                      failing case and bench included, beside the
                      release run, on the present build machine
============ ======== ============================================== ==========

The machine was loaded with other runs during each of them, so the times are
upper figures. The release run of release 1.2 went in two steps: the fresh
clone of 4cd3be0 rebuilt release 1.0 and passed its sign-off with the release
bars, then stopped at the ECO's synthesis, because the ECO's copy of the
project lacked the grade's make include. After the fix, the same clone was
updated to f2ba862 and the ECO's and the grade's targets ran there, on
release 1.0's database of the first step (release 1.0's inputs are the same
in both commits). All three final DEF files equal those of the runs recorded
above byte for byte (release 1.0 6e425999..., release 1.1 d957f572...,
grade-2 34bc8799...), and the generated picture and tables equal the
committed ones.

The release run of release 2.0 was one uninterrupted ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of 4d93172, which rebuilt release
1.0, its ECO, the grade and the derivative from the committed files and
passed all four sign-offs with the release bars. A CI rehearsal and one DRC
draw at a time ran beside it. All four final DEF files equal those of the
runs recorded above byte for byte (release 1.0 6e425999..., release 1.1
d957f572..., grade-2 34bc8799..., w128-2 ae613e23...), and the generated
pictures and tables equal the committed ones. The clone had no lock folder
beside it when the first two sign-offs ran, so their ``lock`` check was not
applicable; one was then linked there, the grade's and the derivative's
sign-offs passed ``lock``, and ``signoff lock`` in the clone passed for every
locked file.

The release run of release 2.1 was one uninterrupted ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of 8ee7d1b, with the lock folder
beside it from the start, so every sign-off ran and passed ``lock``. It
rebuilt release 1.0, its ECO, the grade, the derivative and release 2.1's
metal-only change from the committed files and passed all five sign-offs
with the release bars, and the worst paths through release 2.1's used spares
came out as in w21-2. A CI rehearsal ran beside it, and DRC draws on
release 2.1's layout in ``/work`` ran beside its second half. The five final
DEF files equal those of the runs recorded above byte for byte, and the
generated pictures and tables equal the committed ones (``git status`` in
the clone was clean):

======================= ================================================================
Release, run            Final DEF sha256
======================= ================================================================
1.0, route-6            6e425999e769b328bc44ed08e779ad50fdd110afcfb9435f9334013fc4d885c0
1.1, eco-2              d957f5725b529d5dcbeaa489168c39445b32027a14a89947543effd3d630739f
1.2, grade-2            34bc8799df27ff1305721355fc3617a45d1b5e9318221280298e6ec2eed69fde
2.0, w128-2             ae613e234964274e9dc2d95e8db4ca0e5237de0682861204900a5012e575e084
2.1, w21-2              19570b874976128023530b2390afebcac4176ecec6f38493e09065458c260651
======================= ================================================================

The release run of release 2.2 was one uninterrupted ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of 770de2b, with the lock folder
beside it, from 08:41 to 10:40 (119.5 minutes). It rebuilt all six releases
from the committed files, ran release 2.2's 44 mutants and its equivalence
proof, and passed all six sign-offs with the release bars (``ozona_trg`` 29
checks, the other five 30 each). Release 2.2 took the release bars too,
since its power goal is met (46.372 mW); the project's own ``w22-abstract``
row in ``signoff/pending`` did not stop them. Every final DEF equals the one
recorded above or in w22-4 byte for byte, and ``git status`` in the clone
was clean:

======================= ================================================================
Release, run            Final DEF sha256
======================= ================================================================
1.0, route-6            6e425999e769b328bc44ed08e779ad50fdd110afcfb9435f9334013fc4d885c0
1.1, eco-2              d957f5725b529d5dcbeaa489168c39445b32027a14a89947543effd3d630739f
1.2, grade-2            34bc8799df27ff1305721355fc3617a45d1b5e9318221280298e6ec2eed69fde
2.0, w128-2             ae613e234964274e9dc2d95e8db4ca0e5237de0682861204900a5012e575e084
2.1, w21-2              19570b874976128023530b2390afebcac4176ecec6f38493e09065458c260651
2.2, w22-4              5f231b516a84b403b291064d93b2b1859e65ace24c422597ec76bfe544fffaae
======================= ================================================================

A CI rehearsal of 770de2b, ``.ci/run`` in a fresh clone with an empty HOME,
ran beside the release run's first part and passed in 13.3 minutes, with
release 2.2's bench, unit and test-mode testbenches, placement and early run
added.

The release run of release 2.3 was one uninterrupted ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of 922aa3b, with the lock folder
beside it, from 03:48 to 05:49 (120.9 minutes). It builds releases 1.0, 1.2,
2.0, 2.2 and 2.3; the ECO layouts of releases 1.1 and 2.1 are no longer part
of it. It ran release 2.2's 44 mutants and release 2.3's 46 (all killed),
release 2.3's repair testbenches (passing on its RTL, failing on release
2.2's), both equivalence proofs, and passed all five sign-offs with the
release bars (``ozona_trg`` 29 checks, the other four 30 each). Every final
DEF equals the one recorded above or in w23-2 byte for byte, and ``git
status`` in the clone was clean:

======================= ================================================================
Release, run            Final DEF sha256
======================= ================================================================
1.0, route-6            6e425999e769b328bc44ed08e779ad50fdd110afcfb9435f9334013fc4d885c0
1.2, grade-2            34bc8799df27ff1305721355fc3617a45d1b5e9318221280298e6ec2eed69fde
2.0, w128-2             ae613e234964274e9dc2d95e8db4ca0e5237de0682861204900a5012e575e084
2.2, w22-4              5f231b516a84b403b291064d93b2b1859e65ace24c422597ec76bfe544fffaae
2.3, w23-2              0b2bf0409492deee1d62dfc2d99573263b73159fe51bc31e22d5f2444b758fe7
======================= ================================================================

An earlier release run of 8e36da8 stopped at release 2.2's mutants: with
``control_tb``'s divider checks listed as misses on release 2.2's RTL, the
runner compared only the failed checks of that run and missed the RTL
assertion by which it had killed ``record_skid_gate_no_reset``. The runner
now fails a listed run on any assertion error (922aa3b), and ``make
w22-mutants`` kills all 44 again.

The release run of release 2.5 was one uninterrupted ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of ccde738, with the lock folder
beside it, from 17:38:02 to 21:00:06 (202.1 minutes). It builds releases
1.0, 1.2, 2.0, 2.2, 2.3, 2.4 and 2.5. It ran the mutants of releases 2.2 to
2.5 (44, 46, 46 and 55, all killed), the repair testbenches of releases 2.3
to 2.5 (passing on their own RTL, failing on the release before), release
2.5's run of the earlier repair testbenches, the unit and test-mode
testbenches of releases 2.3 and 2.4, the equivalence proofs, and passed all
seven sign-offs with the release bars (``ozona_trg`` 29 checks, the other six
30 each), ``lock`` in each. Every final DEF equals the one recorded above, in
w24-3 or in w25-5 byte for byte, and ``git status`` in the clone was clean.
Release 2.5's final DEF sha256 is
59888702f48bf47a4fab9e5ea1b1d3b9675fff27718e002ae3c59cdc914686b5.

A CI rehearsal of ccde738, ``.ci/run`` in a fresh clone with an empty HOME,
ran beside the release run's first part and passed in 23.9 minutes, with
release 2.5's repair testbenches, the earlier releases' repair testbenches
on its RTL, its cases check, failing case, bench, unit and test-mode
testbenches, placement and early run, and without release 2.4's bench,
unit, test-mode and early runs.

The release run of release 2.4 was one uninterrupted ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of f0a027b, with the lock folder
beside it, from 08:23:54 to 10:47:27 (143.6 minutes). It builds releases
1.0, 1.2, 2.0, 2.2, 2.3 and 2.4. It ran the mutants of releases 2.2, 2.3 and
2.4 (44, 46 and 46, all killed), the repair testbenches of releases 2.3 and
2.4 (passing on their own RTL, failing on the release before), the
equivalence proofs, and passed all six sign-offs with the release bars
(``ozona_trg`` 29 checks, the other five 30 each), ``lock`` in each. Every
final DEF equals the one recorded above, in w23-2 or in w24-3 byte for byte,
and ``git status`` in the clone was clean:

======================= ================================================================
Release, run            Final DEF sha256
======================= ================================================================
1.0, route-6            6e425999e769b328bc44ed08e779ad50fdd110afcfb9435f9334013fc4d885c0
1.2, grade-2            34bc8799df27ff1305721355fc3617a45d1b5e9318221280298e6ec2eed69fde
2.0, w128-2             ae613e234964274e9dc2d95e8db4ca0e5237de0682861204900a5012e575e084
2.2, w22-4              5f231b516a84b403b291064d93b2b1859e65ace24c422597ec76bfe544fffaae
2.3, w23-2              0b2bf0409492deee1d62dfc2d99573263b73159fe51bc31e22d5f2444b758fe7
2.4, w24-3              25a8e80d8ab9d8754dcc16d882405d519925cb1239d162bf00cfaec1551a1232
======================= ================================================================

A CI rehearsal of f0a027b, ``.ci/run`` in a fresh clone with an empty HOME,
ran beside the release run's first part and passed in 17.3 minutes, with
release 2.4's repair testbenches, cases check, failing case, bench, unit and
test-mode testbenches, placement and early run, and without release 2.3's
bench, unit, test-mode and early runs.

A CI rehearsal of 8e36da8, ``.ci/run`` in a fresh clone with an empty HOME,
ran beside that release run and passed in 17.1 minutes, with release 2.3's
repair testbenches, bench, unit and gate testbenches, placement and early run
added.

Records
-------

- :doc:`2026-12-20-first-synthesis`: the cell count and MATCHERS = 6.
- :doc:`2026-12-20-four-state-reset`: the divider's unknown start in four-state
  simulation.
- :doc:`2026-12-20-port-skew`: the divider flops as port registers of
  div_sync.
- :doc:`2026-12-20-mutants`: the mutant figures and the survivors left.
- :doc:`2026-12-20-signoff-route3`: the first whole sign-off, its three failed
  checks and their fixes.
- :doc:`2026-12-20-signoff-route4`: the whole sign-off that passed.
- :doc:`2026-12-20-divided-clock-forms`: the divided clocks on the divider
  flops, and why the clock-tree stage keeps them on the muxes.
- :doc:`2026-12-20-timing-abstract`: the hand-off Liberty view against the
  flat block.
- :doc:`2026-12-20-crossings-and-clocks`: the crossing report and the clock
  insertion and spread at SS and FF.
- :doc:`2026-12-20-signoff-route6`: the clean run of 5c14d31, its worst paths
  and the release run.
- :doc:`2026-12-20-drc-windows`: further draws of the DRC windows.
- :doc:`2026-12-21-queue-overflow`: the event queue's overflow on release
  1.0, the failing case of release 1.1.
- :doc:`2026-12-21-eco-release-1.1`: the ECO of release 1.1, its netlist
  patch, layout and sign-off.
- :doc:`2026-12-21-grade-first-layout`: the first layouts of the 1.25 GHz
  grade, the misses by class, and the clock delay buffers.
- :doc:`2026-12-21-grade-signoff`: the whole sign-off of the grade and its
  worst paths.
- :doc:`2026-12-21-grade-drc-windows`: further draws of the DRC windows on the
  grade's layout.
- :doc:`2026-12-22-w128-first-layout`: the first layouts of the 256x128
  derivative, with and without spare cells, and the checks that the spare
  flops failed.
- :doc:`2026-12-22-w128-signoff`: the whole sign-off of the derivative and
  its worst paths, the SRAM paths included.
- :doc:`2026-12-22-w128-drc-windows`: further draws of the DRC windows on the
  derivative's layout.
- :doc:`2026-12-22-control-tb`: control_tb's matcher accesses taken from
  MATCHERS and its divider checks after a div_sync in reset, which cleared the
  39 listed failures of the unit testbench runs.
- :doc:`2026-12-22-w21-eco`: release 2.1's metal-only change, its routing
  beside held nets, its testbench and its sign-off, with the worst paths
  through the used spares.
- :doc:`2026-12-22-w21-drc-windows`: further draws of the DRC windows on
  release 2.1's layout.
- :doc:`2026-12-23-w21-power-breakdown`: release 2.1's power by unit and
  register group, the load shares of the groups on the workload and the
  break-even size of a clock gate.
- :doc:`2026-12-23-w22-signoff`: release 2.2's clock gates, its four layout
  runs, the power before and after, and its sign-off.
- :doc:`2026-12-23-w22-drc-windows`: further draws of the DRC windows on
  release 2.2's layout.
- :doc:`2026-12-24-w23-repairs`: release 2.3's five repairs with their
  testbenches before and after, its two layout runs, the slew of the
  constant nets and the ECO stage that repairs it, and its sign-off.
- :doc:`2026-12-24-w24-repairs`: release 2.4's four repairs with their
  testbenches before and after, the bound for a header chosen at a cut, its
  layout runs, the clock tree's leaf for the register file pins, the skew
  case that the mutant draw called for, and its sign-off.
- :doc:`2026-12-24-w25-repairs`: release 2.5's lane merge repair and the
  second case of its cause, its testbenches before and after, the framing
  option of the older testbenches, the bound for a header chosen at a cut,
  its layout runs, the code-error rounds that the mutant draw called for,
  and its sign-off.

``signoff.csv`` holds the main figures of route-6 (``ozona_trg``), of
eco-2 (``ozona_trg_eco``), of grade-2 (``ozona_trg_1250``), of w128-2
(``ozona_trg_w128``), of w21-2 (``ozona_trg_w128_eco``), of w22-4
(``ozona_trg_w128_lp``), of w23-2 (``ozona_trg_w128_fix``), of w24-3
(``ozona_trg_w128_fix2``) and of w25-5 (``ozona_trg_w128_fix3``), each written
by its whole sign-off with ``--record``.
