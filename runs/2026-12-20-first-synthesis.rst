First synthesis and the matcher count
=====================================

The first synthesis of the whole RTL, at 16:16 with MATCHERS = 8, gave 54,642
cells and 10,202 registers (10,695 um2 of cells and 3,650 um2 of SRAM). By
18:09 the RTL had settled and the same setting gave 52,293 cells. The plan
asks for about 50,000 cells, with the matcher count as the knob.

=========== ======== ========== ===============
MATCHERS    Cells    Registers  Source
=========== ======== ========== ===============
8           52,293   10,382     ``make synth``, RTL of 0449849
6           49,671   10,102     the same RTL with the default set to 6
=========== ======== ========== ===============

A matcher costs about 1,300 cells with its registers and read multiplexer, so
MATCHERS = 6 comes nearest the planned size (329 cells under it) and 7 would
land 980 over. The build uses 6 from commit 5ab2d9b. The throughput does not
depend on the count, since every matcher sees all nine positions.

The count is the synthesized netlist's, buffers and ties included, as the
synthesis report gives it.
