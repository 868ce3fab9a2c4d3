OZONA-TRG implementation plan
=============================

OZONA-TRG is one flat level, ``ozona_trg``, with 55,355 cells and seven
SRAMs (the estimate was 50,000). This page derives the main sizes and margins and sets out the
floorplan, the clocking and the power grid that the flow scripts build.

Rates
-----

The samples come at 16 per clk_samp cycle, 17.0 GS/s. At 4.0 Gsym/s a UI is
4.25 samples.

============================================ ================= ============
Quantity                                     Derivation        Value
============================================ ================= ============
Symbols per clk_samp cycle, one trio         4.0 / 1.0625      3.76
Words per clk_samp cycle, one trio           3.76 / 7          0.54
Words per clk_half cycle, one trio           2 x 0.54          1.08
Words per clk_qtr cycle, one trio            4 x 0.54          2.15
Words per clk_qtr cycle, three trios         3 x 2.15          6.45
Word positions per clk_qtr cycle             3 trios x 3 words 9
Margin of the merged path                    1 - 6.45 / 9      28%
Demapper capacity per clk_samp cycle         6 x 0.5           3.0 words
Most words ending in one clk_qtr cycle       16 symbols / 7    3
============================================ ================= ============

The highest rate that the phase tracker accepts is one boundary per four
samples, 4.25 Gsym/s, so the 4.0 Gsym/s of the specification has 6% of
headroom on the line side as well.

Deskew depth
------------

1,024 UI at 4.0 Gsym/s is 256 ns, or 68 clk_qtr cycles of 3.765 ns. The
deskew memory has 128 rows, one per clk_qtr cycle. A word is written at most
five cycles after its own cycle and read five cycles after the latest trio's,
so a delay of up to 100 cycles fits with 23 rows to spare, and 100 is the
largest delay accepted.

The event queue of each trio holds a row's sync, loss and code-error flags
until the read side passes that row. Its depth is set by the densest legal
traffic, the shortest packets back to back:

============================================ ================= ============
Quantity                                     Derivation        Value
============================================ ================= ============
Short packet on one trio                     1 + 7 x 7 symbols 50 UI
Idle between bursts, at least                one clk_samp      3.8 UI
Packet period                                54 UI / 15 UI     3.6 rows
Entries per packet (sync, loss)                                2
Entries in flight at 68 rows                 68 / 3.6 x 2      38
Entries in flight at 100 rows                100 / 3.6 x 2     56
Queue depth                                                    64
============================================ ================= ============

The first build had 32 entries and lost packets from 60 rows of delay on
(the skew test), so the depth was doubled after RTL freeze. It cost about
5,700 cells.

Trigger latency
---------------

The trigger leaves in clk_qtr cycle ``K + 13``, where ``K`` is the matched
word's aligned cycle. The stages below are the worst case, a word whose last
sample is in the last clk_samp cycle of its clk_qtr cycle.

================================================== =============== ==========
Stage                                              Cycles          clk_qtr
================================================== =============== ==========
Input register to framed group (FE_LATENCY)        8 clk_samp      2
Slot registers, demapper (two stages)              3 clk_samp      0.75
Row write on the next clk_half edge                2 clk_samp      0.5
Row read, read register                            2 clk_qtr       1.25
Lane merge, including the wait for a late trio     2 clk_qtr       2
Window registers and matchers                      2 clk_qtr       2
Sequencer, release and output register             2 clk_qtr       2
Total                                                              12.5 of 13
================================================== =============== ==========

Measured from the last sample of the matched word, the trigger is therefore
at most 13 clk_qtr cycles (48.9 ns) late plus that trio's deskew delay, which
TRIG_INFO reports.

Clocking
--------

clk_samp enters at the centre of the north edge. The divider's two LVT flops
and the three bypass muxes sit beside the pin, so that the divided clocks
start one clock-to-output and one mux after the clk_samp pin. Each clock has
its own tree, built outward from roots beside trio 1's deskew memory. SRAM
clock pins are taken off the tree builder's macro tree and hung on the
register tree of their clock.

=================== ========= ========= ============================
Clock               Target    Cap       Note
=================== ========= ========= ============================
clk_samp insertion  300 ps    350 ps    every sink
clk_half insertion  360 ps    420 ps    every sink, SRAM pins too
clk_qtr insertion   360 ps    420 ps    every sink, SRAM pins too
Skew, any pair      60 ps     80 ps     launch and capture registers
=================== ========= ========= ============================

At SS an LVT divider flop and mux take about 100 ps, so the divided trees
need about 60 ps less insertion than the clk_samp tree to meet the 60 ps pair
target. In practice the divided trees came out shorter than that, and a chain
of four LVT buffers at the clk_samp root delays its tree to meet them: before
it the worst crossing pair was 66 ps apart, after it 37 ps. The divider flops
get one LVT buffer of their own from the clk_samp pin.

Clock trunks are routed on M5 to M7 with double spacing. ASAP7's width table
has no double width on M5 (it allows 0.024 um and then 0.12 um), so the rule
keeps the least width. Leaf clock nets stay on the signal layers.

Clock gates are few and coarse: one on each trio's front end, closed when the
trio is not in use. Each is held open while its domain is in reset, and for 15
clk_samp cycles after its trio is disabled, so that the trio's pipeline sees
the disable. The record SRAMs need no gate, since their chip enable is low
whenever they are idle.

Floorplan
---------

The outline was fixed at RTL freeze (4096d14). That netlist had 10,581.0 um2
of cells and macros, so 52% starting utilisation asks for a core of
20,348 um2. At 1.25 tall to 1 wide the height is the square root of
20,348 x 1.25, 159.5 um, which rounds to 159.84 um on the 2.16 um grid of
rows and M4 tracks, and the width is then 20,348 / 159.84 = 127.3 um, or
127.44 um on the 0.432 um grid. With 2.16 um margins the die is
131.76 x 164.16 um, 21,629.7 um2, and the core 127.44 x 159.84 um holds the
freeze netlist at 51.9%. The flow's settings hold these figures, and a later
netlist does not move them. The deeper event queue raised the starting
utilisation of the same outline to about 56%.

Data flows west to east:

================== ===========================================================
Region             Contents
================== ===========================================================
West strip         input registers and the three front ends, one horizontal
                   band per trio (trio 0 south), in the order of the
                   samp_data pins
Centre-west        demappers and deskew writers of each trio, in its band
Centre             the three deskew memories in one column, one per band, pins
                   facing west
Centre-east        lane merge, header parser, window registers, matchers,
                   sequencer, trigger
North-east         record SRAMs in two columns of two, pins facing west, with
                   an 18 um channel so that the rows beside them get taps
South-east         record writer, reader and stream; the east pins
North              AHB slave and register bridge under the AHB pins; clock,
                   reset and div_sync pins at the centre
South              scan ports
================== ===========================================================

