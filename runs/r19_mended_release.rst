r19: the mended RTL laid out again (release build)
=================================================

r19 is ``make signoff DERIVATIVE=0`` in a fresh clone with an empty
``build/``, started at commit 5e3cb9c (the partition's three mends) and
brought forward to d0f2df2 and then to 1ad8758 while it ran; the commits
between change only revision B's route stages and check (5d04fdc, and
the repair stage of bb9ecbc to 1ad8758), the bench and its cases, and
documents, so the base's stages ran once, on their final inputs. The
derivative is left out.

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

The top's release run (six jobs, 6,607 s, DRC most of it):

.. code-block:: text

   SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ir drop/VDD pass 1.7819 % (at most 2)    ir drop/VSS pass 1.8511 % (at most 2)
   clocks slew/func/TT pass 44.687 ps (at most 60)
   clocks port_skew/func/SS/clk_core pass 0.022101 ns (at most 0.041665)
   power total pass 588.5 mW on the run test=workload, mode func, corner TT

Own checks on the routed base (``make -k checks`` with the release runs'
extraction), all passing: reset simulation at both levels; SLVT share
0.47% of ``pce_beam`` (231 cells) and 0.37% of ``pce_top`` (98); scan
shift through the partition's four chains and the top's ten, with the
partitions' chains traced; flat timing in both modes at both corners:

.. code-block:: text

   PASS flat_timing func slow: ... setup WNS 9.5 ps TNS 0.0 ps, hold WNS 14.0 ps TNS 0.0 ps, 6 partitions flat
   PASS flat_timing func fast: ... setup WNS 239.9 ps TNS 0.0 ps, hold WNS 0.9 ps TNS 0.0 ps, 6 partitions flat
   note: port paths func slow:  in_* inputs    setup 107.1 ps   in_ready output setup 186.7 ps
   note: port paths func slow:  out_* outputs  setup 207.8 ps   out_ready input setup 139.8 ps
   note: port paths func slow:  rec_in_* inputs setup 215.7 ps  rec_out_* outputs setup 158.7 ps
   note: output port slew func slow: worst 241.8 ps at scan_out[3], 0 of 339 over 320 ps
   PASS flat_clock func slow clk_core: partition means against the top's, worst +15.0 ps (u_beam[5])
   PASS flat_clock func fast clk_core: partition means against the top's, worst +12.5 ps (u_beam[5])

Sign-off's own tables (``scripts/interface_slack.py``) give, at SS,
``in_*`` in +119.0 ps and out +179.3 ps, ``out_*`` in +147.2 ps and out
+200.5 ps, the recording bus in +215.7 ps and out +158.7 ps; hold at FF
+5.9 ps at the ingress inputs and +0.9 ps at the recording inputs. The
hold buffers of the top: 1,251 at the final stage (scan links 839, port
inputs 115, register paths 297). ``make views-beam views-top`` built the
base's views (418 s).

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

Revision B's record run: routing fails
--------------------------------------

Revision B's post-route ECO (eco_find 134 s, post_route 2 s), final stage
(197 s), report (176 s) and GDS (37 s) ended in this session. Its record
run (eight jobs, 732 s) failed on routing:

.. code-block:: text

   FAIL  routing  opens: 2 of 27842 signal nets open: clknet_leaf_17_clk_rec (rec_out_data[243]_reg/CLK on M1
                  at 215.703 135.409 um does not reach rec_out_data[224]_reg/CLK), clknet_leaf_14_clk_rec
                  (rec_out_data[254]_reg/CLK on M1 at 219.213 141.071 um does not reach rec_out_data[225]_reg/CLK)
                  rules/Corner_Spacing/M3: 202 in routing/violations.txt: _00141_ and
                  clknet_3_6__leaf_g_column[2].u_spine_tap.u_lower_queue.g_entry[0].entry_clk at 425.943 142.495 um ...
                  (291 items in all: corner spacing on M1 to M4, end-of-line keep-out and end-of-line spacing on
                  M3 and M4, metal spacing, one short and two minimum areas on M1)
   setup_slack_ns=0.020133 hold_slack_ns=0.001462

Its other figures (setup +20.1 ps at SS, hold +1.46 ps at FF, 591.1 mW)
are of a layout that fails, so ``runs/signoff.csv`` keeps revision B's
rows of r16 (release 1.0); its base rows are r19's.

Diagnosis, from the items and the databases:

- Every rule item lies between a clock wire and another net. The router
  held the clock nets as special nets and reported 0 violations, and its
  own rule check (``drt::check_drc``) of the spliced database, where every
  wire is a plain wire, marks them: the router does not check every rule
  whose subject is a special net's wire (a corner or a line end of the
  clock wire) against the wires that it lays. The same showed on the
  kit's small example design (one corner-spacing marker between a clock
  wire and a signal wire after the held route), which the earlier test of
  the method had compared only shape by shape.
