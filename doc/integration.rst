Albatross-PCE integration notes
===============================

``pce_top`` is a hard block of 578.232 x 289.116 um in ASAP7. It holds six
copies of the hardened partition ``pce_beam`` (186.300 x 125.550 um, with
sixteen ``fakeram7_256x32`` SRAMs each) in two rows around a 30 um
horizontal spine, and the top's cells all stand in that spine. The
partitions use M1 to M6 and the top M1 to M7, so the chip can route M8 and
above over the block. Two revisions are built from the same RTL. Revision B
moves the south exit of the recording bus from 0.3 W to 0.7 W and tightens
the ingress and egress budgets. Its other pins, its clock trees and its
partitions are the base's.

The base figures in these notes are those of the mended RTL (run r19,
``make signoff DERIVATIVE=0`` from a fresh clone), which gave ``SIGNOFF
PASS`` at both levels in release runs, with +47.4 ps of setup at SS and
+0.87 ps of hold at FF at the top. Revision B of that base (run r20)
routes every net again, the clock nets too (the plan, section Revision B,
step 4), with +21.0 ps of setup at SS and +0.31 ps of hold at FF in
sign-off; its clock nets have other wires than the base's, a miss of
requirement 11. No output port or
cell pin of either level is over the kit's 320 ps slew in flat timing, in
either revision.

Hand-off views
--------------

``make views`` builds the views in ``build/views/pce_beam``,
``build/views/pce_top`` and ``build/views/pce_top_rev_b`` through the
targets ``views-beam``, ``views-top`` and ``views-rev-b`` of
``flow/views.mk``. ``make signoff-base`` ends with the first two and
``make signoff`` adds the third. Each target first builds whatever layout
it lacks. In the table, NAME is the folder's name.

=====================  =================================================  ===============================
file                   content                                            made by
=====================  =================================================  ===============================
``NAME.gds``           layout, the top's with the partitions merged in,   ``route-beam``, ``gds-top``,
                       and each SRAM an empty cell with its pins (the     ``gds-rev-b``
                       kit has no SRAM layout)
``NAME.lef``           abstract with the pins as placed and every layer   the slow corner's Liberty session
                       that the block uses obstructed
``NAME_CORNER.lib``    timing models, CORNER ``slow`` (SS), ``typical``   ``flow/abstract.tcl`` in
                       (TT) or ``fast`` (FF), one OpenROAD session a      ``route-beam``,
                       corner                                             ``flow/top_views.tcl`` in
                                                                          ``views-top``, ``views-rev-b``
``NAME.v``             Verilog netlist of the final layout                ``views-beam``, the top's final
                                                                          stage
``NAME.spef``          parasitics of the final layout, from the flow's    the partition's ECO stage, the
                       own extraction                                     top's final stage
``NAME_MODE.sdc``      constraints, MODE ``func`` or ``shift``, with the  ``flow/sdc_view.tcl`` in the
                       port budgets resolved on the final layout, where   views target
                       revision B's shift SDC is the base's
=====================  =================================================  ===============================

Each Liberty model comes from a session of its own, because with several
corners loaded every model took the slow corner's clock-to-output, which
hides hold misses. The session reads the functional SDC at the budgets as
signed off and propagates the clocks through the routed trees on the final
SPEF. It leaves ``set_driving_cell`` out, since ``write_timing_model``
would count the clock port's driver into every arc, and the chip applies
its own drivers. The kit has one set of extraction rules, so one SPEF
serves every corner. The top's SPEF holds the top's own nets, and a flat
analysis adds the partition's SPEF for each of ``u_beam[0]`` to
``u_beam[5]``.

Pins and budgets
----------------

Ingress sits on the west edge and egress on the east edge, both on M4
within the spine (y 129.55 to 159.55 um). From south to north they run
``in_valid``, ``in_type``, ``in_beam``, ``in_data`` and ``in_ready``, and
``out_valid``, ``out_type``, ``out_beam``, ``out_last``, ``out_data`` and
``out_ready``. The recording bus crosses the block from north to south on
M7, valid bit first from the west. Each pin takes four of the free M7
tracks, counted outward from the bus's centre, where a free track lies
0.3 um or more from an M7 strap pair and outside the channels and the
closed strips inside the partitions' side edges; each side is about 86 um
wide. The clocks and resets enter on the
north edge and the test pins sit on the south edge, all on M5 over the west
channel between partitions (x 190.3 to 196.0 um, about W / 3), west to east
in the order listed. Positions are those of the flow since r13 (the r13
to r19 layouts), from the south-west corner. The budgets are maximum
delays in ps, and the slack columns give the flat timing of each
revision's final layout with sign-off's extraction, against its own
budgets (setup at SS, hold at FF, in ps; r19 the mended RTL's base, r20
its revision B).