The register files' M4 obstruction stops short of their pins, and the router
then dropped vias onto the macros' own supply stripes (1,136 violations at
the first detailed route). Global routing therefore blocks M5 over the pin
column of each such macro, which brought the count to 0.

Power grid
----------

The grid is a mesh from the M1 rails, doubled by M2 rails, through M5 and M6
straps to M8 and M9, with M7 straps only where vias must stack. The straps land
on the M2 rails, so that every V1 of the grid has an M2 end cap (without the
M2 rails the deck's V1 corner spacing failed beside signal vias). The block's supply pins are its M9
straps. Each SRAM's M4 supply stripes are reached by M5 straps over it. The
SRAMs alone draw 24 mW (4 mW per deskew memory, 3 mW per record SRAM), so the
3% static drop limit needs the whole mesh.

Scan
----

Every flop but the reset synchronizers and the two divider flops is a scan
flop. The divider flops clock the divided trees, so they stay out of the
chains. Sixteen chains of about
500 flops are stitched by location after the first global placement, and no
chain mixes clock domains. ASAP7's scan flop has only an inverted output, so
the chains invert, and the scan shift test allows for it.

Release 1.1 ECO
---------------

Release 1.1 adds the event queues' overflow bits and the new ID as an ECO on
release 1.0's routed database. The RTL change is small: in each trio's queue
one clk_half flop, set by a push into a full queue and cleared by the
domain's reset, and in the register block bits 29:27 of DESKEW_STATUS and bit
0 of ID in the read multiplexer that loads ``access_read_data``. The overflow
flops are read straight into ``access_read_data``, a single-cycle clk_half
to clk_qtr path with half a clk_qtr period, so no clk_qtr copy is needed.

The release 1.0 RTL, scripts and database stay as they are, so that ``make``
still rebuilds release 1.0 byte for byte. The ECO works on a patched copy of
the project under ``build/eco/tree`` and runs these steps (``eco/eco.mk``):

1. Synthesis of the patched RTL with the release's own script. Register names
   match release 1.0's; gate and net names do not, and the flat synthesis
   restructures logic well away from the change.
2. ``eco/cones.py`` compares the two netlists endpoint by endpoint (register
   inputs, SRAM inputs, outputs) and finds the endpoints whose function
   changed. It copies the new netlist's fan-in cone of each into the routed
   database, cut at every net that is proven equal in function to a net that
   the database already has, and removes the gates that this leaves without a
   load.
3. The new cells get a place beside the cells that they connect to, and
   detailed placement legalizes them with every release 1.0 cell held where it
   stands. Fill is taken out first and put back last.
4. Global routing runs incrementally. Only nets whose pins changed or moved
   lose their wires, and detailed routing lays those again.
5. The patched layout is extracted and timed by release 1.0's own report
   stage. Setup, hold, slew and capacitance are repaired only if the change
   left a miss, with hold at FF kept at 5 ps or more, by the same
   incremental steps.
6. Release 1.0's final stage adds fill and connects the supplies, and the
   release's GDS, view and check targets run on the ECO'd files in the
   patched copy.

No step places, builds a clock tree for or routes the whole block again. The
new flops hang on the clock net of a register of their own domain nearby, a
leaf of the existing clk_half tree.

The new flops stay out of the scan chains. Stitching them in would lengthen
and reorder a chain, so that the tester's chain description and release
1.0's patterns would no longer hold, for three status flops among 11,680. The
scan shift check runs on the ECO'd netlist to show that every chain still
shifts.

The ECO's own targets stand as goals in ``signoff/ozona_trg_eco.toml`` and
follow from the patch that synthesis and ``eco/cones.py`` give:

========================= ============================================ ========
Goal                      Derivation                                   Limit
========================= ============================================ ========
Cells added               223 gates and 3 flops of the patch, and up   250
                          to 24 repair buffers
Cells removed             the gates that the patch leaves without a    68
                          load
Cells moved               none of release 1.0's                        0
Nets rerouted             1.5 times the 551 nets that the patch        826
                          touches (226 new, 325 that gain or lose a
                          pin)
========================= ============================================ ========

The first derivation of the rerouted nets counted only the 226 new nets and
the 242 whose loads the patch reconnects, with a tenth more, and set 515. The
first ECO run rerouted 715. It had left out the 83 nets that lose a load when
the sweep removes a gate, and detailed routing also rewires about 160
neighbours of the nets it lays again while it clears its own violations. The
limit now counts every net that the patch touches and allows half as many
again for the neighbours (``runs/2026-12-21-eco-release-1.1.rst``).

Release 1.2: the 1.25 GHz grade
-------------------------------

Release 1.2 is release 1.1's function at a faster clock: clk_samp at
1.25 GHz, 20 GS/s on every wire pair, for the same place in the chip. The RTL
is release 1.1's (``rtl/`` with ``eco/rtl.patch``), cycle for cycle, and is
synthesized and laid out anew inside release 1.0's die, with release 1.0's
pins in their places and order. Release 1.0 and its ECO stay as they are.

=========================== ================= ===================
Clock                       Release 1.0, 1.1  Release 1.2
=========================== ================= ===================
clk_samp, pin               941.18 ps         800 ps
clk_half, divided           1,882.35 ps       1,600 ps
clk_qtr, divided            3,764.71 ps       3,200 ps
hclk, asynchronous          5 ns              5 ns
Scan shift, clk_samp pin    10 ns             10 ns
=========================== ================= ===================

Every rate in clock cycles stays as it was, because the sampling rate and the
clock scale together. A UI is still 4.25 samples, a trio still gives 3.76
symbols per clk_samp cycle, and 1,024 UI of skew is still 68 clk_qtr cycles.
The grade decodes 20 / 4.25 = 4.70 Gsym/s on each trio, and the trigger
latency of 13 clk_qtr cycles becomes 41.6 ns. The event queue depth, the
deskew rows and the latency budget need no change.

Timing budgets
~~~~~~~~~~~~~~

The locked setup uncertainties (28.24, 56.48, 112.95 and 150 ps) are above 3%
of the grade's periods (24, 48 and 96 ps), so they stand. Port delays are the
neighbours' wire and logic delays, so they stay in picoseconds and take a
larger share of each period. Below, the time left inside the block is the
period less the uncertainty of the capturing clock and the budget outside.
Each figure is before the 5% derate, and an SRAM's own delays carry 10%.
The spread between launch and capture clocks and the derate of the two clock
paths come off every row as well, at most the 80 ps spread cap and about
35 ps of derate on release 1.0's tree.

Port budgets count from the mean clock arrival at the port's registers, as
the specification states. The sample bus registers and the registers that
take div_sync (``sync_seen`` and the replica phase counter) are on the
clk_samp tree, so their latency cancels against the mean, and only their
spread about it comes off the row. The divider flops, clocked ahead of the
tree, take div_sync one cycle later from ``sync_seen`` and no port feeds them.

Both divided clocks rise on the same clk_samp edge. clk_half is the counter's
inverted low bit and clk_qtr its inverted high bit, declared with the edges
{1 3 5} and {1 5 9} of clk_samp, so a clk_half to clk_qtr path has a whole
clk_half cycle.

========================================== =============================== ===========
Path                                       Derivation                      Left (ps)
========================================== =============================== ===========
samp_data, samp_valid to input register    800 - 420 - 28.24               351.8
div_sync to divider and phase counter      800 - 400 - 28.24               371.8
Phase tracker loop, one clk_samp cycle     800 - 28.24                     771.8
clk_samp to clk_samp                       800 - 28.24                     771.8
clk_samp to clk_half, clk_half to clk_samp 800 - 56.48, 800 - 28.24        743.5
clk_samp to clk_qtr                        800 - 112.95                    687.1
clk_qtr to clk_samp                        800 - 28.24                     771.8
clk_half to clk_half, clk_half to clk_qtr  1,600 - 56.48, 1,600 - 112.95   1,487.1
clk_qtr to clk_half                        1,600 - 56.48                   1,543.5
clk_qtr to clk_qtr                         3,200 - 112.95                  3,087.1
Deskew SRAM write (clk_half)               1,600 - 56.48 - 55 setup        1,488.5
Deskew and record SRAM read (clk_qtr)      3,200 - 112.95 - 240 clock-Q    2,847.1
East outputs, clock to pin                 3,200 - 1,900 - 112.95          1,187.1
rec_ready to its register                  3,200 - 1,700 - 112.95          1,387.1
hclk to clk_qtr and back, max delay        one clk_qtr period              3,200
Scan ports in func, 40% outside            800 - 320 - 28.24               451.8
========================================== =============================== ===========

The scan ports are the only ones whose budget the specification gives as a
share of the period (40%), so theirs shrinks from 376.5 ps to 320 ps.

The grade takes 141 ps from every clk_samp path, 282 ps from clk_half paths
and 565 ps from clk_qtr paths. Release 1.1's setup report at SS shows where
that bites as laid out for 941 ps: about 17 clk_samp endpoints (the sample bus
input registers and the div_sync restart decode in the time base, +130 ps)
and about 100 clk_qtr endpoints (payload CRC, header parser, registers, lane
merge) have less slack than the period loses, and the phase tracker's loop
keeps about 60 ps. The first synthesis against 800 ps, before any layout
repair, missed by 150 ps at worst with 5.1 ns of negative slack in all. Its
worst path runs from clk_qtr to clk_qtr, from the sequencer's ``latest``
register to the trigger release's slot registers, 57 cells deep: a 24-stage
full-adder chain of the timestamp compare (1.3 ns), then a decode whose output
drives 31 loads.

Clock insertion and spread keep their caps in picoseconds: 350 ps on
clk_samp and 420 ps on the divided clocks at every sink, and 80 ps at every
crossing pair. These do not scale with the period, but a spread of 80 ps is
now 10% of a clk_samp cycle against 8.5%, and every picosecond of it comes
off the crossing budgets above. Release 1.0's tree gave 340.7 ps on
clk_samp, 365.6 ps on clk_qtr and 51.4 ps of spread, so the grade's tree has
no more room than release 1.0's had.

Closure levers
~~~~~~~~~~~~~~

We close the grade by implementation alone, in this order:

1. Synthesis against the grade's constraints, so that structure and sizes
   are chosen for 800 ps.
2. Threshold voltage: LVT is free, and SLVT is allowed up to 28% of the cells.
   The repair steps may swap any cell to either.
3. Sizing and buffering by the repair steps behind the clock tree, at global
   route and on the routed database, with the scripted repair stage taking
   the last misses.
4. Placement: the sample bus input registers sit at the west pins and the
   divider, its restart decode and the phase counter at the north clock pins,
   where the release's floorplan already puts them.
5. The clock tree: the delay buffers at the clk_samp root that balance it to
   the divided clocks are held below the 350 ps cap, and the divided trees
   are kept short enough that spread stays under 80 ps at every crossing.

A class of misses that three different, well-founded attempts cannot close
without an RTL change stays listed in ``signoff/pending`` with its best figure
and cause, and its run record names the RTL change that would close it.

Modes and mode changes
~~~~~~~~~~~~~~~~~~~~~~

Scan shift runs at 100 MHz through the clk_samp pin in either grade, with the
dividers and hclk bypassed, so the grade shares the release's shift
constraints (``constraints/shift.sdc``) and only the functional ones change
(``constraints/1250/func.sdc``). The bypass muxes and their select are the
release's. The grade's layout gets its own hold repair in both modes at both
corners, because its placement and tree are new. A div_sync
while the clocks run still stretches a divided cycle and never shortens one,
because the divider holds at 3 (both clocks low) until it agrees with the
replica phase counter. No path between the synchronous clocks then gets less
than its single cycle at a restart. Only a div_sync during reset loads the
divider at once, when nothing is clocked out of reset. test_mode changes only
while clk_samp is stopped, and after shift the controller runs the start-up
sequence of the integration notes, which loads the divider again. hclk keeps its own 200 MHz, and only the bound on its
bridge paths shrinks, to one clk_qtr period of 3.2 ns.

Floorplan, power and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

The die, core, pins and pin order are release 1.0's, held by the ``[frozen]``
table of ``signoff/ozona_trg_1250.toml`` against release 1.0's final layout.
The macros, power grid and scan plan are the release's scripts run on the
grade's netlist. Its synthesized cells and macros take 11,418.9 um2, 56.1% of
the frozen core, against the 52% at which the outline was set. Every flop but
the divider and the reset synchronizers is a scan flop, release 1.1's three
overflow flops included, in 16 chains.

Power rises with the clock. Release 1.0's workload drew 49.2 mW at TT, 34.2
mW of it in the SRAMs, with 1.88% of static drop. At 1.18 times the clock the
dynamic power of logic and SRAMs rises about as much, so we expect about
58 mW and a drop near 2.2%, inside the 3% limit. The specification's
assumption of 4 mW per register file and 3 mW per single-port SRAM is a fixed
figure in the limits and does not scale with the clock. Scaled by 1.18 it
would add 4.3 mW, about 0.16 points of drop.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

``signoff/ozona_trg_1250.toml`` includes the locked limits and the shared
structure unchanged, and adds these goals:

================================ ================================= ==========
Goal                             Derivation                        Bound
================================ ================================= ==========
period_ns                        clk_samp at 1.25 GHz              <= 0.8
bench_decoded_gsym_s             20 GS/s over 4.25 samples per UI  >= 4.70
bench_lost_packets               every symbol decoded              0
bench_stream_gap_cycles          one record per clk_qtr cycle      0
                                 while rec_ready is high
================================ ================================= ==========

The grade's design description gives clk_samp a period of 0.8 ns, so every
testbench run of the sign-off gets ``+period_ns=0.8``. The trigger latency of
exactly 13 clk_qtr cycles is checked by the testbench's latency, skew and
header runs, which pass only at that figure. Insertion and spread at every
sink and crossing pair are measured on the routed database by the project's
clock tree check (``make grade-checks``).
The sign-off must pass in func and shift, with setup at SS and 5% OCV and
hold at SS and FF, inside the frozen outline and the clock caps.

Release 2.0: the decode table in 256x128 SRAMs
----------------------------------------------

Release 2.0 is a derivative of the 1.25 GHz grade in which each bank of the
decode table is one fakeram_256x128 instead of a low and a high
fakeram_256x64, and which carries spare cells for metal-only changes. At the
ports and registers it is release 1.1, cycle for cycle, at the grade's clocks.
ID reads 0x4F5A0101, a record moves in every clk_qtr cycle while rec_ready is
high, and AHB table reads take the same wait states. The locked top-level
testbench passes unchanged on its RTL at ``+period_ns=0.8`` (``make
w128-bench``), with 4.8864 Gsym/s decoded, no lost packet and no stream gap in
46,649 cycles. The workload sends its line at 4.0 samples per UI, 6% faster
than the specification's 4.25, so the slowest trio decodes more than the 4.70
Gsym/s that 20 GS/s gives at 4.25 samples.

The change is one patch on release 1.1's RTL (``derivative/rtl.patch``).
``ozona_record_ram`` becomes 128 bits wide around a fakeram_256x128, and
``ozona_records`` instantiates ``u_bank0`` and ``u_bank1`` in place of the
four halves (``u_records.u_bank0.u_ram``, ``u_records.u_bank1.u_ram``). In
release 1.1 the halves of a bank always shared enable, write, address and
clock, so one 128-bit macro per bank is equal in every cycle, and the writer
and reader pipelines are untouched. Five macros remain, the three deskew
register files (fakeregfile_128x64, 8.36 x 33.6 um) and two 256x128. The RTL
of releases 1.0 and 1.1 and the grade's files stay as they are. The derivative
is built in its own copy (``build/w128/tree``) by
``derivative/derivative.mk``, with the record macro and its count as settings.

The kit's 256x128 is 16.72 x 84 um, with the 256x64's pins and a 128-bit word,
267 signal pins on M4 on its west edge at 0.288 um pitch. Its one typical view
has the 256x64's flat tables and twice its area (1,375.9 um2). Clock to output
is 218 ps for any slew and any load from 5 to 500 fF, and every input has 50
ps of setup and of hold.

Record columns
~~~~~~~~~~~~~~

The outline, die, pins and pin order are release 1.0's. The macro script puts
each record SRAM where a release 1.0 record column stood, against the north
edge, R0 with its pins west. Bank 0 is at x 77.760, y 77.760 (west column) and
bank 1 at x 112.752, y 77.760 (east column, flush with the core's east edge),
both with tops at 161.76 um. A release 1.0 column was two 256x64 stacked, 2 x
42 um, so the footprint is the same. The channel is 18.27 um
(``macro_channel`` on the 0.432 um grid), the halo 2.16 by 1.08 um, and the
deskew column is unchanged (x 50.976, y 10.8, 64.8, 116.64).

The same place serves because the data flow is the same. The record builder
(clk_qtr, centre-east) writes both banks from one 128-bit bus, and the reader
streams to the east pins (from 0.04 to 0.42 of the east edge, below the
macros) and answers AHB table reads from the north edge. What changes is the
order of pins along a column. Release 1.0 had two 42 um stacks, each with read
data, write data, address, controls and clock. A 256x128 has rd_out in its
lowest 36.6 um (77.8 to 114.4 um on the die), wd_in from 117.0 to 153.6 um,
and addr_in, we_in, ce_in and clk in its top 5.6 um. All read data now leave
from the lower half of the column, nearest the reader, and the farthest read
pin is 36.6 um above the column foot instead of 60.2 um. Address and enables
reach one pin per bank at the north end instead of two pins 42 um apart, as
far as release 1.0's upper macro but with half the load.

The east column's pins face the channel, so the last drivers of its 138
inputs, their hold buffers and the first gates on its read data must sit in
the channel's 13.95 um of rows. The west column's pins face the centre-east
logic, across 14.1 um of rows from the deskew halo. 267 pins on 84 um is 3.2
per um, near release 1.0's 3.3 (278 pins). At the kit's M4 pitch of 0.048 um
the edge has 1,750 tracks, and the pins take one in six (15%). Each leaves
west on its own track through the halo, which is 45 M5 tracks wide.

The typical view serves at FF too, so the inputs need 50 ps of hold there, a
known trap of the kit. With 8 ps of uncertainty and the repair's 10 ps margin,
data must arrive 68 ps after the SRAM's clock. A scan flop (SDFHx1) gives
about 36 ps from clock to QN at FF and a BUFx2 about 15 ps, so an input fed
straight from a register needs two or three buffers, and four or five where
the SRAM's clock copy lands 20 to 30 ps late. At five per input a bank takes
690 BUFx2, 50.3 um2, about 4% of the rows along its pin edge, and the halo
stays free for the pin wires.

Power and clocks
~~~~~~~~~~~~~~~~

The grid (``flow/power.tcl``) finds the macros by query. Over each 256x128 it
lays about eight pairs of M5 straps at 2.16 um pitch across the macro's 219 M4
supply stripes and joins them to the core's M6 straps at 5.4 um, which run on
over the macro, as do M7 and the M8 and M9 straps at 21.6 um. The core's M5
straps stop at the grid halo of 1.08 by 0.54 um, half the row halo, so they
still reach the rails beside a macro. Over a column this is the grid of two
stacked 256x64.

The locked limits take 4.0 mW per register file and 6.0 mW per 256x128, twice
the specification's single-port figure because each access moves twice the
bits. That is 3 x 4 + 2 x 6 = 24 mW, as release 1.0's 3 x 4 + 4 x 3, in the
same columns. The other 11.9 mW of the grade's 35.9 mW of SRAM power matches
the views' pin energies, and the ten clock pins alone give 10.9 mW at 1.345 pJ
a transition. Two fewer record clock pins take about 1.7 mW off, so we
estimate 52 mW at TT and a drop near the grade's 1.98%. Both figures rest on
the 6.0 mW assumption, and 3 mW for each 256x128 would take 6 mW off.

The SRAM clock pins are taken off before the trees are built and hung
afterwards on a copy of the nearest leaf buffer of their register tree
(``flow/cts.tcl``, ``sram_clock_pins``). Two record SRAMs on clk_qtr leave
eight such pins instead of ten. The tree builder never sees them, so the tree
is built as for the grade, with two fewer copies to balance. The caps (350 ps
on clk_samp and 420 ps on the divided clocks at every sink, SRAM pins
included, and 80 ps of spread) are the grade's, which had 329.4 ps, 357.5 and
365.6 ps, and 51.9 ps.

SRAM path budgets
~~~~~~~~~~~~~~~~~

The method and the locked uncertainties are the grade's (28.24, 56.48 and
112.95 ps, hold 8 ps). The SRAM figures carry the 10% derate that
``constraints/w128`` gives the 256x128 too (240 ps clock to output, 55 ps
setup). Wire is allowed for the longest route of each class with the flow's
signal wire (below) and an x2 driver, and a read route adds only its own RC,
because the view's delay does not depend on load.

============================================== ==================================== =========
Path                                           Derivation                           Left (ps)
============================================== ==================================== =========
Record SRAM inputs (clk_qtr), 160 um from the  3,200 - 112.95 - 55 - 210 wire       2,822.1
south-east registers to bank 1's ce_in         and two buffers
Record SRAM read to the skid and table         3,200 - 112.95 - 240 - 30 wire       2,817.1
registers (clk_qtr), 100 um from bank 0
Skid registers to the east pins (clk_qtr)      3,200 - 1,900 - 112.95               1,187.1
Deskew SRAM write (clk_half), 30 um            1,600 - 56.48 - 55 - 40 wire         1,448.5
Deskew SRAM read to the lane merge (clk_qtr)   3,200 - 112.95 - 240 - 20 wire       2,827.1
SRAM inputs, hold at FF                        50 + 8 + 10 margin after the clock   68 needed
============================================== ==================================== =========

The wire rows include each SRAM input's 5 fF, and the 160 um route needs two
buffers to keep its slew under the view's 227 ps. The east pins' output delay
counts from the mean clock arrival at the port registers, so the tree's
insertion is already in that row's reference. Spread and clock derate (at
most 80 ps and about 35 ps) come off every row. The record paths hold a few gates of choice and decode, so with 200 ps of
logic, and an 80 ps launching flop on the inputs, each keeps about 2.5 ns at
SS in this estimate. In grade-2 no path from an SRAM output had less than
+1,300.1 ps, and the skid to the east pins +590.0 ps. The clk_samp classes
touch no SRAM, keep the grade's budgets and stay the tightest (+18.3 ps in
grade-2).

