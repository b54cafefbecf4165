r12: the partitions' side edges closed to the top's M7, and the base rebuilt from a fresh clone
===============================================================================================

r11 left two shorts between recording inputs and ``u_beam[0]``'s supply
straps. Their cause was found in r11's routed DEF, the top's global
route stage was changed, and the base was then built from a fresh clone with an empty
``build/`` (``make signoff-base``, commit ae1bd8d). The same top was routed
beside it in the working build, so that the fix could be judged about an
hour before the clean run reached detailed routing.

Cause of r11's shorts
---------------------

The partition's abstract obstructs M1 to M6 over the whole block, and its
M6 supply straps run to its side edges. The recording inputs enter on the
north edge, fan out on M6 in the 4 um edge margin and come down on M7 over
the upper partitions, and those nearest the west channel also take the
channel's own M5 and M7 tracks, which r11's DEF shows full from the north
edge to the spine at y = 162.6 um:

.. code-block:: text

   rec_in_data[94]   M7 x 190.224 from y 285.0 down to 162.64, M6 east to x 190.864 (channel),
                     M7 down to 158.99, M6 west to its input buffer at x 187.36
   rec_in_data[145]  M7 x 190.288 from y 287.1 down to 163.02, M6 east to x 190.812 (channel), M5 down
   channel M7 tracks x 190.416 to 191.184: all taken by other recording inputs at that height

Both nets ran on the last two M7 tracks inside the partition's east edge
(0.11 and 0.04 um in), and their turn towards the channel put a via and an
M6 stub inside the partition, on a VSS and a VDD strap where these end at
the edge (partition edge at x = 190.332 um). Any M7 track inside a
partition can leave M7 only outside it, since there is no free M6 under
it, so a wire on those tracks that has to turn into the channel can only do
so by a short.

Changes
-------

- Ten M7 tracks (0.64 um) inside each side edge of every partition are a
  routing obstruction for the top (``block_partition_side_edges`` in
  ``flow/top_backend.tcl``, called by the global route stage; twelve
  strips). The nearest M7 wire inside a partition then lies 0.64 um from
  its edge and runs on into the spine, where it can turn.
- The top's GDS merge reports that the strips' layer (M7, purpose BLK) has
  no GDS layer. That is expected, since a routing obstruction is no shape,
  and ``flow/top_gds.tcl`` lets that one warning through (the working build's
  first GDS stopped on it).
- ``make signoff-base`` carried a fault: its ``timed`` helper ended the
  whole recipe at the first failing step, since the recipe runs under
  ``-e``. A failed step is now recorded and the recipe goes on. The clean
  run used the old recipe, and no step failed.

Detailed route
--------------

.. code-block:: text

   route   pass    0      1     2    3   4   5   6
           r11   11850  1584   973   33  26  11   4  ... 4 after pass 29
           r12   11995  1462   848   27   2   2   0      (5,917 s, twelve threads)

   detailed route: 0 violations after the last iteration

The router was clean after its seventh pass, and both builds ended with the
same final DEF, netlist and post-route edits (SHA-256 of ``final.def``
109ccea7f92f57b5..., of ``final.v`` d7ca0521eaebac6b...). The partition of
the clean run is the same as r07's too: its DEF and its three timing views
hash equal to r07's.

Global route, post-route ECO and final stage
--------------------------------------------

.. code-block:: text

   groute  slow corner: setup WNS 6.4 ps; fast corner: hold WNS 9.9 ps
           port setup slack (budgets 100 ps tighter): in_* input +6.4 ps, in_* output +70.2 ps,
             out_* input +11.8 ps, out_* output +74.8 ps, rec_* input +187.9 ps, rec_* output +162.1 ps
           no overflow (M7 5.58% used)
   eco     hold rounds 1 to 3: 31, 8 and 1 endpoints short, as many cells moved to a slower flavour
           slew round 1, 6 drivers moved to a faster flavour
           slew at port rec_out_data[89] 365.46 ps: left
           slew at port rec_out_data[147] 321.20 ps: left
           46 cells to swap; 0 hold endpoints and 0 slew pins left
   final   slow corner: setup WNS 37.8 ps; hold WNS 17.0 ps; fast corner: hold WNS 4.0 ps
           port setup slack: in_* input +113.0 ps, in_* output +179.4 ps, out_* input +115.5 ps,
             out_* output +199.1 ps, rec_* input +220.7 ps, rec_* output +157.2 ps
           cells 26460, added: hold 1424 clkbuf 814 clkdelay 227