=================  =======  =================  ====  =====  ===============  ===============  ==============================
interface          edge     position (um)      base  rev B  base (r19)       rev B (r20)      ports
=================  =======  =================  ====  =====  ===============  ===============  ==============================
ingress in         west     y 131.5 to 157.2   375   458    +107.1 / +10.3   +37.2 / +9.0     ``in_valid``, ``in_type[1:0]``,
                                                                                              ``in_beam[2:0]``, ``in_data[63:0]``
ingress out        west     y 157.5            375   458    +186.7 / +97.8   +102.9 / +99.1   ``in_ready``
egress in          east     y 157.5            333   417    +139.8 / +18.8   +52.3 / +20.5    ``out_ready``
egress out         east     y 131.5 to 157.2   333   417    +207.8 / +51.2   +127.3 / +48.9   ``out_valid``, ``out_type[1:0]``,
                                                                                              ``out_beam[2:0]``, ``out_last``,
                                                                                              ``out_data[63:0]``
recording in       north    x 133.6 to 220.2   500   500    +215.7 / +0.9    +215.9 / +0.3    ``rec_in_valid``,
                                                                                              ``rec_in_data[255:0]``
recording out      south    x 133.6 to 220.2   500   500    +158.7 / +65.6   +21.0 / +170.0   ``rec_out_valid``,
                            (0.3 W), rev B                                                    ``rec_out_data[255:0]``
                            358.8 to 444.4
                            (0.7 W)
clocks, resets     north    x 192.3 to 195.0                                                  ``clk_rec``, ``rst_rec_n``,
                                                                                              ``rst_core_n``, ``clk_core``
test               south    x 192.3 to 195.0   375   375                                      ``scan_en``, ``test_mode``,
                                                                                              ``scan_in[9:0]``, ``scan_out[9:0]``
=================  =======  =================  ====  =====  ===============  ===============  ==============================

Ingress and egress count against ``clk_core`` and the recording bus
against ``clk_rec``. The scan ports count against ``clk_core``, except
those of chains 8 and 9, which count against ``clk_rec``. Every minimum
delay is 0, so hold is checked against data that changes at the clock
edge. Both modes drive every input with a ``BUFx4_ASAP7_75t_L`` and load
every output with 8 fF, as sign-off's port check does. With that load the
worst output slew at SS is 241.8 ps (``scan_out[3]``) against the kit's
320 ps, and no output and no cell pin of either level is over (r19, flat;
r12 had two recording outputs at 321.2 and 365.5 ps). In revision B the
worst is the new recording exit's 269.6 ps (``rec_out_data[128]``), none
over (r20, flat). Every recording output has
a BUFx12f port buffer, and in revision B two BUFx6f repeaters on its way
to the new exit.

The budgets count from the mean clock arrival at the top's registers, not
from the clock pin. Each port delay names the register nearest that mean
with ``-reference_pin``, as found by ``at_mean_arrival``, a helper of the
sign-off installation that both SDCs source from ``/opt/signoff/sdc.tcl``.
The chip's clock must therefore reach the registers at the far end of each
interface in step with the top's register mean (section Clocks). Revision
B's functional SDC reads the base's and overrides the four ingress and
egress delays.

Clocks
------

``clk_core`` runs at 1.2 GHz (833.3 ps) and ``clk_rec`` at 1.0 GHz, and
the two are asynchronous. ``clk_rec`` clocks only the two recording stages
and their reset synchronizer, and no data path joins the clocks. The SDC
sets no clock group on purpose, so that such a path would be timed and seen
if it ever appeared. Setup uncertainty is 25 ps and hold uncertainty 8 ps.
In scan shift both clocks run at 100 MHz (10 ns).

Both clock pins drive about 130 um of wire down the west channel, where no
cell can stand, to their first buffer in the spine, and those two nets have
double spacing. ``clk_core`` has one tree for the top's registers, with
each clock gate's input one level up that tree and delay cells in front of
the earlier groups of registers. Each partition has a branch of its own
with a repeater every 50 um, and its clock pin is aimed at the top
registers' mean less the partition's own insertion, so the partition's
registers are clocked with the top's. ``clk_rec`` has a separate tree. The
plan, section Clocks, resets and scan, gives the details.

