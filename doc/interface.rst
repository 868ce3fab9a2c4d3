OZONA-TRG interface
===================

This page gives what is seen at the ports and in the registers, fully enough
to verify the block from. The behaviour behind them is in
:doc:`specification`.

Ports
-----

============== ===== ====== ========= ==========================================
Port           Dir   Width  Clock     Use
============== ===== ====== ========= ==========================================
clk_samp       in    1                sample clock, 1.0625 GHz (1.25 GHz in
                                      releases 1.2 to 2.1); scan clock in
                                      shift
hclk           in    1                AHB clock, 200 MHz, asynchronous
rst_n          in    1      async     acquisition reset, active low
hresetn        in    1      async     AHB reset, active low
div_sync       in    1      clk_samp  restarts the divider and the time base
samp_data      in    144    clk_samp  bit 48*trio + 3*phase + comparator
                                      (0 AB, 1 BC, 2 CA)
samp_valid     in    1      clk_samp  the cycle's samples are valid
hsel           in    1      hclk      AHB-Lite slave select
haddr          in    16     hclk      byte address
htrans         in    2      hclk      IDLE, BUSY, NONSEQ, SEQ
hwrite         in    1      hclk
hsize          in    3      hclk      only 2 (word) is accepted
hwdata         in    32     hclk
hready         in    1      hclk
hreadyout      out   1      hclk
hresp          out   1      hclk      0 OKAY, 1 ERROR
hrdata         out   32     hclk
trig_valid     out   1      clk_qtr   one cycle per trigger
trig_pos       out   6      clk_qtr   fine position of the matched word
trig_src       out   4      clk_qtr   matcher number
rec_valid      out   1      clk_qtr   record stream
rec_data       out   128    clk_qtr
rec_ready      in    1      clk_qtr
scan_in        in    16     clk_samp  scan chain inputs (shift mode)
scan_out       out   16     clk_samp  scan chain outputs
scan_en        in    1      clk_samp  scan shift enable
test_mode      in    1                1 in scan modes: clocks bypass the divider
                                       and every clock gate stands open
============== ===== ====== ========= ==========================================

East ports are timed against clk_qtr, whose phase the acquisition controller
sets through ``div_sync`` (see the time base in :doc:`specification`).
``rec_ready`` is registered before use. In functional mode ``test_mode`` and
``scan_en`` must be 0.

AHB slave
---------

The slave takes single word accesses, one at a time. An access is taken when
``hsel``, ``hready`` and ``htrans[1]`` are high. Its data phase holds
``hreadyout`` low until the register side has answered, then gives OKAY with
one cycle of ``hreadyout`` high, or ERROR in the usual two cycles (``hresp``
high with ``hreadyout`` low, then with ``hreadyout`` high). ``hrdata`` is valid
in the cycle that ends an OKAY read, and 0 otherwise.

ERROR is given, with no effect, for:

- ``hsize`` other than 2, or an address that is not word aligned;
- an address in no row of the table below;
- a write to the record table;
- a table read of a bank that is not held;
- any access while the acquisition side is in reset, or before the bridge is
  ready after a reset.

A write to a read-only register or field is ignored and answered OKAY. IDLE
and BUSY transfers get a zero-wait OKAY.

When ``hresetn`` cuts an access in its data phase, the slave ends the access
with ERROR inside the reset, so ``hreadyout`` can be low while ``hresetn`` is
low, and after an ``hresetn`` pulse of one hclk cycle the ERROR's second cycle
falls in the first hclk cycle after the release.

Registers
---------

All registers are 32 bits, in the clk_qtr domain, and reset by ``rst_n``. The
one exception is the event queue overflow bits 29:27 of DESKEW_STATUS, which
are clk_half flags of the queues, read at a clk_qtr edge. A write acts in one
clk_qtr cycle between its address phase and the end of its data phase.
Bits not listed read 0 and ignore writes. RW fields read back what was
written. W1 bits act when written with 1 and read 0. A W1C bit is cleared by
a write of 1 and kept by a write of 0.

============ ================= ====== ========== ====================================
Address      Name              Type   Reset      Fields
============ ================= ====== ========== ====================================
0x0000       ID                RO     0x4F5A0102 31:16 block (0x4F5A), 15:8
                                                 release, 7:0 revision
0x0004       CTRL              RW     0x0000030B see below
0x0008       DESKEW_SET        RW     0          22:16 d2, 14:8 d1, 6:0 d0
0x000C       DESKEW_STATUS     RO/W1C 0          22:0 delays as in DESKEW_SET,
                                                 24 locked, 25 out of range,
                                                 26 alignment error, 29:27 event
                                                 queue overflow of trio 2, 1, 0.
                                                 Bits 22:0 are the applied delays in
                                                 programmed mode. In automatic mode
                                                 they are the delays last measured
                                                 (0 after rst_n), and bit 24 shows
                                                 whether they are applied. Bits 29:25
                                                 are sticky, RO up to release 2.0 and
                                                 W1C in 2.1
