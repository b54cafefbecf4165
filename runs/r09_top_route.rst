r09: pce_top detailed route, its pin-access fix, and revision B at global route
===============================================================================

Two detailed routes of the top were run. The first, on the r08 database,
stalled at about 110 violations, all of them at pins next to supply
straps. After the fix below the top was rebuilt from its floorplan (``make
route-top gds-top``, six threads a stage and twelve for detailed routing),
and that route ended with six markers. Revision B's ECO was then run on
the rebuilt base up to its global route.

First route: pins against the straps
------------------------------------

``flow/top_route.tcl`` ran on the r08 database at twelve threads, which
halved the first pass (23 minutes). The passes converged quickly and then
stalled:

.. code-block:: text

   pass    0      1     2     3     4   ...   10   ...   30
   left  11642  1521   897   138   112  ...  109  ...  122

The per-iteration reports put every one of the last violations in two
places. 80 sat just below the upper row's pin edge (y 159.44 to 159.55
um): spacing between a wire and the partition's obstruction on M3 and M4,
and between a wire and a supply strap on M5. The other 29 sat at the
recording pins on the north and south edges: spacing and shorts between
bus wires and the M7 straps, and spacing to an M6 strap.

.. code-block:: text

   M5 spacing  VSS, cfg_data[188]  (240.240, 159.444) - (240.264, 159.493)
   VSS M6 strap                    y 159.156 to 159.444, the whole width
   VSS M5 strap                    x 240.240 to 240.360, up to y 159.444
   u_beam[2]/smp_data[60] (M5 pin) x 240.240 to 240.264, y 159.550 to 159.790

The spine's M6 straps repeated the partition's phase (first centre at 2.7
um, pitch 5.4 um). In the 30 um spine that put a VSS strap 0.1 um below
the upper row's pin edge, and the M5 straps rose to meet it, so a pin above
an M5 strap or next to it had no way in. At the lower row the nearest M6
strap lay 2.8 um from the pins and the M5 straps ended at the rows, 1.1 um
off, and no violation sat there.

At the edges, pin placement took the M7 straps' offset as their left edge,
while pdngen takes it as the first strap's centre, so pins next to a
strap's left side were placed up to 0.3 um into its keep-out. The power
grid also adds an M7 pair in each channel between partitions, which pin
placement did not know about, and the bus at ``0.3 W`` crosses the channel
at ``W / 3``. The run was stopped at its 30th iteration, so it wrote no
database.

Fix
---

- ``flow/top_pdn.tcl`` centres the spine's M6 straps between the rows of
  partitions, found by query: six pairs, 1.16 um from either pin edge. The
  M5 straps now end at the rows.
- ``flow/top_pins.tcl`` counts a strap pair from its first strap's centre
  and keeps M7 pins out of the channels. The bus now spans x 140.9 to
  206.4 um on each edge with no pin within 0.3 um of a strap or in a
  channel; the floorplan check passes.

After the first optimisation pass the violations at the upper pin edge
fell from 133 to 16 and those at the bus pins from 57 to 23, and after the
second from 133 and 57 to none and 17.

Second route
------------

.. code-block:: text

   pass    0      1     2    3   4 ... 51
   left  11632  1299   846   48  6 ...  6       (109 minutes, twelve threads)

The six markers left are RECTONLY on M5, three at each of two places,
where a clock trunk's wire meets a pin or via: ``clk_core`` at (194.21,
288.53) near its pin over the channel, and ``clk_rec`` at (185.95, 158.84)
below the upper row. The trunks carry the tree builder's double-spacing
rule. The router spent its last 47 iterations (about 30 minutes) on them
without a change. A script that routes such nets again without their
non-default rule was tried on a copy of this database: the
router ran its first pass over the whole top again, with the markers rising
to 155 at 40% after 9 minutes, and it was stopped to free the machine. It
was not kept, and the six markers stand.

The first final stage stopped on two faults of its own, which no run had
reached before: filler placement was given the LVT fillers only (DPL-0050,
no fillers for the RVT implant), and the stage report lacked the database
unit. Both are fixed in ``flow/top_final.tcl``. The GDS stage now lets the
merge's DEF-units warning pass, as the partition's does.

Final stage (extracted, both corners)
-------------------------------------

.. code-block:: text

   slow corner: setup WNS 44.6 ps, TNS 0.0 ps; hold WNS 9.4 ps, TNS 0.0 ps
   fast corner: setup WNS 196.1 ps, TNS 0.0 ps; hold WNS -1.7 ps, TNS -10.5 ps
   port setup slack: in_* input +68.1 ps, in_* output +199.5 ps, out_* input +84.4 ps,
     out_* output +60.7 ps, rec_* input +180.5 ps, rec_* output +90.1 ps
   clk_core slow corner: register clock latency 459.2 to 541.4 ps, mean 488.1 ps;
     154 port registers, worst -12.4 ps from the mean
   cells 33537, area 5438.9 um2, SLVT 0.1%, added: clkbuf 808 clkdelay 341 hold 8546

Ten hold endpoints miss at FF by up to 1.75 ps: four scan inputs of
``chain_data`` flops, two ``spare_data`` inputs of the ingress skid buffer,
one spine-tap scan input and three ``u_rec_pass.stage1_data`` inputs.
Global route had +8.4 ps at FF with a hold margin of 10 ps, so extraction
took up to 10 ps of hold from these paths. They need a post-route hold
fix, which is not written yet.