=========  ==========================================================  ==========================  ====
clock      point                                                       figure at SS                run
=========  ==========================================================  ==========================  ====
clk_core   top registers, from the pin, final stage                    467.7 to 574.4 ps, mean     r19
                                                                       494.5 ps
clk_core   the 154 port registers against that mean                    worst 21.1 ps early         r19
clk_core   partition clock pins, late arrival                          327.8 to 337.1 ps           r19
clk_core   partition registers, from the partition's clock pin         mean 199.7 ps, skew 31.2    r19
                                                                       ps (sign-off)
clk_core   each partition's registers against the top's, on average    within 15.0 ps (limit 30),  r19
                                                                       in flat timing
clk_core   clock skew and port skew, sign-off                          106.7 ps and 22.1 ps        r19
clk_rec    recording registers, final stage                            193.7 to 211.8 ps, mean     r19
                                                                       203.0 ps
clk_core   revision B: top registers, final stage                      470.3 to 582.6 ps, mean     r20
                                                                       500.3 ps
clk_core   revision B: partition clock pins, late arrival              327.8 to 351.8 ps           r20
clk_core   revision B: each partition's registers against the top's    within 23.5 ps (limit 30),  r20
                                                                       in flat timing
clk_core   revision B: port skew, sign-off                             27.1 ps                     r20
clk_rec    revision B: recording registers, final stage                194.9 to 212.7 ps, mean     r20
                                                                       204.1 ps
=========  ==========================================================  ==========================  ====

The figures marked final stage come from the flow's own extraction there,
the average against the top's from flat timing on sign-off's extraction,
and the skews from sign-off. The Liberty models carry the insertion of the
delivered layout. Revision B keeps the base's clock cells, their places
and every clock net's connections and non-default rules, but its route
lays the clock nets anew (780 of 1,268 with other wires than the base's,
which ``check-eco`` reports; requirement 11 freezes them), so its
insertions differ from the base's: the partition clock pins up to
14.7 ps later (the plan, section Revision B, step 4).

Resets
------

Both resets are active low and asserted asynchronously. Each goes through
a three-stage synchronizer in its own domain and is then distributed as a
synchronous reset, so its clock must run during the minimum low time. The
logic enters reset three cycles after the port falls and leaves it three
cycles after the port rises, and the partitions follow seven ``clk_core``
cycles later (the interface specification, section Reset).

==============  ======================  ==========================================================
reset           minimum low time        effect
==============  ======================  ==========================================================
``rst_core_n``  32 ``clk_core`` cycles  It clears every ``clk_core`` register. ``in_ready`` and
                                        ``out_valid`` are low from the fourth cycle after the fall
                                        to the third after the rise, and ``in_ready`` is high
                                        within 8 cycles of the rise.
``rst_rec_n``   8 ``clk_rec`` cycles    It clears the two recording stages. ``rec_out_valid`` is
                                        low from the fourth ``clk_rec`` cycle after the fall.
==============  ======================  ==========================================================

Either reset may be applied alone, and neither touches the other domain.
The SDC bounds each reset pin to one period of its clock (833.3 ps and
1,000 ps, 10 ns in shift) without clock latency, and checks no hold on it.
In test mode each reset port bypasses its synchronizer and drives the reset
net directly, so the tester controls the reset during capture.

Supply
------

The top's supply pins are its M7 straps, a VDD and a VSS strap every
10.8 um across the whole die (53 VDD and 54 VSS straps). The SoC's
M8 is taken as a VDD and a VSS strap every 10.8 um, VDD at y = 5.4 + 10.8k um and
VSS at y = 10.8k um, and the SoC feeds the top wherever an M8 strap crosses
an M7 strap of the same net. That gives 1,431 VDD and 1,404 VSS feed
points. ``make feed-points`` writes them from the top's power grid into
``signoff/pce_top_feed.toml``, which sign-off's ir check takes as its
sources. A chip grid of another pitch or phase needs new feed points (the
pitch and offsets stand at the head of ``scripts/feed_points.tcl``) and a
new IR run. The plan, section Power grid, describes the top's grid.

The 3% static drop per rail is shared between the levels. The partition
may take 1.0%, measured from its pins, and the top 2.0%, from the feed
points to the partition pins.

====  ===============  =========  ===============  ==========================  =====
rail  partition (r19)  top (r19)  sum              top, revision B (r20)       limit
====  ===============  =========  ===============  ==========================  =====
VDD   0.90%            1.78%      2.68%            1.78% (sum 2.68%)           3%
VSS   0.84%            1.85%      2.69%            1.85% (sum 2.69%)           3%
====  ===============  =========  ===============  ==========================  =====

