Design review
=============

The plan was reviewed against the requirements alone before design work
started, and a second review of the plan followed. Each row gives the failing
case that was found, its severity, the fix now in the specification, and the
testbench run or flow run that must show the fix. Runs named like
``+test=workload`` are runs of the top-level testbench; their case files are in
``tests/cases``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A trio delivers 1.076 words per clk_half cycle and both demappers finish
       in the same cycle 7.6% of the time. With one word per write, a
       1,000-word packet leaves about 70 words unwritten.
     - serious
     - Each clk_half cycle writes all of its words (up to two) into the
       current row through the write mask. A pair that straddles rows waits
       one cycle.
     - ``+test=workload``: lost_packets = 0 and decoded_gsym_s of at least 4.0
       with long packets on all trios.
   * - 2
     - Four 16-bit words fill a 64-bit row, leaving no room for timestamps, and
       no 16-bit value is free to mark a sync word.
     - serious
     - One row per clk_qtr cycle holds three words, a 4-bit end map and three
       4-bit phases. The row address is the coarse timestamp. Sync and loss
       positions cross in a register queue per trio.
     - ``+test=latency`` and ``+test=skew``: trig_pos and record timestamps
       equal the model's on every trio and phase, at skews of 0, 512 and
       1,024 UI.
   * - 3
     - With a reset on the divider, rst_n stops the divided clocks, so clk_qtr
       registers are never reset, the release chain waits for ever and a
       div_sync during reset is lost. A closed clock gate also leaves its
       registers unreset.
     - serious
     - The divider has no reset and only div_sync loads it. div_sync is pulsed
       during rst_n at start-up. Clock gates are held open during their
       domain's reset.
     - ``+test=reset_acq`` and ``+test=div_sync``; the four-state reset
       simulation finds no unknown control output after reset.
   * - 4
     - An hclk reset alone during a bridge write cleared the held address and
       data, so register 0 was written with 0. After rst_n alone the clk_qtr
       side could act on a stale request.
     - serious
     - Held address and data have no reset. Both bridge halves stay in reset
       while either reset is asserted. The hclk side answers ERROR until the
       other side is out of reset and idle.
     - ``+test=reset_ahb`` and ``+test=reset_acq``: resets in mid-access and an
       access in the first cycle after each release.
   * - 5
     - With the release keyed to each word's own timestamp, a word delayed 68
       cycles by deskew is decided 79 cycles after its timestamp, and the
       controller cannot subtract a delay it does not know.
     - serious
     - The release is keyed to the aligned cycle. Each trio's delay can be
       read and programmed, and TRIG_INFO latches the trio and its delay with
       each trigger.
     - ``+test=latency`` and ``+test=skew``: latency is exactly 13 cycles from
       the aligned cycle for matches on each trio, with measured and
       programmed delays.
   * - 6
     - In a binary counter bit 1 rises when bit 0 falls, so clk_qtr rose on
       clk_half's falling edge and clk_half to clk_qtr paths had half the time
       that timing analysis gave them.
     - serious
     - clk_half is the inverted low bit, so both divided clocks rise together.
       The generated clocks state the real edges.
     - ``+test=div_sync`` (trigger edges on the clk_qtr grid after each
       div_sync); the placed timing report shows clk_half to clk_qtr paths
       with a 1,882 ps requirement.
   * - 7
     - A payload CRC sized for three words a cycle needs 400 cycles for a
       1,200-word payload that arrives in 186.
     - serious
     - The payload CRC takes all nine word positions every cycle, with a valid
       per position.
     - ``+test=workload`` with long packets and injected payload CRC errors:
       every record's CRC flag equals the model's.
   * - 8
     - An RVT divider flop and mux plus four buffer levels put divided sinks
       near 390 to 410 ps against the 420 ps cap, and div_sync had about
       210 ps for 80 um.
     - serious
     - LVT divider flops, muxes and clock buffers; targets of 360 ps divided and
       300 ps on clk_samp; the divider beside the north clock and div_sync
       pins; the replica phase counter feeds the logic.
     - The routed insertion and skew report against the caps
       (``checks/clock_tree`` on route-3: 310.6, 315.0 and 333.3 ps, worst pair
       46.1 ps); div_sync setup in the func mode timing at SS (whole sign-off
       of route-3, slack passed).
   * - 9
     - Generated clocks on the bypass muxes keep their division in shift, and
       a scan_en held in every mode is untimed.
     - moderate
     - The shift constraints declare clk_samp alone. scan_en is held by case
       analysis in func only and is timed in shift.
     - Sign-off in mode shift: sdc, constrained and slack, all passed in the
       whole sign-off of route-3 (shift hold +11.2 ps at FF).
   * - 10
     - A 12 um channel between the record SRAM columns got no taps, and the
       clock root sat on trio 1's deskew memory.
     - moderate
     - An 18 um channel, and the tree roots beside that memory.
     - The floorplan check and the early sign-off run's tap rule on the
       placed design (CI), and the placement check of the whole sign-off of
       route-3, which passed.
   * - 11
     - The cell limit of 100,000 lets synthesis reach 150,000 cells.
     - moderate
     - None in the limits. The size is held by the project's own count at the
       first synthesis, where MATCHERS is chosen.
     - The cell count in ``runs/`` at the first synthesis.
   * - 12
     - The throughput figure could not reach 4.0 if gaps counted and sync
       words did not.
     - moderate
     - decoded_gsym_s counts line symbols, sync words included, over the line
       time that they span, for the slowest trio.
     - ``+test=workload`` FIGURE lines and the sign-off goals.
   * - 13
     - Demapper capacity was given as 2.0 words per clk_samp cycle; it is 3.0.
     - minor
     - Corrected.
     - None needed.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With trio 0 leading trio 2 by 40 cycles, a payload match can end on
       either trio, but the trigger ports do not say which, so the controller
       cannot choose the deskew correction.
     - serious
     - TRIG_INFO latches the trio of the matched word and its delay with each
       trigger, and holds them until read.
     - ``+test=review_cases``: TRIG_INFO read after matches ending on trio 0
       and trio 2 with 40 cycles of skew.
   * - R2
     - Three aligned three-word rows give nine words for eight positions about
       every seventh cycle.
     - serious
     - Nine word positions in the lane merge, payload CRC, window and
       matchers.
     - ``+test=review_cases`` and ``+test=workload`` with aligned trios at
       4.0 Gsym/s.
   * - R3
     - Acquisition started in live traffic can pair sync words of different
       packets.
     - serious
     - Automatic acquisition pairs only after a quiet window of ``acq_quiet``
       cycles on every trio, so dense traffic is never paired wrongly; under
       such traffic the delays are programmed.
     - ``+test=review_cases`` (dense traffic: no lock and no wrong record) and
       ``+test=skew``.
   * - R4
     - A skew of less than one row makes the merge wait one row for a word,
       which the 12-cycle budget lacked.
     - serious
     - The merge waits for words in packet order, and the fixed latency is 13
       cycles from the aligned cycle, which stays within the 13-cycle limit
       measured from the matched word's last sample.
     - ``+test=review_cases`` and ``+test=latency`` with sub-row skew.
   * - R5
     - A reset of the replica phase counter loses the divider's phase, so
       trig_pos and demapper slots are off after rst_n alone.
     - serious
     - The replica phase counter has no reset. Only div_sync loads it.
     - ``+test=reset_acq`` and ``+test=review_cases``: trig_pos after rst_n
       alone released at each divider phase.

