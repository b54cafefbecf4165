r17: the eight-beam derivative, first build
==========================================

r17 takes ``pce_top8`` (the top RTL with ``BEAMS`` = 8 around eight copies of
the released partition) from synthesis to the detailed route, on the flow of
commit 5f7bde1 and then with the clock stage of this record. The partition
is the released one, rebuilt by ``make route-beam`` in the release build of
release 1.1 (a fresh clone with an empty ``build/``): its sign-off figures
equal r15's to the last digit (``runs/signoff.csv`` unchanged by its record
run), and ``SIGNOFF PASS`` came in its release run.

Trial floorplan
---------------

Before the routed partition existed, a trial ran the derivative's first
stages on a copy of the checkout with an abstract of the placed partition
(ideal clocks), to check the outline rule and the scan chains. The
floorplan, power grid, scan and placement ran as in the flow; the clock
stage stopped, because that abstract's timing view gave the partition
1,607.7 ps of insertion and hold repair at its inputs ran out of buffers
(RSZ-0060 after 13,059 hold buffers). Nothing of the trial is kept in the
flow, and its figures are not used below except where named.

Floorplan and placement
-----------------------

.. code-block:: text

   outline 770.202 x 289.116 um, partitions 186.300 x 125.550 um
   spine 30.000 um (y 129.550 to 159.550)
   channel x 190.332 to 195.984, width 5.652 um
   channel x 382.284 to 387.888, width 5.604 um
   channel x 574.188 to 579.888, width 5.700 um

   PASS spine_utilization: 27.1% (5741.0 um2 of cells, fill and taps aside, in 21211.4 um2 of rows), at most 70%
   PASS pins: 687 of 687 ports; clocks over channel 2 of 3 at x 382.284, recording at 0.3 W, test over x 382.284
   PASS scan_chains: 12 chains (0:partition+8 ... 7:partition+8 8:5098 9:5097 10:258 11:258)

The top synthesizes to 26,799 cells with the eight partitions (six beams:
20,992) and places at 31,348 cells (5,792 um2). At placement, with ideal
clocks and the flow's ports 100 ps inside their budgets, setup is -0.2 ps
(a queue read pointer in column 3 fanning out to the request registers)
and the ports keep +37.6 ps (``in_*``), +45.0 ps (``in_ready``), +58.2 ps
(``out_ready``) and +7.5 ps (``out_*``) at that margin. The spine's
utilization, 27.1%, is the six-beam top's (28.2% on the trial's six-beam
placement), so the 30 um spine serves eight beams. Stage times:
floorplan 128 s, power grid 47 s, scan 38 s, placement 1,027 s.

Clock trees and global route, first try
---------------------------------------

The top's clock stage, unchanged, aimed each partition's clock pin at the
top registers' mean less the partition's 223.1 ps on placement
parasitics, and left the pins at 625.0 to 650.5 ps against a mean of
624.7 ps. The global route then moved them apart:

.. code-block:: text

   cts      partition clock pins ... with the view's 223.1 ps of insertion 625.0 to 650.5 ps,
            against the top registers' mean 624.7 ps
   groute   partition clock pins ... with the view's 223.1 ps of insertion 640.7 to 696.4 ps,
            against the top registers' mean 683.9 ps
   groute   slow corner: setup WNS -31.9 ps (in_* input, at the flow's 100 ps margin); hold +12.0 ps SS, +0.7 ps FF
            no overflow (M2 34.6%, M4 39.3%, M7 5.0% of resources)

On the global routes the top's registers came 59 ps later than estimated
and the partition pins 16 to 46 ps later, so ``u_beam[6]`` was 43 ps early
against the registers' mean, over the 30 ps that the flat clock check
allows. The six-beam top moves the same way, but by 24 and 14 ps (r15:
partitions within -7 to +14 ps at global route, within 19.7 ps flat after
routing), and its partitions stay inside the limit. The first detailed
route of r17 was stopped after 31 minutes, since the clock would have
failed the flat check.

The fix is the derivative's own clock stage (``flow/top8_cts.tcl``), which
runs the top's stage and then aligns the partition pins again on a global
route of the whole design, adding delay cells in front of the early
partitions' launch buffers (three passes, 7 delay cells):

.. code-block:: text

   partition alignment on global routes, pass 0: target 460.2 ps, pins at 423.2, 432.0, 460.9, 472.2, 464.8, 473.1, 417.9, 430.8, 4 delay cells
   partition alignment on global routes, pass 2: target 460.2 ps, pins at 443.4, 438.5, 460.9, 472.2, 464.8, 473.1, 437.6, 455.0, 2 delay cells
   partition clock pins ... with the view's 223.1 ps of insertion 666.3 to 696.2 ps, against the top registers' mean 683.3 ps

The partitions then lie within -17.0 to +12.9 ps of the registers' mean at
the global routes' estimate. The stage takes 1,049 s (656 s before).

Detailed route, first reading
-----------------------------

With the new clock stage, the global route kept the partitions within
-18.0 to +13.8 ps of the registers' mean, had no overflow and left
-1.3 ps of setup at the flow's 100 ps port margin (an ``in_*`` input),
+9.9 ps of hold at SS and +1.2 ps at FF. Detailed routing cleared the
last marker in the seventh iteration (20,058, 2,164, 1,330, 26, 5, 5,
0 violations) and took 5,808 s in the release build (7,139 s in the
working build beside other runs). The six-beam top's flavour-swap ECO
then ran as it is. Its result, identical in both builds (``final.def``
bfe8e456…), read by ``signoff run`` with the record's checks:

.. code-block:: text

   FAIL  slack        23 of 30 items passed
     fail setup/func/SS: -0.015075 ns, g_column[3].u_spine_tap.u_lower_queue.read_pointer[0]_reg/QN to cfg_count[63]_reg/D; 3 of 22954 endpoints miss
     fail hold/func/FF: -0.010317 ns, u_beam[6]/rng_data[56] to g_column[3].u_egress_stage.u_upper.edge_beat[56]_reg/D; 19 of 22950 endpoints miss
     fail hold/shift/TT: -0.027502 ns, scan_in[8] to g_column[1].u_egress_stage.u_lower.edge_beat[35]_reg/SI; 5 of 22961 endpoints miss
   PASS  size, placement, bench, power, routing, exceptions, constrained

and the flow's own reading listed 14 pins over the kit's 320 ps slew
limit, up to 377.4 ps, which the flavour swaps could not mend.

The misses have three causes. The hold misses in ``func`` sit on
``u_beam[6]``'s range outputs into column 3's egress stage and on
``rec_in_data`` into the recording pass stage: the die is a third
longer, the east column's top registers are clocked up to 75 ps after
the mean, and extraction took 11 ps more than the global route's
estimate. The shift-mode misses come from ``scan_in[8]`` and
``scan_in[9]`` into their chains' first flops; the functional SDC that
the flow repairs against holds the scan inputs at 0, so no stage saw
those paths. Twelve of the slew pins are ``rec_in_data`` receivers that
placement put up to 55 um along the spine from their pins, so the port
nets ran to them on M4 along the north edge at the port's drive
(``rec_in_data[214]``: 63 um of M4, 377 ps at ``wire1819/A``); the other
two are the 186 and 199 um scan input nets to ``u_beam[0]`` and
``u_beam[1]``, already on SLVT ``BUFx4`` drivers.

Post-route ECO
--------------

The derivative gets its own ECO stage (``flow/top8_eco.tcl``), which runs
after the six-beam top's flavour swaps on the same extraction. It moves
the cells of every setup path under 10 ps to SLVT where the hold slack
through them keeps 10 ps, moves each port receiver that breaks the slew
limit into the spine in line with its pin, puts a ``BUFx6f`` repeater half
way along each long net between two cells, and puts delay cells in front
of every endpoint under 8 ps of hold at SS or FF, with the scan inputs
timed. The six-beam top's stages and stamps are unchanged.

The first version routed only the nets that the edits changed, and kept
every other wire. With 69 SLVT swaps (setup -15.1 to +6.6 ps at the
routes' extraction) and 96 delay cells, that route stopped twice with
DRT-1231 on pins that the ECO did not touch, as revision B's had in r15:

.. code-block:: text

   [ERROR DRT-1231] Pin cfg_address\[94\]_reg/SE does not have access point             (iteration 0, 80%)
   [ERROR DRT-1231] Pin g_column\[0\].u_spine_tap.u_lower_queue.g_entry\[1\].word\[9\]_reg/SI does not have access point   (iteration 2)

It was stopped during its third attempt (43 minutes in all). The stage
now routes every net again from the global routes, as revision B's route
does, so its targets keep room for the slack that a new route moves
(10 ps of setup, 8 ps of hold). With them the edits are 115 SLVT swaps
(setup +12.6 ps at the extraction before the new route) and 316 delay
cells in four rounds.

The stage took 5,641 s, nearly all of it in the detailed route of all
37,391 nets (20,007 violations after iteration 0, 2,220 after iteration
1, none after iteration 6). Sign-off of the result in the working build
(``signoff run`` without coverage, mutants and DRC, which the layout
does not change or which takes longest):

.. code-block:: text

   PASS  electrical   13 of 13 items passed    (slew/func/SS: 0 pins over; worst wire11529/A 0.3051 ns, at most 0.32)
   PASS  ir           drop/VDD 0.58257 %, drop/VSS 0.64657 % (at most 2), 1,917 and 1,846 feed points
   FAIL  slack        28 of 30 items passed
     fail hold/func/FF: -0.001961 ns, g_column[1].u_egress_stage.u_upper.edge_beat[64]_reg/QN to ...g_entry[1].word[64]_reg/D; 2 of 22950 endpoints miss
     fail hold/shift/FF: the same two endpoints
   FAIL  clocks       14 of 16 items passed
     fail slew/func/TT: 68.013 ps (at most 60), g_column[3].u_spine_tap.u_lower_queue.g_entry[4].word[39]_reg/CLK; 32 of 10777 pins over
     fail slew/shift/TT: the same
   FAIL  levels       pce_beam: no run of its own has judged this GDS (the partition's own sign-off ran in the release build, not in this one)
   PASS  lock, size, equiv, structure, crossings, design, bench, placement, grid, macros, parasitics, corners, routing,
         rtl, power, gatesim, lvs, exceptions, constrained, sdc, goals

.. list-table:: before and after the derivative's ECO (sign-off, slow corner for setup)
   :header-rows: 1

   * - figure
     - r17 route and flavour swaps
     - r17 ECO, every net routed again
   * - setup
     - -15.1 ps (3 endpoints)
     - +4.5 ps
   * - hold, ``func`` FF
     - -10.3 ps (19 endpoints)
     - -1.96 ps (2 endpoints)
   * - hold, ``shift``
     - -27.5 ps TT (``scan_in[8]``)
     - -1.96 ps FF (the same two endpoints)
   * - pins over the 320 ps slew limit
     - 14 (flow's reading)
     - 0
   * - cells, SLVT share
     - 36,688, 1.7%
     - 37,006, 2.0%

The new route moved slack by more than the 8 ps that the ECO kept: the
two hold misses are on the egress queue of column 1, at +4 to +5 ps on
the old routes. A last stage for the derivative therefore reads hold again
on the new route's extraction and moves cells of the short paths to a
slower flavour (``flow/top8_hold_find.tcl``), which the final stage
applies before fill (``flow/top8_final.tcl``). On r17's ECO it chose four
swaps in two rounds, after which the flow's own reading is +4.5 ps of
hold at FF and +10.6 ps at SS with setup unchanged (+4.5 ps). Sign-off
of that final layout (a copy of the working build, with ``--only
slack,clocks,electrical,parasitics,corners``) agrees:

.. code-block:: text

   PASS  slack        30 of 30 items passed      setup_slack_ns=0.004531 hold_slack_ns=0.004464
   PASS  electrical, parasitics, corners
   FAIL  clocks       14 of 16 items passed
     fail slew/func/TT: 68.013 ps (at most 60), g_column[3].u_spine_tap.u_lower_queue.g_entry[4].word[39]_reg/CLK; 32 of 10777 pins over

The report written by that run of the hold stage lists one endpoint as
left, which the later rounds had closed; the stage now lists only the
endpoints still under 0 ps after its last round (not yet rerun).

The clock slew at TT is not yet addressed. The worst pins hang on
``wire7332``, a ``BUFx10`` that repair put on the gated clock of one
queue entry in column 3, whose 14 flops lie over 53 um of the spine;
sign-off limits the clock slew at TT only, and the flow times SS and FF
alone, so no stage saw it. Moving the drivers of all 61 register clock
pins over 57 ps at TT to SLVT takes the worst only to 66.6 ps (a session
with the TT libraries and sign-off's TT extraction, not kept), so the
slew comes from the leaves' wires and wants the leaves split or the
tree's repair bound at the slow corner, not a swap. The flat-timing check (the project's own)
agrees with sign-off on the hold: ``flat_timing func fast`` fails at
-2.0 ps on the same endpoints, and passes at the slow corner in both
modes (+4.5 ps setup, +12.3 ps hold in ``func``); the other own checks on
the ECO's layout pass as far as they ran (floorplan, SLVT 2.01%, scan
chain traces).

Open after r17
--------------

- hold: closed by the hold-swap stage (+4.46 ps, sign-off's slack check
  on a copy of the working build), not yet in a record run;
- clock slew at TT, 68.0 ps against 60 ps, 32 pins;
- DRC, coverage and mutants not run on the ECO's layout (coverage and
  mutants passed on eight beams before any layout);
- the record and release runs of ``make signoff``; the flat clock, scan
  shift and hold-class checks on the final layout.

.. image:: r17_top8_final.png