Sign-off's power at the typical corner with the ``workload`` activity of
the testbench is 96.3 mW for the partition and 588.5 mW for the top
(r19), in which each partition counts with its own 96.3 mW (577.8 mW for
all six), and 591.1 mW for its revision B (r20). Each SRAM is
taken as 1.5 mW.

Scan and test mode
------------------

Every flop is a scan flop except the first stage of each reset
synchronizer. In functional mode ``scan_en`` and ``test_mode`` must both be
0. ``scan_en`` at 1 shifts the chains, and ``test_mode`` at 1 holds every
clock gate open and takes each reset around its synchronizer. No chain
changes clock, so none has a lockup latch. Chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]``. Each scan flop passes its inverted
output to the next, so a chain of odd length inverts its data.

=======  ==========  ==================================================  ======================
chain    clock       content                                             flops
=======  ==========  ==================================================  ======================
0 to 5   clk_core    the four chains of ``u_beam[k]`` in turn (2,044,    8,175 + 8 (r07, r11)
                     2,044, 2,044 and 2,043 flops), then eight top
                     flops nearest the test pins
6, 7     clk_core    the rest of the top's ``clk_core`` flops, in        3,897 and 3,896 (r11)
                     clock-tree order
8, 9     clk_rec     the recording stages and the scan stages of their   258 each (r11)
                     synchronizer
=======  ==========  ==================================================  ======================

The shift simulation passes through the partition's four chains (r07) and
the top's ten, with the partitions' chains and tails traced (r11).

Estimates
---------

``fakeram7_256x32`` has a typical Liberty view only. The flow uses it at
every corner with 10% on-chip variation on its cells, against 5% on the
other cells and nets (the plan, section Timing budgets). These figures rest
on it and are estimates:

- the partition's setup of +9.5 ps at SS and hold of +5.5 ps at FF (r19)
- flat timing of the whole design, whose worst setup path lies in a
  partition (+9.5 ps at SS, r19)
- the power of both levels and the IR drops above, because each SRAM is
  taken as 1.5 mW rather than read from a model (r19)

The partition's ports are registered on both sides, so the port figures of
both levels pass through no SRAM. The SRAM also has no layout, so DRC and
LVS treat it as a black box, and the chip must merge the real macro.

Known weaknesses
----------------

- Revision B's recording exit keeps +21.0 ps of setup at SS, its ingress
  inputs +46.4 ps and its ``out_ready`` input +61.6 ps (r20, sign-off's
  tables); its hold at the recording inputs is +0.31 ps at FF. The exit's repeater nets carry the suffix ``_net`` (a stage
  after the ECO named them apart from their repeaters, r16).
- Hold at FF is thin at the top's recording inputs: +0.87 ps at sign-off
  and +0.9 ps flat at ``u_rec_pass.stage1_data[42]_reg/D`` (r19; release
  1.0 +2.95 ps, its revision B +3.12 ps), which the post-route ECO could
  not lift to its 4 ps target; the ingress inputs keep +10.3 ps flat.
- The port registers have no clock tap of their own. Each port path
  carries 5% of both insertions, about 80 ps of setup at SS (the plan,
  section Clocks, resets and scan).
- The partition keeps only 5.5 ps of hold at FF (r19), and flat timing read
  up to 8 ps less hold at a partition input than the top with the
  partition's view (r09).
- ``make signoff`` from a fresh clone (r15 and r16) signed off all three
  configurations of release 1.0 in release runs, and that of the mended
  RTL (r19) its base, but each was stopped and started again several
  times on the way, and r19's later steps ran by hand as the targets that
  it calls; the run records list each stop.
- The flow's SDCs need the sign-off installation's ``/opt/signoff/sdc.tcl``,
  and revision B's functional SDC sources ``constraints/pce_top_func.sdc``
  by its repository path. The SDCs in the views stand alone: each is
  written by ``write_sdc`` after the flow's SDC was read on the final
  layout, so every budget is a number with its ``-reference_pin``.
- The scan swap and the stage reports are repeated between the partition's
  and the top's scripts.
- The testbench never drives the ignored-sweep count to saturation, and it
  checks the clock gates only through their effect at the ports. A few
  mutants survive it, and the top-level testbench notes give the reason
  for each.

Eight-beam derivative
---------------------

