OZONA-TRG specification
=======================

OZONA-TRG decodes three MIPI C-PHY trios from the comparator samples of an
oscilloscope's acquisition front end. It recovers the symbols of each trio,
frames them into 16-bit words, aligns the trios, rebuilds each packet, and
raises a trigger when a programmed header or payload pattern is seen. It also
writes one 128-bit record per packet into a ping-pong decode table that is
read over a record stream or over AHB. The block is built in ASAP7 at
1.0625 GHz with two divided clock domains, and is implemented flat as the
level ``ozona_trg``. Release 1.2 is the same design as a 1.25 GHz grade,
and release 2.0 is that grade with each bank of the decode table in one
memory of 128-bit words instead of two of 64, which nothing at the ports or
registers shows. Release 2.1 is release 2.0 with a metal-only change that lets
a write clear the sticky status bits, and with an ID of its own. Releases 2.2
to 2.5 keep its function, and this page describes release 2.5's. Every figure
here in clock cycles or samples holds for both grades, and a rate in Gsym/s
scales with the clock (4.0 Gsym/s at 1.0625 GHz is 4.70 at 1.25 GHz).

This page is the behaviour that the reference model and the testbench check.
The ports and registers are in :doc:`interface`, the floorplan and clocking in
:doc:`implementation`, and the review of the plan in :doc:`design_review`.

The C-PHY background comes from the MIPI Alliance Specification for C-PHY
(chapters on the 3-phase encoding, the symbol coding and the sync word) and the
MIPI Alliance Specification for CSI-2 (chapters on the packet header and the
packet footer checksum). Where this page fixes a bit order or a code, this page
is what the design implements.

Time base
---------

All times below count clk_samp rising edges. The input register captures
``samp_data`` at every rising edge of clk_samp, and edge ``n`` captures the 16
samples of cycle ``n``, with phase 0 the earliest. Sample ``s = 16n + p``
is phase ``p`` of cycle ``n``.

When ``div_sync`` is sampled high at edge ``j``, the time base restarts.
clk_qtr and clk_half then rise together at edges ``j + 1 + 4k``, and clk_half
also rises at ``j + 3 + 4k``. Sample cycle ``n`` belongs to clk_qtr cycle
``k = floor((n - j - 1) / 4)``. Its fine position is
``16 * ((n - j - 1) mod 4) + p``, a 6-bit value. The block's clk_qtr cycle
count (the timestamp) is 0 in the clk_qtr cycle that starts at edge ``j + 1``,
and counts up by one per clk_qtr cycle. It is 58 bits wide and wraps. A reset
of the acquisition side (``rst_n``) also clears it, but only a ``div_sync``
gives it a defined origin, so the acquisition controller pulses ``div_sync``
after each reset.

Every ``div_sync`` restarts the time base, so every trio drops its framing and
re-acquires, the deskew re-acquires, and a packet in progress is recorded as
truncated. Words read before the restart raise no trigger and do not arm the
sequencer, and the restart disarms it. If the divider was out of phase, the
divided clocks are held low until the first edge ``j + 1 + 4k`` that comes at
least four clk_samp edges after their last rising edge. A divided cycle is then
stretched but never shortened, the count of the first clk_qtr cycle is the
``k`` of that edge (1 when edge ``j + 1`` was skipped), and the REALIGN counter
counts the event.

A ``div_sync`` during reset sets the divider's phase directly, without waiting
for alignment, so the divider's power-up state is cleared. It counts as during
reset while the clk_qtr domain is in reset, which ends at the second rising
edge of clk_qtr after ``rst_n`` rises, 5 to 8 clk_samp edges after it (4 to 10
when such a ``div_sync`` moves the divider). Later ones follow the rule above.
A ``div_sync`` during reset gives the timestamp no origin, so the acquisition
controller pulses ``div_sync`` again at least 11 clk_samp edges after
``rst_n`` rises.

Line coding
-----------

Wire states
~~~~~~~~~~~

The three comparators of a trio are AB (A > B), BC (B > C) and CA (C > A).
A sample of a trio is the 3-bit code ``{CA, BC, AB}``. Six codes are wire
states, and 000 and 111 are invalid.

