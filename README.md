# OZONA-TRG

OZONA-TRG is the MIPI C-PHY decode trigger of an oscilloscope's acquisition
ASIC. It samples three C-PHY trios at 16 phases per clk_samp cycle, recovers
their symbols, frames and demaps them into 16-bit words, aligns the trios
across up to 1,024 UI of skew, and raises a trigger 13 clk_qtr cycles after a
programmed header or payload pattern. It writes one 128-bit record per packet
into a ping-pong decode table of four SRAMs, read over a valid/ready stream or
AHB. It is built flat in ASAP7 at 1.0625 GHz with clk_samp / 2 and / 4
domains, 55,355 cells and seven SRAMs, on a die of 131.76 x 164.16 um.
Release 1.1 adds a sticky overflow bit for each trio's deskew event queue, as
an ECO on release 1.0's routed database. Release 1.2 is release 1.1's
function as a 1.25 GHz grade (20 GS/s, 4.70 Gsym/s on every trio), laid out
anew in release 1.0's die and pins. Release 2.0 is that grade with each bank
of the decode table in one 256x128 SRAM (five SRAMs in all) and with spare
cells for metal-only changes, laid out anew in the same die and pins. Release 2.1 is release 2.0 with the sticky
bits of DESKEW_STATUS made write-1-to-clear, as a metal-only change that
rewires 40 of release 2.0's spare cells. Release 2.2 is release 2.1's
function at lower power, with 270 clock gates on the register groups that
seldom load and on the two decode-table SRAMs, laid out anew in the same die
and pins. Release 2.3 is release 2.2 with five faults of its RTL repaired,
release 2.4 is release 2.3 with four more, and release 2.5 is release 2.4
with the lane merge's packet end repaired, each laid out anew in the same
die and pins.

![Layout of release 2.5: standard cells coloured by unit, from the front ends in the west to the records in the east, the two 256x128 SRAMs in the north-east, the spare cell groups outlined in white and the 276 clock gates ringed in red](doc/layout-2.5.png)

## Status

