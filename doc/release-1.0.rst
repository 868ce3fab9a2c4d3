OZONA-TRG release 1.0
=====================

Release 1.0 is the commit of ``main`` whose message begins "Release 1.0". Its
design is that of 5c14d31, whose clean run (route-6) gave SIGNOFF PASS; the
README's table quotes that run and ``runs/signoff.csv`` holds its figures.
After 5c14d31 only documents, run records and the worst-path report script
changed. The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of the release commit, is recorded in the route-6 run record.

Changes since RTL freeze
------------------------

RTL freeze was declared at 4096d14. The changes below came after it, each
from a failing test, a sign-off report or a review of the frozen design (the
last section of :doc:`design_review`).

================ ============================================================
Commit           Change and reason
================ ============================================================
f9e9985          Power grid: M2 rails over the M1 rails, straps joined on M2.
                 The first whole sign-off failed DRC on 59 V1.S.3 markers
                 where an M1 rail met an M5 strap without an M2 end cap
                 (``runs/2026-12-20-signoff-route3.rst``).
9411f40          clk_half and clk_qtr are generated on the divider flops'
                 outputs, as the top level reads them; the clock-tree stage
                 alone keeps them on the muxes, where its tree is balanced
                 (``runs/2026-12-20-divided-clock-forms.rst``). The frozen
                 outline is held as figures in the settings, so a later
                 netlist cannot move the die.
bb21978          The deskew event queue has 64 entries instead of 32. The
                 shortest packets back to back lost 24 of 120 packets at
                 1,024 UI of skew. The matched word of a header match is the
                 latest H2 of the copies judged up to the one used, because
                 with both of trio 0's copies bad the trigger was dropped.
                 The RTL, the model and the specification changed together;
                 the deeper queue added about 5,700 cells.
================ ============================================================

The testbench gained the directed tests of those cases and unit testbenches
for the three mutant survivors that no port shows. The flow gained the
crossing report, the clock insertion and spread report at both corners, the
hand-off views with their latency table and the check of the timing abstract,
and the generated tables of :doc:`integration`.

What stays open is listed in the README.
