OZONA-TRG integration notes
===========================

These notes are for the owner of the chip's top level. They cover what the
block hands over, how it is clocked and started, and the timing that the
neighbouring blocks must meet.

Hand-off views
--------------

``make views`` builds the hand-off set from the routed database into
``build/views``:

============================ =================================================
View                         Contents
============================ =================================================
``ozona_trg.gds``            the layout, with the standard cells merged in
``ozona_trg.lef``            the abstract: outline, pins, obstructions on M1 to
                             M7, supply pins on M9
``ozona_trg_ss.lib``,        timing abstracts at SS and FF, each written in a
``ozona_trg_ff.lib``         session of its own from an SDC without driving
                             cells, with the clock latencies of the routed tree
``ozona_trg.v``              the final netlist
``ozona_trg.spef``           extracted parasitics
``ozona_trg_func.sdc``       the functional constraints, with the port budgets
                             taken against the routed clock arrivals
``ozona_trg_shift.sdc``      the scan shift constraints, the same way
============================ =================================================

Clocks and start-up
-------------------

clk_samp is the only functional clock input besides hclk. The block divides it
by 2 and 4 itself, and ``div_sync`` sets the phase of the divided clocks and
the block's time base. The acquisition controller must:

1. hold ``rst_n`` low with clk_samp running, and pulse ``div_sync`` for one
   clk_samp cycle at the edge before the one on which its own divided clock
   rises;
2. release ``rst_n``;
3. pulse ``div_sync`` again if it needs the record timestamps to count from a
   known edge, since a reset clears the timestamp without giving it an origin.

The east ports are timed against clk_qtr as it leaves the divider, so the
receiver's clock must rise with the block's clk_qtr. The timing abstract gives
the insertion delay of each clock, and the deserializer and acquisition
controller are balanced to the caps of the specification (350 ps on clk_samp,
420 ps on the divided clocks).

Trigger position
----------------

A trigger is raised 13 clk_qtr cycles after the aligned cycle of the matched
word. For a word on the latest trio, the aligned cycle is the cycle that holds
the word's last sample. For a word on a leading trio it is that cycle plus the
trio's deskew delay. TRIG_INFO gives the trio and its delay for each trigger,
and the controller subtracts the delay to place the trigger in its
pre-trigger buffer.

Port timing
-----------

================= ============ ==========================================
Interface         Clock        Budget outside the block
================= ============ ==========================================
samp_data, valid  clk_samp     input 420 ps
div_sync          clk_samp     input 400 ps
AHB               hclk         input and output 2.7 ns
trig_*, rec_*     clk_qtr      output 1.9 ns; rec_ready input 1.7 ns
scan              clk_samp     40% of the shift period
================= ============ ==========================================

Budgets count from the mean clock arrival at the port registers. Inputs are
assumed to be driven by a BUFx4f cell and outputs to drive 4 fF.

Power
-----

The supply pins are the block's M9 straps. The static drop limit of 3% is the
block's own share; the chip's grid adds its drop on top.