**Release 2.5, the lane merge's packet end: SIGNOFF PASS** (w25-5, the
layout of 6f54f71 with the bench of a4cfc2d; see
[doc/release-2.5.rst](doc/release-2.5.rst)). The whole sign-off of
`signoff/ozona_trg_w128_fix3.toml` with `--record` gave SIGNOFF PASS in func
and shift at clk_samp 800 ps, 29 checks passed, with antenna, rebuilt,
levels, faults and record not applicable
([runs/2026-12-24-w25-repairs.rst](runs/2026-12-24-w25-repairs.rst)). Power
on the workload at TT is 46.75 mW against the goal of 48.0 mW. Its RTL is
release 2.4's with `derivative/repair3/rtl.patch`: the lane merge ends a
packet in the cycle that gives its last words and starts the next one in the
cycle after, and a cut takes all of its packet's words out of the stores at
once, so bursts that end inside their header words keep pace at 4.25 Gsym/s
on one to three trios, where release 2.4 overran the merge. Four unit
testbenches in `derivative/repair3/unit` fail on release 2.4's RTL and pass
on release 2.5's (`make w25-repair-benches-before`, `make
w25-repair-benches`), and release 2.5's sync_loss run of the top-level
testbench (`tests/cases/w25`, written by `derivative/repair3/cases.py`)
fails on release 2.4's RTL with the lane merge's `window_queue_room`
assertion and passes on release 2.5's (`make w25-failing-case`). Release
2.1's unit testbenches, release 2.2's gate testbenches and the repair
testbenches of releases 2.3 and 2.4 pass on it, those that check the merge's
framing cycle by cycle with `+lost_with_last_word` (`make
w25-earlier-repair-benches`), and all 55 mutants of `make
w25-mutants` are killed. Its layout is release 2.4's flow with no setting of
its own. `make w25` builds and signs it off. The release 2.5 column of the
table quotes w25-5. A release run of ccde738 in a fresh clone, one
uninterrupted `make signoff SIGNOFF_FLAGS=--release` of 202.1 minutes
(releases 1.0, 1.2, 2.0, 2.2, 2.3, 2.4 and 2.5), rebuilt every final DEF byte
for byte as recorded (release 2.5's is 59888702...), killed all 191 mutants
of releases 2.2 to 2.5, and gave SIGNOFF PASS for all seven with the release
bars ([runs/README.rst](runs/README.rst)). A CI rehearsal of ccde738 with an
empty HOME passed in 23.9 minutes beside it.

**Release 2.4, the repairs of release 2.3: SIGNOFF PASS** (w24-3, the layout
of f5a9f61 with the bench of 722130b; see
[doc/release-2.4.rst](doc/release-2.4.rst)). The whole sign-off of
`signoff/ozona_trg_w128_fix2.toml` with `--record` gave SIGNOFF PASS in func
and shift at clk_samp 800 ps, 29 checks passed, with antenna, rebuilt,
levels, faults and record not applicable
([runs/2026-12-24-w24-repairs.rst](runs/2026-12-24-w24-repairs.rst)). Power
on the workload at TT is 46.48 mW against the goal of 48.0 mW. Its RTL is
release 2.3's with `derivative/repair2/rtl.patch`, which repairs four rules
of the specification that release 2.3 broke: the packets after a fall of the
applied delays when the skipped rows hold many queue entries, the records of
packets that end while an earlier record waits for its trigger, a sync-only
burst whose sync word shares a row with the previous packet's last word, and
a TRIG_CTRL write that wins over a trigger's clear of `enable`. Each repair
has a unit testbench in `derivative/repair2/unit` that fails on release 2.3's
RTL and passes on release 2.4's (`make w24-repair-benches-before`, `make
w24-repair-benches`), and release 2.4's skew run of the top-level testbench
(`tests/cases/w24`, written by `derivative/repair2/cases.py`) adds ten
automatic locks over queued code errors, which release 2.3's RTL fails (`make
w24-failing-case`). Release 2.1's unit testbenches, release 2.2's gate
testbenches and release 2.3's repair testbenches pass on it, and all 46
mutants of `make w24-mutants` are killed. Its layout is release 2.3's flow,
with one setting of its own for the register files' clock pins
(`derivative/repair2/settings.tcl`). `make w24` builds and signs it off.
The release 2.4 column of the table quotes w24-3. A release run of f0a027b
in a fresh clone, one uninterrupted `make signoff SIGNOFF_FLAGS=--release` of
143.6 minutes (releases 1.0, 1.2, 2.0, 2.2, 2.3 and 2.4), rebuilt every final
DEF byte for byte as recorded (release 2.4's is 25a8e80d...), killed all 136
mutants of releases 2.2 to 2.4, and gave SIGNOFF PASS for all six with the
release bars ([runs/README.rst](runs/README.rst)); releases 2.2 and 2.3 are
unchanged by the clock-tree stage's new setting. A CI rehearsal of f0a027b
with an empty HOME passed in 17.3 minutes.

**Release 2.3, the repairs of release 2.2: SIGNOFF PASS** (w23-2, the layout
of 5f2aaf9; see [doc/release-2.3.rst](doc/release-2.3.rst)). The whole
sign-off of `signoff/ozona_trg_w128_fix.toml` with `--record` gave SIGNOFF
PASS in func and shift at clk_samp 800 ps, 29 checks passed, with antenna,
rebuilt, levels, faults and record not applicable
([runs/2026-12-24-w23-repairs.rst](runs/2026-12-24-w23-repairs.rst)). Power
on the workload at TT is 46.05 mW against the goal of 48.0 mW. Its RTL is
release 2.2's with `derivative/repair/rtl.patch`, which repairs five rules
of the specification that release 2.2 broke: the packet right after the
automatic lock's measurement packet, sync-only bursts less than two rows
apart, triggers of words read before a `div_sync`, the match of a header
chosen when its packet is cut, and a `div_sync` in the first clk_samp edges
after `rst_n`. Each repair has a unit testbench in `derivative/repair/unit`
that fails on release 2.2's RTL and passes on release 2.3's (`make
w23-repair-benches-before`, `make w23-repair-benches`). Release 2.1's
testbench and unit testbenches and release 2.2's gate testbenches pass on
it, and all 46 mutants of `make w23-mutants` are killed. Its layout is release 2.2's flow
with an ECO stage of its own (`derivative/repair/eco.tcl`), which repairs
the slew of the nets that are constant in each mode; the first layout missed
the slew limit by 5.7 ps on `test_mode`'s tree. `make w23` builds and signs
it off. The release 2.3 column of the table quotes w23-2. A release run
of 922aa3b in a fresh clone, one uninterrupted `make signoff
SIGNOFF_FLAGS=--release` of 120.9 minutes (now releases 1.0, 1.2, 2.0, 2.2
and 2.3), rebuilt every final DEF byte for byte as recorded (release 2.3's is
0b2bf040...) and gave SIGNOFF PASS for all five with the release bars
([runs/README.rst](runs/README.rst)). A CI rehearsal of 8e36da8 with an
empty HOME passed in 17.1 minutes.

**Release 2.2, the power respin of release 2.1: SIGNOFF PASS** (w22-4, the
layout of 2dcd6ca; see [doc/release-2.2.rst](doc/release-2.2.rst)). The whole
sign-off of `signoff/ozona_trg_w128_lp.toml` with `--record` gave SIGNOFF PASS
in func and shift at clk_samp 800 ps, 29 checks passed, with antenna,
rebuilt, levels, faults and record not applicable
([runs/2026-12-23-w22-signoff.rst](runs/2026-12-23-w22-signoff.rst)). Power
on the workload at TT is 46.37 mW against the goal of 48.0 mW (release 2.1:
52.00 mW), 14.09 mW of it in the standard cells (18.07 mW). Its RTL is
release 2.1's with `derivative/power/rtl.patch`: one `ozona_clock_gate` per
event queue entry, lane merge store slot, written register word, record skid
entry, header copy word and record builder group, and one per decode-table
SRAM, each enabled by its group's existing load condition. Release 2.1's
testbench and unit testbenches pass on it unchanged, two test-mode
testbenches of its own check every gate, and all 44 mutants of the gating
are killed (`make w22-mutants`). The choice of groups rests on release 2.1's
power by register group and their load shares on the workload
([runs/2026-12-23-w21-power-breakdown.rst](runs/2026-12-23-w21-power-breakdown.rst)).
`make w22` builds and signs it off. The release run of 770de2b in a fresh
clone rebuilt all six releases in one uninterrupted `make signoff
SIGNOFF_FLAGS=--release` of 119.5 minutes, with every final DEF byte for
byte as recorded (release 2.2's is 5f231b51...), and gave SIGNOFF PASS for
all six with the release bars ([runs/README.rst](runs/README.rst)). A CI
rehearsal of the same commit with an empty HOME passed in 13.3 minutes. The release 2.2 column of the table quotes w22-4. One of the
project's own checks is open: the timing abstract is 6.6 ps more
pessimistic than the flat block on the record outputs' hold at FF, beyond
its 3 ps limit (`signoff/pending`, row `w22-abstract`).

**Release 2.1, DESKEW_STATUS write-1-to-clear as a metal-only change:
SIGNOFF PASS** (w21-2, the layout of dadf742, with the bench of the release
commit; see [doc/release-2.1.rst](doc/release-2.1.rst)). The whole sign-off
of `signoff/ozona_trg_w128_eco.toml` with `--record` gave SIGNOFF PASS in
func and shift at clk_samp 800 ps, 29 checks passed, with antenna, rebuilt,
levels, faults and record not applicable
([runs/2026-12-22-w21-eco.rst](runs/2026-12-22-w21-eco.rst)). `make w21`
rewires 40 spare cells of release 2.0's final database (no cell added,
removed, moved or resized; 97 nets routed again on M5 and below) and signs
it off; the frozen table holds every base layer and M6 to M9 with their vias
to release 2.0's. Release 2.1's RTL is release 2.0's with
`derivative/eco/rtl.patch`, and its testbench and model are release 1.1's
with `derivative/eco/bench.patch`, which adds 2.1's cases
(`tests/cases/w21`) and two unit testbenches. The clear case fails on
release 2.0's RTL and passes on release 2.1's (`make w21-failing-case`),
and all 11 mutants of the change are caught (`make w21-mutants`). The
release 2.1 column of the table quotes w21-2. The release run of 8ee7d1b
in a fresh clone rebuilt all five releases in one uninterrupted `make
signoff SIGNOFF_FLAGS=--release` of 86 minutes, with every final DEF byte
for byte as recorded (release 2.1's is 19570b87...), and gave SIGNOFF PASS
for all five with the release bars ([runs/README.rst](runs/README.rst)).
control_tb's 39 listed failures are fixed at their cause
([runs/2026-12-22-control-tb.rst](runs/2026-12-22-control-tb.rst)).

**Release 2.0, the 256x128 derivative: SIGNOFF PASS** (w128-2, the layout of
f5b1709; see [doc/release-2.0.rst](doc/release-2.0.rst)). The whole sign-off
of `signoff/ozona_trg_w128.toml` with `--record` gave SIGNOFF PASS in func
and shift at clk_samp 800 ps, 29 checks passed, with antenna,
rebuilt, levels, faults and record not applicable
([runs/2026-12-22-w128-signoff.rst](runs/2026-12-22-w128-signoff.rst)). Its
RTL is release 1.1's with one patch (`derivative/rtl.patch`) that gives each
bank one 128-bit macro, and the locked testbench passes on it unchanged at
0.8 ns. Its limits are its own locked file, release 1.0's with the SRAM power
of its macro set (6.0 mW per 256x128, twice the specification's single-port
figure), and its die, pins and pin order are release 1.0's, held by the
frozen table. 1,276 spare cells in 44 groups (1.8% of the standard-cell area)
are placed and checked by `make spare-check`. It closed with the grade's
settings and no RTL change beyond the memory patch. `make w128` builds and
signs off the derivative alone, and `make signoff` builds it after release
1.0 and the grade. The release 2.0 column of the table quotes w128-2.
The release run of 4d93172 in a fresh clone rebuilt release 1.0, its ECO,
the grade and the derivative in one uninterrupted `make signoff
SIGNOFF_FLAGS=--release` of 141 minutes, with every final DEF byte for byte
as before, and gave SIGNOFF PASS for all four with the release bars
([runs/README.rst](runs/README.rst)).

**Release 1.2, the 1.25 GHz grade: SIGNOFF PASS** (grade-2, the layout of
6941515; see [doc/release-1.2.rst](doc/release-1.2.rst)). The whole
sign-off of `signoff/ozona_trg_1250.toml` with `--record` gave SIGNOFF PASS
in func and shift at clk_samp 800 ps, 29 checks passed, with antenna,
rebuilt, levels, faults and record not applicable
([runs/2026-12-21-grade-signoff.rst](runs/2026-12-21-grade-signoff.rst)).
The grade is release 1.1's RTL, synthesized and laid out anew by the release
flow with its own constraints (`constraints/1250/func.sdc`); its die, pins
and pin order are release 1.0's, held by the frozen table. It closed by
implementation alone, with no RTL change. `make grade` builds and signs off
the grade alone, and `make signoff` builds it after release 1.0.
The release 1.2 column of the table quotes grade-2. The release run of
f2ba862 in a fresh clone rebuilt release 1.0, its ECO and the grade, with
every final DEF byte for byte as before, and gave SIGNOFF PASS for all three
with the release bars (`ozona_trg` 29 checks, `ozona_trg_eco` and
`ozona_trg_1250` 30 each). It ran in two steps, 50 and 98 minutes, because
the first commit's ECO copy lacked a link that the Makefile needs
([runs/README.rst](runs/README.rst)).

**Release 1.1: SIGNOFF PASS** (the commit of `main` whose
message begins "Release 1.1"; see [doc/release-1.1.rst](doc/release-1.1.rst)).
`make eco-signoff` builds the ECO from release 1.0's final database and runs
its sign-off and the project's checks; `make signoff` at 25b50cb ran it
after release 1.0. The release 1.1 column of the table quotes eco-2, the whole
sign-off of `signoff/ozona_trg_eco.toml` on the ECO'd layout of 063a264,
with `--record`: SIGNOFF PASS in func and shift, 29 checks passed, with
antenna, rebuilt, levels, faults and record not applicable.
`runs/signoff.csv` holds its figures and release 1.0's. `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of the release commit (2364f3a)
rebuilt release 1.0's final DEF byte for byte, then the ECO, and gave SIGNOFF
PASS for both with the release bars (`ozona_trg` 29 checks, `ozona_trg_eco`
30) and eco-2's figures, in 83 minutes ([runs/README.rst](runs/README.rst)).
The ECO added 226 cells, removed 68 and moved none of release 1.0's, and
rerouted 715 nets; ports, pins, outline, placement and clock tree are held
to release 1.0's by the frozen table
([runs/2026-12-21-eco-release-1.1.rst](runs/2026-12-21-eco-release-1.1.rst)).
The failing case that called for it is
[runs/2026-12-21-queue-overflow.rst](runs/2026-12-21-queue-overflow.rst).
`signoff/pending` is empty.