======== ==== ======== ====
State    Code State    Code
======== ==== ======== ====
+x       001  -x       110
+y       010  -y       101
+z       100  -z       011
======== ==== ======== ====

The phase of a state is x, y or z, and its polarity is + or -. The two states
of one phase are complements of each other.

Phase recovery
~~~~~~~~~~~~~~

Every unit interval (UI) starts with a change of wire state, but the three
comparators do not switch together, so a change is only taken as a UI boundary
when it comes at least four samples after the previous boundary. The sample
two samples after a boundary is the UI's wire state.

In detail, for each trio and each sample ``s``:

- a *change* at ``s`` is ``x[s] != x[s-1]``. The sample before phase 0 is the
  last sample of the previous valid cycle.
- a change at ``s`` is a *boundary* if no boundary lies in ``s-3 .. s-1``.
- if ``b`` is a boundary, ``x[b+2]`` is the UI's wire state, taken at sample
  ``b + 2``. A boundary at phase 14 or 15 has its state taken in the next
  cycle.

A cycle with ``samp_valid`` low carries no samples. After such a cycle the
tracker starts again with no boundary pending, and the first sample of the next
valid cycle has no predecessor, so it is never a change. A UI is therefore at
least four samples long, and a trio gives at most four states per cycle. The
block decodes symbol rates from 1.14 Gsym/s (a UI of 15 samples) to
4.25 Gsym/s (4 samples). At 4.0 Gsym/s a UI is 4.25 samples.

Symbols
~~~~~~~

Each pair of consecutive UI states gives one symbol, a 3-bit value
``{flip, rotation, polarity}``:

- The next state is the complement of the previous one: flip, value 4.
- Otherwise the phase rotates. Rotation is 1 when the phase goes
  x to y, y to z or z to x, and 0 for the other direction. Polarity is 1 when
  the polarity changes. The value is ``2 * rotation + polarity``, 0 to 3.
- The next state equals the previous one, or either is invalid: a symbol
  error.

The symbol's time is the sample of its second state. The first state after a
burst starts has no predecessor and gives no symbol.

Bursts and framing
~~~~~~~~~~~~~~~~~~

A burst of a trio ends at a clk_samp cycle in which the trio has no UI
boundary, and at a cycle with ``samp_valid`` low. Between bursts the line is
idle, so the idle state (any code, held) gives no boundaries. One clk_samp
cycle without a boundary is enough to separate two bursts, and a burst may
begin with its sync word.

Each trio's framer is either hunting or locked. While hunting, it compares the
last seven symbols with the sync word after every symbol. The sync word is
3, 4, 4, 4, 4, 4, 3 in the order received. When they match, and none of the
seven is an error or from an earlier burst, the framer locks. The next seven
symbols form word 0 of the packet on that trio, the seven after them word 1,
and so on.

A locked framer goes back to hunting at a symbol error and at the end of a
burst. A partly received word is then dropped, and the trio's *loss* event ends
its part of the packet. The normal end of every burst is therefore a loss event
too, and the SYNC_LOSS counters count bursts as well as errors. A locked framer
does not search for the sync word. The time of the sync word, and of each word,
is the time of its last symbol.

Demapping
~~~~~~~~~

Seven symbols ``d0 .. d6`` (``d0`` received first) give the value
``d0*5^6 + d1*5^5 + ... + d6``. A value below 65,536 is the 16-bit word. A
higher value is a code error, and the word is passed on as its value modulo
65,536 with a code-error flag.

Note that this radix-5 demapping is the design's own. The C-PHY mapper's own
table of 16-bit words to seven symbols was not at hand when the specification
was written, so words from a real C-PHY transmitter would decode differently.
The demapping is one module (``ozona_demapper``), two stages deep, and the
model's ``coding`` module holds the same rule, so both change in one place
each. The header layout and the striping of payload words across the trios
above follow CSI-2 in outline, not bit for bit, for the same reason.

Packets
-------

A packet is one burst on each of the enabled trios (``lanes``, 1 to 3; trios
``0 .. lanes-1``). The front-end clock of a trio out of use is stopped. When a
trio leaves use, its clock runs for exactly 15 more clk_samp cycles, so that
its pipeline sees the change and empties. Each trio carries, after its sync
word:

================= ========================================================
Trio word         Contents
================= ========================================================
0 to 2            header copy 1: H0, H1, H2
3 to 5            header copy 2: H0, H1, H2
6 onwards         payload words ``i`` with ``i mod lanes`` equal to the
                  trio, in order, then the footer and fill
================= ========================================================

The header words are:

- H0: bits 15:14 virtual channel bits 1:0, bits 13:8 data type, bits 7:2
  reserved (0), bits 1:0 virtual channel bits 3:2. The virtual channel is
  4 bits.
- H1: the word count. For a long packet it is the payload length in bytes;
  for a short packet (data type below 0x10) it is the short packet's data.
- H2: the CRC-16 of the four bytes H0[7:0], H0[15:8], H1[7:0], H1[15:8].

A long packet carries ``P = ceil(WC / 2)`` payload words (byte ``2i`` in bits
7:0 of word ``i``; an odd count leaves the last high byte 0). The footer is
payload word ``P``, the CRC-16 of the ``WC`` payload bytes. Words after it are
fill and are ignored. A short packet has no payload and no footer.

The CRC-16 has the polynomial x^16 + x^12 + x^5 + 1, an initial value of
0xFFFF and no final inversion, and takes each byte least significant bit
first (the reflected form 0x8408). The standard check value of this CRC, over
the ASCII bytes "123456789", is 0x6F91.

Deskew
------

Each trio's words are written into its own deskew memory, one row per clk_qtr
cycle, at the row ``k mod 128`` of the clk_qtr cycle ``k`` that holds the
word's last sample. The read side reads every enabled trio in step, trio ``t``
at ``d_t`` rows behind the trio with the latest sync word. ``d_t`` is the
trio's deskew delay, and a word's *aligned cycle* is ``k + d_t``.

In automatic mode (``deskew_program = 0``) the delays are measured. The
packet whose sync words complete the measurement is not recorded or matched,
because its words were read before the delays were known. The packet after it
is recorded, even when it follows back to back.

1. Acquisition waits until no enabled trio has seen a sync word for
   ``acq_quiet`` clk_qtr cycles (default 72). The window starts again at every
   restart cause listed below and at every sync word of an enabled trio. After
   an out-of-range event or an alignment error it runs from the last sync word
   seen.
2. It then takes the next sync word of each enabled trio. If all arrive within
   100 clk_qtr cycles of the first, ``d_t`` is the latest trio's cycle minus
   trio ``t``'s cycle, and the deskew is locked. Otherwise the out-of-range flag
   is set and acquisition starts again at step 1.

The quiet window pairs the sync words of one packet. It must be at least the
largest skew between the enabled trios, in clk_qtr cycles between their sync
words. The default of 72 covers 1,024 UI, which is 68 clk_qtr cycles at
4.0 Gsym/s and within the 100-cycle range. A shorter window can let a late
trio's sync word open the measurement and pair it with the next packet's.
Packets whose starts are less than ``acq_quiet`` plus the skew apart never let
acquisition start, and under such dense traffic the delays must be programmed.

While locked, every packet's sync words must reach the same aligned cycle on
all enabled trios, within one cycle. A packet that misses this raises the
alignment error flag, acquisition starts again, and the packet is recorded as
the lane merge below describes.
In programmed mode (``deskew_program = 1``) the delays are the register values
and no alignment error restarts acquisition. A delay above 100 is taken as 100.
A change of the applied delays takes effect at once. The one row that the read
side takes with the old delays after the change is left out, so a packet in
progress is recorded as truncated, and a packet whose sync words lie in the
rows read with the new delays is recorded.

``deskew_restart``, a ``div_sync``, a change of ``lanes`` or ``deskew_program``,
and ``acq_enable`` going low all restart acquisition. A write of CTRL that
changes only ``rec_enable``, ``rec_hold`` or the W1 bits does not. No packet is recorded or
matched while the deskew is not locked.

