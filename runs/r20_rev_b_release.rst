r20: revision B of the mended base, every net routed anew
=========================================================

Revision B of r19's base (the mended RTL), with the route of commit
ec9d503: every net's wires destroyed, the clock nets' too, and the base's
route script routing the whole top again from the global routes
(``eco/rev_b_full_route.tcl``). It replaces the held-clock route of r19
(commit 1ad8758), which failed sign-off's routing check and whose repair
rounds did not converge (runs/r19 record). The clock nets keep their
cells, connections and non-default rules but not the base's wires, which
misses requirement 11; ``check-eco`` reports it (below).

It ran in r19's release build folder: r19's base databases, sign-off runs
and views as they were, and revision B's ECO stage (``groute.odb``) from
r19, whose inputs had not changed. ``make route-rev-b gds-rev-b`` ran the
route and the stages after it; the record and release runs, ``check-eco``,
revision B's own checks and views then ran by hand as the commands that
``make signoff`` calls (same commands and variables), the release run at
ten jobs where ``make signoff`` gives eight.

Route
-----

26,315 nets lost their wires. The router (twelve threads) read these
violations after each iteration:

.. code-block:: text

   iteration    0       1      2      3    4   5   6   7 (stubborn tiles)
   violations   13,786  1,818  1,102  87   23  22  22  0

The 22 left after iteration 4 were 16 ``Recheck`` markers (13 on one net,
``net4201``), a short and three spacing items between a signal wire and a
supply rail on M3, one between a supply rail and a clock net, and one
end-of-line keep-out; the stubborn-tiles iteration cleared them in about
20 minutes. The route took 8,701 s (145 minutes; its first 33 minutes
beside a CI dry run at the lowest priority). Wire length 387,512 um,
324,695 vias; antenna check 0 nets and 0 pins.

Post-route ECO and final stage
------------------------------

eco_find 119 s, post_route 2 s, final 194 s. The post-route ECO swapped
57 cells (50 L to SL, 4 R to L, 2 L to R, 1 SL to L) and left 9 hold
endpoints under its target, all recording inputs
(``u_rec_pass.stage1_data[*]_reg/D``), and no slew pin. The final stage's
report (its own extraction):

.. code-block:: text

   slow corner: setup WNS 20.1 ps; hold WNS 14.2 ps
   fast corner: setup WNS 163.1 ps; hold WNS 1.0 ps
   port setup slack: in_* input +47.0 ps, in_* output +93.2 ps, out_* input +62.1 ps,
     out_* output +117.6 ps, rec_* input +216.8 ps, rec_* output +20.1 ps
   clk_core slow corner: register clock latency 470.3 to 582.6 ps, mean 500.3 ps
   clk_rec slow corner: register clock latency 194.9 to 212.7 ps, mean 204.1 ps
   partition clock pins, late arrival at the slow corner: 327.8 ps (u_beam[0]) to 351.8 ps (u_beam[5])

The base (r19) has 327.8 to 337.1 ps at the partition clock pins and a
clk_core register latency of 467.7 to 574.4 ps, mean 494.5 ps.

Record and release runs
-----------------------

The record run (eight jobs, 732 s; bench, size, placement, routing,
power, slack, constrained, exceptions) passed all 8 checks, routing with
0 opens, shorts and rule violations, and wrote revision B's figures to
``runs/signoff.csv``: setup +21.0 ps at SS (``rec_out_data[12]``; clk_core
inside the top +25.8 ps), hold +0.31 ps at FF (``rec_in_data[97]``), 591.1
mW, wire length 387,512 um. The release run (``--release``, ten jobs,
6,051 s, DRC most of it) gave ``SIGNOFF PASS pce_top_rev_b``: 31 checks
passed, antenna, rebuilt and faults not applicable; DRC pass (258 rules),
LVS pass, IR 1.78% VDD and 1.85% VSS, ``frozen`` with 0 changes in clock
tree (cells, places and connections; it compares no wires), logic,
outline and pin order, ``equiv`` and ``rtl`` pass, port skew 27.1 ps at
SS (base 22.1), clock slew 46.8 ps at TT.

Sign-off's own tables (``scripts/interface_slack.py`` on the record run)
at SS, setup: ``in_*`` in +46.4, out +93.7; ``out_*`` in +61.6, out
+118.1; ``rec_*`` in +215.9, out +21.0 ps (budgets 458, 417 and 500 ps).
Hold at FF: +4.8, +103.4, +16.3, +53.2, +0.3 and +170.0 ps.

ECO check
---------

``make check-eco`` fails, as it must on this route: 1,157 instances
touched (4.39% of 26,375: 661 added, 268 resized, 228 moved, none
removed) passes, and 780 of the 1,268 clock nets differ from the base's
in their wires, while the 1,266 clock cells with their places and every
clock net's 10,897 pins are the base's. ``check-eco-fails`` still fails
the check on each of its three bad inputs (with the counting version of
commit 716bb3c too).

Own checks
----------

Revision B's checks (``check-flat-timing check-flat-clock check-scan-top
check-slvt`` with revision B's variables, 2,866 s beside the release run)
pass: flat timing func SS setup +9.5 ps (the partition's own worst path),
hold +14.7 ps; func FF hold +0.3 ps; shift SS and FF hold +14.7 and +0.3
ps; no output port or cell pin over the slew limit (worst 269.6 ps,
``rec_out_data[128]``); flat port paths at SS ``in_*`` +37.2, ``in_ready``
+102.9, ``out_ready`` +52.3, outputs +127.3, ``rec_in`` +215.9,
``rec_out`` +21.0 ps; flat clock, the partitions' means within +23.5 ps
of the top's at SS and +18.6 ps at FF (``u_beam[5]``; base 15.0 ps);
scan shift through all 10 chains, every one of 8,357 scan flops on a
chain; SLVT 1.15% (311 of 27,036 cells). The views (``views-rev-b``) were
built in 598 s.

.. image:: r20_rev_b.png

The held-clock route, read again
--------------------------------

The router's source (the detailed router of OpenROAD, its worker's net
set-up) raises DRT-1231 where none of a pin's access points lies inside
the worker's route box, for a pin that the worker takes because a wire of
its net reaches it. This was read in the public source, not traced on
this design; it fits both stops (r15's incremental route and r19's repair
rounds with plain signal wires), each on a scan-enable pin of a net that
kept wires. Not tried: a route that rips up such a net wherever its wire
meets a pin near a worker's edge.
