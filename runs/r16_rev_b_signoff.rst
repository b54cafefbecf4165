r16: revision B to sign-off in the release build
================================================

r16 goes on with r15's release build (the same clone and ``build/``
folder, runs/r15_release.rst) in a third session: ``make signoff`` at
commit 9f13394, then at be07a7f, e6870e4, 1484ed7 and f4aadb2, which
change revision B's stages, its sign-off configuration and the order of
``make signoff``'s last steps only. Release 1.0 is f4aadb2. Each time the content stamps kept both base levels' flows
and ``make signoff``'s rule of resumption kept the four base sign-off
runs (the partition's and the top's record runs, PARTIAL with all their
checks passed, and their release runs, PASS), so nothing of the base ran
again except its own checks, which have no stamp.

Revision B's route
------------------

The route stage of commit 7275867 (eco/rev_b_route.tcl: every net's wires
destroyed, the global routes kept as guides, the base's route script at
twelve threads) ran on r15's ECO database to its end in 6,476 s, alone on
the machine for its first 100 minutes:

.. code-block:: text

   pass        0        1      2      3    4    5    6
   violations  13,248   1,964  1,043  54   27   20   0
   minutes     28       28     19     12   5    1    10

It stopped on no pin (no DRT-1231, which had stopped the three earlier
routes of revision B, r15), and the antenna check found 0 net and 0 pin
violations. Revision B has 386,669 um of wire against the base's 317,571
um (sign-off's figures): the recording exit moved 231 um east (40% of the
578 um edge), which at 256 bits is about 59,000 um, most of the 69,098 um
difference (an estimate by reasoning; the rest was not studied).

Two failed record runs
----------------------

The first record run of revision B (``--only`` the record's checks, eight
jobs, 486 s) failed ``power``: sign-off's yosys stopped reading the
netlist with "Cannot add cell \`\\rec_exit_0_1' because a signal with the
same name was already created". The ECO stage (eco/rev_b.tcl) had named
each recording-exit repeater's output net after the repeater; the
database allows that, but a Verilog module keeps nets and instances in one
name space. 514 nets were so named, and none in the base. Commit be07a7f
renamed them (``NAME_net``) in revision B's final stage, keeping the
routed database, since a name changes no wire.

With the names apart, the flow's own report at the final stage read the
recording outputs at -24.7 ps at SS, where it had read +79.9 ps, and the
second record run (465 s) failed ``slack``:

.. code-block:: text

   output_setup/func/SS  -24.4 ps, rec_out_data[82]_reg/QN to rec_out_data[82]; 6 of 339 endpoints miss,
                         by 61.8 ps in all

The same path timed on the routed database with the old names and with
the new (a session of each, same parasitics written by the same
extraction) shows the cause: with the old names the parasitics written for
those nets were not read back onto them, and each repeater drove its load
pin alone:

.. code-block:: text

   rec_out_data[82]              old names          names apart
   _20652_ (INVx2_R) output      21.9 fF, 79.2 ps   21.9 fF, 79.2 ps
   rec_exit_83_1 (BUFx6f_L)       1.2 fF, 56.1 ps   23.5 fF, 65.9 ps
   rec_exit_83_2 (BUFx6f_L)       2.3 fF, 19.4 ps   19.4 fF, 75.1 ps
   output3540 (BUFx12f_L)        43.8 fF, 18.4 ps   43.8 fF, 57.9 ps
   arrival at the port           614.7 ps           719.3 ps
   slack against 500 ps          +79.9 ps           -24.8 ps

So the post-route ECO of revision B had seen no setup miss. Sign-off's
timing read the old names the same way: its first record run passed
``slack`` with the worst functional output at +27.3 ps (``scan_out[0]``),
so it had read ``rec_out_data[82]`` above that, and -24.4 ps once the
names were apart. The ECO stage's global-route estimate, which reads no
parasitics file, had given the recording outputs +37.5 ps, 62 ps more
than the routed wires.

Commit e6870e4 moves the renaming ahead of the post-route ECO
(eco/rev_b_names.tcl, applied wherever revision B's stages read the
routed database) and adds setup swaps to it (eco/rev_b_eco_find.tcl):
after the base's hold and slew swaps, each endpoint under 20 ps at SS
has one cell of its worst path moved to the next faster flavour of the
same layout, from the endpoint back, while 10 ps of hold through the cell
is kept at both corners; a swap moves no pin and no wire, so the route
stands. On revision B's routes:

