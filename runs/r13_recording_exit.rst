r13: the recording outputs kept on M7 over the lower partitions
==============================================================

r12 signed off both base levels, but two recording outputs reached their
pins with 365.5 and 321.2 ps of slew at SS, over the kit's 320 ps
(``make check-flat-timing``). r13 rebuilt the top from synthesis in the
working build with the pins and the global router's channel closures
changed (commit 0fdc4b5), on r12's partition, whose files hash equal. Its first route was read to the end and then superseded
by r14, which adds one more change at global route (runs/r14 record).

Cause
-----

r12's global route stage (``groute.odb``) holds the router's guides. 57 of
the 257 recording outputs had a guide down the lower west channel (M5, or
M3 in the channel's edge cells) for some 127 um, among them both nets over
the limit:

.. code-block:: text

   rec_out_data[89]   pin x 163.73, port buffer x 164.7 in the spine
                      guide: M4 east along the spine to x 192.7, M5 down the channel, M4 west
                      along the die's south margin (y 0.3) to the pin: 28 + 126 + 27 um
   rec_out_data[147]  pin x 179.66: guide M2 east to x 188, M5 down the channel, M6 back west

The straight M7 track above each pin was free from the margin to the
spine in r12's DEF; the router's guide, not the detailed router, took the
channel. Two things made the channel attractive:

- Pins that fell on an M7 strap pair or on the channel moved on to the next
  free tracks one track (0.064 um) apart, so up to nine of them shared one
  column of the router's 0.57 um cells (83 of r12's 256 pin gaps were one
  track). Over a partition the router counts M7 at about three tracks a
  cell.
- The channel's M5 was open, and the region adjustment that closes M2 to M4
  in the channels reduces only the router's cells wholly inside its box:
  the cells that straddle a channel's edge kept M3.

Changes
-------

- ``place_bus_pins`` (``flow/top_pins.tcl``): each recording pin gets four
  of the free M7 tracks, counted outward from the bus's centre, and sits in
  the middle of its share. Free tracks keep 0.3 um from the strap pairs and
  the channels, and now also from the ten closed M7 tracks inside each
  partition's side edge. Each side spans 133.6 to 220.2 um (86 um; r12:
  140.6 to 206.4 um), at most three pins in any 0.57 um. Revision B's exit
  uses the same procedure, centred at 0.7 W (358.8 to 444.4 um).
- ``set_global_route_resources`` (``flow/top_backend.tcl``): the closure of
  M2 to M4 reaches 1.2 um into the partitions on each side of a channel,
  over their own obstruction, and M5 is closed in the lower row's channels,
  which carry only the test pins' nets (on M7 there). The upper row's
  channels keep M5 for the clock ports.

Global route probes
-------------------

Four global routes of r13's clock-tree database (pins already spread),
each with ``pin_access`` and 30 congestion iterations, and the estimated
slew at the recording outputs:

.. code-block:: text

   channel closure          outputs with a channel guide   worst estimated output slew
   as in r12                55                              290.8 ps (rec_out_data[215], M3 in an edge cell)
   widened by 1.2 um        54                              196.6 ps
   widened, lower M5 0.8    2                               (router resources wrong, below)
   widened, lower M5 closed 0                               197.2 ps

With 0.8 on the lower channels' M5, over the layer's own 0.25, the router
reported 15,006,969 M5 resources against 683,553 (22 times), so only full
closures are set. The pin spread alone changed nothing (54 outputs with a
channel guide against 57 in r12); with the closure, which overflowed 277
edges in r11 with the old pins, no edge overflows. The stage itself (first
route of r13): no recording output with a channel guide, worst estimated
output slew 197.2 ps (r12: 263.6 ps), setup WNS +7.2 ps at SS inside the
100 ps port margin, no overflow.

First route
-----------

.. code-block:: text

   detailed route pass    0      1     2    3   4
   r12                  11995  1462   848   27   2 ... 0 after pass 6 (5,917 s)
   r13                  11353  1359   775   13   0     (4,975 s, twelve threads)

The routed DEF has no recording output in a channel, and every one has at
least 100 um of M7 (longest net 178 um). Flat timing at SS on the final
layout, with sign-off's SS extraction of that layout (its sign-off run was
stopped once the extraction was written):

.. code-block:: text

   output port slew   worst 247.1 ps (scan_out[2]), 0 of 339 over 320 ps; recording outputs below 237.8 ps
   port paths (setup / hold, ps)  in_* +121.8 / +15.6, in_ready +195.7, out_* +158.7 / +114.3,
                                  out_ready +116.5 / +59.5, rec_in +232.8 / +12.3, rec_out +155.3 / +125.2
   setup WNS +20.5 ps, hold WNS +10.0 ps (SS)
   cell pins over 320 ps: 1, u_beam[4]/hold5724/A 342.6 ps

The one pin over the limit is inside ``u_beam[4]``, behind its
``scan_in[0]``: the net from the ``scan_in[4]`` port buffer in the spine
(x 192.9) runs 205 um on M2 along the upper row's pin edge to the pin at x
398.4, behind one BUFx4. The post-route ECO saw it too (342.5 ps, its
driver already SL). The top's sign-off reads the partitions through their
timing views, which set no slew limit on their pins, and repair at global
route passed over the net (566 ps at its estimate). r12 had the same net
(204.9 um of M2) under the limit. Flat timing now checks every cell pin of
both levels at SS (``scripts/flat_timing.tcl``); on this layout it fails
as above, which is that check's failing case.

Decision
--------

Keep the pin placement and the closures. Bind the kit's 320 ps at every
pin in the global route stage's repair (r14).

Files read: r12's and r13's ``groute.odb`` (guides), ``final.def``,
``eco_find.log``, ``post_route_eco.rpt``, the flat timing log of func at
SS.