Review of the frozen design
---------------------------

A review of the design as it stood after RTL freeze worked the limits of the
specification through the RTL and the constraints. Rows F1 and F2 changed the
RTL after freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - F1
     - The shortest packets back to back on all trios put two event-queue
       entries in flight every 3.6 rows. The 32-entry queue filled from 60
       rows of delay, and 24 of 120 packets were lost at 68 rows (1,024 UI),
       52 at 100 rows.
     - serious
     - The event queue has 64 entries, which hold the whole programmable
       range (about 57 entries at 100 rows). The specification states the
       depth and what a full queue does.
     - ``+test=skew``: 120 packets at delays of 68 and 100 rows, none lost.
   * - F2
     - Both of trio 0's header copies bad, trio 0 late within a row: the
       choice of trio 1's copy waited for trio 0's copy 2, three rows after
       the chosen H2, and the trigger was dropped at the fixed release (20 of
       56 cases).
     - serious
     - The matched word of a header match is the latest H2 of the copies
       judged up to the one used, in the RTL, the model and the
       specification, so the trigger leaves 13 cycles after the word that
       decided the header.
     - ``+test=match_header``: 56 packets, skews up to 63 samples, every
       start phase.
   * - F3
     - The divided clocks were declared on the bypass muxes, while the
       top-level owner reads them from the divider flops.
     - moderate
     - The constraints declare them on the divider flops; only the
       clock-tree stage keeps the mux form, because the tree builder balanced
       clk_samp to 322 ps with the flop form.
     - ``make clock-forms``, ``runs/2026-12-20-divided-clock-forms.rst``,
       and ``make crossings``.
   * - F4
     - The floorplan recomputed the die from each synthesis, so any RTL
       change moved the frozen outline.
     - moderate
     - The settings hold the frozen core (127.44 x 159.84 um), and the
       floorplan check fails on any other.
     - ``make floorplan-check-bad`` and the die area goal of the sign-off.
   * - F5
     - Three mutant survivors change no port: the trio gate's test input
       stuck at 1, the drain count, and the time base's reset constant.
     - minor
     - No design change. Unit testbenches assert the gated clock's drain of
       exactly 15 edges and the time base's restart, and catch each as a
       patch.
     - ``make bench-unit-mutants``, ``runs/2026-12-20-mutants.rst``.
   * - F6
     - The DRC deck checks 48 of the die's 238 windows in one run.
     - moderate
     - Twenty-one further draws, chosen to cover the most unchecked windows,
       checked 224 of the 238 windows, all clean. The other 14 stay open.
     - ``signoff run --only drc --seed N``, ``runs/2026-12-20-drc-windows.rst``.

