r18: the derivative's clock leaves, and its release build
=========================================================

r18 takes up what r17 left open on ``pce_top8``: the clock slew at the
typical corner (68.0 ps against sign-off's 60 ps at 32 register clock
pins), and the derivative's record and release runs in ``make signoff``
in the release build of release 1.1 (the fresh clone of r17, with an
empty ``build/`` at its start).

Where the clock slew came from
------------------------------

A session with the TT libraries and sign-off's own TT extraction of r17's
ECO'd layout (not kept) read the slew at every register clock pin: 32
over 60 ps and 265 over 50 ps, all on leaves of 40 to 100 um, whose
drivers gave 16 to 31 ps at their output; the wire made the rest. The
same reading at SS was only 5 to 20% higher, so the flow's slow-corner
limits could not have caught it. The drivers' places (the routed
database, read by a script that was not kept):

.. code-block:: text

   net7314 (gated clock of a queue entry, column 3)   BUFx10 at x 687.1   13 pins from x 634.2 to 685.2
   net7353 (column 1)                                 BUFx10 at x 230.6   12 pins from x 231.6 to 283.5
   clknet_leaf_95_clk_core                            BUFx12f at x 169.5  26 pins from x 126.9 to 222.5
   clknet_leaf_88_clk_core                            BUFx12f at x 330.5  27 pins from x 286.8 to 376.3

The queue entries' gated leaves along the spine had their driver (a clock
buffer or a buffer that repair put on the long net) at one end of a 50 um
row of flops; the leaves of ``clk_core`` had theirs near the middle of 70
to 100 um, fed by the clock stage's delay cells.

First try: leaves cut in groups
-------------------------------

The ECO stage cut every clock net whose worst input read over 45 ps at
the slow corner (the routes' extraction) into groups of pins at most 30
um long, with a copy of the driver for each further group on the
driver's input net (commit 8a7880a). At the global routes' estimate the
register clock pins over 60 ps went from 267 to 12, but that reading
looked at register clock pins only. In the release build (``make signoff
TOP8_SIGNOFF_JOBS=10``, 6,611 s for the stage, route clean after
iteration 11) the result was:

.. code-block:: text

   194 clock nets cut by 248 copies of their drivers; 1,157 delay cells for hold
   slow corner: setup WNS -155.8 ps, hold WNS -133.4 ps; fast corner: hold WNS -72.2 ps
   clk_core network slew, worst pins: 451.9 ps eco8_clock_clone_67/A, 450.2 ps eco8_clock_clone_66/A,
     450.1 ps clkbuf_leaf_86_clk_core/A

Two faults: nets inside the tree were cut as well as leaves, and the
copies of the leaf buffers of ``clk_core`` hung on the nets of the delay
cells (``HB1xp67``, ``HB2xp67``) that feed those buffers, which could not
drive the added wire. And the hold repair after the cuts read the cut
nets without parasitics (the extraction no longer held for them), so
their clocks arrived early and it placed 1,157 delay cells instead of
r17's 316. The derivative's record run had started on this layout; it
was stopped, with the rest of that ``make signoff``, a few minutes in.

Second try: drivers moved to the middle, or made stronger
---------------------------------------------------------

The stage now touches leaves only (every pin a clock pin of a register
or clock gate) and adds no net (commit 0e3276a): a driver that stands in
the outer quarters of its pins' span moves to their middle; a driver
that stands in the middle already, or whose input comes from a delay
cell, becomes a ``BUFx16f`` in SLVT. The nets keep their extraction, so
the hold repair reads them as before. On r17's routes, at the global
routes' estimate: 124 drivers moved and 63 made stronger; register clock
pins over 60 ps 263 before and 51 after, over 50 ps 1,093 and 300; the
inner nets of the tree as before (worst 119.6 ps at ``wire7396/A``).

In the release build the stage ran to its end: the hold repair placed
268, 59, 10 and 3 delay cells in its rounds (340), and every net was
routed again from the global routes (20,770 violations after the first
iteration, 2,493 after the second, 0 at the end). The hold reading on
the new route ran, and the derivative's final stage was running when the
session ended. That build was not there in the next session, so this
try has no sign-off reading, and neither try reached the derivative's
record or release runs.

What stands
-----------

The derivative's flow holds the second try's ECO stage (commit 0e3276a),
which has not run to a final layout. Its open items are those of r17
(the clock slew at TT among them), with the record and release runs not
run. Work on the derivative then stopped while the partition's RTL was
mended (commit 5e3cb9c), so r17's layout is of the RTL before those
mends.