Spare cells
~~~~~~~~~~~

Spares come in groups of LVT cells, which the limits leave free, so the SLVT
share (0.91% in grade-2, limit 28%) is not raised and a metal change gets the
faster gate (an LVT NAND2x1 takes about 28 ps and 5.1 ps per fF at SS, against
35 ps and 6.4 ps for RVT). A change that adds state, as release 1.1's overflow bit
did, needs flops, and SDFHx1, the chains' flop, works as a plain one with SE
low. An AO22x1 and an inverter make the 2:1 multiplexer that the kit lacks.

================================ ===== =================
Cell                             Count Area each (um2)
================================ ===== =================
INVx2                            4     0.0583
BUFx2                            2     0.0729
NAND2x1, NOR2x1                  4, 4  0.0875
AOI22x1, OAI22x1                 2, 2  0.1458
XOR2x1                           2     0.1750
AO22x1                           2     0.1312
SDFHx1                           4     0.3645
TIELOx1                          3     0.0437
Group                            29    3.86 in all
================================ ===== =================

A change takes a net to a spare and back, so a group within d um (Manhattan)
adds at most 2d of wire, and the outbound leg is driven by the cell already
there, which a metal change cannot resize. The flow's signal wire
(``set_wire_rc -signal`` in the kit's ``setRC.tcl``) is 0.0323 kOhm and 0.173
fF per um, and at SS an x2 output adds about 3.2 ps per fF, an x1 output 6.4
ps. A square grid of pitch 21.6 um (the M8 and M9 strap pitch) puts every
point within 10.8 um of a grid point in x and in y, so within 21.6 um. At that
distance the outbound leg (3.7 fF of wire and the spare's pin) costs about 28
ps behind an x1 driver, the LVT gate about 28 ps, and the way back through the
group's BUFx2 about 30 ps, so a change costs about 85 ps; at 10.5 um, the
average distance, about 55 ps. A metal-only change on a clk_samp path needs
that much slack. Most clk_samp endpoints have it, but the tightest, the sample
bus input registers (+18.3 ps in grade-2), have less than any spare gate's own
delay, so no spacing would make a change there metal-only, and such a change
takes a full mask set. A half pitch over the clk_samp logic would have
quadrupled its groups to save about 15 ps, so the pitch is the same
everywhere.

The grid has six columns and eight rows centred on the core, at x = 11.88 +
21.6 i and y = 6.48 + 21.6 j um on the die. Twelve points fall on a macro or
its halo. The four over bank 1 are dropped, because no rows lie east of it and
the groups in the channel serve its pin edge. The four over bank 0 and the
four over the deskew column move to the nearest rows, just west of each halo.
On the floorplan that leaves every row within 24.2 um of a group (east of trio
1's register file), 10.5 um on average, and a 48.4 um detour costs about 29 ps
at x2. The largest distance from a standard cell to its nearest group on the
final layout is measured in the run record.

================================= ========================================== ===========
Figure                            Derivation                                 Value
================================= ========================================== ===========
Groups                            6 x 8 grid points, less 4 over bank 1      44
Spare cells, of them flops        44 x 29, 44 x 4                            1,276, 176
Spare area                        44 x 3.86 um2                              170.0 um2
Standard cells of grade-2         64.0% of 20,370.0 um2, less 3,651.6 um2    9,385.2 um2
                                  of macros (the same in release 2.0)
Share of standard-cell area       170.0 / 9,385.2                            1.8%
Share of cells                    1,276 / 62,670                             2.0%
Utilisation added                 170.0 / 20,370.0                           0.8 points
================================= ========================================== ===========

Every spare is named under ``spare_``. A script places the spare gates and tie
cells as FIXED and dont_touch instances before global placement, one group per
grid point, with sites found by query. Inputs are tied low through the group's
tie cells so that a metal change can lift them, and outputs are open. A group's
50 gate inputs share two tie cells and its flops' 16 tied pins a third, at
most 25 loads each, inside the repair's fan-out limit of 32. The tie cells
and their nets are dont_touch, so the repair leaves them as they are. The
spare flops are made after the chains are stitched and before detailed
placement, FIXED in slots reserved next to their group, because the stitch
takes every scan flop it finds and would clock an unclocked one on clk_samp.
Their D, SI, SE and CLK are tied off, and they stay out of the chains and the
clock tree. They are not dont_touch, since the tree builder stops on a
dont_touch flop (ODB-0370) whatever its clock pin holds. The spare check fails
on a spare flop that a later stage resized, moved or removed. No functional
net touches a spare.

A metal-only change reaches a clock, a reset and a scan chain as follows.

- For a clock, the flop's CLK tie is cut and the pin joins a nearby leaf net
  of its domain's tree, never a trunk, and only within the domain's insertion
  and spread caps and the spread at every crossing pair that the domain
  joins. The clock tree check, which reports both, is then run again.
- ASAP7 scan flops have no asynchronous reset, so a reset is made synchronous
  by a spare gate on D from the domain's synchronized reset, ``rst_samp``,
  ``rst_half``, ``rst_qtr`` or ``rst_hclk`` (``u_rst_samp`` and its siblings
  in ``rtl/ozona_trg.sv``, active high). A NOR2x1 of the reset and the
  inverted data loads 0, for example, since the clocks run through ``rst_n``.
  The gate joins the reset net after its nearest buffer, not at the
  synchronizer's flop, where release 1.1's patch cost a path 63 ps.
- To join a scan chain, one link (QN of a chain flop to SI of the next) is
  broken and the spare flop put in, with SE on the scan_en tree and its clock
  in the chain's domain. A spare inverter after its QN keeps the chain's
  inversion count. The scan shift check and the chain table are then run
  again.

``checks/spare_cells.py`` (``make spare-check``) lists the spares by type and
region from the final DEF and netlist, and fails when one is missing, has
moved or is connected to a functional net, or when a spare flop sits on a
chain, scan_en or clock net. It also reports the largest distance from a
standard cell to its nearest group. The floorplan and scan checks leave the
spare flops out of the chains and still fail on any other scan flop outside
one.

Targets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/ozona_trg_w128.toml`` includes the derivative's locked limits
(release 1.0's, with the SRAM power above) and adds these goals:

================================ ================================= ==========
Goal                             Derivation                        Bound
================================ ================================= ==========
period_ns                        clk_samp at 1.25 GHz              <= 0.8
bench_decoded_gsym_s             20 GS/s over 4.25 samples per UI  >= 4.70
bench_stream_gap_cycles          one record per clk_qtr cycle      0
                                 while rec_ready is high
================================ ================================= ==========

The limits allow no lost packet. The testbench's latency, skew and header runs
pass only with the trigger 13 clk_qtr cycles (41.6 ns) after the aligned
cycle. The ``[frozen]`` table holds ports, pins, pin order and outline to
release 1.0's final layout, and the sign-off must pass in func and shift, with
setup at SS and 5% OCV and hold at SS and FF. The period comes from the design
description and the derivative's constraints (``constraints/w128``), which set
clk_samp to 800 ps and bound the hclk crossings and the reset inputs by one
clk_qtr period of the grade, 3.2 ns, inside the limits' 3.76 ns. The sign-off
times both modes at those clocks.

Release 2.1: the metal-only clear
---------------------------------

Release 2.1 makes DESKEW_STATUS bits 29:25 write-1-to-clear without touching
release 2.0's base layers. The register block already decodes the write and
holds bits 25 and 26, so their clear is one more term ahead of each flop's
existing hold logic, with the cause first so that a cause in the clear's
cycle wins. Bits 29:27 are the queues' clk_half flags. The clear comes from a
clk_qtr register and lasts a whole clk_qtr cycle, and a flag that took it at
both clk_half edges of that cycle would lose a drop at the middle edge. The
flag therefore takes it only where the inverted output of the trio writer's
``stage2_high`` flop is high, which is the middle edge. That flop exists in
every trio, so no spare flop is needed, and the new path is a single-cycle
path from clk_qtr to clk_half, timed with no exception.

The change needs 40 gates (``derivative/eco/spare_patch.tcl``): the write
decode of DESKEW_STATUS from the bridge's address, access and write flops
(NAND2 and NOR2 trees), a NOR2 clear for each of the five bits, a NAND2 and
an AO22 ahead of each sticky flop's existing next-state input, and a read
decode of ID with two AO22 on the read data bits 0 and 1. Each gate is taken
from the free spare of its type nearest to the pins it joins. The plan's slack for a metal-only
change on a clk_samp path (55 to 85 ps) does not bind here, because every
new path is on clk_qtr or clk_half, with periods of 3.2 and 1.6 ns.

Only the changed nets are routed, on M2 to M5, in a scratch session in which
every other net is special wiring, and their wiring is spliced into the
patched DEF. This keeps release 2.0's clock trunks and the 9.7 ps of hold at
FF, and it holds M6 to M9 and their vias, which the sign-off's frozen table
checks together with every base layer. Nets that have wiring on M6 or M7 and
only gain pins keep it and get a branch.

``signoff/ozona_trg_w128_eco.toml`` includes release 2.0's limits and
constraints and sets the same goals as release 2.0 (period_ns at most 0.8,
decoded rate at least 4.70 Gsym/s, no gap cycles).

Release 2.2: clock gates
------------------------

Release 2.2 is release 2.1's function, register map and ID (0x4F5A0102) at
lower power. Registers that hold their value still take every clock edge,
and in ASAP7 a held scan flop spends 1.33 fJ a cycle at its clock pin, so we
stop the clock of the groups that seldom load. The design is laid out anew
in release 2.0's die, pins, pin order, macro places, power grid and spare
cell plan at 0.8 ns. The RTL is release 2.1's with
``derivative/power/rtl.patch``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 2.1 draws 52.0 mW on the sign-off workload at TT
(``runs/2026-12-23-w21-power-breakdown.rst``). 24.0 mW of it is the fixed
figure that the limits give the SRAMs (4.0 per register file, 6.0 per
256x128) and does not depend on activity. The macros' views add 9.25 mW of
clock-pin power, charged at every edge whatever the chip enable, and 0.64 mW
of leakage. The standard cells take 18.1 mW: flops 10.3, clock tree 3.8 and
other cells 3.9. The register files write in every clk_half cycle and read
in every clk_qtr cycle in traffic, and the clk_samp front end loads in every
cycle, so their clocks stay as they are. That leaves a pool of about 3.3 mW
in the clock pins of flops that hold their value, 1.64 mW in the clock pins
of the two 256x128 SRAMs, and whatever the clock tree saves when gates stand
in for flop pins. The goal of 48.0 mW takes 4.0 mW of it, so nearly every
group below is gated.

A gate pays when the flops it stops save more than its own clock pin
(2.27 fF) and internal power. With the kit's TT figures the break-even is
1.2 flops for a group that loads in 1/64 of the cycles and 3.0 flops at one
half, so every group below is far above it. The collect fields of the record
builder (38 flops that load in 93.5% of cycles) would not pay and stay
ungated.

================================ ===== ====== ========== ==================
Group                            Gates Flops  Load share Enable
                                              a gate
================================ ===== ====== ========== ==================
Event queue entries, clk_half    192   15/19  0.036%     push, not full, at
                                                         the write pointer
Lane merge store slots, clk_qtr  24    33     26.5%      a word lands in
                                                         the slot
Register block words, clk_qtr    28    8-32   0.03%      write of the word
Record skid entries              3     130    2.6%       load of the entry
Header parser copy words         18    16/29  2.3%       arrival of the
                                                         word
Record builder groups            3     16-130 2.3%       start, footer,
                                                         close
Decode-table SRAM clocks         2     macro  4.4/0.3%   chip enable
================================ ===== ====== ========== ==================

Gates
~~~~~

Every gate is an instance of ``ozona_clock_gate``, the LVT ICGx2 wrapper
that the front end already uses. It is open while its enable is high, while
its domain is in reset, and while ``test_mode`` is high, so scan shifts
through every gated flop on the clk_samp pin. Its enable is the group's
existing load condition, and each register keeps that condition beside its
gate, so an open gate (in reset, in test, or forced) never changes what the
register holds. The equivalence proof then reads each gate as an enable. The
SRAM gate sits in ``ozona_record_ram`` and takes the bank's chip enable,
which the macro keeps on ``ce_in``, so the macro sees exactly the accesses it
saw before.

A gate whose enable is forced open changes no port. An assertion beside each
gate checks that its clock pulses only in reset, in test or for a load, and a
second one that the register holds in every cycle without its load. Two
testbenches of release 2.2's own run with ``test_mode`` high: every gate must
pass every edge there, and a register block with its gates open must match
one with its gates shut. The units that release 2.1's unit testbenches
instantiate take ``test_mode`` with a default of 0, so those benches run
unchanged and no gate input floats.

Layout
~~~~~~

The release flow of release 2.0 builds release 2.2 in its own copy of the
project, with two stages of its own. The clock-tree stage
(``derivative/power/cts.tcl``) keeps the SRAM clock pins off the tree as
before. A gated SRAM pin stays on its gate through a clock buffer placed at
the pin, since an ICGx2 alone would drive the 25 fF pin with about 88 ps of
slew at TT, and the gate's own clock input waits off the tree instead and is
hung afterwards on a copy of the tree buffer one level above the nearest
leaf, since the gate and its buffer stand for the leaf level. The register gates stay
on the tree, and the tree builder balances them against the ungated sinks
within the same caps: insertion at most 350 ps on clk_samp and 420 ps on the
divided clocks at every sink behind a gate and every SRAM clock pin, and
spread at most 80 ps in each domain and at every crossing pair. A gated flop
is clocked one gate delay later than its ungated neighbours, so hold between
them, scan hops included, is repaired by the flow in both modes.

The gate enable paths are the latch checks of the ICG cell, timed in func
and shift with no exception. Each is a single-cycle path of its own clock
and starts from the same registers as the load it replaces.

Ideas are judged before routing with the flow's own power estimate
(``make w22-estimate``): the timer's report on the clock-tree database with
estimated parasitics and the workload's activity on that netlist, at TT. It
is an estimate. The sign-off's power check needs extracted parasitics and
runs only on a routed layout.

Release 2.3: repairs
--------------------

Release 2.3 is release 2.2 with five faults of the RTL repaired, each where
its cause lies, with ``derivative/repair/rtl.patch`` on release 2.2's RTL.
The register map, the ID and the clock gates are release 2.2's.

Deskew read side
~~~~~~~~~~~~~~~~

The register file returns a row one clk_qtr cycle after its address, so the
row readers address it with the delay that the deskew control is about to
apply, a cycle ahead of ``read_delay``. Every row then reaches the lane merge
together with the delay it was read with, except the one row of the cycle
after a change, which ``resync`` blanks for one cycle. When the delay falls, the queue entries of the rows that it skips leave two a
cycle from the cycle of the change, so the first row read with the new delay
finds its own entries at the queue's head in most traffic.

Lane merge and records
~~~~~~~~~~~~~~~~~~~~~~

A packet with no words (a burst of its sync word alone) hands the merge to
the next packet in the cycle in which it is cut, and the sync words that
arrive while the window waits for the merge open the next window at once. A
packet with words hands over only when a sync word would otherwise be left
out, and only once its header words are taken, because the header parser
decides a packet cut inside its header at a cut without a start. The record
builder's held register drives ``record_valid`` and ``record_data`` directly
and takes the next record in the cycle it sends one, so it closes a record in
every clk_qtr cycle.

Time base restarts in the trigger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trigger takes ``restart_qtr`` from the time base instead of guessing a
restart from a jump of the count. The rows that reach the merge in the
restart cycle and the next were read with the old count, and the merge ends
its packet and empties its store in the cycle after the restart, so a packet
holds words of one side of the restart only. The packet open at the restart,
and any packet that starts in the two cycles after it, is marked stale, and
its matches are dropped ahead of the sequencer however long the header
parser or the payload window held them. The restart disarms the sequencer
and clears the release slots.

Header chosen at the cut
~~~~~~~~~~~~~~~~~~~~~~~~

A header chosen when the packet is cut before a copy of higher rank is
complete is matched as well when its event can still be released on time:
its match passes two registers before the release, which takes events up to
a lag of 12 cycles, so it is made up to a lag of 10. Only copies that arrived
in the packet count for the matched word, since a copy cut before its H2
holds the row of an earlier packet.

Divider after reset
~~~~~~~~~~~~~~~~~~~

The divider loads its phase directly only for a ``div_sync`` sampled while
the clk_qtr domain is in reset. ``rst_qtr`` is registered on clk_samp beside
``div_sync`` for that, a single-cycle path between the two synchronous
clocks. A load moves the phase while the deskew writer's half-slot pipeline
still carries the old one for up to three clk_half cycles, which can outlast
``rst_qtr`` but never ``rst_samp``, so the clear-edge assertion of the event
queues rests until ``rst_samp`` is released. No clear can reach a queue
before then, because the register bridge stays in reset until the clk_samp
domain has left it.

Layout
~~~~~~

Release 2.2's flow builds release 2.3 in its own copy, with one further
stage of its own. ``test_mode`` and ``scan_en`` are constant in each mode, so
the timer gives their nets no slew, and the repair stage leaves their trees
as synthesis and placement made them, though the slew limit holds on them
too. The ECO stage (``derivative/repair/eco.tcl``) lifts the case analysis on the
two ports of the routed database, repairs slew and capacitance with the
flow's margins, sets the case analysis back for the timing rounds, and
routes the changed nets again.

Release 2.4: repairs
--------------------

Release 2.4 is release 2.3 with four more faults of the RTL repaired, with
``derivative/repair2/rtl.patch`` on release 2.3's RTL. The register map, the
ID and release 2.3's clock gates stay, and the record builder's queue adds
three gates.

Skipped queue entries
~~~~~~~~~~~~~~~~~~~~~

When the applied delay falls, the rows between the last one read with the
old delay and the first one read with the new delay are never read, and
their queue entries used to leave two a cycle ahead of the new rows' own
entries. Each event queue now drops all of them at once. In the cycle after
a change of the delays, while ``resync`` blanks the row read with the old
delay, the row reader asks for a skip to the first row it reads with the new
delay. Every entry compares its own cycle with that row, and since the
entries are in row order and span fewer than 128 rows, the stale ones are
one run from the read pointer. The read pointer moves past the run, so the
heads of the next cycle show the new row's entries however many the skipped
rows held. The skip row rests at zero outside those cycles, which keeps the
192 comparators still. The path from an entry written at the middle clk_half
edge through the compare, the run's end and the head multiplexer is a
single-cycle clk_half to clk_qtr path, as the head multiplexer alone was.

Lane merge windows
~~~~~~~~~~~~~~~~~~

A packet whose last word shares a row with the next burst's sync word can be
cut only after that word has left the merge, so the burst starts two cycles
after the row, or three when the packet was cut inside its header. The
merge kept one closed window waiting, and a sync word of the next row,
arriving while that window waited, was dropped with its burst. Closed windows
now wait in a queue of two, in order, and the next packet starts from the
oldest of them. A packet with words hands over to the next in its cut's cycle
whenever windows wait. The queue adds 156 flops.

Record queue
~~~~~~~~~~~~

A record is sent only when no trigger event of its packet waits for release,
so that bit 120 is final, and the packets that end meanwhile need room. The
held register became a queue of four records, one clock gate each, whose
head drives ``record_valid`` and ``record_data``. An event reaches the
release with a lag of 9 or more by the time its packet's record closes, and
is released at lag 12, so a record waits at most four cycles after it
closes, and with one close a cycle four entries are enough. The packet tag
grew from two to three bits, so the four queued records and the packet being
collected never share one, and a late trigger marks exactly its own record
wherever it waits.

Trigger rearm
~~~~~~~~~~~~~

A trigger with ``rearm`` clear used to set a disarmed flag that only a low
``enable`` cleared, so a TRIG_CTRL write that won over the register block's
clear left the release disarmed with ``enable`` set. The release now holds
events off only in the cycle of the disarm pulse, between the trigger and the
register block's clear, and from then on follows ``enable``.

Layout
~~~~~~

Release 2.3's flow builds release 2.4 in its own copy. The synthesized
netlist grew by about 5,200 cells, most of them the queues' skip logic, and
the placed utilisation from 66.3% to 70.0% in the frozen die. The clock tree
stage copies the nearest leaf buffer of its clock for each register file
clock pin. In the first layout, the leaf nearest to trio 0's read clock drove
only clock gates, so the copy clocked the register file 97.2 ps ahead of the
reader's registers, against the 80 ps cap. Release 2.4's settings
(``derivative/repair2/settings.tcl``) pass over such buffers for an ungated
register file pin, which put that pin at 392.9 ps at the clock tree stage,
beside the reader's registers.

Release 2.5: the lane merge's packet end
----------------------------------------

Release 2.5 is release 2.4 with the lane merge's packet end repaired, with
``derivative/repair3/rtl.patch`` on release 2.4's RTL. The register map, the
ID and release 2.4's clock gates stay.

Packet end
~~~~~~~~~~

Up to release 2.4 a packet ended only in a cycle in which it gave no word,
and a packet with words handed the merge to the next one in that cycle only
once its six header words had gone. A burst that ends inside its header
words therefore held the merge for its word cycles and one more, while such
bursts can follow one another every 1.1 to 2.9 rows at 4.25 Gsym/s. Closed
windows and their stored words piled up until the window queue or a trio's
store overflowed.

The merge now ends a packet in the cycle that gives its last words. The
first position of the cycle that gets no word belongs to a trio, and when
that trio's burst has ended and no stale word sits in front of its store, no
further word of the packet can come, so the packet ends there. A trio's burst
has ended when the row reader left it before the current row, unless the
burst's own sync word is in the current row. When the cycle's positions are
all taken, the end comes in the next cycle. A packet whose words and burst
ends are all in the store when it starts ends in its first cycle. The next
packet starts in the cycle after the end, from the queue or the window, and
the hand-over at the cut is gone.

At a cut the merge takes out every word of the packet that the other trios
still hold behind the emitted ones, where it took only those among each
store's three oldest, and the cut packet takes no word of the row of its
cut. The next packet therefore never waits behind the cut packet's words.
With three trios at 4.25 Gsym/s, one of them a row late and another holding
eleven words when the late one ended, that wait lasted two cycles while the
third trio's store, a row ahead, filled past its eight words, and the next
packet was lost (release 2.4 as well).

A packet of ``N`` words a trio now takes ``ceil(N / 3)`` cycles, one more
when its last words fill the cycle. At 4 samples a UI a burst of ``N`` words
lasts ``28 (N + 1)`` samples, and the idle clk_samp cycle adds at least 16,
so such bursts come at most every 1.1 rows for one word, 2.0 for three and
2.4 for four, and the merge keeps pace at every ``N``. A trio's three words end in one row only when the
last ends in the row's last sub-cycle, and its burst's end is then seen one
row later anyway, so a full last cycle adds no time in steady traffic. A
packet ends at most two cycles after the row that ends its bursts is read,
and the next starts one cycle later, so the window queue of two still
suffices; ``merge_burst_rate_tb`` drives bursts of 0 to 12 words at the top
rate on one to three trios with the ``window_queue_room`` assertion
watching.

Framing
~~~~~~~

``merge_start`` now comes with the packet's first words and ``merge_lost``
with its last, so a start and ``merge_lost`` in one cycle frame a packet of
that cycle alone. The trigger takes such a loss as the packet's finish, and
the header parser then decides from that cycle's words alone. The record
builder ends a packet in its start cycle when the loss comes with the start.
Earlier releases gave ``merge_lost`` at least one cycle after the last word
and read a start with ``merge_lost`` as one packet's end and the next one's
start. The unit testbenches that check the merge's framing cycle by cycle
(``tb/unit/deskew_tb.sv``, ``merge_sync_only_tb`` and ``merge_end_sync_tb``)
take release 2.5's framing with ``+lost_with_last_word``, which every unit
testbench run of release 2.5 passes.

A cut now comes one cycle earlier when the packet's last delivered word
decides it, so a header chosen at the cut is matched up to ``R <= K + 2``
instead of ``K + 1``. The loss bound ``L <= K + 2`` is unchanged.

The repair adds no flop, and the synthesized netlist is 26 cells smaller
than release 2.4's (61,191).

Layout
~~~~~~

Release 2.4's flow builds release 2.5 in its own copy, with no setting of
its own. The placed utilisation is 70.3% in the frozen die, clk_samp's
insertion delay 334.7 ps at SS and the worst spread 41.2 ps.