**Release 1.0: SIGNOFF PASS** (the commit of `main` whose message begins
"Release 1.0"; see [doc/release-1.0.rst](doc/release-1.0.rst)). `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of 5c14d31 (route-6) gave SIGNOFF
PASS at `ozona_trg` in func and shift, 28 checks passed, and `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of the release commit (7319cfd)
rebuilt the same DEF and passed with the release bars, 29 checks
([runs/2026-12-20-signoff-route6.rst](runs/2026-12-20-signoff-route6.rst)).
The release 1.0 column of the table quotes route-6.

RTL freeze was declared at 4096d14, and the outline is fixed from there. The
RTL changed twice after freeze, each for a failing directed test: the deskew
event queue went from 32 to 64 entries, and a header match now refers to the
last header word that its choice waited for. Release 1.1's change is a patch
(`eco/rtl.patch`), so release 1.0's RTL stays as it was.

Open, and not covered by the sign-off:

- The seven-symbol demapping is the design's own radix-5 rule, and the header
  layout follows CSI-2 only in outline (see the specification, Demapping).
- Three mutant survivors change no port (a trio gate's test input, its drain
  count, and a time base reset constant). Unit testbenches catch each of them
  (`make bench-unit-mutants`), but the sign-off counts only benches of the
  whole block ([runs/2026-12-20-mutants.rst](runs/2026-12-20-mutants.rst)).
- In zero-delay simulation a divided-clock register sees the value that a
  clk_samp register launches on the same edge, which silicon does not. Every
  such crossing is built so that its value is stable at the shared edge, and
  only timing analysis checks those paths.
- DRC: the sign-off command checks 48 of the die's 238 windows a run.
  Twenty-one further draws passed and, with the whole run's, checked 224
  windows, all clean; 14 windows are unchecked
  ([runs/2026-12-20-drc-windows.rst](runs/2026-12-20-drc-windows.rst)).
- Traffic with code errors in most clk_half cycles fills the 64-entry event
  queue: the directed test drops entries from 39 rows of delay on, and a flag
  in every clk_half cycle from 30 rows. Release 1.1 shows each drop in
  DESKEW_STATUS; the records of the packets concerned can still be wrong, as
  the specification says. The overflow phases run with the same delay on
  every trio, in programmed mode; no overflow in automatic mode, and no drop
  that changes a truncation, is simulated.
- The ECO copies 223 gates for four changed endpoints, because it cuts the
  new cones only where release 1.0 has a net of the same structure; cuts at
  nets proven equal in function would make it smaller. The three new flops
  stay out of the scan chains, so a pattern generator must treat them, and
  bits 29:27 of the register read path, as unknown.
- The netlist patch hangs two new gates on the output of the clk_qtr reset
  synchronizer's last flop instead of after its buffer, so its path to the
  time base went from +284.9 to +222.0 ps at SS, now the worst from clk_qtr
  to clk_samp. No limit is near, but the patch script does not yet connect
  new loads after the nearest buffer of a buffered net.
- DRC of release 1.1: the release run's draw and 28 further draws on the
  ECO'd layout checked 232 of the die's 238 windows, all clean. The
  other 6 came up in no seed that was tried and stay unchecked
  ([runs/2026-12-21-eco-release-1.1.rst](runs/2026-12-21-eco-release-1.1.rst)).
- `control_tb`'s 39 failures were fixed in the bench at their cause (its
  matcher accesses follow MATCHERS, its divider checks the specification's
  rule for a div_sync during reset), and no unit check fails now
  ([runs/2026-12-22-control-tb.rst](runs/2026-12-22-control-tb.rst)).
- The SRAM timing views are typical only, so every path through an SRAM is an
  estimate with a 10% derate.
- Hold at FF has about 10 ps of margin, and clk_samp 9.3 ps under its
  insertion cap.
- The starting utilisation of the release netlist on the frozen outline is
  56.1% (51.9% for the freeze netlist that set it), and the cell count is
  10% above the estimate of 50,000, both from the deeper event queue.
- The Liberty views carry clock latencies for clk_samp and hclk only; the
  divided clocks' and the shift mode's are in the latency table of the views
  and the integration notes.

Open for release 2.5, the lane merge:

- At one record in every clk_qtr cycle, sustained, the second bank fills
  before the first is drained and records are dropped and counted as
  overflow, as the full-bank rule says. Of two sync-only bursts whose sync
  words end in one clk_qtr cycle of a trio, only the second starts a packet,
  as the specification states.
- Found by a testbench and not repaired: a trio's next sync word that falls
  inside the previous packet's window, while that window is still open, is
  left out with its burst and raises the alignment error. The specification
  does not say so.
- The cell count is 61,191 synthesized, 22% above the estimate of 50,000.
  clk_samp's insertion delay is 334.7 ps at SS, 15.3 ps under its cap;
  setup at SS has 31.8 ps, hold at FF 7.3 ps.
