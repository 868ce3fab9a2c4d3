Where release 2.1's power goes
==============================

Release 2.1 runs clk_samp at 0.8 ns, with clk_half and clk_qtr divided by 2
and 4 from it. Release 2.2 keeps its function and adds clock gates to the
register groups that seldom load and to the two 256 x 128 record memories. To
choose those groups we need three things: release 2.1's power by cell kind,
unit and register group, how often each candidate group loads under the
workload, and how large a group must be before a gate pays for itself.

Sources
-------

Every power figure comes from one whole sign-off run of
``signoff/ozona_trg_w128_eco.toml`` (``make w21-signoff``, no flags), made on
this machine on 2026-12-23 from the inputs of commit 08addab. The run's
folder is ``build/signoff/ozona_trg_w128_eco``. Its checks started at 05:47
UTC, ``report.json`` was written at 05:59 UTC, and the log ends with::

    PASS  power        4 of 4 items passed, 666 s
    SIGNOFF PASS ozona_trg_w128_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The inputs and their checksums are listed in that ``report.json``.

============================ ===================================================================
Figure                       Made by
============================ ===================================================================
breakdown                    ``make w21-power-breakdown``, which reads the run's
                             ``power/instances.tsv``, ``power/clocks.log`` and
                             ``layout/final.v`` and writes ``build/w22/analysis/w21-breakdown.txt``
