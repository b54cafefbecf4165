r15: the release build (make signoff from a fresh clone)
========================================================

r15 is the flow of commit d0b776f (r14's, with a buffer halfway along each
net into a partition input that reads over 320 ps at the global route's
estimate), built by ``make signoff`` in a fresh clone with an empty
``build/`` (a link to a folder of its own under ``/var/cache``). The build
ran over two sessions; stages that had ended were kept by their content
stamps and sign-off runs that had passed by their reports (``make
signoff``'s rule of resumption), so each stage below ran once to its end,
except where a stop is listed. The commits after d0b776f changed no base
stage's inputs: documents and run records, how ``make signoff`` runs
sign-off (6d088ea and fc4fdf4: a record run, then a release run), a script
that reads a sign-off run's timing tables (0dbb35c), and revision B's
route stage (f7fc763, then the commit of this record).

Partition
---------

``pce_beam`` was rebuilt from the RTL in the first session: its final DEF
and timing views hash equal to r07's. Stage times (one run each): synth
91 s, floorplan 14, pdn 67, scan 58, place 279, cts 365, groute 940, route
6,248, eco 143, fill 178, gds 18, views 73 to 74 each. Its plain sign-off
passed in that session (4,862 s at low priority). In this session ``make
signoff`` recorded its figures (``--only`` the record's checks, 1,558 s,
three jobs, beside the top's route) and ran the release run:

.. code-block:: text

   signoff run signoff/pce_beam.toml -j 3 --release       3,819 s
   SIGNOFF PASS pce_beam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup +20.5 ps SS, hold +4.0 ps FF, 96.4 mW, 43,323 synthesis cells (record unchanged from r07)

Top flow
--------

Synthesis to the global route ran in the first session; the global route
put a BUFx4 halfway along three nets into partition inputs (estimate 450,
566 and 469 ps at ``u_beam[0]``, ``[4]`` and ``[5]``'s ``scan_in[0]``).
The first top route of the release build was stopped by the end of that
session, and two more by this session's changes to ``make signoff``, a
few minutes in each; the fourth ran to its end.

.. code-block:: text

   stage       floorplan  pdn  scan  place  cts  groute  route  eco_find  eco  final  gds
   time (s)    226        88   90    630    488  845     5,440  117       2    190    34

   detailed route pass   0      1     2    3   4  5  6
   r15                 11176  1421  794   39   1  1  0    (5,440 s, twelve threads, beside the partition's runs)

Global route: setup +7.2 ps SS inside the flow's 100 ps port margin, hold
+10.2 ps SS and +9.4 ps FF, no overflow. The post-route ECO swapped 60
cells (13 SL to R, 40 L to R, 7 SL to L) and left two hold endpoints under
its 4 ps target (``u_rec_pass.stage1_data[25]_reg/D`` and ``[110]``) and
no pin or port over the slew limit; at the flow's extraction setup +50.5
ps SS, hold +2.9 ps FF. 26,941 top cells (1,762 hold buffers, 817 clock
buffers, 347 clock delay cells), 5,026.0 um2.

Top sign-off
------------

``make signoff`` recorded the top's figures (``--only`` the record's
checks, six jobs, 642 s) and started the release run with six jobs beside
revision B's flow; its DRC ran beside revision B's route and the base's
own checks:

.. code-block:: text

   record run     setup +50.5 ps SS (g_column[2].u_spine_tap.east_beam[1]_reg to a queue's clock gate enable)
                  hold +2.95 ps FF (rec_in_data[25] to u_rec_pass.stage1_data[25]_reg/D), +8.1 ps SS
                  589.1 mW, 317,571 um of wire, 26,941 placed cells, 5,026.0 um2
   release run    signoff run signoff/pce_top.toml -j 6 --release      8,850 s (drc 8,838 s of it)
                  SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
                  drc 0 violations (134,550 markers of the rules that stock blocks break too, 337 windows), lvs pass,
                  ir 1.78% VDD and 1.85% VSS, clock skew 98.1 ps, port skew 28.1 ps, clock slew 54.1 ps,
                  280,889 cells at all levels, record within 2% (the figures above)

Interfaces, from the sign-off run's own timing tables
(``scripts/interface_slack.py build/signoff/pce_top``, one path an
endpoint, against the base's budgets of 375, 333 and 500 ps):

.. code-block:: text

   interface  dir   SS setup  FF hold   (ps)
   in_*       in    +121.8    +4.6
   in_*       out   +185.3    +93.4
   out_*      in    +115.4    +23.6
   out_*      out   +159.6    +51.8
   rec_*      in    +232.9    +3.0
   rec_*      out   +152.8    +69.9

Own checks on the base
----------------------

``make -k checks`` with the final databases and the release run's
extraction (the command that ``make signoff`` runs), started by hand
beside the top's release run once its parasitics were written, after the
``make signoff`` process had been stopped (next section):

.. code-block:: text

   reset-x                 pce_beam and pce_top: control outputs known for 300 cycles after reset
   SLVT share              0.25% of 50,572 partition cells, 0.24% of 26,941 top cells (limit 28%)
   scan shift              pce_beam 4 chains (4,152 shift cycles), pce_top 10 chains (7,858), every scan flop
                           on a chain; each partition's chains and the top's tails traced
   flat timing, func SS    setup +20.5 ps, hold +8.1 ps; 0 output ports and 0 cell pins over 320 ps,
                           worst output slew 242.2 ps (scan_out[2])
   flat timing, func FF    setup +213.6 ps, hold +3.0 ps (u_rec_pass.stage1_data[25]_reg/D)
   flat timing, shift      SS hold +11.5 ps, FF hold +3.0 ps, no slew over the limit
   port paths, func SS     in_* +119.0 / +13.3, in_ready +188.1, out_* +162.4 / +115.4,
   (setup / hold, ps)      out_ready +112.5 / +58.6, rec_in +232.9 / +14.1, rec_out +152.8 / +125.5
   port paths, func FF     hold: in_* +5.1, out_ready +24.1, rec_in +3.0, out_* +51.3
   flat clock, SS          clk_core 56,988 registers over 7 levels, 520.6 to 630.2 ps; partitions' means
                           within 15.1 ps of the top's (u_beam[4], limit 30); clk_rec spread 14.8 ps
   flat clock, FF          clk_core 319.9 to 398.2 ps, partitions within 12.0 ps (u_beam[5]); clk_rec 11.6 ps
   hold buffers by class   1,762 at the final stage: scan links 1,125, port inputs 107, register paths 530
                           (the tree stage left 1,661; r14 had the same 1,762, r12 1,424)
   make -k checks          exit 0, 3,226 s (beside the top's DRC and revision B's route)

Revision B
----------

``make signoff`` ran revision B's ECO stage on the release base's final
database beside the top's release run (673 s):

.. code-block:: text

   touched instances   1,088 of the base's 26,941: 623 added, 216 resized, 249 moved, none removed (4.0%);
                       1,439 nets left without wires for the detailed router; global route 0 overflow
   after the edits     setup -107.9 ps SS (the recording outputs at their new exit), hold +10.2 ps SS
   after two rounds    setup +35.1 ps SS; ports in_* input +35.1, in_* output +80.3, out_* input +44.0,
                       out_* output +52.2, rec_* input +245.6, rec_* output +37.5 ps (flow budgets with its
                       port margin), hold +10.2 ps SS and +10.0 ps FF

Its detailed route (the base's route script, twelve threads, incremental
on the base's wires) stopped three times with DRT-1231, a pin without an
access point:

.. code-block:: text

   route           stopped at                                                      where
   make signoff    g_column[0].u_spine_tap.u_upper_queue.g_entry[1].word[2]_reg/SE    pass 0, about 30%,
                   g_column[0].u_egress_stage.u_lower.edge_beat[48]_reg/SE            10 minutes in
   try 1           the same two pins (the route repeats at a fixed thread count)   pass 0, 10 minutes in
   try 2, those    g_column[2].u_spine_tap.u_lower_queue.g_entry[3].word[1]_reg/SE    pass 2 at about 60%,
   two pins' nets                                                                   95 minutes in
   routed again                                                                     (pass 0 7,998, pass 1 685)

Each pin is the scan-enable input of an ``SDFHx1`` that the ECO did not
touch, on a scan-enable net of 77 to 82 pins (behind a ``load_slew``
buffer) that kept its base wires. The two first flops lie about 1 um from
the nearest touched cell. Try 1 and 2 came from the route stage of commit
f7fc763, which gave the pins that the router names their nets' wires
anew and routed again, up to four times; since the stop only moved to
another such pin, and each try costs up to 95 minutes, that stage was
replaced by one that destroys every net's wires and keeps the global
routes as guides, so that the router routes the whole top again (the
second of the two remedies that ``signoff help closing``, section asap7 at
20,000 cells and more, gives for this stop). A probe of
it was started on revision B's ECO database at 13:55, in a folder of its
own: it destroyed the wires of 26,931 nets and began detailed routing
from the guides. By 14:56 it had finished pass 0 (13,248 violations, 30
minutes; the base's full route had 11,176) and reached 80% of pass 1
(4,095 violations) with no DRT-1231, at twelve threads beside two CI dry
runs. It ended with the session before pass 2, where try 2 had stopped,
so it shows no routed database and does not yet show that the stop is
gone.

Revision B has no routed database in this build, so its record and release
runs, its own checks, ``check-eco`` and its views did not run.

Stage times
-----------

Wall times as ``build/times/`` and the stage files hold them (the first
session's lines included; the machine was shared between the runs named):

.. code-block:: text

   step                                   wall time   beside
   pce_beam flow, synthesis to views      8,621 s     (stage files; the step file holds only resumed makes' 6 to 12 s)
   pce_beam plain sign-off, 3 jobs        4,862 s     the top's flow, at low priority (first session)
   pce_beam record run, 3 jobs            1,558 s     the top's route
   pce_beam release run, 3 jobs           3,819 s     the top's route
   pce_top flow, first session's tries    1,817 and 1,184 s (stopped: global route, session end)
   pce_top flow, route to GDS             5,798 s     the partition's record and release runs
   pce_top record run, 6 jobs               642 s
   pce_top release run, 6 jobs            8,850 s     revision B's ECO and routes, the base's checks
   base own checks (make -k checks)       3,226 s     the top's DRC, revision B's route
   base views (views-beam views-top)        590 s     revision B's route
   revision B flow, make signoff          1,742 s     (ECO 673 s, then the route's first stop)
   revision B flow, tries 1 and 2         7,403 s     (stopped in try 3 when the stage was replaced)

One line of ``pce_beam_signoff.time`` (2 s) is the first start of this
session, when ``--release`` and ``--record`` were given to one run, which
the command refuses; ``make signoff`` has since recorded in a run of its
own before each release run. The make process was stopped after
revision B's first route failed, while the top's release run (a child
process) went on to its end; the base's checks and views and revision B's
route were then run by hand, each as the make target that ``make
signoff`` calls, with the variables it passes.