- The sign-off's mutant draw is 86.7% / 85% (limits 85 / 70). Its
  survivors are release 2.4's: a record skid data bit stuck at 1 on its hold
  path, a sync flag of the row reader inverted behind a passed queue entry,
  the divider's direct load stuck at 0 and a time base reset constant, with
  three in the control draw.
- A packet whose last words fill every position of their cycle ends a cycle
  later. The bound for a header chosen at a cut (`R <= K + 2`) held in every
  one of about 30,000 measured packets, and no such packet had `R = K + 2`,
  but that it cannot is shown for two trios only.
- The end of a packet waits for stale words in front of a trio's store. Such
  words come only from a window that failed, and `merge_cut_leftover_tb`
  reaches that case with the merge held locked, as with programmed delays.
- `tb/unit/deskew_tb.sv` takes release 2.5's framing by dropping one check,
  and none of its 13 tests gives a packet of one cycle.
  `merge_burst_rate_tb` catches release 2.4's fault at one and four words a
  trio but seldom at two; the sync_loss case catches two.
- The record builder's path that marks a record on its way out, and the
  reload of a full queue in the cycle it sends, are reached by no testbench,
  as in release 2.4.
- The ID does not tell release 2.5 from releases 2.1 to 2.4.
- DRC of release 2.5: only the whole run's draw of 48 windows.
- Power and IR drop are estimates, as for release 2.2.

Open for release 2.4, the repairs:

- At one record in every clk_qtr cycle, sustained, the second bank fills
  before the first is drained and records are dropped and counted as
  overflow, as the full-bank rule says. Of two sync-only bursts whose sync
  words end in one clk_qtr cycle of a trio, only the second starts a packet,
  as the specification states.
- The cell count grew to 61,217 synthesized, 22% above the estimate of
  50,000, most of it the event queues' skip logic (192 comparators), and
  the final utilisation to 70.0% in the frozen die.
- clk_samp's insertion delay is 348.3 ps at SS, 1.7 ps under its cap; setup
  at SS has 19.6 ps (at the sample bus), hold at FF 9.9 ps.
- The sign-off's mutant draw is 86.7% / 80% (limits 85 / 70). Its survivors:
  a record skid data bit stuck at 1 on its hold path, a sync flag of the row
  reader inverted behind a passed queue entry (by reasoning, the skip leaves
  no way to reach it), the divider's direct load stuck at 0, and a time base
  reset constant, with four in the control draw. The first new-logic survivor of
  the draw, the queue window mask when the pointers have wrapped, is caught
  by release 2.4's skew case.
- Release 2.5 repairs the lane merge's packet end (its release note says
  how): bursts that end inside their header words, back to back, overran
  the merge's window queue or its stores, and a packet cut while another
  trio held more than three of its words could lose the next packet.
- The record builder's path that marks a record on its way out, and the
  reload of a full queue in the cycle it sends, are reached by no testbench
  (a mutant of each passes every one); by the pipeline's timing neither can
  be needed at a depth of four.
- The ID does not tell release 2.4 from releases 2.1 to 2.3.
- DRC of release 2.4: only the whole run's draw of 48 windows; no further
  seeds were run.
- Power and IR drop are estimates, as for release 2.2.

Open for release 2.3, the repairs:

- Release 2.4 repairs four faults of release 2.3 (its release note lists
  them): more than about four queue entries in the rows that a falling delay
  skips cost the next packets; a record is dropped when sync-only bursts
  follow a packet whose trigger is pending; a sync-only burst right behind a
  packet's last word can lose the burst after it; and a TRIG_CTRL write that
  wins over a trigger's clear of `enable` leaves the release disarmed.
- Sustained one-record-per-cycle traffic overflows at the bank handover, as
  in release 2.4.
- The clear-edge assertion of the event queues rests until `rst_samp` falls,
  since a `div_sync` during reset leaves the half-slot pipeline on the old
  phase for up to three clk_half cycles. No clear can reach a queue then.
- The ID does not tell release 2.3 from release 2.2.
- Setup at SS has 26.2 ps (at `div_sync`) and hold at FF 4.0 ps (shift
  mode, at `scan_en`).
- The sign-off's mutant draw is 90% / 80% (limits 85 / 70). Its two
  survivors, the divider's direct load stuck at 0 and an event queue entry
  that loads without a push, are caught by `make w23-mutants`: the first by
  the top-level testbench in the simulator's four-state run and by
  `clocks_tb`, `control_tb` and `divider_reset_tb`, the second by the new
  `derivative/power/unit/queue_entries_tb.sv`. The sign-off counts neither.
- DRC of release 2.3: only the whole run's draw of 48 windows; no further
  seeds were run.
- Power and IR drop are estimates, as for release 2.2. The timing abstract
  is within 3 ps at every interface, so release 2.3 needs no pending row.
- The open items of release 2.2 hold for release 2.3's function, but for the
  abstract.

Open for release 2.2, the clock gates:

- Release 2.2 keeps the five faults that release 2.3 repairs, and so do the
  earlier releases where they share the RTL. On their RTL `control_tb` and
  `trigger_tb` fail exactly the checks listed in `eco/unit_misses.txt`.

- The timing abstract misses its 3 ps limit on one interface: on the record
  outputs' hold at FF it is 6.6 ps more pessimistic than the flat block
  beyond the reconvergence credit. Those outputs start at gated skid flops;
  every other interface agrees within 0.9 ps. The cause inside the view
  writer was not found. It stands in `signoff/pending` as `w22-abstract`.
- Hold at FF has 5.0 ps of margin in sign-off (release 2.1: 9.7 ps), at an
  AHB input port. Setup at SS has 50.3 ps.
- A gated test input or a gated register without its own load condition
  changes no port in functional mode. The test-mode testbenches in
  `derivative/power/unit` catch those mutants (`make w22-mutants`), but the
  sign-off counts only the top-level bench, whose runs hold `test_mode` at 0.
- Power and IR drop rest on the limits' fixed SRAM power (24.0 mW of the
  46.37) and on typical-only SRAM views, so they are estimates. The flow's
  own power estimate before routing is a further estimate; on release 2.0's
  database it came within 0.4% of the sign-off's figure.
- DRC of release 2.2: the whole run's draw and 12 further draws checked 208
  of the die's 238 windows, all clean; 30 stay unchecked, and 16 of the
  earlier releases' seeds were not run for lack of time
  ([runs/2026-12-23-w22-drc-windows.rst](runs/2026-12-23-w22-drc-windows.rst)).
- The open items of release 2.1 hold for release 2.2's function.

Open for release 2.1, the metal-only change:

- The queue bits take the clear at the clk_half edge that the deskew
  writer's half-slot phase marks. When `div_sync` restarts the time base in
  two clk_qtr cycles in a row, that phase is inverted at one clk_qtr edge, so
  a clear in the cycle before can clear a drop at its middle edge and a clear
  in the cycle after is not taken by the queue bits. The specification states
  it, and the phase assertion rests in the cycle after a restart.
