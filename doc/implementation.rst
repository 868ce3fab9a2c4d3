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