load shares                  ``make w21-load-share``, the simulator on ``build/w21/tree/rtl``
                             (release 2.1's RTL as built from 08addab) with the binds of
                             ``checks/load_share.sv``, test ``workload``, seed 1, 0.8 ns
break-even                   ``make gate-break-even``, the kit's TT Liberty in
                             ``$FLOW_HOME/platforms/asap7/lib/NLDM``
============================ ===================================================================

The per-instance file sums to 27.997 mW. The run reports 51.997 mW, because
the ``[power]`` table of ``signoff/ozona_trg_w128.limits.toml`` adds a flat
4.0 mW for each of the three ``fakeregfile_128x64`` and 6.0 mW for each of the
two ``fakeram_256x128``, 24.0 mW that is in no instance row. Note that this
flat part does not depend on activity, so a gate on a record memory cannot
lower it. With the divider flops counted as clock, the categories below match
the run's own figures to the last digit given.

================== ================ =============================
Run figure         report.json (mW) From the breakdown (mW)
================== ================ =============================
sequential         10.325           flops 10.333 less dividers 0.008
clock              3.857            tree 3.840, gates 0.010, dividers 0.008
combinational      3.892            other cells 3.892
macro              33.923           macros 9.923 and the flat 24.0
total              51.997           27.997 and the flat 24.0
================== ================ =============================

By category
-----------

Categories come from the cell masters. A buffer or inverter is counted in the
clock tree when the timer sees a clock on its output in ``power/clocks.log``
of the same run, since the master alone cannot tell a clock buffer from a
data buffer. The clock tree then holds 383 buffers, the three clock muxes and
five small gates (0.003 mW). A cell's switching power is that of the net it
drives, so the clock pins of the flops are charged to the tree.

=============== ======= ======== ========= ======= ======= =======
Category        Cells   Internal Switching Leakage Total   Share
=============== ======= ======== ========= ======= ======= =======
flops           11,856  9.528    0.801     0.004   10.333  36.9%
clock tree      391     1.314    2.525     0.001   3.840   13.7%
clock gates     3       0.005    0.005     0.000   0.010   0.0%
other cells     270,895 1.503    2.371     0.018   3.892   13.9%
macros          5       9.247    0.031     0.645   9.923   35.4%
total           283,150 21.596   5.733     0.668   27.997  100%
=============== ======= ======== ========= ======= ======= =======

Of the other cells, data buffers and inverters draw
2.578 mW and logic 1.314 mW. Physical cells (fill and taps, 219,336) draw
nothing.

By unit
-------

The layout netlist is flat, and the cells that synthesis and the layout flow
added carry no hierarchy. The script charges each of them to the unit that
most of its loads belong to, following the netlist from the registers and
macros backward, so a clock leaf buffer goes to the unit whose flops it
drives. Cells that drive only ports land in their own row.

======================== ======== =======
Unit                     Total mW Share
======================== ======== =======
u_deskew                 16.390   58.5%
u_front_end              6.200    22.1%
u_records                2.193    7.8%
u_trigger                1.936    6.9%
u_registers              0.590    2.1%
ports and open outputs   0.425    1.5%
all others               0.262    0.9%
======================== ======== =======

At the next level the three deskew register files lead with 2.68 mW each in
Liberty (4.0 mW flat each on top), then ``u_deskew.u_slots`` (1.73 mW),
``u_deskew.u_merge`` (1.42 mW) and the three event queues (1.30, 1.02 and
1.04 mW). The two record memories take 0.975 mW each, 0.84 mW of it the
Liberty's 1.345 pJ for each clock edge, which is paid whether or not
``ce_in`` is high.

Register groups
---------------

A group is the flops of one register name with the bit and array indices
removed, so ``u_deskew.g_trio[0].u_queue.entry[*][*]`` is one group. There
are 719. The power is the flops' own, without their clock tree.

==== =========================================== ===== ======== =====
Rank Group                                       Flops Total mW Share
==== =========================================== ===== ======== =====
1    u_deskew.g_trio[0].u_queue.entry            1216  0.869    3.11%
2    u_deskew.g_trio[2].u_queue.entry            960   0.683    2.44%
3    u_deskew.g_trio[1].u_queue.entry            960   0.683    2.44%
4    u_front_end.u_input_reg.data_q              144   0.399    1.42%
5    u_deskew.u_merge.store                      792   0.334    1.19%
6    u_trigger.u_payload_window.window           384   0.281    1.00%
7    u_deskew.u_merge.merge_word                 333   0.210    0.75%
8    u_front_end.g_trio[2].u_tracker.s2_map      104   0.172    0.61%
9    u_front_end.g_trio[0].u_tracker.s2_map      104   0.172    0.61%
10   u_front_end.g_trio[1].u_tracker.s2_map      104   0.167    0.60%
11   u_deskew.u_slots.pair_even_data             79    0.146    0.52%
12   u_deskew.u_slots.even_data                  79    0.146    0.52%
13   u_deskew.u_slots.odd_data                   79    0.146    0.52%
14   u_records.u_skid.entry_data                 384   0.146    0.52%
15   u_registers.match_value                     384   0.145    0.52%
16   u_registers.match_mask                      384   0.145    0.52%
17   u_deskew.u_slots.pair_odd_data              79    0.145    0.52%
18   u_front_end.g_trio[2].u_tracker.s1_data     48    0.121    0.43%
19   u_front_end.g_trio[0].u_tracker.s3_data     48    0.118    0.42%
20   u_front_end.g_trio[2].u_tracker.s2_data     48    0.118    0.42%
21   u_front_end.g_trio[1].u_tracker.s2_data     48    0.117    0.42%
22   u_front_end.g_trio[1].u_tracker.s3_data     48    0.117    0.42%
23   u_front_end.g_trio[2].u_tracker.s3_data     48    0.117    0.42%
24   u_front_end.g_trio[0].u_tracker.s2_data     48    0.116    0.42%
25   u_front_end.g_trio[1].u_tracker.s1_data     48    0.116    0.41%
==== =========================================== ===== ======== =====

Nearly all of a held group's power is internal power at the clock pin. The
queue entries draw 0.715 uW a flop at clk_half, 1.14 fJ a cycle, with almost
no switching on their outputs. The lower candidate groups are
``u_trigger.u_header_parser.copy_word`` (288 flops, 0.103 mW),
``u_trigger.u_record_builder.record_data`` (128, 0.047 mW) and
``packet_time`` (64, 0.024 mW).

Load shares
-----------

Each counter of ``checks/load_share.sv`` is bound into a module of release
2.1's RTL and counts, on the group's own clock, the cycles out of reset and
those in which the group's existing load condition holds. The RTL was not
changed. The run covers 11,662 clk_qtr cycles (37.3 us, where the
sign-off's power run has 37,319 ns), 11,656 of them out of reset. It checked
all 272 records and ended with ``BENCH PASS``. No load condition was ever X.

===================== ======== ======================================== ===== ====== =======
Group                 Clock    Load condition                           Slots Share  Share a
                                                                                     slot
===================== ======== ======================================== ===== ====== =======
event queue, each     clk_half ``push && !full``, one entry             64    2.33%  0.036%
merge store, each     clk_qtr  ``incoming_count[trio]`` slots           8     94.0%  26.5%
header copy words     clk_qtr  ``arrive[copy][word]``                   18    7.01%  2.33%
record register       clk_qtr  ``close``                                1     2.33%  2.33%
packet time and tag   clk_qtr  ``start``                                1     2.33%  2.33%
packet header fields  clk_qtr  ``collect``                              1     93.5%  93.5%
skid entries          clk_qtr  all three on ``moved``, one on ``push``  3     3.14%  2.60%
settings writes       clk_qtr  ``base_write``                           1     0.026% 0.026%
matcher writes        clk_qtr  ``register_write && is_matcher``         1     0.043% 0.043%
record memory bank 0  clk_qtr  ``ram_enable[0]``                        1     4.39%  4.39%
record memory bank 1  clk_qtr  ``ram_enable[1]``                        1     0.27%  0.27%
===================== ======== ======================================== ===== ====== =======

The three queues load alike (544 entries each in 23,310 clk_half cycles), and
the three merge stores within 0.2%. The skid's ``entry_data`` has no enable in
the RTL and is loaded every cycle, so its count is of the cycles in which an
entry changes. The settings count takes every write to the base registers
(three in the workload) and leaves out the reset and ``trig_disarm``. The
bank shares add up to the 272 writes and 272 stream reads.

Break-even
----------

A held flop under a gate skips one rise and one fall of its clock pin in
every cycle that the gate stays shut. The gate itself has its CLK pin on the
tree every cycle, and its internal power depends on whether it opens. For a
group of N flops that loads in a share p of the cycles, the gate pays when

.. math::

   N > \frac{C_{gate} V^2 + p\,E_{open} + (1 - p)\,E_{held}}{(1 - p)\,(E_{flop} + C_{flop} V^2)}

with energies a clock cycle. The frequencies cancel. The figures were read at
a clock slew of 20 ps, about what ``timing/func/TT/setup.rpt`` of the run
shows at flop clock pins (15 to 28 ps), at 0.7 V and with 11.52 fF on the
gated clock. Each internal power group is weighted by the chance that its
``when`` holds, and the VDD and VSS groups are added, as the sign-off's power
analysis does. That convention is borne out by the run itself. The Liberty
gives 1.315 fJ for an open ``ICGx2_ASAP7_75t_L`` against 1.27 fJ for the
three trio gates in the file (1.59 uW at 1.25 GHz), and 1.100 fJ for a held
``SDFHx1_ASAP7_75t_R`` against the queue entries' 1.14 fJ.

======================= ========== ============= ============
Cell                    CLK pin fF C V^2 (fJ)    Internal (fJ)
======================= ========== ============= ============
ICGx2_ASAP7_75t_L shut  2.270      1.112         0.391
ICGx2_ASAP7_75t_L open  2.270      1.112         1.315
SDFHx1_ASAP7_75t_R      0.477      0.234         1.100
SDFHx1_ASAP7_75t_L      0.492      0.241         1.141
SDFHx1_ASAP7_75t_SL     0.508      0.249         1.284
SDFHx2_ASAP7_75t_R      0.466      0.229         1.099
SDFHx2_ASAP7_75t_L      0.481      0.236         1.141
SDFHx3_ASAP7_75t_L      0.483      0.237         1.141
DFFHQNx1_ASAP7_75t_L    0.490      0.240         1.095
DFFASRHQNx1_ASAP7_75t_R 0.463      0.227         1.167
======================= ========== ============= ============

For ``SDFHx1_ASAP7_75t_R``, which is 11,649 of the 11,856 flops, a held flop
saves 1.333 fJ a cycle.

====== ============ ========================================
p      Break-even N Saved a held flop (uW), clk_samp / half / qtr
====== ============ ========================================
1/64   1.16         1.64 / 0.82 / 0.41
0.1    1.33         1.50 / 0.75 / 0.38
0.3    1.91         1.17 / 0.58 / 0.29
0.5    2.95         0.83 / 0.42 / 0.21
====== ============ ========================================

At 40 ps the break-even rises to 1.23, 1.41, 2.02 and 3.11. Because a flop's
own clock energy is larger than the gate's pin, a gate pays from two or three
flops even at p = 0.5. For the packet header fields (38 flops at 93.5%) the
break-even is 27 flops, so a gate there would save about 0.3 uW and is not
worth its place. Every other candidate is far above its break-even.

As a first estimate from these figures, a gate per queue entry saves about
0.95, 0.74 and 0.74 mW on the three queues, a gate per merge store slot
0.23 mW, one gate on the matcher settings 0.32 mW, one on the skid entries
0.15 mW, and the header copy words, record register and packet time together
0.19 mW. A gate on each record memory takes away about 0.80 and 0.84 mW of
the Liberty clock power. These are estimates, not sign-off figures.

What was not checked
--------------------

The targets were run as ``make -f Makefile -f derivative/power/analysis.mk
TARGET``, since ``derivative/power/power.mk`` does not include the file yet.
``make power-breakdown-bad`` saw the script fail on each of the four bad
cases in ``tests/cases/power_bad`` with its own message, and pass on the base
case. The missing-cell run of ``make gate-break-even`` failed as it must, and
``make w21-load-share`` failed when told to expect 16 counters.

The break-even leaves out the gated clock's wire and any buffer behind the
gate, the gate's ENA pin, the enable logic, and the enable multiplexers that a
gate can replace. The first two make a gate slightly dearer, the last one
cheaper. The unit figures of the flow's cells rest on the load heuristic
above. The load shares come from one workload run of the RTL, in which the
settings are written only at the start, so they are the workload's and not a
system's. The flat 24.0 mW of the macros, 46% of the run's figure, is a
setting of the limits and was not questioned here.