``pce_top8`` is the same top RTL with ``BEAMS`` = 8 around eight copies of
the released partition, for a chip that takes all eight beams of the
beamformer. It is 770.202 x 289.116 um, with four columns of partitions at
a pitch of about 192 um and channels of 5.60 to 5.70 um, and is not signed
off yet (README, Open items). What these notes say of the six-beam top
holds for it, with these differences.

- Its cell and module are named ``pce_top``, like the six-beam top's,
  since it is that module with another parameter; a chip that holds both
  must rename one. Its views come from ``make views-top8`` in
  ``build/views/pce_top8``, named ``pce_top8``.
- Pins: ingress on the west edge and egress on the east edge within the
  spine, as in the six-beam top; ``clk_core`` and ``rst_core_n`` on the
  north edge over the middle channel (x 382.3 to 387.9 um), ``clk_rec`` and
  ``rst_rec_n`` over the west channel (x 190.3 to 196.0 um), the recording
  bus centred at 0.3 W (231 um) north and south on M7, and the test pins at
  the south end of the middle channel. There are 12 scan chains
  (``scan_in[11:0]``, ``scan_out[11:0]``): chains 0 to 7 thread partitions
  0 to 7 and a tail of eight top flops, 8 and 9 the rest of the top's
  ``clk_core`` flops and 10 and 11 its ``clk_rec`` flops, so ``scan_in[10]``,
  ``scan_in[11]`` and their outputs count against ``clk_rec``.
- Budgets and clocks are the six-beam top's. The derivative's clock stage
  aligns the partitions' clock pins on a global route, since across the
  longer die the placement estimate left them up to 43 ps early (r17).
- Supply: the SoC feeds the M7 straps from its M8 at the six-beam pitch,
  1,917 VDD and 1,846 VSS points on 71 straps a net
  (``signoff/pce_top8_feed.toml``). Each partition draws its own sign-off
  power (96.4 mW). Sign-off read 0.58% on VDD and 0.65% on VSS at the
  top on r17's layout (not signed off), against the 2% share.
- Known weaknesses, besides the six-beam top's: the readback rule of the
  interface specification (one read outstanding while beams run) matters
  more with four merge stages (design review DR-17). On r17's layout the
  clock slew at TT reaches 68 ps behind one queue entry's clock gate in
  column 3 (the limit is 60 ps), and the scan inputs of the two western
  partitions needed a repeater half way (extracted, the worst cell pin
  slew is now 305 ps).

Rebuilding
----------

Every stage is stamped with the hashes of its inputs, so a target reruns
only the stages whose inputs changed. ``make signoff-base`` routes the
partition, runs its sign-off beside the top's back end (``route-top
gds-top``), then runs the top's sign-off, the project's own checks and
``views-beam views-top``. ``make signoff`` runs all of that, then ``make
route-rev-b gds-rev-b`` on the base's final database, revision B's
sign-off, the ECO checks, revision B's flat timing, flat clock and scan
checks, and ``views-rev-b``. Its three sign-off runs are release runs, each
after a run that records the figures that the release run compares with. ``make views`` builds the views and whatever
they lack, and ``make stage-times`` lists the wall time of every stage that
ran.

=========================================================  ==================  ====
stage                                                      wall time           run
=========================================================  ==================  ====
partition flow, synthesis to views (machine shared)        112 minutes         r12
of which the partition's detailed route, eight threads     76 minutes          r12
partition sign-off, three jobs, beside the top's flow      66 minutes          r12
top flow, synthesis to GDS                                 134 minutes         r12
of which the top's detailed route, twelve threads          99 minutes          r12
top sign-off, fourteen jobs, drc the last check to end     62 minutes          r12
each Liberty view of the top, each SDC view                about 2 minutes     r12
partition release run, three jobs, beside the top's route  64 minutes          r15
top's detailed route, twelve threads                       91 minutes          r15
top release run, six jobs, beside revision B's route       148 minutes         r15
own checks of the base (``make -k checks``)                54 minutes          r15
views of both base levels                                  10 minutes          r15
revision B's ECO stage                                     11 minutes          r15
revision B's detailed route, all nets, twelve threads      145 minutes         r20
revision B's post-route ECO to GDS                         9 minutes           r20
revision B's record run, eight jobs                        12 minutes          r20
revision B's release run, ten jobs                         101 minutes         r20
revision B's own checks                                    48 minutes          r20
views of revision B                                        10 minutes          r20
=========================================================  ==================  ====

The run records of r12, r15, r16 and r20 list every stage.
