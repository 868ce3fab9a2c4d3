OZONA-TRG integration notes
===========================

These notes are for the owner of the chip's top level. OZONA-TRG is one flat
block of about 55,000 cells and seven SRAMs on a die of 131.76 x 164.16 um. It
takes the deserializer's samples on its west edge, the fabric's AHB on its
north edge, and drives the trigger and the record stream from its east edge to
the acquisition controller. The figures below come from the release run that
the README names.

Hand-off views
--------------

``make views`` builds the hand-off set from the routed database into
``build/views``. The views are built, never committed.

================================ ===============================================
View                             Contents
================================ ===============================================
``ozona_trg.gds``                the layout, standard cells merged in; the SRAMs
                                 stay as their LEF abstracts
``ozona_trg.lef``                outline, pins, obstructions on M1 to M7,
                                 supply pins on M9
``ozona_trg_ss.lib``,            timing abstracts at SS and FF, each written in
``ozona_trg_ff.lib``             a session of its own from constraints without
                                 driving cells, functional mode
``ozona_trg_latency.tsv``, .rst  insertion delay of every clock by mode and
                                 corner (below)
``ozona_trg.v``                  the routed netlist
``ozona_trg.spef``               extracted parasitics
``ozona_trg_func.sdc``           functional constraints, port budgets against
                                 the routed clock arrivals
``ozona_trg_shift.sdc``          scan shift constraints, the same way
================================ ===============================================

The Liberty views carry setup, hold and clock-to-output arcs, and min and max
clock tree path arcs on the clk_samp and hclk pins. clk_half and clk_qtr have
no pin, so their sinks fold into the clk_samp arcs, and the clk_samp minimum
there is the divider flops, which are no data sinks. Use the latency table for
the divided clocks and for shift mode. The setup and hold arcs hold the
block's derates, the clock-to-output arcs are nominal, so the top must apply
the same derates (5%, and 10% on the SRAMs) to the view's cell delays.
``make abstract-check`` compares the view in a wrapper with the flat block at
every interface (``runs/2026-12-20-timing-abstract.rst``).

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges, with the clock, reset and div_sync pins in the middle of the
north edge. Positions run from the die's lower left corner along the edge.
The supply pins are the M9 straps, VDD and VSS, 1.6 um wide on a 21.6 um pitch.

.. include:: pins.inc.rst

Clocks
------

clk_samp enters on the north edge. Two flops clocked from the pin, ahead of
the clk_samp tree, count modulo 4: clk_half is the inverted low bit
(``u_clocks.u_div0/QN``) and clk_qtr the inverted high bit
(``u_clocks.u_div1/QN``), so both rise on the same clk_samp edge and clk_half
rises again two clk_samp edges later. The constraints generate them on those
flop outputs with clk_samp as master (edges ``{1 3 5}`` and ``{1 5 9}``). A
bypass mux after each flop passes clk_samp instead when ``test_mode`` is 1.
hclk is asynchronous and meets clk_qtr only in the register bridge.

The deserializer and the acquisition controller on the same root are balanced
to these insertion delays (caps of 350 ps on clk_samp and 420 ps on the
divided clocks). The mean is over the registers, early / late, and is the
arrival that the port budgets count from.

.. include:: latency.inc.rst

Start-up and div_sync
---------------------