Review of release 1.1
---------------------

Release 1.1 adds the sticky overflow bit of each trio's event queue and a new
ID, as an ECO on release 1.0. The RTL patch was read against the
specification, before the ECO run, by a reviewer with no part in it, who
worked each hazard cycle by cycle on the RTL and in unit-level simulations.
No serious or moderate fault was found. Rows E1 to E3 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - E1
     - The patch removes release 1.0's assertion on a full queue. With
       code-error entries in every clk_half cycle at 30 rows, release 1.0
       stops on 15 assertion errors; the patched RTL makes the same 15 drops
       and passes, showing them only in DESKEW_STATUS. Most cases never read
       that register, so an unexpected drop would go unseen.
     - minor
     - The model predicts every drop, and every generated case ends with a
       read of the three overflow bits.
     - Every run of the patched bench (``make eco-bench``).
   * - E2
     - A drop at the clk_qtr edge that answers a DESKEW_STATUS read shows only
       in the next read. The interface notes had no row for a drop and a
       read in one cycle.
     - minor
     - A row in "Requests that can meet": the read or the next one shows the
       bit, and every read after that until ``rst_n``.
     - ``+test=review_cases``: six bursts read 22 to 32 edges before the
       first drop; the bench checks that no read after one that shows a bit
       reads it clear.
   * - E3
     - The patched RTL fails release 1.0's cases on the ID reads, and no
       release 1.0 case sets an overflow bit, so the new registers would
       toggle in no run.
     - minor
     - The bench patch expects the new ID, and ``queue_overflow``, ``skew``
       and ``review_cases`` set each bit, one trio at a time too.
     - ``make eco-bench`` and ``make eco-failing-case``.

The hazards worked and found safe:

- A drop in the clk_half cycle in which ``rst_n`` falls: the reset branch
  wins, and the write pointer's early clear gives a false full only while
  nothing is pushed.