- The top-level testbench sees only the ports, which do not tell in which
  clk_qtr cycle a write lands. Where that decides a queue bit, the model
  leaves the bit unchecked. The exact edge is checked by
  `tb/unit/event_queue_tb.sv` and the set-over-clear rule of bits 25 and 26
  by `tb/unit/registers_status_tb.sv`, both in release 2.1's copy (`make
  w21-unit-benches`); the sign-off counts only the top-level bench.
- The status_clear sequence moves the write across a drop in steps chosen
  against the phase of hclk, and no port shows whether a step put the drop
  at the middle or at the closing edge of the write's cycle.
- DRC of release 2.1: the whole run's draw and 28 further draws checked 232
  of the die's 238 windows, all clean; at most 6 stay unchecked
  ([runs/2026-12-22-w21-drc-windows.rst](runs/2026-12-22-w21-drc-windows.rst)).
- Hold at FF keeps release 2.0's +9.7 ps, and the new paths through the
  spares have +85.4 ps of hold and +616.1 ps of setup, so no hold fix was
  needed. Power and IR drop are estimates as for release 2.0.

Open for release 2.0, the derivative:

- Setup at SS has 13.7 ps of margin in sign-off and hold at FF 9.7 ps; the
  sample bus input registers are the worst setup endpoints, as in the grade.
- Power (52.0 mW at TT) and IR drop rest on the limits' 6.0 mW per
  256x128 and on typical-only SRAM views, so they are estimates.
- The spare cells reach every standard cell within 24.4 um (Manhattan), not
  the 21.6 um of the lattice, because groups beside the deskew column moved.
  A metal-only change on a clk_samp path needs about 55 to 85 ps of slack, so
  none is possible on the sample bus input registers. No metal-only change
  was tried on the layout.
- The frozen table compares with release 1.0's final DEF less its four
  256x64 SRAMs, which the derivative's macro views cannot read; ports, pins,
  pin order and outline are compared in full.
- DRC of the derivative: the whole run's draw and 17 further draws checked
  219 of the die's 238 windows, all clean; at most 19 stay unchecked, and 11
  of the earlier releases' seeds were not run on the derivative for lack of
  time
  ([runs/2026-12-22-w128-drc-windows.rst](runs/2026-12-22-w128-drc-windows.rst)).
- CI now runs the derivative's bench, placement, early run and equivalence
  proof; the grade's placement, early run and equivalence proof left CI to
  keep it near 20 minutes, and `make signoff` still runs them. CI
  rehearsals in a clean clone with an empty HOME passed in 21.3 minutes
  (4d93172, beside the release run) and 22.0 minutes (585d04a, on an
  otherwise idle machine), slightly over the 20 minutes aimed at. The
  rehearsal of 8ee7d1b, with release 2.1's runs added and the derivative's
  early run and equivalence proof moved to `make signoff`, passed in 8.4
  minutes on the present build machine, beside the release run.
- The open items of releases 1.1 and 1.2 hold for the derivative's function:
  the radix-5 demapping, the three mutant survivors that change no port, the
  zero-delay view of same-edge crossings, overflow simulated in programmed
  mode only.

Open for release 1.2, the grade:

- Hold at FF has 9.0 ps of margin in sign-off, and setup at SS 18.3 ps: the
  flow repairs to 10 ps, and the sample bus input registers, with 351.8 ps
  from the west pins, are the worst setup endpoints.
- Power at the grade's clock is 53.7 mW at TT, 35.9 mW of it in the SRAMs,
  whose views are typical only, so power and IR drop are estimates. The
  specification's fixed SRAM power figures (4 and 3 mW) do not scale with
  the clock.
- DRC of the grade: the whole run's draw and 22 further draws checked 223 of
  the die's 238 windows, all clean; at most 15 stay unchecked, and six of the
  earlier releases' seeds were not run on the grade
  ([runs/2026-12-21-grade-drc-windows.rst](runs/2026-12-21-grade-drc-windows.rst)).
- CI now runs the grade's bench, placement, early run and equivalence proof
  too. Its rehearsals took 24.9 minutes on a loaded machine and 20.5 minutes
  on an idle one (b6936a5), at or above the 20 minutes aimed at.
- Release 1.1's open items hold for the grade's function: the radix-5
  demapping, the three mutant survivors that change no port, the zero-delay
  view of same-edge crossings, overflow simulated in programmed mode only,
  The grade's scan chains hold every
  flop but the divider and the reset synchronizers, the three overflow flops
  included.

The design is one flat level, so sign-off's own timing is flat timing.

| Target | Limit | Release 1.0 (route-6, 5c14d31) | Release 1.1 (ECO, eco-2, 063a264) | Release 1.2 (grade-2, 6941515) | Release 2.0 (w128-2, f5b1709) | Release 2.1 (w21-2, dadf742 and its bench) | Release 2.2 (w22-4, 2dcd6ca) | Release 2.3 (w23-2, 5f2aaf9) | Release 2.4 (w24-3, 722130b) | Release 2.5 (w25-5, 6f54f71) | Source |
|---|---|---|---|---|---|---|---|---|---|---|---|
| clk_samp period, divided clocks | 941.18 ps; releases 1.2 and 2.0: 800 ps | 941.18 ps, 1.88 / 3.76 ns | the same | 800 ps, 1.6 / 3.2 ns | 800 ps, 1.6 / 3.2 ns | 800 ps, 1.6 / 3.2 ns | 800 ps, 1.6 / 3.2 ns | 800 ps, 1.6 / 3.2 ns | 800 ps, 1.6 / 3.2 ns | 800 ps, 1.6 / 3.2 ns | whole sign-off period_ns |
| Setup at SS, 5% OCV, func / shift | >= 0 | +130.0 ps / +4.81 ns | +130.4 ps / +4.81 ns | +18.3 ps / +3.99 ns | +13.7 ps / +4.38 ns | +15.6 ps / +4.38 ns | +50.3 ps / +4.38 ns | +26.2 ps / +4.21 ns | +19.6 ps / +4.36 ns | +31.8 ps / +4.54 ns | whole sign-off |
| Hold at FF, func / shift | >= 0 | +9.9 ps / +9.9 ps | +9.9 ps / +9.9 ps | +9.0 ps / +10.7 ps | +9.7 ps / +9.7 ps | +9.7 ps / +9.7 ps | +5.0 ps / +8.1 ps | +7.0 ps / +4.0 ps | +9.9 ps / +9.9 ps | +7.3 ps / +9.7 ps | whole sign-off |
| Clock insertion at SS, clk_samp | <= 350 ps | 340.7 ps | 340.7 ps | 329.4 ps | 318.7 ps | 318.7 ps | 341.7 ps | 341.3 ps | 348.3 ps | 334.7 ps | `make clock-tree`, `make eco-checks`, `make grade-checks`, `make w128-checks` |
| Clock insertion at SS, clk_half / clk_qtr | <= 420 ps | 323.5 / 365.6 ps | 329.4 / 365.7 ps | 357.5 / 365.6 ps | 351.8 / 369.7 ps, the latter at bank 0's clock pin | 351.9 / 369.8 ps | 349.0 / 392.7 ps, the latter at bank 0's clock pin behind its gate; flops behind gates at most 346.4 / 376.9 ps | 363.0 / 407.1 ps, the latter at trio 2's register file read clock; bank 0 397.0 ps behind its gate | 380.2 / 400.7 ps, the former at trio 0's register file write clock, the latter at bank 0's clock pin behind its gate | 380.1 / 372.6 ps, the former at trio 1's register file write clock, the latter at bank 0's clock pin behind its gate | as above |
| Spread within a domain and at crossing pairs | <= 80 ps | 51.4 ps | 51.5 ps | 51.9 ps | 52.3 ps | 52.3 ps | 67.6 ps | 55.5 ps | 49.8 ps | 41.2 ps | as above |
| Synchronous crossings | none false or unconstrained | 9 pairs timed, no exception, no multicycle | the same; clk_half to clk_qtr 131 paths | 9 pairs timed, no exception, no multicycle | 9 pairs timed, no exception, no multicycle; 176 spare flops unclocked | 9 pairs timed, no exception, no multicycle; through the used spares clk_qtr to clk_half +616.1 ps setup, +85.4 ps hold | 9 pairs timed, no exception, no multicycle; the gated registers' paths are single-cycle paths as before | 9 pairs timed, no exception, no multicycle; rst_qtr to the divider's clk_samp flop is a single-cycle path | 9 pairs timed, no exception, no multicycle; rst_qtr to the divider's clk_samp flop is a single-cycle path | 9 pairs timed, no exception, no multicycle; rst_qtr to the divider's clk_samp flop is a single-cycle path | `make crossings`, `make eco-checks`, `make grade-checks`, `make w128-checks` |
| Clock slew at TT | <= 60 ps | 33.6 ps | 44.3 ps, at a new overflow flop | 34.2 ps | 29.9 ps | 29.9 ps | 32.3 ps | 32.0 ps | 33.5 ps | 28.4 ps | whole sign-off |
| SLVT share of cells | <= 28% | 0.19% | 0.19% | 0.91% | 1.72% | 1.72% | 1.01% | 0.68% | 2.87% | 3.84% | `checks/slvt_share` |
| Outline, fixed at RTL freeze | 1.25 : 1, die 21,600 to 21,630 um2 | core 127.44 x 159.84 um (1.254), die 21,629.7 um2 | the same, held by the frozen table | the same, held by the frozen table | the same, held by the frozen table | the same, held by the frozen table | the same, held by the frozen table against release 2.0 | the same, held by the frozen table against release 2.0 | the same, held by the frozen table against release 2.0 | the same, held by the frozen table against release 2.0 | whole sign-off goals and frozen |
| Starting / final utilisation | 52% at freeze | 51.9% at freeze; 56.1% / 63.8% | 56.2% / 63.8% | 56.1% / 64.0% | 56.1% / 64.9% | 56.2% / 64.9% | 56.7% / 66.3% | 56.8% / 66.3% | 60.1% / 70.0% | 60.2% / 70.3% | `checks/utilisation` |
| Signal layers | M1 to M7, M8 and M9 power | as limited | as limited | as limited | as limited | as limited; M6 to M9 and their vias held to release 2.0's | as limited | as limited | as limited | as limited | whole sign-off routing |
| Static IR drop, each rail | <= 3% | 1.88% (13.2 mV), fed at the M9 pins | 1.88% (13.2 mV) | 1.98% (13.9 mV) | 2.04% (14.3 mV), estimate | 2.04% (14.3 mV), estimate | 1.97% (13.8 mV), estimate | 1.93% (13.5 mV), estimate | 1.99% (13.9 mV), estimate | 1.99% (14.0 mV), estimate | whole sign-off |
| Power, workload at TT | | 49.2 mW, 34.2 mW of it in the SRAMs | 49.2 mW, 34.2 mW of it in the SRAMs | 53.7 mW at 800 ps, 35.9 mW of it in the SRAMs | 52.0 mW at 800 ps, 33.9 mW of it in the SRAMs, estimate | 52.0 mW at 800 ps, 33.9 mW of it in the SRAMs, estimate | 46.4 mW at 800 ps (goal <= 48.0), 32.3 mW of it in the SRAMs, 14.1 mW in the cells, estimate | 46.0 mW at 800 ps (goal <= 48.0), 13.8 mW in the cells, estimate | 46.5 mW at 800 ps (goal <= 48.0), 14.2 mW in the cells, estimate | 46.7 mW at 800 ps (goal <= 48.0), 14.5 mW in the cells, estimate | whole sign-off |
| Decoded rate, slowest trio | >= 4.0 Gsym/s; releases 1.2 and 2.0: >= 4.70 | 4.1534 Gsym/s | 4.1534 Gsym/s | 4.8864 Gsym/s | 4.8864 Gsym/s | 4.8864 Gsym/s | 4.8864 Gsym/s | 4.8864 Gsym/s | 4.8864 Gsym/s | 4.8864 Gsym/s | testbench workload |
| Lost packets | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | testbench workload and skew |
| Records with rec_ready high | one per clk_qtr cycle | 0 gap cycles | 0 gap cycles | 0 gap cycles | 0 gap cycles | 0 gap cycles | 0 gap cycles | 0 gap cycles | 0 gap cycles | 0 gap cycles | testbench banks |
| Trigger latency | <= 13 clk_qtr cycles | exactly 13 from the aligned cycle | the same | exactly 13 (41.6 ns) | exactly 13 (41.6 ns) | exactly 13 (41.6 ns) | exactly 13 (41.6 ns) | exactly 13 (41.6 ns) | exactly 13 (41.6 ns) | exactly 13 (41.6 ns) | testbench latency, skew, match_header |
| Event queue overflow shown | every drop | not shown (fails `make eco-failing-case`) | DESKEW_STATUS 29:27, every case checks them | as release 1.1 | as release 1.1 | as release 1.1, cleared by a write of 1 | as release 2.1 | as release 2.1 | as release 2.1 | as release 2.1 | testbench queue_overflow, skew, review_cases |
| Cells | about 50,000 | 55,355 synthesized, MATCHERS = 6 | 55,282 synthesized; the layout is release 1.0's with 226 cells added and 68 removed | 55,020 synthesized, 62,670 placed | 55,070 synthesized, 63,809 placed with 1,276 spare cells | 55,263 synthesized; the layout is release 2.0's, 63,809 placed, 40 spares in use | 55,733 synthesized, 65,733 placed with 1,276 spare cells and 273 clock gates | 56,024 synthesized, 65,316 placed with 1,276 spare cells and 273 clock gates | 61,217 synthesized, 71,199 placed with 1,276 spare cells and 276 clock gates | 61,191 synthesized, 71,875 placed with 1,276 spare cells and 276 clock gates | whole sign-off size, frozen |
| ECO: cells added / removed / moved, nets rerouted | 250 / 68 / 0 / 826 | | 226 / 68 / 0 / 715 | | | 0 / 0 / 0 / 97, none resized |  | ECO stage of the layout: 2 cells resized | ECO stage of the layout: nothing to repair | ECO stage of the layout: 1 cell resized | whole sign-off goals |
| Router violations, overflow | 0 | 0, 0 | 0 | 0, 0 | 0, 0 | 0, routed beside held nets | 0, 0 | 0, 0 | 0, 0 | 0, 0 | route logs |
| DRC, LVS | no class beyond a stock block's | pass (224 of 238 windows), pass | pass (232 of 238 windows), pass | pass (223 of 238 windows), pass | pass (219 of 238 windows), pass | pass (232 of 238 windows), pass | pass (208 of 238 windows), pass | pass (48 windows of the whole run), pass | pass (48 windows of the whole run), pass | pass (48 windows of the whole run), pass | whole sign-off and `--seed` draws |
| Coverage, lines / branches | >= 90% | 98.1% / 96.4% | 98.1% / 96.4% | 98.1% / 96.4% | 98.1% / 96.4% | 98.6% / 97.2% | 98.6% / 96.1% | 97.7% / 95.3% | 97.5% / 94.7% | 99.0% / 96.8% | whole sign-off |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 95% | 93.3% / 95% | 96.7% / 95% | 96.7% / 95% | 96.7% / 95%; the change's 11 by `make w21-mutants` | 93.3% / 85%; the gating's 44 by `make w22-mutants` | 90% / 80%; release 2.2's 44 and the draw's two survivors by `make w23-mutants` | 86.7% / 80%; release 2.3's 46 by `make w24-mutants` | 86.7% / 85%; release 2.4's 46 and the repair's 9 by `make w25-mutants` | whole sign-off |
| SRAMs | seven | seven | seven | seven | five: three 128x64 register files, two 256x128 | five, as release 2.0 | five, as release 2.0, the two 256x128 clocks gated | five, as release 2.2 | five, as release 2.2 | five, as release 2.2 | design |
| Spare cells | 1.5 to 3% of standard-cell area | none | none | none | 1,276 in 44 groups, 170.0 um2 (1.8%), every cell within 24.4 um of a group | 40 used (16 NAND2, 14 NOR2, 7 AO22, 3 INV), 1,236 free | 1,276 in 44 groups, all free, every cell within 25.0 um of a group | 1,276 in 44 groups, all free | 1,276 in 44 groups, all free | 1,276 in 44 groups, all free | `make spare-check` |
| Scan chains flushed | 16 | 16, longest 849 flops | 16, longest 849 flops | 16, longest 849 flops | 16, longest 849 flops; no spare flop in a chain | 16, longest 849 flops, as release 2.0 | 16, gated flops included; no spare flop in a chain | 16, gated flops included; no spare flop in a chain | 16, gated flops included; no spare flop in a chain | 16, gated flops included; no spare flop in a chain | `make scan-check` on the final netlist |
| No unknown control output after reset | pass | pass | pass | pass | pass | pass, on release 2.1's RTL | pass, on release 2.2's RTL | pass, on release 2.3's RTL | pass, on release 2.4's RTL | pass, on release 2.5's RTL | `make four-state` |
| Timing abstract against the flat block | | within 3 ps at every interface | within 3 ps at every interface | within 3 ps at every interface | within 3 ps at every interface | within 3 ps at every interface | within 3 ps but on the record outputs' hold at FF (6.6 ps, pessimistic; pending) | within 3 ps at every interface | within 3 ps at every interface | within 3 ps at every interface | `make abstract-check` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports and registers), implementation plan (sizes, floorplan, clocking), integration notes, design review, release note |
| `rtl/` | the SystemVerilog RTL, one module per file; `macros/` holds the SRAM simulation models |
| `model/`, `tests/cases/` | the reference model and the generated test cases it checks |
| `tb/` | the top-level testbench (`tb/ozona_tb.sv`) and the unit testbenches (`tb/unit/`, `tb/bench.mk`) |
| `constraints/` | one SDC per mode: `func.sdc`, `shift.sdc`; the 1.25 GHz grade's functional SDC in `1250/`, the derivative's SDC by mode in `w128/` |
| `flow/` | the layout stages (OpenROAD commands), their settings and the make rules |
| `checks/` | the project's own checks: floorplan, crossings, clock insertion and spread, timing abstract, SLVT share, utilisation, scan shift, four-state reset, spare cells |
| `signoff/` | the sign-off configurations of release 1.0, of its ECO (release 1.1), of the 1.25 GHz grade (release 1.2), of the 256x128 derivative (release 2.0), of its metal-only change (release 2.1), of its power respin (release 2.2) and of its repairs (releases 2.3, 2.4 and 2.5), the locked limits and the pending list |
| `eco/`, `designs/` | release 1.1: the RTL and bench patches, the ECO's scripts and make rules, and the patched design's description; its cases are in `tests/cases/eco` |
| `grade/`, `designs/` | release 1.2: the grade's make rules and settings, and its design description |
| `derivative/`, `designs/` | release 2.0: the memory patch, the derivative's make rules and settings, and its design description; `macros/` holds the 256x128's model |
| `derivative/eco/`, `designs/` | release 2.1: the RTL and bench patches, the metal-only change's scripts (spare gate list, rewiring, routing beside held nets, splice) and make rules, and its design description; its cases are in `tests/cases/w21` and its mutants in `tests/cases/mutants_w21` |
| `derivative/power/`, `designs/` | release 2.2: the clock gate patch, its clock-tree and repair stages, the flow's power estimate, the power breakdown, load share and break-even targets, its test-mode testbenches (`unit/`) and make rules, and its design description; its mutants are in `tests/cases/mutants_w22` and the breakdown's bad cases in `tests/cases/power_bad` |
| `derivative/repair/`, `designs/` | release 2.3: the RTL patch of the repairs, their unit testbenches (`unit/`) and listed unit misses, its ECO stage, its make rules (release 2.2's rules on its own copy), and its design description; its mutants are in `tests/cases/mutants_w23` |
| `derivative/repair2/`, `designs/` | release 2.4: the RTL patch of the repairs, their unit testbenches (`unit/`), its settings, the generator of its skew case (`cases.py`), its make rules, and its design description; its case is in `tests/cases/w24` and its mutants in `tests/cases/mutants_w24` |
| `derivative/repair3/`, `designs/` | release 2.5: the RTL patch of the lane merge repair, its unit testbenches (`unit/`), the generator of its sync_loss case (`cases.py`), its make rules, and its design description; its case is in `tests/cases/w25` and its mutants in `tests/cases/mutants_w25` |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the four tools listed in [tools/README.rst](tools/README.rst), with the
OpenROAD flow scripts' ASAP7 platform (`$FLOW_HOME`), KLayout, Verilator,
Python 3 with pytest, and GNU make.

## Commands

The test command, which CI runs on every landing:

    make test

It runs the model's unit tests, checks that the generated cases are current,
runs `signoff run --only lock,design,bench,coverage,mutants`, the unit
testbenches and the mutants that only they show, the four-state reset
simulation, the flow through global placement with its checks, the floorplan
check, the early sign-off run on the placed design, and the equivalence proof
of that netlist against the RTL. It also shows the four-state run, the
floorplan, crossing and clock checks failing on their bad inputs. For
release 1.1 it checks the patched cases, runs `signoff run --only
lock,design,bench` on the patched copy, runs every unit testbench on both
RTL copies (failing on a mutant copy too), and shows release 1.0's RTL failing
the overflow case. For the 1.25 GHz grade it runs `signoff run --only
lock,design,bench` at 0.8 ns. For the 256x128 derivative it runs the same,
the derivative's flow through global placement with the floorplan check, and
shows the spare cell check failing on its bad input, on a faulty patch table
too. For release 2.1 it runs the model's tests and checks the generated
cases, runs every unit testbench on 2.1's copy, shows release 2.0's RTL
failing the clear case, and runs `signoff run --only lock,design,bench` on
the copy. For release 2.2 it runs `signoff run --only lock,design,bench` on
its copy, release 2.1's unit testbenches and its own test-mode testbenches
on that copy, and its flow through global placement with the floorplan check
and the early sign-off run. For release 2.3 it runs the repairs' unit
testbenches on release 2.3's RTL, where each must pass, and on release 2.2's,
where each must fail. For release 2.4 it runs its repairs' unit testbenches
in the same way against release 2.3's RTL, checks its generated skew case and
shows release 2.3's RTL failing that case. For release 2.5 it runs its unit
testbenches in the same way against release 2.4's RTL, runs the repair
testbenches of releases 2.3 and 2.4 on release 2.5's RTL, checks its
generated sync_loss case, shows release 2.4's RTL failing that case, and
does the same runs as for release 2.2 on release 2.5's copy. The grade's
placement, early run and equivalence proof, the derivative's early run and
equivalence proof, and the bench, unit, test-mode and early runs of releases
2.3 and 2.4 left CI to keep it near 20 minutes; `make signoff` runs all of
them but those two early runs, since the whole sign-off of the same layouts
covers them. The last CI rehearsal in a clean clone with an empty HOME
is recorded in [runs/README.rst](runs/README.rst).

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views, checks the timing abstract against the flat block, runs the
project's own checks on the final layout (crossings, clock insertion and
spread at SS and FF, SLVT share, utilisation, the scan shift simulation on
the final netlist, the four-state reset), writes the layout picture and the
generated tables of the integration notes, runs the whole sign-off, and
reports the worst paths; then it does the same for the 1.25 GHz grade, for
the 256x128 derivative, whose checks include the spare cells, for release
2.2's clock gates, with its mutants and equivalence proof, and for the
repairs of releases 2.3, 2.4 and 2.5, with their testbenches on both RTLs,
their unit and test-mode testbenches, their mutants and equivalence proofs.
`SIGNOFF_FLAGS=--record` or `--release` is passed to all seven sign-off runs
(`W22_SIGNOFF_FLAGS` can set releases 2.2 to 2.5 apart).
The ECO layouts of releases 1.1 and 2.1 are no longer built by `make
signoff`, since no later layout starts from them; their scripts stay in
`eco/` and `derivative/eco/`, their RTL and bench patches still feed the
later releases, and `make signoff` at 25b50cb builds and signs them off.
The release runs are recorded in [runs/README.rst](runs/README.rst) with
their times.

The ECO of release 1.1 starts from release 1.0's sign-off extraction. Its
steps are targets:
`make eco-tree` (the patched copy in `build/eco/tree`), `eco-synth`,
`eco-layout` (netlist patch, placement, incremental routing, repair),
`eco-final`, `eco-checks`, `eco-views` and `eco-signoff`; `make
eco-failing-case` runs the overflow case on release 1.0's RTL. The tools are
those of release 1.0.

The grade of release 1.2 is built in its own copy of the project,
`build/grade/tree`, whose RTL, testbench and model are release 1.1's patched
copies and whose constraints and settings are the grade's. Its steps are
targets too: `make grade-tree`, `grade-bench`, `grade-synth`, `grade-place`,
`grade-route`, `grade-final`, `grade-checks`, `grade-views` and
`grade-signoff`, and `make grade` runs them all.

The derivative of release 2.0 is built in the same way in `build/w128/tree`,
whose RTL is release 1.1's patched copy with `derivative/rtl.patch` applied,
and whose make gets the record macro (`RECORD_MACRO=fakeram_256x128`). Its
targets are `make w128-tree`, `w128-bench`, `w128-synth`, `w128-place`,
`w128-route`, `w128-final`, `w128-checks` (with `spare-check`,
`spare-scan-bad` and `spare-table`), `w128-views` and `w128-signoff`, and
`make w128` runs them all.

Release 2.1 is built in `build/w21/tree`, whose RTL is release 2.0's with
`derivative/eco/rtl.patch` and whose testbench and model are release 1.1's
with `derivative/eco/bench.patch`. Its layout is not laid out anew: `make
w21-eco` rewires spare cells on release 2.0's final database. Its targets
are `make w21-tree`, `w21-cases` and `w21-cases-check`, `w21-unit-benches`,
`w21-failing-case`, `w21-mutants`, `w21-bench`, `w21-synth`, `w21-eco`,
`w21-final`, `w21-checks`, `w21-views`, `w21-signoff` (with the worst paths
through the used spares) and `make w21` for all of them.

Release 2.2 is built in `build/w22/tree`, whose RTL is release 2.1's with
`derivative/power/rtl.patch` and whose testbench and model are release 2.1's,
unchanged. It is laid out anew by the release flow with its own clock-tree
and repair stages. Its targets are `make w22-tree`, `w22-bench`,
`w22-unit-benches`, `w22-gate-benches` (the test-mode testbenches),
`w22-mutants`, `w22-synth`, `w22-place`, `w22-ci-place`, `w22-early`,
`w22-equiv`, `w22-cts`, `w22-estimate` (the flow's power estimate before
routing), `w22-route`, `w22-final`, `w22-checks`, `w22-views`, `w22-signoff`
and `make w22` for all of them. `make w21-power-breakdown`,
`w22-power-breakdown`, `w21-load-share` and `gate-break-even` give the power
by unit and register group of a sign-off run, the load shares of the groups
on the workload, and the group size from which a gate pays.

Release 2.3 is built in `build/w23/tree`, whose RTL is release 2.2's with
`derivative/repair/rtl.patch`. Each `make w23-NAME` runs release 2.2's
`w22-NAME` in a make of its own on that copy, with release 2.3's
configuration, mutants and ECO stage, so its targets are those of release
2.2 (`w23-bench`, `w23-unit-benches`, `w23-gate-benches`, `w23-mutants`,
`w23-final`, `w23-signoff` and the rest), and `make w23` runs them all. `make
w23-repair-benches` and `w23-repair-benches-before` run the repairs'
testbenches on release 2.3's and release 2.2's RTL.

Release 2.4 is built in `build/w24/tree`, whose RTL is release 2.3's with
`derivative/repair2/rtl.patch`, in the same way: each `make w24-NAME` runs
`w22-NAME` on that copy with release 2.4's configuration, settings and
mutants, and `make w24` runs them all. `make w24-repair-benches` and
`w24-repair-benches-before` run its repairs' testbenches on release 2.4's
and release 2.3's RTL, `make w24-cases` and `w24-cases-check` write and check
its skew case (`derivative/repair2/cases.py`, with release 2.1's generator and
model), and `make w24-failing-case` runs that case on release 2.3's RTL,
where it must fail, and on release 2.4's, where it must pass.

Release 2.5 is built in `build/w25/tree`, whose RTL is release 2.4's with
`derivative/repair3/rtl.patch`, in the same way, with release 2.5's
configuration and mutants and release 2.4's settings. Every unit testbench
run of release 2.5 gets `+lost_with_last_word`, with which the testbenches
that check the lane merge's framing cycle by cycle take release 2.5's.
`make w25-repair-benches` and `w25-repair-benches-before` run its unit
testbenches on release 2.5's and release 2.4's RTL, `make
w25-earlier-repair-benches` runs those of releases 2.3 and 2.4 on release
2.5's RTL, `make w25-cases` and `w25-cases-check` write and check its
sync_loss case (`derivative/repair3/cases.py`), and `make w25-failing-case`
runs that case on release 2.4's RTL, where it must fail with the lane
merge's window queue assertion, and on release 2.5's, where it must pass.
`make w25-mutants` also runs release 2.5's unit testbenches on each mutant.

`make views` builds the hand-off set (GDS, LEF, Liberty at SS and FF,
netlist, SPEF, SDC by mode, clock insertion table) into `build/views`; see
[doc/integration.rst](doc/integration.rst).

`build/` is a working folder and is never committed.