div_sync is timed at an input delay of 400 ps on clk_samp. When it is
sampled high at edge ``j``, clk_qtr and clk_half rise together at edges
``j + 1 + 4k``, and the timestamp counts from the clk_qtr cycle that starts at
edge ``j + 1`` (the specification's Time base section). The acquisition
controller:

1. starts clk_samp and holds ``rst_n`` low;
2. pulses ``div_sync`` for one clk_samp cycle, so that the divided clocks
   start in its own phase and clear their power-up state;
3. releases ``rst_n`` (and ``hresetn`` on the fabric's side) at least four
   clk_samp cycles later;
4. pulses ``div_sync`` again whenever it needs the record timestamps to count
   from a known edge, the first time at least 11 clk_samp edges after
   ``rst_n`` rises, because an earlier one counts as during reset and gives
   the timestamps no origin.

Each reset is synchronized inside the block per domain, and no port takes a
transfer while the logic behind it is in reset (the AHB slave answers ERROR).

The divider flops are not in a scan chain and keep counting during scan. The
tester changes ``test_mode`` only while clk_samp is stopped, and after scan
the controller runs steps 1 to 3 again, so that the div_sync during reset
loads the divider in its own phase.

Trigger position
----------------

A trigger rises 13 clk_qtr cycles after the aligned cycle of its matched word.
For a word on the latest trio, the aligned cycle holds the word's last
sample; for a word on a leading trio it is that cycle plus the trio's deskew
delay. ``trig_pos`` is the word's fine position in its clk_qtr cycle (16
phases of 4 clk_samp cycles). TRIG_INFO latches the trio and its delay with
each trigger, and TRIG_TIME the aligned cycle. The controller places the last
sample of the matched word at

    (trigger cycle - 13 - delay of that trio) x 4 clk_samp cycles + trig_pos / 16

on its own clk_qtr grid. For a header match the matched word is the latest H2
of the copies judged up to the one used, which is a word of trio 0 when both
of its copies are bad (see the specification's Matchers and trigger section).

Port timing
-----------

================= ============ ==========================================
Interface         Clock        Budget outside the block
================= ============ ==========================================
samp_data, valid  clk_samp     input 420 ps
div_sync          clk_samp     input 400 ps
AHB               hclk         input and output 2.7 ns
trig_*, rec_*     clk_qtr      output 1.9 ns; rec_ready input 1.7 ns
scan              clk_samp     40% of the shift period (10 ns)
================= ============ ==========================================

Budgets count from the mean clock arrival at the port registers. Inputs are
taken as driven by a BUFx4f cell and outputs as driving 4 fF. What the top
must respect:

- Hold at the ports is the block's own at FF, with 0 ps of external delay.
  The AHB inputs have the least margin (about 9 ps); the top must not add
  clock skew against them without buffering the data.
- The east outputs are timed against the block's clk_qtr. The receiver's
  clock must rise with it, so the controller's divided clock must come from
  the same div_sync.
- The SRAM views are typical only. The constraints give them twice the
  derate of the cells, and every path through an SRAM is an estimate.
- Scan: 16 chains, chain 15 on the hclk registers and chains 0 to 14 on the
  acquisition registers, all shifted on clk_samp with ``test_mode`` and
  ``scan_en`` high. The scan flops have an inverting output, so a chain can
  invert from scan_in to scan_out; the table gives each chain's length and
  polarity.

.. include:: scan.inc.rst

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional change, made as an ECO on the
routed database. Each trio's deskew event queue now reports a dropped entry in
a sticky bit of DESKEW_STATUS (bit 27 for trio 0, 28 for trio 1, 29 for trio
2), cleared only by ``rst_n``, and ID reads 0x4F5A0101 instead of 0x4F5A0100.
Software that finds a bit set should treat the records written since the last
``rst_n`` as possibly wrong, as the specification's Deskew section describes:
with code errors in most clk_half cycles, the queue drops entries from 39 rows
of delay on (``runs/2026-12-21-queue-overflow.rst``).

The ports, pin shapes, pin order, outline and the placement of every release
1.0 cell are unchanged, so a top level built around release 1.0 takes release
1.1 without a change of floorplan. The three new flops do not join the scan
chains, so the chains and the table above are release 1.0's. The chains do
not load their state, so a pattern generator must treat them as unknown, and
with them bits 29:27 of the register read path when DESKEW_STATUS is
addressed. ``make eco-views`` builds
release 1.1's hand-off set into ``build/eco/tree/build/views``, with the same
views as above. The pin and scan tables written from the ECO'd layout equal
release 1.0's above. The clock insertion of release 1.1 differs only on the
divided clocks, where the new flops sit on the longest clk_half leaf:

.. include:: latency-1.1.inc.rst

Release 1.2
-----------

Release 1.2 is release 1.1's function as a faster grade: clk_samp at
1.25 GHz (800 ps), clk_half at 625 MHz and clk_qtr at 312.5 MHz, with hclk
and the scan shift clock unchanged. It was laid out anew, so its placement,
clock tree and routing are its own, but its die, core, pins, pin shapes and
pin order are release 1.0's, held by the sign-off's frozen table. A top level
built around release 1.0 or 1.1 takes release 1.2 in the same place; the pin
table above is written again from the grade's layout and is the same file.

What changes for the top level:

- The acquisition controller and the deserializer run at the grade's clock.
  The port budgets stay in picoseconds (sample bus 420 ps and div_sync
  400 ps on clk_samp, 1.9 ns and 1.7 ns on the east edge, 2.7 ns on AHB), so
  they take a larger share of each period. The scan ports in func keep 40% of
  the period, 320 ps. The register bridge is bounded by one clk_qtr period
  of the grade, 3.2 ns.
- The clock insertion delays differ, and the top's tree must be balanced to
  these figures, not to release 1.0's:

.. include:: latency-1.2.inc.rst

- The trigger still leaves 13 clk_qtr cycles after the aligned cycle, which
  is 41.6 ns at the grade's clock.
- The scan chains are the grade's own, with every flop but the divider and
  the reset synchronizers, release 1.1's three overflow flops included:

.. include:: scan-1.2.inc.rst

- Power at the workload rises with the clock; the README gives the grade's
  figure and its static drop.

``make grade-views`` builds the grade's hand-off set into
``build/grade/tree/build/views``, with the same views as above.

Release 2.0
-----------

Release 2.0 is release 1.2's function and clocks with each bank of the decode
table in one fakeram_256x128 instead of two fakeram_256x64, and with spare
cells for metal-only changes. It was laid out anew, but its die, core, pins,
pin shapes and pin order are release 1.0's, held by the sign-off's frozen
table, and the pin table above is written again from its layout and is the
same file. Nothing changes at the pins, and the port budgets and clocks are
the grade's.

What changes for the top level:

- The chip's memory list has five macros in this block instead of seven:

  ========================================== =================== ===============
  Instance                                   Macro               Clocks
  ========================================== =================== ===============
  ``u_deskew.g_trio[0..2].u_ram.u_ram``      fakeregfile_128x64  clk_half, clk_qtr
  ``u_records.u_bank0.u_ram``                fakeram_256x128     clk_qtr
  ``u_records.u_bank1.u_ram``                fakeram_256x128     clk_qtr
  ========================================== =================== ===============

- The clock insertion delays are the derivative's own, and the top's tree
  must be balanced to them:

.. include:: latency-2.0.inc.rst

- The scan chains are the derivative's own. They hold every flop that the
  grade's chains hold, and none of the spare flops:

.. include:: scan-2.0.inc.rst

- Power at the workload and the static drop are given in the README. They
  rest on the limits' assumption of 6.0 mW per 256x128, twice the
  specification's single-port figure, and on typical-only SRAM views, so they
  are estimates.
- The block carries spare cells in groups on a 21.6 um lattice over its core,
  named ``spare_<group>_<cell>_<n>``, where the group is the lattice column and
  row (``c0r0`` in the south-west). Each group holds the gates, scan flops and
  tie cells below, all LVT. Every input is tied low through the group's tie
  nets (``spare_<group>_tie_<n>``), every output is open, the flops' clock
  pins are tied too, and no spare is in a scan chain or a clock tree. A
  metal-only change lifts an input off its tie net and wires the spare in;
  the implementation plan says how a change reaches a clock, a reset or a
  scan chain, and what slack a change on a clk_samp path needs. After such a
  change the spare check, the clock tree check and the scan shift check are
  run again.

.. include:: spares-2.0.inc.rst

``make w128-views`` builds the derivative's hand-off set into
``build/w128/tree/build/views``, with the same views as above.

Release 2.1
-----------

Release 2.1 is release 2.0 with one metal-only change. Bits 25, 26 and 29:27
of DESKEW_STATUS are write-1-to-clear (see the specification, Sticky status
bits), and ID reads 0x4F5A0102. Every other register, port and cycle is
release 2.0's. The change rewires 40 spare cells of release 2.0's final
database. No cell is added, removed, moved or resized, so the base layers are
release 2.0's, and the wiring of M6 to M9 and their vias is unchanged too.

What changes for the top level:

- Nothing at the pins. Die, pins, pin shapes, pin order, LEF and the port
  budgets are release 2.0's, and the pin table above is the same file.
- Software can clear the sticky status bits without a block reset. Firmware
  that read these bits as cleared only by ``rst_n`` must write 1 to the bits
  it has handled. A write of 0 to them changes nothing, as before.
- Only metal and via masks from M1 to M5 can differ from release 2.0's, with
  the routing of the 97 changed nets. M6 to M9 and V5 to V9 are held to
  release 2.0's by the sign-off's frozen table.
- The used spares are connected as the patch table below says. They are
  gates only, so the scan chains are release 2.0's.

.. include:: eco-2.1.inc.rst

- The spares that are left, by ninth of the core:

.. include:: spares-2.1.inc.rst

- The clock insertion delays, measured again on the changed layout:

.. include:: latency-2.1.inc.rst

``make w21-views`` builds release 2.1's hand-off set into
``build/w21/tree/build/views``, with the same views as above.

Release 2.2
-----------

Release 2.2 is release 2.1's function, register map and ID (0x4F5A0102) with
clock gates on the register groups that seldom load and on the two decode
table SRAMs, laid out anew at 1.25 GHz. Software sees no difference. Its die,
core, pins, pin shapes and pin order are release 2.0's, held by the
sign-off's frozen table, so the pin table above is the same file, and the
port budgets and clocks are release 2.0's.

What changes for the top level:

- Nothing at the pins or in the register map.
- Power at the workload is lower. The figure, with its run, is in the README.
  It rests on the limits' fixed SRAM power and on typical-only SRAM views, so
  it is an estimate like release 2.0's.
- The block holds 273 clock gates (ICGx2, LVT): the three front-end gates of
  release 2.0 and 270 new ones. Every gate is open while its domain is in
  reset and while ``test_mode`` is high, so scan shift and the chains are as
  before. Each SRAM gate sits beside its macro's clock pin, behind a copy of
  a tree buffer and ahead of a clock buffer of its own.
- The clock insertion delays are release 2.2's own and include the gates.
  The top's tree must be balanced to them:

.. include:: latency-2.2.inc.rst

- The scan chains are release 2.2's own. They hold every functional flop,
  gated ones included, and none of the spare flops:

.. include:: scan-2.2.inc.rst

- The block carries release 2.0's spare cell plan, every spare free:

.. include:: spares-2.2.inc.rst

``make w22-views`` builds release 2.2's hand-off set into
``build/w22/tree/build/views``, with the same views as above.

Release 2.3
-----------

Release 2.3 is release 2.2 with five faults of its RTL repaired (the release
note lists them), laid out anew at 1.25 GHz. Its register map and ID
(0x4F5A0102) are release 2.2's. Its die, core, pins, pin shapes and pin order
are release 2.0's, held by the sign-off's frozen table, so the pin table
above is the same file, and the port budgets and clocks are release 2.0's.

What changes for the top level:

- Nothing at the pins or in the register map. Triggers and records follow
  the specification where release 2.2 did not: the packet after the
  measurement packet, sync-only bursts, a ``div_sync`` in traffic, a packet
  cut inside its header words and a ``div_sync`` just after ``rst_n``.
- Each record leaves one clk_qtr cycle earlier after its packet ends.
- The block holds release 2.2's 273 clock gates. The clock insertion delays
  are release 2.3's own:

.. include:: latency-2.3.inc.rst

- The scan chains are release 2.3's own, with every functional flop and
  none of the spare flops:

.. include:: scan-2.3.inc.rst

- The block carries release 2.0's spare cell plan, every spare free:

.. include:: spares-2.3.inc.rst

``make w23-views`` builds release 2.3's hand-off set into
``build/w23/tree/build/views``, with the same views as above.

Release 2.4
-----------

Release 2.4 is release 2.3 with four more faults of its RTL repaired (the
release note lists them), laid out anew at 1.25 GHz. Its register map and ID
(0x4F5A0102), die, core, pins, pin shapes, pin order, port budgets and clocks
are release 2.3's.

What changes for the top level:

- Nothing at the pins or in the register map. Records and triggers follow
  the specification where release 2.3 did not: the packets after a fall of
  the applied delays, records of packets that end while an earlier record
  waits for its trigger, a sync-only burst right behind a packet's last
  word, and a TRIG_CTRL write that wins over a trigger's clear of
  ``enable``.
- The block holds 276 clock gates, three more than release 2.3 for the
  record queue. The clock insertion delays are release 2.4's own:

.. include:: latency-2.4.inc.rst

- The scan chains are release 2.4's own, with every functional flop and
  none of the spare flops:

.. include:: scan-2.4.inc.rst

- The block carries release 2.0's spare cell plan, every spare free:

.. include:: spares-2.4.inc.rst

``make w24-views`` builds release 2.4's hand-off set into
``build/w24/tree/build/views``, with the same views as above.

Release 2.5
-----------

Release 2.5 is release 2.4 with the lane merge's packet end repaired (the
release note says what changed), laid out anew at 1.25 GHz. Its register map
and ID (0x4F5A0102), die, core, pins, pin shapes, pin order, port budgets and
clocks are release 2.4's.

What changes for the top level:

- Nothing at the pins or in the register map. Bursts that end inside their
  header words, back to back at up to 4.25 Gsym/s, now give one record each,
  and a header chosen at a cut is matched up to ``R <= K + 2``.
- The block holds release 2.4's 276 clock gates. The clock insertion delays
  are release 2.5's own:

.. include:: latency-2.5.inc.rst

- The scan chains are release 2.5's own, with every functional flop and
  none of the spare flops:

.. include:: scan-2.5.inc.rst

- The block carries release 2.0's spare cell plan, every spare free:

.. include:: spares-2.5.inc.rst

``make w25-views`` builds release 2.5's hand-off set into
``build/w25/tree/build/views``, with the same views as above.

Power and IR drop
-----------------

The block draws its supplies through the M9 straps. Its static IR drop at the
workload's power, fed at the straps' ends, is given in the README with its
run; the specification allows 3% per rail for the whole path, so the chip's
grid must keep to the remainder. Power at the workload (all trios at 4.0
Gsym/s) is given in the same table.