.. list-table:: Before and after the fix
   :header-rows: 1

   * - figure
     - first route (r08 database)
     - second route
   * - violations after pass 1
     - 1,521
     - 1,299
   * - violations at the end
     - about 110 (stopped at iteration 30)
     - 6 (RECTONLY, clock trunks)
   * - setup WNS at SS, global route / extracted
     - +37.7 / not reached
     - +32.6 / +44.6 ps
   * - hold WNS at FF, global route / extracted
     - +8.7 / not reached
     - +8.4 / -1.7 ps

Sign-off of the routed base, DRC left out
-----------------------------------------

``signoff run signoff/pce_top.toml -j 6 --only`` with every check but
drc, bench, coverage and mutants, which ran in a run of their own on the
same RTL (lock, design, bench, coverage and mutants passed; 56.9 MS/s a
beam, FFT loop 11 cycles).

.. code-block:: text

   PASS  equiv, rtl, gatesim, structure, crossings, size, placement, grid, macros,
         corners, parasitics, clocks, sdc, constrained, exceptions, lvs, levels
   FAIL  slack        hold/func/FF -0.00236 ns, in_data[9] to u_ingress.u_edge.spare_data[9]_reg/D;
                      11 of 17763 endpoints miss, by 0.01352 ns in all (shift alike)
   FAIL  electrical   slew/func/SS 31 pins over; worst _30945_/B 0.4344 ns (at most 0.32)
                      port_buffers: scan_in[0] to scan_in[9] meet logic with no buffer
   FAIL  routing      rules/Rect_Only/M5: 6, on clk_core and clk_rec
   ERROR power, ir    power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
   ERROR goals        bench_beam_msps not measured in this run (bench left out)
   ERROR record       runs/signoff.csv has no row for pce_top

   setup_slack_ns 0.0446, clock_skew_ns 0.0822, port_skew_ns 0.0275, clock_slew_ps 48.6,
   all_levels_cells 280889, router_violations 6

The clock check passes: every port register lies within its bound of the
mean at every corner. The ``scan_in`` ports carry case analysis in the
functional SDC, and the flow's port buffering skips such inputs. The power
and IR checks refuse the locked SRAM power, since at the top the SRAMs sit
only inside the hardened partition; that is listed as a ``tool:`` row, and
no own check stands in for the top's IR drop yet. DRC was not run: the
deck checks a fifth of the die's 10 um windows, which on the partition took
about ten minutes a window.

Own checks on the routed levels
-------------------------------

.. code-block:: text

   PASS slvt_share build/pce_top/final.odb: 0.12% SLVT of 33537 cells, limit 28%
   PASS scan_flops build/checks/pce_top.v: 8357 scan flops, every one on a chain
   PASS scan_shift pce_top chain 0 to 9, and scan_trace chains 0 to 5
   PASS flat_timing func slow: setup WNS 20.5 ps, hold WNS 9.4 ps, 6 partitions flat
   PASS flat_timing shift slow: hold WNS 6.7 ps
   FAIL flat_timing func fast: setup WNS 196.7 ps, hold WNS -1.7 ps TNS -11.8 ps
   FAIL flat_timing shift fast: hold WNS -1.8 ps TNS -7.2 ps
   PASS flat_clock func slow clk_core: 56988 registers over 7 levels, insertion 492.8 to 583.1 ps
   PASS flat_clock func slow clk_core: partition means against the top's, worst +17.8 ps (u_beam[5])
   PASS flat_clock func fast clk_core: partition means against the top's, worst +16.8 ps (u_beam[5])

Flat timing at FF shows the top's own hold misses and one inside a
partition, ``u_beam[5]/cfg_count_q[7]_reg`` at -1.3 ps. The partition
alone has +4.0 ps of hold at FF (r07), so a partition path loses about 5 ps
when its clock comes from the top's tree, and the partition needs that much
more hold margin. Each partition copy's registers are clocked within 17.8
ps of the top's own on average (limit 30 ps), ``u_beam[5]`` the latest.
This part of the flat clock check ran here for the first time; with its
limit set to 10 ps (``FLAT_LEVEL_SKEW_LIMIT_PS=10``) it failed on the same
figure, as it should.

Revision B on the routed base
-----------------------------

``make eco-rev-b`` ran ``eco/rev_b.tcl`` on the base's final database
three times. The first stopped in the global router's layer assignment
(an index out of range in ``assignEdge``) when the incremental route of the
edited nets ended: the session had not been given the base's routing
layers and adjustments, which the same script on a database that had not
been detail-routed had not needed. With them set, the edits (257 pins, 257
port buffers as BUFx12f and 514 repeaters) routed clean, and the first
repair round ended at global-route parasitics with

.. code-block:: text

   before repair: setup WNS -124.3 ps; in_* input -52.6, out_* input -21.8, out_* output -46.0,
                  rec_* output -124.3 ps
   after round 1: slow corner: setup WNS -28.5 ps, TNS -136.6 ps; hold WNS 15.5 ps
                  fast corner: hold WNS 10.0 ps
                  port setup slack: in_* input +5.2 ps, in_* output +80.7 ps, out_* input +39.1 ps,
                    out_* output +61.3 ps, rec_* output -28.5 ps

The second round's incremental route then ended with one overflowing
M4 edge (GRT-0116), and the stage stopped without writing its database, in
the second and third runs alike (the third gave the incremental route 30
congestion iterations, which changed nothing). So revision B has no
database from this run, no touched-instance count and no route. On the
globally routed base (before this session's detailed route) the same
script had ended clean with +6.4 ps of setup and 1,239 touched instances
(3.6%), and its clock cells and nets compared equal with the base's.
