OZONA-TRG release 1.1
=====================

Release 1.1 is release 1.0 with the overflow status of the deskew event
queues, made as an ECO on release 1.0's routed database. It is the commit of
``main`` whose message begins "Release 1.1". ``make signoff`` rebuilds
release 1.0 from the RTL, then the ECO from release 1.0's final database, and
runs both sign-offs; the README's table gives the figures of both with the
run that made them. On a fresh clone of the release commit, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt release 1.0's final DEF byte for byte and
gave SIGNOFF PASS for both configurations with the release bars
(``runs/README.rst``).

What changed
------------

================================ ============================================
Item                             Change
================================ ============================================
DESKEW_STATUS bits 29:27         sticky overflow bit of the event queue of
                                 trio 2, 1 and 0, set when the queue drops an
                                 entry, cleared only by ``rst_n``
ID                               0x4F5A0101 (release 1.0: 0x4F5A0100)
Specification, Deskew            the queue's entry and leave edges to the
                                 clock edge, and what a dropped entry does
Everything else                  unchanged: ports, pins, outline, the place
                                 of every release 1.0 cell, the scan chains
================================ ============================================

The reason is ``runs/2026-12-21-queue-overflow.rst``: under traffic with
code errors in most clk_half cycles the queue drops entries from 39 rows of
delay on, and release 1.0 showed nothing of it.

How it was made
---------------

The RTL and bench changes are the patches ``eco/rtl.patch`` and
``eco/bench.patch``, which ``make`` applies to a copy of the project, so that
release 1.0's RTL, testbench, model, constraints and flow stay as they were.
The ECO's steps are in :doc:`implementation` (Release 1.1 ECO), its run in
``runs/2026-12-21-eco-release-1.1.rst``, and its sign-off configuration,
with the same limits as release 1.0, a frozen table against release 1.0's
final layout and its own goals, in ``signoff/ozona_trg_eco.toml``. The hazard
review of the change is the last section of :doc:`design_review`.

For software
------------

Read ID to tell the releases apart. With a bit of DESKEW_STATUS 29:27 set,
the records written since the last ``rst_n`` may have lost a code-error flag,
a loss cut or a whole packet on that trio, as the specification's Deskew
section says. The delays at which this can happen depend on the traffic: a
flag in every clk_half cycle fills the queue from 30 rows, and the traffic of
the directed test from 39.
