r19: the mended RTL laid out again (release build, in progress)
===============================================================

r19 is ``make signoff DERIVATIVE=0`` in a fresh clone with an empty
``build/``, started at commit 5e3cb9c (the partition's three mends) and
brought forward to d0f2df2 while it ran; the commits between change only
revision B's route stage and check (5d04fdc), the bench and its cases,
and documents. The derivative is left out.

Partition
---------

Stage times: synth 90 s, floorplan 14, pdn 58, scan 55, place 259, cts 346,
groute 754, route 4,618, eco 143, fill 185, gds 27. The mends changed the
synthesized netlist by more than their own logic (42,345 cells against
43,323), as ABC's result moves with any change.

.. code-block:: text

   record run   setup +9.47 ps SS, hold +5.47 ps FF, 96.3 mW, 42,345 synthesis cells
   release run  SIGNOFF PASS pce_beam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup fell from release 1.0's +20.5 ps to +9.5 ps; hold rose from +4.0 ps.

Top
---

Stage times: synth 27 s, floorplan 185, pdn 70, scan 47, place 628, cts
437, groute 880, route 7,340 (twelve threads, beside the partition's
release run and a scratch route of the method below), eco_find 129, eco
2, final 196, gds 40. Route clean. The post-route ECO swapped 36 cells and
left 9 hold endpoints under its 4 ps target, all recording inputs
(``u_rec_pass.stage1_data[*]_reg/D``).

.. code-block:: text

   flow's extraction  setup +47.4 ps SS, hold +1.6 ps FF
   record run         setup +47.41 ps SS, hold +0.87 ps FF (rec_in_data[42] to u_rec_pass.stage1_data[42]_reg/D),
                      588.5 mW, 4,986 um2 of top cells

Hold at the recording inputs, +2.95 ps in release 1.0, is thinner still.
The top's release run was running at this record's commit.

Revision B: the clock nets held
-------------------------------

Revision B's route (5d04fdc) writes the ECO's database as DEF with every
clock net a special net carrying the base's wires, routes the other
signal nets from their global routes in a session that reads it, and
copies the router's wires back into the ECO's database, comparing each
net shape by shape. Before the top, the method ran on scratch copies:
on the kit's small example design, and on this build's routed partition
(550 clock nets, 50,460 shapes; the special wiring read back from DEF
equal to the base's, 49,676 signal nets routed again at four threads in
6,263 s to 0 violations, copied back equal shape by shape).

On revision B:

.. code-block:: text

   route_hold    9 s   1,268 clock nets held (66,976 shapes), 14 of them given the base's wires again,
                       1,862 spacing obstructions; wires destroyed on 25,061 of 26,574 nets
   route     3,866 s   detailed route: 0 violations after the last iteration
   route_splice 22 s   router's wires of 26,574 signal nets (535,144 shapes) put in, each equal shape by shape

The ECO's incremental global route had already dropped the wires of 14
clock nets; the hold step gave them the base's wires again. Revision B's
post-route ECO and final stage were running at this record's commit;
its record and release runs, ``check-eco``, own checks and views had not
run.

Not run yet
-----------

The top's release run, revision B's sign-off, the base's and revision B's
own checks and views, interface slacks. ``make signoff`` goes on from its
stamps in the next session.