0x0010       ACQ_QUIET         RW     72         7:0 quiet window in clk_qtr cycles,
                                                 at least the largest skew between
                                                 the enabled trios (see Deskew in
                                                 :doc:`specification`)
0x0014       TRIG_CTRL         RW     0          0 enable, 1 rearm, 2 sequence
0x0018       TRIG_SETS         RW     0          11:0 set_a, 27:16 set_b
0x001C       TRIG_TIMEOUT      RW     0          23:0 timeout in clk_qtr cycles
0x0020       TRIG_INFO         RC     0          0 valid, 1 overrun, 3:2 trio,
                                                 7:4 source, 13:8 fine position,
                                                 22:16 the trio's deskew delay
0x0024       TRIG_TIME         RO     0          31:0 aligned cycle K of that trigger
                                                 (low 32 bits of the timestamp)
0x0028       REC_STATUS        RO     0          1:0 bank 0 state, 3:2 bank 1 state,
                                                 4 bank being filled
0x002C       REC_COUNT         RO     0          8:0 records written into bank 0
                                                 since it was last empty, 24:16 the
                                                 same for bank 1
0x0030       REC_RELEASE       W1     0          0 release bank 0, 1 release bank 1
0x0034       OVERFLOW          RC     0          15:0 dropped records (saturating)
0x0038       SYNC_LOSS         RC     0          7:0, 15:8, 23:16 loss events of
                                                 trio 0, 1, 2 (saturating). A burst
                                                 stopped by div_sync, a lanes change
                                                 or a clear of acq_enable counts one
                                                 loss event or none
0x003C       PACKETS           RO     0          31:0 records written (wraps)
0x0040       REALIGN           RC     0          7:0 div_sync realignments
0x0100+32m   MATCH_MODE m      RW     0          1:0 mode (0 off, 1 header,
                                                 2 payload, 3 off)
0x0104+32m   MATCH_VALUE_LO m  RW     0          value 31:0
0x0108+32m   MATCH_VALUE_HI m  RW     0          value 63:32
0x010C+32m   MATCH_MASK_LO m   RW     0          mask 31:0
0x0110+32m   MATCH_MASK_HI m   RW     0          mask 63:32
0x8000       TABLE             RO                bank 0 records: record r word w at
                                                 0x8000 + 16r + 4w
0x9000       TABLE             RO                bank 1 records, the same way
============ ================= ====== ========== ====================================

Matcher ``m`` runs from 0 to ``MATCHERS - 1``. The matcher rows of a matcher
that this build does not have are unmapped. Word ``w`` of a record is its bits
``32w+31 .. 32w``.

CTRL fields:

===== ================ ===== ==================================================
Bits  Name             Reset Use
===== ================ ===== ==================================================
0     acq_enable       1     decode; clear stops every trio and the deskew
1     deskew_program   1     1 uses DESKEW_SET, 0 measures the delays
2     deskew_restart   0     W1: restart deskew acquisition
3     rec_enable       1     write records
4     rec_hold         0     hold full banks for table reads instead of
                             streaming them
5     flush            0     W1: hand over the bank being filled
9:8   lanes            3     enabled trios (1 to 3; 0 acts as 3). Any change
                             of the field, 0 to 3 included, restarts
                             acquisition
===== ================ ===== ==================================================

The reset value of ``deskew_program`` is 1 with all delays 0, so aligned trios
decode from the first packet after reset without a quiet window.

Bank states in REC_STATUS: 0 empty, 1 filling, 2 full (queued, streaming or
held), 3 held for table reads.

RC registers clear the fields that they report when they are read (TRIG_INFO's
valid and overrun, and the counters). The counters saturate at their width. A
SYNC_LOSS event in the two clk_qtr cycles between the read and the clear can be
lost.

A write of DESKEW_STATUS is answered OKAY in every release. Up to release 2.0
it is ignored, and the sticky bits are cleared by ``rst_n`` only. In release
2.1 it clears each sticky bit written with 1, at the clock edges given in
:doc:`specification`, and the other fields ignore it.

ID reads 0x4F5A0100 in release 1.0. Release 1.1 adds the event queue
overflow bits of DESKEW_STATUS and reads 0x4F5A0101, as do releases 1.2 and
2.0. Releases 2.1 to 2.5 read 0x4F5A0102.

