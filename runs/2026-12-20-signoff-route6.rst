Clean run of 5c14d31 (route-6)
==============================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 5c14d31 with
an empty ``build/``. It rebuilt synthesis and every layout stage to GDS, the
hand-off views, the project's checks and the whole sign-off, in about 70
minutes on a loaded machine. Synthesis and placement gave byte-identical
netlists and DEF files to the trial layout of route-5, and the final DEF was
identical too; the GDS differed only in the date fields of its structure
headers. The first attempt, from 0533934, stopped at the crossing check,
whose fault is described in :doc:`2026-12-20-crossings-and-clocks`.

::

    PASS  slack        45 of 45 items passed
    PASS  clocks       19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ozona_trg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same run: crossings, clock insertion
and spread at SS and FF, the timing abstract and its bad table, SLVT share,
utilisation, the scan shift through all 16 chains of the final netlist, and
the four-state reset.

========================== ============== ==============
Figure                     route-4        route-6
========================== ============== ==============
Cells (synthesis)          49,724         55,355
Setup at SS (sign-off)     +144.1 ps      +130.0 ps
Hold at FF (sign-off)      +9.8 ps        +9.9 ps
clk_samp insertion at SS   310.6 ps       340.7 ps
Worst spread               46.1 ps        51.4 ps
Final utilisation          59.1%          63.8%
IR drop                    1.81%          1.88%
Power at TT                48.1 mW        49.2 mW
========================== ============== ==============

Worst paths
-----------

``make worst-paths`` timed the final database with the sign-off's own SPEF,
setup at SS and hold at FF, one session each; register to register for the
clock pairs. Slack in ps.

.. list-table::
   :header-rows: 1
   :widths: 18 8 38 36

   * - Path
     - Slack
     - Start and end
     - Limit, and what would be tried next
   * - clk_samp to clk_samp
     - +200.9
     - ``u_tracker.carry[1]`` to ``s3_boundary``, trio 2
     - Eleven gates of the phase tracker, and a launch clock 49 ps later than the capture; the tree's spread there first
   * - clk_samp to clk_half
     - +447.2
     - ``u_slots.pair_late`` to ``pair_cycle[7]``
     - Slot selection logic; ample margin
   * - clk_samp to clk_qtr
     - +380.4
     - ``u_timebase.realign_number[0]`` to ``realign_events``
     - Counter logic; ample margin
   * - clk_half to clk_samp
     - +509.3
     - ``u_rst_half.stage2`` to ``u_rst_samp.stage1``
     - Reset chain; ample margin
   * - clk_half to clk_half
     - +518.8
     - ``u_slots.half_even_data[81]`` to the demapper
     - The demapper's first stage
   * - clk_half to clk_qtr
     - +750.2
     - queue ``write_pointer[0]`` to ``head_entry[18]``
     - Pointer compare of the event queue
   * - clk_qtr to clk_samp
     - +289.5
     - ``u_rst_qtr.stage2`` to ``u_timebase.since_restart``
     - Reset release into the time base
   * - clk_qtr to clk_half
     - +947.7
     - queue ``read_pointer[3]`` to ``entry[6][0]``
     - Full-slot decode of the event queue
   * - clk_qtr to clk_qtr
     - +309.1
     - ``u_registers.lanes[0]`` to ``h2_row[4]``
     - The header parser's copy choice over six copies; a register stage for the trio-use masks
   * - hclk to clk_qtr
     - +3251.0
     - ``held_data[24]`` to ``access_data[24]``
     - The bridge's max delay; hold buffers only
   * - clk_qtr to hclk
     - +3549.0
     - ``response_error`` to ``error``
     - The bridge's max delay
   * - Sample bus in
     - +141.1
     - ``samp_data[25]`` to ``data_q[25]``
     - 420 ps budget plus the chain of hold buffers that the 0 ps minimum delay needs
   * - div_sync in
     - +130.1
     - ``div_sync`` to ``u_timebase.restart_number[2]``
     - 400 ps budget and the restart decode; a flop ahead of the decode
   * - AHB in
     - +1839.6
     - ``hsize[1]`` to ``u_ahb_slave.state[0]``
     - 2.7 ns budget; ample margin
   * - AHB out
     - +1678.1
     - ``u_ahb_slave.hrdata[3]`` to ``hrdata[3]``
     - 2.7 ns budget; ample margin
   * - Trigger and records out
     - +985.5
     - ``u_skid.valid_shown`` to ``rec_data[2]``
     - Fan-out of the skid's select to 128 bits
   * - Through an SRAM
     - +1858.5
     - deskew SRAM ``rdata_out[60]`` to ``u_merge.store``
     - The typical-only read time of 240 ps
   * - Hold at FF, func
     - +9.9
     - ``data_q[30]`` to ``u_tracker.s1_data[32]`` (scan in)
     - A direct scan link beside a 32 ps clock difference; a delay cell on the link
   * - Hold at FF, shift
     - +9.9
     - the same path
     - As above

The setup path of clk_samp at SS, shortened:

::

    Startpoint: u_front_end.g_trio[2].u_tracker.carry[1]$_DFF_P_
    Endpoint: u_front_end.g_trio[2].u_tracker.s3_boundary$_DFF_P_
     338.20  338.20   clock network delay (propagated)
     115.86  454.06 v u_front_end.g_trio[2].u_tracker.carry[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      ... nine gates ...
      14.87 1024.94 v _057576_/Y (INVx1_ASAP7_75t_R)
            1024.99   data arrival time
     941.18  941.18   clock clk_samp (rise edge)
     289.03 1230.21   clock network delay (propagated)
     -28.24 1201.97   clock uncertainty
      40.14 1242.10   clock reconvergence pessimism
     -16.21 1225.90   library setup time
             200.91   slack (MET)

The hold path at FF, in both modes:

::

    Startpoint: u_front_end.u_input_reg.data_q[30]$_DFF_P_
    Endpoint: u_front_end.g_trio[0].u_tracker.s1_data[32]$_DFF_P_
     167.77  167.77   clock network delay (propagated)
      40.12  207.89 v u_front_end.u_input_reg.data_q[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       0.14  208.03 v u_front_end.g_trio[0].u_tracker.s1_data[32]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
     199.48  199.48   clock network delay (propagated)
       8.00  207.48   clock uncertainty
     -16.49  190.99   clock reconvergence pessimism
       7.13  198.12   library hold time
               9.91   slack (MET)

The sign-off's own ``timing/func/SS/setup.rpt`` holds the worst paths by path
group, and its worst clk_samp figure (+130.0 ps) is the div_sync input path
above, which the pair table leaves out because it starts at a port.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` then ran in a fresh clone of the
release commit (7319cfd), which differs from 5c14d31 in documents, run
records and the worst-path report script only, in 66 minutes. It rebuilt the
same final DEF byte for byte, the project's checks passed with the same
figures, the generated picture and tables came out equal to the committed
ones, and the worst paths above came out the same. With the release bars the
record check compared the run with ``runs/signoff.csv``:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ozona_trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A clean clone of the release commit also passed the test command of CI,
``.ci/run`` with an empty HOME, in 21 minutes on a machine loaded with the
release run and the DRC draws.