.. code-block:: text

   hold and slew swaps   17 (u_rec_pass.stage1_data[25]_reg/D left at +3.2 ps FF, as in the base)
   setup swaps           40 in four rounds (22, 10, 6, 2), 39 of them L to SL
   post-route ECO        57 cells swapped (1 SL to R, 4 SL to L, 11 L to R, 2 R to L, 39 L to SL)
   final stage report    setup +21.2 ps SS, hold +3.2 ps FF; ports in_* input +46.3, in_* output +102.4,
                         out_* input +51.8, out_* output +76.0, rec_* input +232.7, rec_* output +21.2 ps

The third record run (440 s) passed its eight checks and wrote revision
B's figures to runs/signoff.csv: setup +21.6 ps at SS, hold +3.12 ps at
FF (rec_in_data[25]), 591.6 mW, 386,669 um of wire.

Revision B's sign-off
---------------------

The first release run (``signoff run signoff/pce_top_rev_b.toml -j 8
--release``, started after the third record run, 4,870 s of DRC) failed
one check:

.. code-block:: text

   SIGNOFF FAIL pce_top_rev_b (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
   frozen   clock_tree 0 changes, logic 0 changes, outline 0 changes;
            pin_order 3 changes: rec_out_data[179] (was bottom edge after scan_out[9], is bottom edge after
            rec_out_data[178]), rec_out_valid (was bottom edge after the corner, is bottom edge after scan_out[9]),
            scan_en (was bottom edge after rec_out_data[178], is bottom edge after the corner)
            cells added 623, removed 0, resized 250, moved 339; nets rerouted 16,209

The check reads the order of all pins along each edge. The base's
recording exit (x 133.6 to 220.2 um) enclosed the test pins (x 192.3 to
195.0 um) between ``rec_out_data[178]`` and ``[179]``; moved 40% of the
edge east (x 358.8 to 444.4 um), the exit lies wholly east of them, so
the three pins at the group's ends have another neighbour, while the
bus keeps its order and the test pins theirs and their places. Commit
1484ed7 lists those three pins under ``except`` in revision B's
``[frozen]`` table, with that reason; a run of ``frozen`` alone on the
same layout (``--only frozen``, own ``--out``, 142 s) then passed with
the note "pin_order: frozen.except allows 3 changes".

The same report showed revision B's IR drop at 1.35% VDD and 1.43% VSS
against the base's 1.78% and 1.85%, on the same grid and the same power.
Revision B's configuration had not included the SoC's feed points
(``signoff/pce_top_feed.toml``), so sign-off had fed the grid from its
default sources. Commit f4aadb2 includes them, and the two
configurations now differ only in their names, files, ``[frozen]`` table
and functional SDC. The other 30 checks passed, among them drc (0
violations, 137,146 stock markers), lvs, equiv (8,359 registers proved)
and rtl, clocks (clock skew 101.7 ps, port skew 29.0 ps, clock slew 55.7
ps), electrical (worst slew 312.2 ps at ``input2999/A``) and power
(591.6 mW).

``make signoff`` was started again at f4aadb2; it ran revision B's record
run once more (its configuration had changed) and then the release run:

.. code-block:: text

   record run     418 s, 8 checks passed (the figures above, again)
   release run    signoff run signoff/pce_top_rev_b.toml -j 8 --release      5,702 s (drc 5,683 s of it)
                  SIGNOFF PASS pce_top_rev_b: 31 passed; not applicable: antenna, rebuilt, faults
                  frozen: clock_tree, logic, outline 0 changes; pin_order 0 changes ("frozen.except allows 3
                  changes"), no except name unused; cells added 623, resized 250, moved 339, nets rerouted 16,209
                  setup +41.1 ps SS inside the top, outputs +21.6 ps (rec_out_data[218]); hold +3.12 ps FF
                  (rec_in_data[25] to u_rec_pass.stage1_data[25]_reg/D)
                  drc 0 violations (137,146 markers of the rules that stock blocks break too, 337 windows), lvs pass,
                  equiv and rtl pass, ir 1.78% VDD and 1.85% VSS at the 1,431 and 1,404 feed points, clock skew
                  101.7 ps, port skew 29.0 ps, clock slew 55.7 ps, 591.6 mW

IR drop, clock skew and power now equal the base's within 0.1%.

ECO and own checks
------------------

``make signoff`` ran ``check-eco`` on revision B's final database and
``check-eco-fails`` on its bad inputs:

.. code-block:: text

   eco_touched   1,100 of the base's 26,941 instances (623 added, 250 resized, 227 moved, none removed),
                 4.08% (at most 6%), the recording-bus flops aside
   eco_clock     1,324 clock cells with their places and 1,326 clock nets (11,013 pins) identical to the base
   bad inputs    a moved clock buffer and 1,801 moved cells (6.7%): both FAIL, as they must

Revision B's own checks ran first by hand beside its first release run,
on the record run's extraction of the same layout (``make -k
check-flat-timing check-flat-clock check-scan-top`` with revision B's
variables, in a checks folder of its own, 2,228 s), and its SLVT share by
hand (``make check-slvt`` on its final database). From 1484ed7 on, ``make
signoff`` runs all four beside revision B's release run, on the record
run's extraction; the last ``make signoff`` gave the same figures:

.. code-block:: text

   flat timing, func SS    setup +20.5 ps (inside a partition), hold +5.0 ps; 0 output ports and 0 cell pins
                           over 320 ps, worst output slew 237.5 ps (scan_out[4]), recording exit 214.7 ps
                           (rec_out_data[101])
   flat timing, func FF    setup +166.7 ps, hold +3.1 ps (u_rec_pass.stage1_data[25]_reg/D)
   flat timing, shift      SS setup +8,656.5 ps, hold +14.1 ps; FF hold +3.1 ps; no slew over the limit
   port paths, func SS     in_* +43.8 / +21.7, in_ready +104.9 / +203.2, out_* +78.6 / +112.6,
   (setup / hold, ps)      out_ready +49.3 / +61.5, rec_in +232.4 / +14.8, rec_out +21.6 / +280.9
   port paths, func FF     hold: in_* +4.8, in_ready +91.5, out_ready +25.9, out_* +49.2, rec_in +3.1,
                           rec_out +161.4
   flat clock, SS          clk_core 56,988 registers over 7 levels, 521.5 to 636.5 ps; partitions' means within
                           19.7 ps of the top's (u_beam[5], limit 30); clk_rec spread 13.4 ps
   flat clock, FF          clk_core 322.9 to 401.9 ps, partitions within 19.4 ps (u_beam[5]); clk_rec 11.1 ps
   scan shift              10 chains (7,858 shift cycles), every one of 8,357 scan flops on a chain; each
                           partition's chains and the top's tails traced
   SLVT share              0.90% of 27,564 top cells (RVT 13,094, LVT 14,221, SLVT 249), limit 28%

The partitions' clock means moved from within 15.1 ps of the top's (the
base) to within 19.7 ps: the clock cells and connections are the base's,
but the route laid the clock nets' wires anew.

Interfaces, from the release run's own timing tables
(``scripts/interface_slack.py build/signoff/pce_top_rev_b``, one path an
endpoint, against revision B's budgets of 458, 417 and 500 ps, which
``eco/pce_top_rev_b_func.sdc`` sets):

.. code-block:: text

   interface  dir   SS setup  FF hold   (ps)
   in_*       in    +43.2     +3.3
   in_*       out   +105.5    +93.1
   out_*      in    +48.6     +24.4
   out_*      out   +79.2     +50.7
   rec_*      in    +232.4    +3.1
   rec_*      out   +21.6     +161.4

Against the base (r15), the ingress inputs gave up 78.6 ps of their
121.8 for revision B's 83 ps tighter budget, and ``out_ready`` 66.8 ps of
115.4 for its 84 ps; the recording outputs gave up 131.2 ps to the longer
way to the new exit.

Stage times
-----------

Wall times of this session's steps, as ``build/times/`` and the stage
files hold them:

.. code-block:: text

   step                                          wall time   beside
   revision B detailed route, all nets anew      6,476 s     alone, then the record runs' probes
   eco_find, post_route, final, report, gds      102, 3, 176, 142, 35 s (the last make signoff's)
   revision B record runs                        486, 465, 440, 418 s (failed, failed, passed, passed)
   revision B release runs                       4,881 s (failed frozen), 5,702 s (SIGNOFF PASS)
   base own checks (make -k checks)              2,337 and 2,484 s (one more start was stopped in them)
   base views                                    26 s (stamped, nothing to build)
   revision B own checks                         2,228 s (by hand), 2,437 s (make signoff, with SLVT)
   revision B views                              369 s

``make signoff`` was started five times in this session (at 9f13394,
be07a7f, e6870e4, 1484ed7 and f4aadb2), and the first four were
stopped by hand with their whole process group: the first two after
revision B's failed record runs, the third after its failed release run
(in revision B's own checks), and the fourth a minute into its record
run, when the feed points were found missing from revision B's
configuration. The fifth ran to its end, with no failed step in its log,
and listed the stage times. The base's flows, record
runs and release runs were kept by their stamps and reports in all five.