Each trio's sync, loss and code-error flags cross to the read side in a
queue of 64 entries, one entry per clk_half cycle that has any flag. The
entry of the first half of own cycle ``k`` enters the queue at the clk_half
edge that starts clk_qtr cycle ``k + 5``, and that of the second half at the
clk_half edge in the middle of cycle ``k + 5``. Both leave at the clk_qtr edge
that ends cycle ``k + d_t + 6``, when the read side has passed their row.
Here ``d_t`` is the delay that the read side applies, which is 100 in
automatic mode until the deskew is locked. The read side takes at most two
entries at a clk_qtr edge, oldest first. When the delay falls (at lock, for
example), every entry of the rows that the new delays skip leaves at one
clk_qtr edge, the one that ends the cycle of the row that is left out after
the change. The rows read with the new delays keep their flags however many
entries the skipped rows held. After a ``div_sync``, every entry in the queue
leaves at each clk_qtr edge that ends one of the first eight clk_qtr cycles of
the new time base. The shortest packets back to back (a short packet, no fill, one idle
clk_samp cycle between bursts) put two entries in the queue every 3.6 rows, so
the largest delay of 100 rows holds about 57. Traffic with code errors in most
clk_half cycles puts close to two entries in the queue every row and fills
it at large delays.

An entry that arrives while the queue holds 64 entries, counting those that
leave at the same edge, is dropped, and the trio's queue overflow bit in
``DESKEW_STATUS`` is set. The block then goes on as if the flags of that
clk_half cycle had never been raised on that trio: a dropped code error does
not count toward bit 119 of the packet's record, a dropped loss event does not
cut the packet, and a dropped sync word is treated as a sync word that the
trio never gave, as the lane merge below describes. Deskew acquisition takes
its sync words beside the queue, so it still sees a dropped sync word. The
overflow bit tells software that records written since the last ``rst_n``, or
in release 2.1 since the bit was last cleared, may be wrong in this way.

Sticky status bits
~~~~~~~~~~~~~~~~~~

The out-of-range flag (bit 25 of ``DESKEW_STATUS``), the alignment error flag
(bit 26) and the queue overflow bits of trios 0, 1 and 2 (bits 27, 28 and 29)
stay set once their cause has set them. Up to release 2.0 only ``rst_n``
clears them. In release 2.1 a write of ``DESKEW_STATUS`` also clears each of
these bits that is written with 1 and leaves a bit written with 0 as it is.

The clear acts in the clk_qtr cycle in which the register block performs the
write, and a cause of the same bit in that cycle wins, so no event is lost.
Bits 25 and 26 are clk_qtr registers of the register block and change at the
clk_qtr edge that ends the write's cycle. Bits 27 to 29 are the overflow flags
of the trios' event queues, clk_half registers that the clk_half reset clears.
The write's clk_qtr cycle holds two rising clk_half edges, the one in its
middle and the one that ends it, and the overflow flags take the clear only at
the middle edge. A drop at the middle edge or at the edge that ends the cycle
therefore leaves the bit set, while a drop at the edge that starts the cycle,
or earlier, is cleared.

The middle edge is told apart by the deskew writer's half-slot phase, which
restarts with the time base. When ``div_sync`` restarts the time base in two
clk_qtr cycles in a row, that phase is inverted at the clk_qtr edge that ends
the second restart's cycle. A clear written in the cycle that ends at that edge
then acts at both of its clk_half edges, so a drop at its middle edge can be
cleared, and a clear written in the cycle that starts there is not taken by
the queue bits, which stay set. Bits 25 and 26 are not affected. Restarts in
two cycles in a row need two ``div_sync`` pulses a few clk_samp cycles apart.

Lane merge and packet order
---------------------------

The lane merge rebuilds each packet once the deskew is locked. A packet starts
when every enabled trio has given a sync word in the same aligned cycle
(within one), the packet's window. Its header words come from each trio, and
its payload words in the order ``i`` above. The merge may hold a word until the
words before it in packet order have arrived, because a trio whose sync word
ended late in a row gives its words one row later.

A row carries one sync word per trio, the last in its clk_qtr cycle. Of two
sync-only bursts whose sync words end in one clk_qtr cycle of a trio, only the
second starts a packet and gives a record. Packets may otherwise start as close
together as their bursts allow, one in every clk_qtr cycle.

A packet ends after its footer (long packet), after the header words (short
packet), or when a trio's loss event comes first (truncated). A trio's loss
cuts the packet only while the packet still needs a word from that trio, so a
loss in the trio's fill or post symbols does not. Words after the end are
ignored until the next packet starts.