- The two opens are the clock nets of two recording flops that the ECO
  resized from ``SDFHx1`` to ``SDFHx4`` (``rec_out_data[243]_reg``, also
  moved by 0.324 um, and ``rec_out_data[254]_reg``): their clock pins have
  other shapes, and the hold step had given those nets the base's wires
  again. The other twelve of the fourteen nets that the ECO's global route
  had stripped lead to flops that only changed flavour, whose pins keep
  their shapes.

Fix (commits bb9ecbc to 1ad8758): a route repair stage after the splice
(plan, section Revision B, step 4). Each round runs the router's rule
check on the whole database, routes again every signal net of a marker on
a clock wire (or on a net routed in an earlier round) and every clock net
with a pin of other shapes than in the base, with the other clock nets
held as special wiring and each marked spot an obstruction, and copies
the router's wires back. ``check-eco`` now lets a clock net differ from
the base's wires only where it reaches a recording flop whose clock pin
moved or changed its shapes, and names it.

The first version held every other signal net as special wiring too. Its
first round routed 256 nets (25,355 shapes) in 30 router iterations, 8
violations left; the second round's check still marked 254 spots, 197 of
them between a net of the first round and a held signal wire, the same
blind spot again. It was stopped, and the other signal nets now keep
plain wires, which the router checks in full and may move; on the small
example design that round left the router's stock markers only.

That version (1ad8758) stopped in its first round's route, after 18
minutes of the router's first iteration (1,736 violations at 80%), on a
pin of a net that the round had not marked:

.. code-block:: text

   [ERROR DRT-1231] Pin g_column\[0\].u_egress_stage.u_lower.g_entry\[0\].word\[29\]_reg/SE does not have access point
   Error: rev_b_repair_route.tcl, 18 DRT-1231

the same stop as r15's incremental route on plain wires. A later ``make
check-eco`` in the same build ran the repair stage again as its
prerequisite and stopped at the same pin. Revision B of the mended base
is therefore not repaired, and its record and release runs, own checks,
views and interface slacks did not run on a repaired layout.

``check-eco-fails`` passes (each of its three bad inputs fails: a moved
clock buffer, a clock net cut to one segment, 7% of the cells moved), and
``scripts/eco_check.py`` on the unrepaired layout reads:

.. code-block:: text

   PASS eco_touched: 1174 touched instances (661 added, 0 removed, 291 resized, 222 moved), 4.45% of the base's
        26375 cells (at most 6%), recording-bus flops aside
   PASS eco_clock: 1266 clock cells with their places and 1268 clock nets (10897 pins) identical to the base,
        the wires of 1268 nets too (66976 shapes); routed again to moved or resized recording flops: 0 (none)

It compares wires, not connectivity: the two clock nets that sign-off
found open carry the base's wires, which is what it passes.

A trial by hand outside the flow (scratch folder, the first round only)
held every other wire as special wiring again and added obstructions
that stand in for the rules the router skips at the held wires' ends: a
cap 0.014 um beyond and 0.008 um beside each held wire end on M2 to M4
inside the global routes of the nets to route (417,942 caps; the kit's
corner spacing is 0.020 um and end-of-line keep-out 0.025 um on M2 and
M3, against a minimum spacing of 0.018 um). The router read 7,117
violations after its first iteration, 2,503, 2,148 and 1,200 after the
next three, about five minutes each, and was stopped: caps on every
held end in those regions block far more than the rules do. Not tried
yet: caps only at the ends and corners that the check marks, or the
router's incremental mode with each DRT-1231 pin's net routed again too
(the remedy that closed r15's revision B at the cost of routing every
signal net).

A change to ``scripts/clock_wires.py`` (a helper added for the repair),
which the route stage's stamp lists, started revision B's route again
(``route_hold`` ran, the router started); it was stopped within a minute,
the helper moved to ``scripts/clock_pins.py`` and the module restored
byte for byte, the stamp written again and ``route.odb``'s date set after
it, since its inputs were again those that made it. The stopped router,
left running by the stop of its make, was found and stopped a few
minutes later before it wrote anything; it had overwritten ``route.log``
(the figures of the route above are from the log as it was).

Not run
-------

Revision B of the mended base: a repaired route, its post-route ECO and
final stage on it, its record and release runs, ``check-eco`` on a
repaired layout, its own checks, views and interface slacks. Stops in
this record: the first session's end stopped the top's release run and
revision B's final stage; ``make signoff`` went on from its stamps in the
next session, and its orchestrating make was stopped once the top's
release run had started, so that the base's own checks and revision B's
record run could run beside it by hand, as the targets that ``make
signoff`` calls (same commands and variables; the base's checks took
about 37 minutes and were not timed into ``build/times``).