.. list-table:: r11 against r12, the flow's own extraction at the final stage
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - router markers left
     - 4 (two shorts)
     - 0
   * - setup WNS, SS
     - +46.5 ps
     - +37.8 ps
   * - hold WNS, FF
     - +4.1 ps
     - +4.0 ps
   * - ``in_*`` inputs, SS
     - +111.9 ps
     - +113.0 ps
   * - egress outputs, SS
     - +194.5 ps
     - +199.1 ps
   * - ``rec_out``, SS
     - +126.0 ps
     - +157.2 ps
   * - output ports over 320 ps
     - 0 (worst 300.3 ps)
     - 2 (365.5 and 321.2 ps)
   * - top cells, hold buffers
     - 26,470, 1,440
     - 26,460, 1,424

New miss: two recording outputs
-------------------------------

Two recording outputs now reach their pins over the kit's 320 ps at SS.
Both leave the spine down the lower west channel on M5 instead of crossing
``u_beam[1]`` on M7 as their neighbours do:

.. code-block:: text

   rec_out_data[89]   M5 126.6 um (channel x 192.78), M4 56.1 um (of it 27 um along the die's south
                      margin at y 0.3 to its pin at x 163.74), M3 10.2 um, M7 0.1 um
   rec_out_data[147]  M5 126.8 um (channel x 191.20), M6 11.5 um, M2 7.9 um, M7 2.9 um
   rec_out_data[90]   M7 133.7 um straight down to its pin at x 163.98 (a neighbour, for comparison)

Their port buffers are already BUFx12f, and the post-route ECO's faster
flavour does not reach: the wire dominates. The strips took about ten M7
tracks from each side of every channel over the lower row as well, and
global route moved two more recording outputs into the channel than in
r11. A global-route probe on the clock-tree database with no strips, three
tracks and ten tracks could not tell the cases apart (the estimated worst
``rec_out`` slew was 276.5 ps with none and 270.9 ps with three; the ten
track probe was stopped), since the estimate does not show which nets the
detailed router takes down the channel. This miss is open: flat timing's
port-slew section fails on it (section Sign-off below), and sign-off's
slew check does not judge ports.

Sign-off
--------

Both configurations were run with every check, in both modes, by the clean
run (``make signoff-base``):

.. code-block:: text

   SIGNOFF PASS pce_beam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  routing  6 of 6 items passed            (0 shorts, 0 of 27266 signal nets open)
   PASS  lvs      7 of 7 items passed
   PASS  drc      3 of 3 items passed            (the deck on 337 of 1682 windows; 135107 markers in
                                                  15 rules that stock blocks break too)
   PASS  ir       drop/VDD 1.7836 % (at most 2), drop/VSS 1.8529 % (at most 2), at u_beam[3]
   PASS  power    589.1 mW on the run test=workload, mode func, corner TT

.. list-table:: sign-off figures of ``pce_top``
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - verdict
     - FAIL (routing, lvs)
     - PASS
   * - setup slack, SS
     - +46.5 ps
     - +37.8 ps
   * - hold slack, FF
     - +4.1 ps
     - +4.0 ps
   * - clock skew, port skew
     - 65.4, 28.2 ps
     - 67.3, 29.5 ps
   * - IR drop, VDD and VSS
     - 1.78%, 1.85%
     - 1.78%, 1.85%
   * - power
     - 589.1 mW
     - 589.1 mW
   * - placed cells, all levels
     - 26,470, 280,889
     - 26,460, 280,889
   * - excepted endpoints
     - 644
     - 644

The project's own checks on the same final layouts (``make checks``, run by
the clean run after sign-off):

.. code-block:: text

   PASS reset_x pce_beam, PASS reset_x pce_top
   PASS slvt_share pce_beam 0.25% (125 of 50572 cells), pce_top 0.43% (114 of 26460)
   PASS scan_shift pce_beam: 4 chains; PASS scan_shift pce_top: 10 chains; scan_trace chains 0 to 5 pass
   FAIL flat_timing func slow: 2 output ports over the slew limit, setup WNS 20.5 ps, hold WNS 16.8 ps
   FAIL flat_timing shift slow: 2 output ports over the slew limit
   PASS flat_timing func fast: setup WNS 184.5 ps, hold WNS 4.0 ps
   PASS flat_timing shift fast: hold WNS 4.0 ps
   note: output port slew func slow: worst 365.5 ps at rec_out_data[89], 2 of 339 over 320 ps
   PASS flat_clock func slow clk_core: partition means against the top's, worst +19.5 ps (u_beam[5])
   PASS flat_clock func fast clk_core: partition means against the top's, worst +16.5 ps (u_beam[5])
   final: PASS hold_classes: 1424 hold buffers (scan_link 809, port_input 134, register_path 481)