A packet whose sync words miss the window is recorded as truncated. A window
without trio 0's sync word gives no record, only the alignment error. Until a
packet whose sync words all meet the window, records may be complete,
truncated or absent and may join bursts of two packets.

Header
~~~~~~

Each of the up to six header copies (two per trio) is checked against its
CRC. The packet's header is the first copy with a good CRC, in the order trio
0 copy 1, trio 0 copy 2, trio 1 copy 1, and so on. Copies whose three words
did not arrive before the packet ends are passed over. If no copy is good, the
packet has no header and is not matched. It ends at its first loss event, and
its record has the header flag clear, the truncated flag set, the payload CRC
flag clear, a footer of 0, and the bad-copy count of the copies whose three
words arrived.

Matchers and trigger
--------------------

There are ``MATCHERS`` matchers (6 in this build, 4 to 12 by parameter). Each
has a mode, a 64-bit value and a 64-bit mask. A masked compare matches when
``((key ^ value) & mask) == 0``.

- Mode 1, header: once per packet, the key is ``{32'b0, H1, H0}`` of the
  packet's header. The matched word is the latest H2, by aligned cycle, of
  the copies judged up to and including the copy used, and the later in the
  copy order on a tie. This is H2 of the copy used unless an earlier copy in
  the order ends later. For example, with both of trio 0's copies bad and
  trio 0 late within a row, trio 1's copy 1 is used, but the choice waits
  for trio 0's copy 2, so the matched word is that copy's H2 on trio 0.
  When the packet is cut before a copy earlier than the one used is complete,
  the header is chosen at the cut. Let ``K`` be the matched word's aligned
  cycle, ``L`` the aligned cycle of the loss event that cuts the packet (its
  own cycle plus its trio's delay), and ``R`` the latest aligned cycle of a
  word that the packet delivered before the cut. The header is then matched
  when ``L <= K + 2`` and ``R <= K + 2`` (``R <= K + 1`` in releases 2.3
  and 2.4). Otherwise the packet is not matched, and bit 120 of its record
  is clear. The second bound matters when words of the packet on another
  trio lie after the loss (a trio late within its row, for example), because
  the cut waits for them. With one trio a header is never chosen at a cut.
- Mode 2, payload window: at every payload word ``i >= 3`` of a long packet
  (the footer excluded), the key is ``{P[i], P[i-1], P[i-2], P[i-3]}``, with
  ``P[i-3]`` in bits 15:0. The matched word is ``P[i]``.
- Mode 0: off.

A match's aligned cycle, trio and fine position are those of its matched
word.

The sequencer works in aligned cycles. Matches are judged in packet order, each
at the aligned cycle of its matched word. With ``sequence = 0`` every match of
a matcher in ``set_a`` is an event. With ``sequence = 1`` a match in ``set_a``
arms it, and a match in ``set_b`` whose aligned cycle is 1 to ``timeout``
cycles after the arming match's is an event. A later ``set_a`` match restarts
the window. A ``set_b`` match in the arming cycle, or more than ``timeout``
cycles after it, is no event, and the sequencer then waits for ``set_a`` again.
A ``set_b`` match exactly ``timeout`` cycles after the arming match is an
event. After an event the sequencer stays armed, so a further ``set_b`` match
inside the same window is another event. Within one matched word a ``set_b``
match is judged before a ``set_a`` match.

While ``trig_enable`` is set, an event in aligned cycle ``K`` raises
``trig_valid`` for the single clk_qtr cycle ``K + 13``. With several events in
one aligned cycle, the one whose matched word comes first in packet order
wins, and among matchers on the same word the lowest number. ``trig_src`` is
the matcher's number, and ``trig_pos`` the matched word's fine position. If
``rearm`` is clear, the first trigger raised clears ``trig_enable``, and
events judged but not yet raised are then dropped.

The trigger is 13 clk_qtr cycles (48.9 ns) after the clk_qtr cycle that holds
the matched word's last sample, plus that trio's deskew delay. The trio and
the delay are latched in the trigger status register with each trigger, so
that the controller can take the delay off.

Records
-------

Each packet that starts while the deskew is locked gives one 128-bit record
when it ends:

========== =================================================================
Bits       Field
========== =================================================================
63:0       time of trio 0's sync word: clk_qtr cycle count in 63:6 and fine
           position in 5:0 (trio 0's own time, not the aligned time)
79:64      H0 of the header (0 without a header)
95:80      H1 of the header
111:96     the received footer (0 for a short packet or without one)
112        a header copy with a good CRC was found
113        two good header copies differ
116:114    number of header copies with a bad CRC (0 to 6)
117        payload CRC good (1 for a short packet; 0 when truncated)
118        truncated
119        a word of the packet had a code error
120        a trigger was raised on a word of this packet
127:121    0
========== =================================================================

The record table has two banks of 256 records. After reset the writer fills
bank 0 first. With ``rec_enable`` clear, records are dropped and not counted
as overflow.
When it is full, or ``flush`` is written while it holds records, the bank is
handed to the reader and the writer moves to the other bank if that bank is
empty. If it is not, the writer keeps its full bank, drops each new record
and counts it as an overflow, until the other bank is empty.

The reader takes the full banks in the order they filled. ``rec_hold`` is
looked at when the reader takes a bank. With it clear the reader sends the
bank's records on the record stream, in write order, and the bank is empty
once the last one has moved. With ``hold`` set it holds the bank for AHB
table reads until software writes its release bit, and the bank is then
empty. AHB table reads of a bank that is not held get an ERROR response, so
the stream and the table never read one bank at the same time.

The record stream is valid/ready on clk_qtr. A record moves at a rising edge
of clk_qtr at which ``rec_valid`` and ``rec_ready`` are both high. Once
``rec_valid`` is high it stays high, with ``rec_data`` unchanged, until the
record moves. At most one record is written and one is sent per clk_qtr cycle,
and with ``rec_ready`` held high a bank's records leave one in every clk_qtr
cycle.

Throughput
----------

At 4.0 Gsym/s a trio gives 3.76 symbols per clk_samp cycle, so 0.54 words per
clk_samp cycle, 2.15 words per clk_qtr cycle, and at most three words end in
one clk_qtr cycle. The lane merge and every matcher and CRC take nine word
positions per clk_qtr cycle, which covers three trios of three-word rows.
Every symbol of every trio is decoded at any rate up to 4.25 Gsym/s, and no
packet is lost while the record banks are drained as fast as they fill.

Resets
------

``rst_n`` resets the acquisition side: the clk_samp, clk_half and clk_qtr
domains, including every register and counter of :doc:`interface`. The
divided clocks keep running through it. The clk_qtr domain leaves reset
first, then clk_half, then clk_samp. While any of them is in reset the record
stream shows ``rec_valid`` low, ``trig_valid`` stays low, and every AHB access
gets an ERROR response with no effect.

``hresetn`` resets the hclk domain alone: the AHB slave and its half of the
register bridge. Settings, records and triggering carry on. Both halves of the
bridge are held in reset while either reset is asserted. An access that
starts before the bridge is ready after either reset gets an ERROR response
and has no effect. The bridge is ready at most 12 hclk cycles after the later
of the two resets ends, with all clocks running. A write that is in flight
when ``hresetn`` falls either completes with its own address and data or is
not done at all.

The divider and the replica phase counter have no reset. ``div_sync`` alone
sets their phase, so the phase survives every reset.

In release 2.1 the clear of the sticky status bits meets the resets as follows.
``rst_n`` clears the bits together with everything else. The clk_half reset
that clears the queue overflow flags is not a separate reset. It is asserted
with ``rst_n`` and released after the clk_qtr domain leaves reset. No clear can
reach a flag that is held in reset, because the bridge stays in reset until the
clk_samp domain has left reset as well. ``hresetn`` alone leaves the bits as
they are. A write that is answered ERROR while ``hresetn`` is asserted clears
nothing, and a clear in flight when ``hresetn`` falls clears its bits only if
it completes. A clear in the first hclk cycles after either reset ends follows
the rule for any access. It is answered ERROR and changes nothing before the
bridge is ready, and once the bridge is ready it is taken and acts as any
clear. After ``rst_n`` the bits are already clear.
