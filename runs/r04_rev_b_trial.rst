r04: revision B trial route of the recording bus
================================================

The trial moves ``rec_out_*`` to the south edge at 0.7 W on a copy of the
placed top, keeps the stage-2 flops where the base placed them, and
globally routes every signal net of the top (``flow/trial_rev_b_route.tcl``,
``make trial-rev-b``). It decides the review finding on the spine: the
revision B route must pass with the spine at 32 um at most. It was judged
at global route only.

The first run failed:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion.
   M3   912663   172811   18.93%   0 /  3 / 15539
   M5   666640    50091    7.51%   0 /  2 /  2688
   M7   409376    11394    2.78%   0 /  1 /    10
   Total overflow 19904
   longest rec_out path: rec_out_data[107], 520.4 um

Diagnosis
---------

Most of the overflow sat on vertical edges over the upper-left partition,
on ``rec_in_data``, where the report gave every edge a capacity of 0. The
router's GCell grid showed why. Over every partition M7 had 9 tracks a
GCell and all 9 in use before any net was routed, exactly like the M3 and
M5 that the abstract obstructs, and this held over the upper-right
partition too, which no recording net crosses. The abstract obstructs
M1 to M6 only. With M7 as its top layer, the global router counts a lone
layer above a block's obstructions as blocked, since nothing above it
lets a wire turn. Given M8 as well, the same grid read M7 over the
partitions as 9 tracks with 3 held back by the 25% adjustment and the
rest free. So no recording net could cross a partition in either
revision, and the base route (in at 0.3 W over the upper-left partition,
out at 0.3 W over the lower-left one) failed as badly as revision B. The
nets piled into the vertical layers of the west channel and then spilled
over the partitions. The M7 straps take only their own columns, the pins
sit on free tracks, and the spine nets (``scan_en`` and ``clk_core``
still unbuffered at this stage) gave under 50 overflowing edges.

With M8 given to the router at no capacity the base routed clean, but
revision B kept 1,719 of overflow, all of it horizontal, over the west
edge of the lower-right partition and in the 4 um bottom margin (x 380
to 400 um). The nets left their port buffers beside the stage-2 flops (x
157 to 192 um), ran east along the spine, came down the 5.6 um channel
west of the exit and turned east along the bottom margin to reach their
pins, for example ``rec_out_data[200]``: M4 along the spine to x 385 um,
M5 down the channel, M6 and M4 along y 0 to 5 um to x 414 um. The router
preferred the channel, which has three vertical layers, to the single M7
over the partition.

Fix
---

- ``flow/pce_top.tcl`` gives global routing M2 to M8 with M8 at no
  capacity (``global_route_layers``). The signal layers stay M2 to M7;
  detailed routing stops at M7 and the trial fails on any M8 demand.
- The trial moves each ``rec_out`` port buffer into the spine straight
  above its pin, where revision B's last buffer will stand, so that the
  bus runs along the spine and drops straight across the lower-right
  partition on M7. The 257 buffers were legalized within 1.6 um of
  their targets.

.. list-table:: Total overflow at global route
   :header-rows: 1

   * - settings
     - base
     - revision B
   * - M2 to M7 (the failing trial)
     - 20,267
     - 9,848 (19,904 on the earlier placement)
   * - M2 to M8, M8 at no capacity
     - 0
     - 1,719
   * - and the port buffers above the exit
     -
     - 0

.. code-block:: text

   revision B trial global route: rec_out_* centred at 0.7 W on M7, layers M2-M7 (M8 at no capacity)
   spine 30.000 um (at most 32)
   257 port buffers moved into the spine above the exit, at most 1.4 um from their targets
   overflow 0, M8 demand 0
   longest rec_out path: rec_out_data[145], 460.6 um from rec_out_data\[145\]_reg, of which 199.5 um on the pin's net

The spine of 30 um carries revision B's bus, so the partition keeps its
shape. The longest path runs 261 um along the spine and 200 um from the
buffer to the pin.

The first run was made on a placement with partitions of 187.164 x
125.550 um and channels of 4.36 um. Every later figure comes from the
placement with the frozen partition outline, 186.300 x 125.550 um, in a
578.232 x 289.116 um top with 5.65 um channels. The trials after the fix
were run with the rule's own command, not through make, because make
would first have rebuilt the partition's views.

Not checked
-----------

Timing of the revision B path, whose buffers are neither sized nor
repeated here, and the ECO's instance count. The pins keep the base's
pitch of two M7 tracks, but after each strap pair ``place_edge_pins``
packs up to 28 of them onto adjacent tracks until the spacing catches up.
Global routing absorbs that, and detailed routing of the crossings is
left to the back end (r07).