- The release order of the resets (clk_qtr, clk_half, clk_samp): nothing is
  pushed before clk_samp leaves reset, and the bridge answers no access
  before then.
- A drop around ``div_sync``, with the dividers realigned and the queue
  flushed for eight cycles: the bit is cleared by ``rst_n`` alone, and the
  realigned divided cycles only stretch, so the status path never gets
  shorter than one clk_half cycle.
- The crossing from the queue's write side into the register read path: a
  single-cycle clk_half to clk_qtr path of 1,882 ps, with no false path,
  multicycle or clock group in the constraints or in the project's crossing
  check.
- A lanes change, ``deskew_restart``, ``acq_enable`` low or a change of
  ``deskew_program``: the bit does not depend on the settings, and a trio
  that leaves use stops pushing.
- Bits, reset value, writes and ``hresetn``: bits 27 to 29 by trio, reset 0,
  a write is ignored and answered OKAY, and ``hresetn`` does not reach the
  bit.
- The entry and leave edges of the specification against the RTL: 1,000
  entries at delays of 28 to 31 rows, none off its edge, with 0, 0, 15 and
  42 drops.

Review of the 1.25 GHz grade
----------------------------

The plan of release 1.2 (the implementation plan's section on the grade) was
reviewed against the requirements and the grade's clocks and targets alone,
by a reviewer who had not read the RTL or the rest of the plan. Rows G1, G3
and G5 assumed a plain counter divider and do not arise in this design, but
each showed that the plan left the divider's behaviour unstated, so the plan
now states it. The other rows changed the plan's budgets and wording.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - G1
     - A div_sync while the clocks run, landing in the wrong counter state,
       restarts the divider and gives clk_qtr a 2,400 ps cycle, so a
       clk_half to clk_qtr path keeps 687.1 ps instead of 1,487.1 ps.
     - serious (as reported)
     - Does not arise: while running, the divider holds at 3 (both clocks
       low) until it agrees with the replica phase counter, so a cycle is
       stretched and never shortened. Only a div_sync during reset loads the
       divider at once. The plan now says so.
     - ``+test=div_sync`` and ``+test=reset_acq`` at 0.8 ns, and the clocks
       unit testbench.
   * - G2
     - The input rows leave out the capturing clock's latency. If div_sync
       went to the divider flops, clocked ahead of the tree, it would keep
       about 312 ps less than the table gives.
     - serious (as reported)
     - The budgets count from the mean arrival at the port registers, as the
       specification states. div_sync's port registers are ``sync_seen`` and
       the replica counter on the clk_samp tree, and no port feeds the
       divider flops. The plan now names the port registers.
     - Sign-off setup at SS and the clocks check's port registers near their
       mean arrival.
   * - G3
     - With a binary counter clk_qtr rises where clk_half falls, which
       leaves 687.1 ps on clk_half to clk_qtr paths.
     - moderate (as reported)
     - Does not arise: clk_half is the inverted low bit and clk_qtr the
       inverted high bit, so both rise together, as the constraints' edges
       state. The plan now says so.
     - The clocks unit testbench's edge relation, and the crossing report's
       1.6 ns requirement on clk_half to clk_qtr paths.
   * - G4
     - The table has no rows for clk_qtr to clk_samp and clk_qtr to
       clk_half, and leaves out spread and clock derate: with release 1.0's
       tree, clk_qtr to clk_samp keeps 685.1 ps, not 771.8 ps.
     - moderate
     - Both rows added, and the plan states that the spread (at most 80 ps)
       and about 35 ps of clock derate come off every crossing row.
     - Sign-off setup at SS, and the spread at every crossing pair from
       ``make grade-checks``.
   * - G5
     - Leaving scan shift, the divider can be in any phase, and a bypass
       select that changes while clk_samp runs can give a short divided
       pulse.
     - moderate
     - test_mode changes only while clk_samp is stopped, and after shift the
       controller runs the start-up sequence, whose div_sync during reset
       loads the divider. The integration notes now say so.
     - The four-state reset simulation at 0.8 ns, which starts from an
       unknown divider.
   * - G6
     - The plan said that the shift paths keep the release's hold repair,
       but the grade's placement and tree are new.
     - moderate
     - Wording corrected: the grade's repair stages fix hold in func and
       shift at SS and FF on the grade's own layout.
     - Sign-off hold in shift at FF, and the scan shift simulation of all 16
       chains on the grade's final netlist.
   * - G7
     - The scan ports' budget in func shrinks to 320 ps while every other
       port delay is kept in picoseconds.
     - minor
     - No change: the specification gives the scan ports' budget as 40% of
       the clock's period, so 320 ps is its figure at 800 ps. The plan says
       why.
     - Sign-off ``sdc`` in func.
   * - G8
     - The first synthesis's worst miss was attributed to clk_qtr, which
       would mean over 3.2 ns of logic.
     - minor
     - It is a clk_qtr to clk_qtr path of 57 cells, a 24-stage full-adder
       chain and a decode with 31 loads; the plan now names both ends.
     - The synthesis timing report (``grade-1`` run record).
   * - G9
     - The power estimate of 55 mW matched no way of scaling: the whole
       workload scaled by 1.18 gives 57.9 mW and 2.21% of drop.
     - minor
     - Estimate restated as 58 mW and 2.2%. The limits' fixed SRAM power
       assumption does not scale with the clock; scaled, it would add about
       0.16 points of drop, still inside 3%.
     - Sign-off ``power`` and ``ir`` at 0.8 ns.
   * - G10
     - The trigger latency has no goal, the plan does not say that the bench
       runs at 0.8 ns, and it names no report of the clock caps.
     - minor
     - The design description sets clk_samp to 0.8 ns, so every bench run
       gets ``+period_ns=0.8``. The latency runs pass only at exactly 13
       cycles. The caps are measured by the project's clock tree check.
     - ``make grade-bench`` and ``make grade-checks``.

Review of the 256x128 derivative
--------------------------------

The plan of release 2.0 (the implementation plan's section on the derivative)
was reviewed against the requirements, the derivative's limits and the kit's
views alone, by a reviewer who had not read the RTL, the scripts or the rest
of the plan. The reviewer recomputed the SRAM path budgets, the pin access,
the clock caps, the power figures and the spare-cell counts, and found them
right except where a row below says otherwise. D3 and D4 do not arise in the
design, but the plan now says why. The other rows changed the spare cells, the
budgets or the wording.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - D1
     - The plan allowed 30 ps of wire for a metal-only change on a clk_samp
       path, but the tightest clk_samp class had +18.3 ps in grade-2. The
       outbound leg is driven by the existing cell, which a metal change
       cannot resize: behind an x1 driver a change 24 um from its group costs
       about 44 ps before the spare gate's own delay.
     - moderate
     - The spares are LVT, which the limits leave free (28 ps and 5.1 ps per
       fF for a NAND2x1 at SS, against 35 ps and 6.4 ps for RVT). The plan
       now derives the slack a change needs, outbound leg included (about 85
       ps at 21.6 um), and states that a change on the sample bus input
       registers cannot be metal-only. A half pitch over the clk_samp logic
       was not adopted: it would quadruple those groups to save about 15 ps.
     - ``make spare-check`` (largest distance on the final layout) and the
       derivative's worst paths by class.
   * - D2
     - Two tie cells for a group's 66 tied inputs give 33 loads each, over
       the repair's fan-out limit of 32, and the tie nets are kept from the
       repair.
     - moderate
     - Each group takes as many tie cells as the fan-out limit asks for: two
       for the 50 gate inputs and one for the flops' 16 pins, at most 25
       loads each. The sign-off sets no fan-out limit, so this is the flow's
       own bound.
     - ``make spare-check`` (each tie net reaches its own group only) and
       the sign-off's electrical check.
   * - D3
     - The limits file gives clk_samp 941.18 ps and an hclk crossing bound of
       3.76 ns, one clk_qtr period of release 1.0, so a 3.5 ns crossing would
       pass at the grade's clocks.
     - moderate (as reported)
     - Does not arise: the derivative's constraints set clk_samp to 800 ps
       and bound the hclk crossings and the reset inputs by 3.2 ns, one
       clk_qtr period of the grade, and the design description gives 0.8 ns.
       The plan now says where the period and the bound come from.
     - Sign-off ``sdc``, ``exceptions`` and ``goals`` (period_ns at most
       0.8).
   * - D4
     - 20 GS/s at 4.25 samples per UI gives at most 4.706 Gsym/s, so the
       bench's 4.8864 Gsym/s cannot be right.
     - minor (as reported)
     - Does not arise: the workload sends its line at 4.0 samples per UI, 6%
       faster than the specification's rate, and the figure counts symbols
       over the span from each trio's first to its last. The goal stays the
       specification's rate at 20 GS/s. The plan now says so.
     - ``make w128-bench`` (FIGURE decoded_gsym_s).
   * - D5
     - The wire rows of the SRAM budget leave out the SRAM's 5 fF input pins:
       the 160 um route to bank 1 costs about 202 ps and its slew passes the
       view's 227 ps limit unbuffered. The east pins' row leaves the launch
       clock's insertion unstated.
     - minor
     - Rows corrected: 210 ps and two buffers on the long route, 40 ps on the
       deskew write. The east pins' output delay counts from the mean arrival
       at the port registers, so the insertion is in the row's reference; the
       plan now says so.
     - Sign-off setup and slew at SS, and the worst SRAM paths of the final
       layout.
   * - D6
     - A spare flop with its clock pin on a tie net is never reached by the
       tree builder, so leaving it free of dont_touch only lets a later stage
       resize or remove it.
     - minor
     - Not adopted: the tree builder stops on any dont_touch flop (ODB-0370),
       whatever its clock pin holds. The spare check fails on a spare flop
       that is missing, resized or moved.
     - ``make spare-check`` on the final layout.
   * - D7
     - The rule for clocking a spare flop names the domain's insertion and
       spread caps but not the spread at crossing pairs: a spare 24 um away
       adds about 13 ps to every sink of its leaf.
     - minor
     - Added to the rule; the clock tree check reports both.
     - ``make clock-tree`` after any such change.

Review of the metal-only change of release 2.1
----------------------------------------------

The change that makes DESKEW_STATUS's sticky bits write-1-to-clear, as a
metal-only ECO of release 2.0, was reviewed against the requirements, the
register block, the event queue, the spare cells, the bench and model paths
of the derivative and the checks that judge spares, for faults in ordinary
operation, at limits, resets and mode changes, and against the checks. Every
fault below was fixed in the plan before the change was made. Not checked by
the review: whether a clk_half phase net survives in release 2.0's netlist
under a name that can be found, the wire length from spares up to 24.4 um
from their loads at 0.8 ns, and the run time of ``make signoff`` and of CI.
The ECO's run record answers the first two.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - E1
     - Bits 29:27 are each trio's queue ``overflow``, a clk_half flop, while
       the write decode is a clk_qtr register that stays valid for a whole
       clk_qtr cycle. With next = drop or (q and not clear), both clk_half
       edges of the write's cycle see the clear: a drop at the middle edge
       sets the flop and the last edge clears it, so the event is lost in
       exactly the set-and-clear case.
     - serious
     - The clear acts only at the clk_half edge in the middle of the write's
       clk_qtr cycle. It is qualified by the inverted output of the trio
       writer's ``stage2_high`` flop, an existing clk_half register that is
       low in the first half of every clk_qtr cycle, so a drop at either edge
       is kept. The specification states the edge, and an assertion in the
       deskew unit checks the phase at every clk_qtr edge but the one after a
       time base restart. Two restarts in two clk_qtr cycles in a row invert
       the phase at one edge, which the specification also states.
     - ``event_queue_tb`` (``make w21-unit-benches``) puts a drop at each
       edge around the clear's cycle and checks the flag at every clk_half
       edge. At the ports, the status_clear sequence moves the write across
       a drop, and the model leaves the bit unchecked where the ports do not
       tell the write's clk_qtr cycle. The mutants that clear at both edges,
       at the closing edge or before the set are caught (``make
       w21-mutants``). The crossing check times the new clk_qtr to clk_half
       paths with no exception, +616.1 ps setup at SS and +85.4 ps hold at
       FF through the spares.
   * - E2
     - Releases 1.1, 1.2 and 2.0 sign off with release 1.1's patched bench and
       model (ID 0x4F5A0101). Release 2.1's cases, model and ID in ``tb/`` or
       ``eco/bench.patch`` would fail release 2.0's bench, since the failing
       case must fail on release 2.0's RTL.
     - serious
     - Release 2.1's cases, model change and ID are in
       ``derivative/eco/bench.patch``, applied to release 2.1's copy only.
       Only the repair of ``control_tb`` went into ``tb/unit``.
     - Every release's ``bench`` check in ``make signoff``; ``make
       w21-failing-case`` on release 2.0's RTL.
   * - E3
     - The scan shift and floorplan checks fail on any spare flop with its
       scan input on a chain net or its scan enable on ``scan_en``, and only
       the spare check was to read the patch table, so a spare flop put into
       a chain would fail the scan shift on the ECO'd netlist.
     - serious
     - The spare, scan shift and floorplan checks all read the patch table.
       A used spare must be connected as the table says, and every unused
       spare still fails them if missing, moved or connected.
     - The three checks on the ECO'd layout; ``make spare-check-patch-bad``.
   * - E4
     - An incremental reroute moves neighbours and clock trunks whatever
       FIXED or dont_touch says, so M6 and M7 cannot be held that way, and a
       moved trunk can break the 9.7 ps of hold at FF with no buffer allowed.
       The frozen clock tree item covers cells and sinks, not wires.
     - serious
     - Only the changed nets are routed, on M5 and below, in a scratch
       session in which every other net is special; their wiring is spliced
       into the patched DEF. Nets above M5 that only gained pins keep their
       wiring and get a branch. M6 to M9 and their vias are held by the
       frozen table's ``layers``.
     - Sign-off ``frozen`` (base_layers, layers), hold at FF, and the clock
       tree check on the ECO'd layout.
   * - E5
     - The four-state reset check builds its file list from the RTL, so it
       cannot run on the ECO'd layout.
     - minor
     - It runs on release 2.1's RTL copy; the netlist rests on the
       equivalence proof.
     - ``make w21-checks`` (four-state); sign-off ``equiv`` and ``rtl``.
   * - E6
     - Two rows of the interface's table of requests that can meet say that
       only ``rst_n`` clears the sticky bits, against the new clear.
     - minor
     - Those rows now say which release they hold for, and release 2.1 has
       its own rows.
     - Reading of ``doc/interface.rst`` and ``doc/specification.rst``
       against the status_clear sequence and the model.
   * - E7
     - The change pointed to review rows that it did not name.
     - minor
     - The rows are named E1 to E7 here.
     - None needed.

Review of the power respin of release 2.2
-----------------------------------------

The plan of release 2.2, release 2.1's function with clock gates on the
register groups that seldom load and on the decode-table SRAMs, laid out
anew, was reviewed against the requirements, release 2.1's power report, the
derivative's clock-tree stage, the locked testbench and the sign-off's power
check. Every fault below was fixed in the plan before the RTL was changed.
Not checked by the review: how the tree builder balances some hundreds of
gates, hold and the 80 ps spread after the new layout, whether the
equivalence proof takes a gated macro clock, the sign-off's mutant draw, IR
drop, DRC, and the run time of ``make signoff`` with six releases and of CI.
Release 2.2's run records answer them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - P1
     - A gate in ``ozona_record_ram`` makes the SRAM clock net the gate's
       output. The derivative's clock-tree stage takes each SRAM clock pin
       off its net before the tree is built and then hangs it on a copy of
       the nearest leaf of that net, which now has no leaf, so the stage
       stops. Hung straight on the gate instead, an ICGx2 into the 25 fF pin
       gives about 88 ps of slew at TT (limit 60 ps) and 76 ps of delay at
       SS, which puts bank 0's pin near 416 ps against the 420 ps cap.
     - serious
     - Release 2.2's own copy of the stage hangs the gate's clock input on
       the tree in the pin's place and keeps a clock buffer between the gate
       and the SRAM pin. Release 2.0's stage is unchanged.
     - ``derivative/power/cts.tcl``; clock slew in the sign-off; insertion
       at every SRAM clock pin at SS and FF in ``make w22-checks``
       (clock tree check).
   * - P2
     - Ideas were to be judged with the sign-off's power run at placement
       and after the clock tree. That check extracts parasitics and fails on
       a layout with no routed net, so each attempt could be judged only
       after detailed routing and a whole sign-off.
     - serious
     - Before routing, the flow's own estimate: the timer's power report
       with estimated parasitics and the workload's activity on the stage's
       netlist, marked as an estimate. The sign-off's power check runs on
       routed layouts only.
     - ``make w22-estimate``; release 2.2's run record gives each attempt's
       estimate and, for a routed one, the sign-off figure.
   * - P3
     - ``tests/cases/`` was to stay frozen, yet the mutants and bad inputs of
       the new logic belong there.
     - moderate
     - Every file of release 2.1's ``tests/cases/`` stays as it was.
       Release 2.2's mutants and bad inputs go in new folders
       (``tests/cases/mutants_w22``, ``tests/cases/power_bad``).
     - ``make w22-mutants``; the sign-off's ``lock`` check.
   * - P4
     - A missed power goal was to stay pending while the release went on,
       but ``--release`` allows nothing open, so the release run would stop
       at release 2.2.
     - moderate
     - If the goal stays open, release 2.2 is recorded as SIGNOFF OPEN with
       its pending row, the README says it is not signed off, and the
       release run passes ``--release`` to the other five releases only
       (``W22_SIGNOFF_FLAGS``).
     - The release run record in ``runs/README.rst``.
   * - P5
     - The first target overstated what gating can reach. The register
       files write in every clk_half cycle and read in every clk_qtr cycle,
       and the clk_samp front end (3.8 mW of sequential power) loads in
       every cycle. The pool is about 3.3 mW in the listed flops and
       1.64 mW in the two 256x128 clock pins, so taking 4.0 mW needs most
       of it.
     - moderate
     - The register-file clocks stay ungated. The pool is stated in the
       plan, and the target needs nearly every listed group, the SRAM
       clocks and the clock tree's gain.
     - The breakdown before and after, by group
       (``runs/2026-12-23-w21-power-breakdown.rst`` and release 2.2's run
       record).
   * - P6
     - Figures of the first plan counted the cells' leakage twice, mixed
       the macros' leakage into their clock-pin power, quoted the queue
       entries at release 1.0's clock, counted the matcher fields twice and
       left the gate's 2.27 fF clock input out of the break-even size.
     - minor
     - The figures are restated from release 2.1's sign-off run, and the
       break-even size counts the gate's clock input (about five flop clock
       pins).
     - The breakdown and break-even tables in
       ``runs/2026-12-23-w21-power-breakdown.rst``.
   * - P7
     - The locked unit testbenches connect the units by named ports. A new
       test input left floating there is Z, and the gate's model then gives
       an unknown clock whenever the enable is low, so the benches would
       pass only by chance of each register's own load condition.
     - minor
     - The units that those benches instantiate take ``test_mode`` with a
       default of 0, so it is never floating, and each register keeps its
       load condition beside its gate, so an open gate never changes what
       it holds.
     - Release 2.1's unit testbenches on release 2.2's copy (``make
       w22-unit-benches``); the equivalence proof.
   * - P8
     - Release 2.0's worst hold at FF (+9.7 ps) ends at
       ``u_header_parser.copy_word[93]/SI``, a flop that a gate moves to a
       later clock, so scan hops between gated and ungated flops lose hold.
     - minor
     - The flow's hold repair covers shift mode, scan hops included, on the
       layout with the gates.
     - Hold at FF in func and shift in the sign-off of
       ``signoff/ozona_trg_w128_lp.toml``.