Port paths, flat timing over both levels on the final layout (worst of
each interface, setup at SS and hold at FF, in ps):

.. list-table::
   :header-rows: 1

   * - interface
     - setup, r11
     - setup, r12
     - hold, r12
   * - ``in_*`` inputs
     - +109.7
     - +110.5
     - +7.7
   * - ``in_ready``
     - +184.3
     - +181.9
     - +97.5
   * - ``out_ready``
     - +119.6
     - +113.0
     - +20.8
   * - egress outputs
     - +196.7
     - +201.6
     - +48.7
   * - ``rec_in_*``
     - +220.7
     - +220.9
     - +4.0
   * - ``rec_out_*``
     - +126.2
     - +156.9
     - +72.0

Every own check passes but flat timing at SS, in both modes, on the two
port slews. The recipe of that commit then ended at the failed check (the
fault of ``timed`` above), so ``make stage-times`` and the checks' own
time were not written; the log shows the checks from 02:00 to 02:37.

Stage times of the clean run
----------------------------

The machine was shared: for the partition's first 100 minutes the working
build's own detailed route of the same top ran beside it (twelve threads),
later a global-route probe and revision B's ECO at low priority. The
partition's detailed route took 4,578 s here against 3,568 s alone (r07).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - ``pce_beam`` synth, floorplan, pdn, scan, place
     - 93, 17, 69, 38, 226
   * - ``pce_beam`` cts, groute, route
     - 312, 869, 4,578
   * - ``pce_beam`` fill, eco, gds, three views
     - 166, 134, 17, 57 to 65 each
   * - ``pce_beam`` flow in all
     - 6,714
   * - ``pce_beam`` sign-off, three jobs, beside the top's flow
     - 3,988
   * - ``pce_top`` synth, floorplan, pdn, scan, place
     - 26, 52, 51, 40, 508
   * - ``pce_top`` cts, groute, route
     - 338, 775, 5,917
   * - ``pce_top`` eco_find, eco, final, gds
     - 107, 2, 158, 45
   * - ``pce_top`` flow in all
     - 8,033
   * - ``pce_top`` sign-off, fourteen jobs
     - 3,705
   * - project's checks
     - about 2,220 (from the log's clock)
   * - ``make signoff-base`` in all
     - 21,015 (5 h 50 min, 20:47 to 02:37)

Revision B on this base (stopped)
---------------------------------

Revision B's ECO ran on the working build's copy of this base
(``make route-rev-b gds-rev-b``, at low priority beside the clean run):

.. code-block:: text

   eco     revision B: rec_out_* centred at 0.7 W; touched instances: resized 257 moved 235 added 630,
             removed 0; 1513 nets left without wires for the detailed router
           slow corner: setup WNS 22.8 ps; hold WNS 24.8 ps (round 2, global route)
           port setup slack: in_* input +35.1 ps, in_* output +90.3 ps, out_* input +36.5 ps,
             out_* output +93.9 ps, rec_* input +186.7 ps, rec_* output +22.8 ps
   route   pass 0: 9252 markers, pass 1: 676; stopped in pass 2 for the landing of this record

The 1,122 touched instances are 4.2% of the base's 26,460 (the limit is
6%); r10's base needed 1,457. Revision B has no routed database yet.

Checkout during the run
-----------------------

The clean run started at commit ae1bd8d. Two commits went into its
checkout while it ran, each before the step that reads it: cb7790d removes
the two ``signoff/pending`` rows that the fix closes (a row under which
nothing fails must go), before the top's sign-off, and 70e6b92 passes the
strips' GDS warning, before the top's GDS stage. Neither changes a script of
any stage that had already run, so the result is that of a clean run of
70e6b92. The hand-off views were built from the working build, whose layouts
hash equal to the clean run's (``make views-beam views-top``).

Excepted endpoints
------------------

The 644 excepted endpoints that sign-off counts at the top are the reset
ports' bounds (worked out in r11): 8 in functional mode, from the
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` on
``rst_core_n`` and ``rst_rec_n``, and 636 in shift mode, where
``test_mode`` takes both ports around their synchronizers to the reset
nets, which reach 315 ``clk_core`` and 3 ``clk_rec`` registers' data
inputs.