TRIG_INFO's delay field is the trio's applied delay when the trigger is
raised. A trigger with ``rearm`` clear clears ``enable`` at the end of the
clk_qtr cycle in which its ``trig_valid`` is high. A write of TRIG_CTRL in
that cycle wins over the clear. An event due in the next cycle is dropped
either way, and the written settings apply to every event due after it.

A table read beyond a held bank's record count returns OKAY with undefined
data.

TRIG_INFO is loaded with each trigger while its valid bit is clear. A trigger
while it is set only sets overrun. Read TRIG_TIME before TRIG_INFO: TRIG_TIME
keeps the last loaded trigger.

Requests that can meet
----------------------

+-------------------------------------------------+------------------------------------+
| Case                                            | Outcome                            |
+=================================================+====================================+
| AHB table read and the record stream, one bank  | cannot happen: table reads of a    |
|                                                 | bank that is not held get ERROR    |
+-------------------------------------------------+------------------------------------+
| A bank fills while the other drains or is held  | new records are dropped and        |
|                                                 | counted in OVERFLOW until the      |
|                                                 | other bank is empty                |
+-------------------------------------------------+------------------------------------+
| Flush while the other bank is not empty         | the filled bank is handed over;    |
|                                                 | the writer keeps dropping as above |
|                                                 | until a bank is empty              |
+-------------------------------------------------+------------------------------------+
| Flush of an empty filling bank                  | nothing happens                    |
+-------------------------------------------------+------------------------------------+
| AHB access while the acquisition side is in     | ERROR, no effect                   |
| reset                                           |                                    |
+-------------------------------------------------+------------------------------------+
| div_sync while running                          | time base restarts, trios and      |
|                                                 | deskew re-acquire, the packet in   |
|                                                 | progress is truncated              |
+-------------------------------------------------+------------------------------------+
| Sync loss on one trio inside a packet           | the packet ends, truncated; the    |
|                                                 | trio hunts and re-acquires on its  |
|                                                 | next sync word                     |
+-------------------------------------------------+------------------------------------+
| Skew beyond 100 clk_qtr cycles (automatic mode) | out-of-range flag; acquisition     |
|                                                 | starts again, given an ACQ_QUIET   |
|                                                 | of at least the skew               |
+-------------------------------------------------+------------------------------------+
| Timeout expires on the cycle B matches          | B exactly ``timeout`` cycles after |
|                                                 | A is an event; one cycle later it  |
|                                                 | is not                             |
+-------------------------------------------------+------------------------------------+
| Two triggers before TRIG_INFO is read           | the first stays, overrun is set    |
+-------------------------------------------------+------------------------------------+
| Register write and a trigger in one cycle       | the trigger uses the settings from |
|                                                 | before the write                   |
+-------------------------------------------------+------------------------------------+
| Release of a bank that is not held              | ignored                            |
+-------------------------------------------------+------------------------------------+
| Record written and overflow counter read in one | the drop is counted in the read    |
| cycle                                           | value or after it, never lost      |
+-------------------------------------------------+------------------------------------+
| Event queue drop and DESKEW_STATUS read in one  | the read or the next one shows the |
| cycle                                           | overflow bit, and every read after |
|                                                 | that until ``rst_n`` (releases 1.1 |
|                                                 | to 2.0), or until ``rst_n`` or a   |
|                                                 | write of 1 clears it (release 2.1) |
+-------------------------------------------------+------------------------------------+
| div_sync, deskew_restart, a lanes change or     | the overflow bits keep their       |
| ``hresetn`` after a queue drop                  | value. Only ``rst_n`` clears them  |
|                                                 | in releases 1.1 to 2.0, and        |
|                                                 | ``rst_n`` or a write of 1 in       |
|                                                 | release 2.1                        |
+-------------------------------------------------+------------------------------------+
| Cause of a sticky DESKEW_STATUS bit (25 to 29)  | the bit stays set, so no event is  |
| and a write of 1 to that bit in one clk_qtr     | lost                               |
| cycle (release 2.1)                             |                                    |
+-------------------------------------------------+------------------------------------+
| Write of 1 to a sticky DESKEW_STATUS bit while  | ERROR, the bit keeps its value     |
| ``hresetn`` is asserted (release 2.1)           |                                    |
+-------------------------------------------------+------------------------------------+
| Write of 1 to bits 29:27 of DESKEW_STATUS and   | the queue bits can take the clear  |
| time base restarts by ``div_sync`` in two       | at both clk_half edges of the      |
| clk_qtr cycles in a row (release 2.1)           | write's cycle, or not at all, as   |
|                                                 | the specification describes        |
+-------------------------------------------------+------------------------------------+
