# Albatross-PCE

Albatross-PCE is the pulse compressor and zone splicer of a marine radar
processor. It takes complex baseband beams from the receive beamformer at
50 MS/s each, compresses the three subpulses of every transmission in the
frequency domain (1,024-point overlap-save FFT, band routing with matched
replicas, three 256-point inverse FFTs), and splices them into one range
line per beam for the plot extractor. It is built in ASAP7 at 1.2 GHz
around one hardened partition, `pce_beam`, with sixteen 256x32 SRAMs, and
ships in two beam counts from the same RTL: `pce_top` holds six copies of
the partition (96 SRAMs, 578.2 x 289.1 um; release 1.0 with its revision
B, and the base of the mended RTL signed off in run r19), and the
derivative `pce_top8` holds eight (128 SRAMs, 770.2 x 289.1 um, release
1.1, not signed off yet). The 256-bit recording bus crosses each
top on its own 1.0 GHz clock.

![pce_top routed (r19, the release build of the mended RTL): the six partitions outlined, the top's own cells in the spine by kind, the pins by interface, and a strip of the spine enlarged](runs/r19_top.png)

The partition's RTL was mended after release 1.0 for three defects seen at
the ports (commit 5e3cb9c: an ignored sweep start counted in `ERRORS` one
cycle late, the sign of a negative cell part lost at the clip, and a block
that could copy the processing registers between the two words of a body
beat). Release 1.0 (commit f4aadb2) holds the RTL before those mends. The mended RTL was
laid out again in run r19, the release build (`make signoff
DERIVATIVE=0` in a fresh clone with an empty `build/`, brought forward as
revision B's route stages changed; runs/r19_mended_release.rst). Its base
is signed off: `pce_beam` and `pce_top` gave **`SIGNOFF PASS`** in release
runs (`signoff run --release`, nothing open), with 29 and 30 checks
passing (`pce_top`: +47.4 ps of setup at SS, +0.87 ps of hold at FF,
1.85% IR drop), and the project's own checks pass on it (flat timing
across the levels in both modes at both corners, with no port and no cell
pin over the slew limit; scan shift; SLVT share; flat clock; the reset
simulation); `make signoff` built its views. The base table below gives
r19's figures.

Revision B of the mended base (run r20) routes every net again, the clock
nets too, since a route that held the clock nets' wires did not close
(r19); its clock cells, places and connections are the base's, but 780 of
its 1,268 clock nets have other wires than the base's, a miss of
requirement 11 that `make check-eco` reports (open items). Its release run gave
**`SIGNOFF PASS pce_top_rev_b`** (31 checks passed; antenna, rebuilt and
faults not applicable), and its own checks pass, `check-eco` aside.
Release 1.0.1 is the mended RTL's six-beam top with its revision B: the
layouts of r19 and r20, whose flows ran at commits 1ad8758 and ec9d503,
which hold the same flow and RTL files as the commit that names this
release.
What is open is listed at the end.

## Targets and results

### Base (`pce_beam` and `pce_top`)

| target | required | measured | run |
|---|---|---|---|
| throughput per beam | 50 MS/s sustained | 56.9 MS/s sustained (offered 57) | r19, bench `workload` in sign-off |
| FFT engine loop | at most 11 cycles, odd | 11 | r19, bench `workload` |
| clk_core setup, routed `pce_beam`, SS | slack at least 0 | +9.47 ps (sign-off) | r19 |
| hold, routed `pce_beam`, FF | slack at least 0 | +5.47 ps (sign-off) | r19 |
| clk_core setup, routed `pce_top`, SS | slack at least 0 | +47.4 ps (sign-off); flat across the levels +9.5 ps (the partition's own worst path) | r19 |
| hold, routed `pce_top`, FF | slack at least 0 | +0.87 ps (sign-off, `rec_in_data[42]`); flat +0.9 ps | r19 |
| ingress budget | 375 ps in and out, with 100 ps of slack kept for revision B | `in_*` in +107.1 ps, `in_ready` +186.7 ps at SS (flat); sign-off's tables +119.0 and +179.3 ps | r19 |
| egress budget | 333 ps in and out, with 100 ps of slack kept for revision B | `out_ready` +139.8 ps, outputs +207.8 ps at SS (flat); sign-off's tables +147.2 and +200.5 ps | r19 |
| recording bus | 500 ps in and out | in +215.7 ps, out +158.7 ps at SS (flat and sign-off's tables) | r19 |
| output ports' slew at SS | the kit's 320 ps with the specified 8 fF | worst 241.8 ps (`scan_out[3]`), 0 of 339 over, and no cell pin of either level over (own check, flat) | r19 |
| partition ports | 180 ps in and out | +416.2 ps worst | r05 |
| SLVT share | at most 28% | 0.47% routed `pce_beam` (231 cells), 0.37% routed `pce_top` (98 cells), own check | r19 |
| scan shift through every chain | pattern through each chain | routed `pce_beam`: 4 chains pass; routed `pce_top`: 10 chains pass (a partition as one flop a chain), partition chains and tails traced | r19 |
| partition starting utilization | 52% | 51.46% | r19 (floorplan report) |
| plain top channels | at most 12 um | 5.65 um | r05 |
| outlines | frozen: 186.300 x 125.550 um and 578.232 x 289.116 um | 23,390 um2 and 167,176 um2 (sign-off goals pass at both levels) | r19 |
| static IR drop | 3% per rail (1% partition, 2% top) | `pce_beam` 0.90% VDD, 0.84% VSS; `pce_top` 1.78% VDD, 1.85% VSS, from the SoC's feed points to the partitions' pins (sign-off) | r19 |
| power | (no target) | `pce_beam` 96.3 mW; `pce_top` 588.5 mW with every partition at its own 96.3 mW (sign-off, typical corner, `workload` activity) | r19 |
| routing layers | M1-M6 partition, M1-M7 top | `pce_beam` routed on M2-M6, `pce_top` on M2-M7; router clean, DRC and LVS pass (sign-off) | r19 |
| size | about 230,000 placed cells; 6 or 8 beams | 6 beams, 275,021 cells at all levels (sign-off's count of synthesized cells: 42,340 a partition and 20,981 at the top); 323,663 placed (49,548 a partition and 26,375 at the top) | r19 |

### Revision B (`pce_top_rev_b`, an ECO on the routed base)

Run r20, on r19's base (runs/r20_rev_b_release.rst).

![pce_top_rev_b routed (r20): the recording exit moved to 0.7 W on the south edge](runs/r20_rev_b.png)

| target | required | measured | run |
|---|---|---|---|
| signed off | `signoff run signoff/pce_top_rev_b.toml` passing, every check in both modes | **`SIGNOFF PASS pce_top_rev_b`** in its release run: 31 checks passed, antenna, rebuilt and faults not applicable; DRC pass (258 rules), LVS pass | r20 |
| frozen base | `[frozen]`: clock tree, logic, outline and pin order as the base's final database; only the recording exit's pins move | `frozen` passes (sign-off): clock tree, logic, outline and pin order with 0 changes; its clock-tree table compares cells, places and connections, not wires | r20 |
| clock nets frozen (requirement 11) | the base's clock cells, connections and wires | **missed**: clock cells, places and every clock net's pins are the base's, but 780 of the 1,268 clock nets were routed again with other wires (`make check-eco` fails; open items) | r20 |
| equivalence to the frozen RTL | `equiv` and `rtl`; no RTL patch | both pass (sign-off) | r20 |
| recording exit | south exit moved from 0.3 W to 0.7 W, pin order kept | pins at x 358.8 to 444.4 um on M7 (`place_bus_pins`, four free tracks a pin) | r20 |
| ECO size | at most 6% of the base top's instances touched, the recording pipeline flops aside | 1,157 of 26,375 (4.39%: 661 added, 268 resized, 228 moved, none removed; `make check-eco`) | r20 |
| setup, SS | slack at least 0 | +21.0 ps (sign-off's worst: the output `rec_out_data[12]`, on clk_rec; clk_core inside the top +25.8 ps); flat +9.5 ps (the partition's own worst path) | r20 |
| hold, FF | slack at least 0 | +0.31 ps (sign-off, `rec_in_data[97]`); flat +0.3 ps | r20 |
| ingress budget | 458 ps in and out | `in_*` in +46.4 ps, `in_ready` +93.7 ps at SS (sign-off's tables); flat +37.2 and +102.9 ps | r20 |
| egress budget | 417 ps in and out | `out_ready` +61.6 ps, outputs +118.1 ps at SS (sign-off's tables); flat +52.3 and +127.3 ps | r20 |
| recording bus | 500 ps in and out | in +215.9 ps, out +21.0 ps at SS (sign-off's tables and flat) | r20 |
| output ports' slew at SS | the kit's 320 ps with the specified 8 fF | worst 269.6 ps (`rec_out_data[128]`), 0 of 339 over, no cell pin over (own check, flat) | r20 |
| flat timing, both modes and corners | slack at least 0, no slew over the limit | func SS +9.5 / +14.7 ps, func FF +162.2 / +0.3 ps, shift SS hold +14.7 ps, shift FF hold +0.3 ps (setup / hold) | r20 |
| scan shift through every chain | pattern through each chain | 10 chains pass, every one of 8,357 scan flops on a chain | r20 |
| SLVT share | at most 28% | 1.15% (311 of 27,036 cells; own check) | r20 |
| flat clock | partitions' means within 30 ps of the top's | worst +23.5 ps SS, +18.6 ps FF (`u_beam[5]`) | r20 |
| static IR drop | 2% per rail at the top | 1.78% VDD, 1.85% VSS from the SoC's feed points (sign-off) | r20 |
| power | (no target) | 591.1 mW (sign-off's record run, typical corner, `workload` activity) | r20 |

The sign-off figures are sign-off's on extracted parasitics with
propagated clocks; "flat" figures come from `make check-flat-timing`
(both levels' netlists and sign-off's extraction of each, a session a
corner and mode), and "sign-off's tables" from
`scripts/interface_slack.py` on the sign-off run's own timing tables,
which hold one path an endpoint. The r05 figures rest on ideal clocks and
placement parasitics, so those are estimates. The SRAMs have a typical
view only (derated by 10%), so every timing figure that involves them is
an estimate too.

### Eight-beam derivative (`pce_top8`, release 1.1 in progress)

`pce_top8` is the top RTL with `BEAMS` = 8 (`designs/pce_top8.json`)
around eight copies of the released partition, with the six-beam top's
clocks, port budgets, layers and IR share. It is not signed off. Its first
build (r17) went from synthesis to GDS in the working build, with its own
clock stage and its own post-route ECO, and sign-off (without DRC) left
two items: hold at FF on two endpoints, which a last swap stage then
closed, and the clock slew at TT, which is open. The
release build (`make signoff`) has not yet run its record and release
runs. Figures below are r17's sign-off reading unless marked; r17 was
built from the RTL before the mends of commit 5e3cb9c, and the
derivative's post-route ECO has changed since (r18: the clock leaves'
drivers moved to the middle of their pins or made stronger, a stage that
has not run to a final layout).

| target | required | measured | run |
|---|---|---|---|
| signed off | `signoff run signoff/pce_top8.toml` passing in both modes, record and release runs | SIGNOFF FAIL: clocks (slew at TT, below); before the hold swaps also slack, and levels (the partition's own run was in another build); DRC, coverage and mutants not run on the layout | r17 |
| throughput per beam, all eight running | 50 MS/s sustained (`bench_beam_msps`) | 56.751 MS/s for the slowest beam (offered 57) | r17, sign-off's bench check |
| RTL on eight beams | design, bench, coverage, mutants | pass (lines 99.6%, branches 98.3%; mutants 28/30 and 18/20, before layout) | r17, `signoff --only` |
| outline | derived from the frozen partition and channels of at most 12 um | 770.202 x 289.116 um (aspect 2.66, plan, section Eight-beam derivative); channels 5.652, 5.604, 5.700 um | r17, floorplan check |
| spine utilization | (own check, at most 70%) | 27.1% at placement | r17, floorplan check |
| scan chains | `BEAMS` + 4, pattern through each | 12 chains traced on the final layout; shift simulation not run yet | r17, own checks |
| setup, SS | slack at least 0 | +4.53 ps | r17, sign-off |
| clock across the levels | each partition's mean within 30 ps of the top's (own check) | worst -25.7 ps (`u_beam[6]`), at SS before the hold swaps | r17, flat clock check |
| hold | slack at least 0, every mode and corner | +4.46 ps after the hold-swap stage (-1.96 ps at FF on two endpoints before it) | r17, sign-off's slack check on the final layout |
| clock slew | 60 ps at TT | 68.0 ps, 32 pins in column 3 | r17, sign-off |
| port skew | clk_core 41.7 ps, clk_rec 50 ps | 33.7 ps and 10.1 ps (SS) | r17, sign-off |
| slew, capacitance | 320 ps, Liberty limits | 0 pins over (worst 305.1 ps) | r17, sign-off |
| static IR drop | 2% per rail at the top, from the SoC's feed points | 0.58% VDD, 0.65% VSS (1,917 and 1,846 feed points) | r17, sign-off |
| LVS | pass | pass | r17, sign-off |
| SLVT share | at most 28% (own check) | 2.01% | r17, own check |
| size | 8 beams, 128 SRAMs | 26,791 synthesized top cells, 37,006 placed, and 8 x 50,572 partition cells | r17 |

## Test command

```
make ci
```

It checks that the committed test cases are what the reference model
writes, tests the rule by which `make signoff` leaves out a sign-off run
that passed on unchanged inputs, runs `signoff run --only lock,design,bench,coverage,mutants` on
both six-beam levels and `--only lock,design,bench` on the eight-beam
derivative, carries `pce_beam` through global placement with the
floorplan and scan check, runs the four-state reset simulation, and runs
`signoff run --early` on the placed partition and on both tops'
synthesized netlists.
CI calls it through `.ci/run`. The RTL is frozen at commit 1461a70 (plan,
section RTL freeze); since then the default of `BEAMS` comes from a
define (commit 5f7bde1), which leaves the six-beam top's synthesized
netlist byte for byte as it was, and commit 5e3cb9c mends three defects
of the partition, each with a bench test that fails without the mend
(`config`, `spectra` and `stop_reload` in `tb/README.md`).

## Building

`make signoff-base` builds both base levels from the RTL to GDS, runs
sign-off on each, the project's own checks and the hand-off views; `make
signoff` is the release of all three products: after the partition it
runs both tops' flows side by side (`make route-top8 gds-top8` is the
derivative's), then revision B's flow beside the sign-off of both tops,
then revision B's sign-off, the ECO checks, every product's own checks
(`make checks-top8` for the derivative) and views (`make views-top8`), and
its four sign-off runs are release runs (`--release`: the release bars,
with nothing open). `make signoff DERIVATIVE=0` leaves the derivative out
(its flow, sign-off, checks and views). `make signoff` ends with a
failure at this commit, since `make check-eco` fails on revision B's
clock wires (open items); every other step runs. A release run compares its main figures with
`runs/signoff.csv` and can't write it, so before each one `make signoff`
records the figures of the layout that it built, in a run of the checks
that give them alone (`--only ... --record`). In `make signoff` that
comparison therefore sets a layout against itself; a rebuild's drift from
the committed record shows as a change of `runs/signoff.csv`. Every stage keeps a content
stamp, and a sign-off run that passed on unchanged inputs is not run again,
so a `make signoff` that was stopped goes on from the last stage that
ended; each step's wall time is kept, a line a run, in `build/times/`. `make
views` builds the views alone (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, SDC of each mode, in `build/views/`; the integration notes list
them), and `make stage-times` lists the wall time of every stage that ran.
In r12, `make signoff-base` on a fresh clone took 5 hours 50 minutes on a
shared machine (partition 112 minutes, top flow 134, top sign-off 62,
own checks 37; the views were built after it, from the same layouts). In
r15, the release build, the partition took 144 minutes to its views, its
record and release runs 26 and 64, the top's route 91 (of 97 from route
to GDS), its record and release runs 11 and 148 at six jobs (DRC 147, beside
revision B's route), the own checks 54 and the base's views 10
(runs/r15_release.rst). In r16, revision B's detailed route of every net
took 108 minutes at twelve threads, its post-route ECO to GDS 8, its
record run 7 and its release run 95 at eight jobs (DRC 95), its own
checks 41 and its views 6, the last two beside the release run
(runs/r16_rev_b_signoff.rst). In r19, on the mended RTL, the partition
took 113 minutes to its views, its record and release runs 27 and 98, the
top's flow 166 (its detailed route 122 at twelve threads), its record and
release runs 11 and 110 at six jobs, the base's own checks about 37 and
its views 7 (runs/r19_mended_release.rst). In r20, revision B's detailed
route of every net took 145 minutes at twelve threads, its post-route ECO
to GDS 9, its record run 12 and its release run 101 at ten jobs, its
own checks 48 and its views 10, the last two beside the release run
(runs/r20_rev_b_release.rst).

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only `SIGNOFF PASS` is signed off), and Yosys (with `read_slang`),
OpenROAD, Verilator, Python 3 with numpy, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, used in place.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the plan (`plan.rst`, the specification with floor plan and clocking), the interface specification (`interface.rst`), the integration notes (`integration.rst`), the design review table |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `beam/` the partition, `top/` the top level |
| `tb/` | the top-level self-checking testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `Makefile` | the Yosys and OpenROAD flow, one script a stage, and the hand-off views (`make views`) |
| `scripts/` | the project's own checks (floorplan, scan, SLVT share, flat timing with port paths and port slew, hold buffers by class, the ECO's touched instances), the worst slack of each interface from a sign-off run's timing tables, the supply feed points and the layout picture |
| `eco/` | revision B: its constraints, the ECO script on the routed base, its route (every net routed again), post-route ECO (with setup swaps), final stage and report, and the renaming of nets that share an instance's name; outside the build, the scripts of the held-clock route and its repair rounds, which commit 1ad8758 runs (`make route-rev-b`) |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Revision B's clock nets are not frozen (requirement 11): its route
  (r20) routes every net again from the global routes, the clock nets
  too. The clock cells, their places, every clock net's connections and
  non-default rules are the base's, but 780 of the 1,268 clock nets have
  other wires, and `make check-eco` fails on them. At SS the partition
  clock pins arrive 327.8 to 351.8 ps late against the base's 327.8 to
  337.1 ps (final stage), port skew is 27.1 against 22.1 ps (sign-off),
  and each partition's registers are within 23.5 against 15.0 ps of the
  top's (flat). Two routes that
  kept the wires did not close: an incremental route on the base's wires
  stopped at pins without an access point (DRT-1231, r15), and a route
  that held the clock nets as special nets with the base's wires (r19)
  was clean in the router but failed sign-off's routing check (291 rule
  items between clock wires and other wires, corner spacing and
  end-of-line rules that the router does not check against a special
  net's wires, and two clock nets opened at recording flops that the ECO
  resized); repair rounds of the marked nets did not converge. Those
  scripts stay in `eco/`, outside the build (commit 1ad8758 runs them).
- Hold at revision B's recording inputs is +0.31 ps at FF in sign-off and
  +0.3 ps flat (`rec_in_data[97]`, r20); its post-route ECO left nine
  recording inputs under its 4 ps target.
- Hold at the base top's recording inputs is +0.87 ps at FF in sign-off
  and +0.9 ps flat (`rec_in_data[42]` to `u_rec_pass.stage1_data[42]_reg/D`,
  r19; release 1.0: +2.95 ps); the post-route ECO left nine recording
  inputs under its 4 ps target. Not studied further.
- Release 1.1 is not signed off. On r17's final layout sign-off (DRC,
  coverage and mutants left out) failed on the clock slew at TT (68.0 ps
  against 60 ps at 32 register clock pins behind queue-entry clock gates
  in column 3, where repair put a `BUFx10` on a 53 um leaf; the flow times
  SS and FF only, and moving the drivers to SLVT reaches only 66.6 ps).
  Hold at FF (-1.96 ps at two endpoints) was closed by the derivative's
  hold-swap stage (+4.46 ps in sign-off's slack check), whose report
  text was corrected after that run and has not been rerun.
- The derivative's own checks ran on its layout before the hold swaps
  (floorplan, SLVT share, scan chain traces, flat timing at SS in both
  modes and shift at FF, flat clock at SS pass; flat timing in `func` at
  FF fails on the two hold endpoints that the swaps then closed); they
  have not run on the final layout, nor have the interface slacks from
  sign-off's tables and the views of the ECO's layout.
- In the release build the partition's first sign-off run was stopped by
  hand when the bench changed (327a3fc) and run again by the steps that
  `make signoff` calls; the derivative's first route was stopped after
  31 minutes (r17), and its release build ran the derivative only to
  r17's route before its ECO stages existed. The derivative's record and
  release runs have not run.
- The derivative's post-route ECO routes every net again (5,641 s),
  because an incremental route of its edits stopped twice with DRT-1231
  on pins that it did not touch, as revision B's had.
- The egress merge shares each stage equally among its inputs, so with
  readback outstanding at every column the westmost beam can fall below
  50 MS/s (design review DR-17). The interface specification asks the host
  for one read outstanding while beams run; no bench run loads the chain
  that way.
- On eight beams the bench drives beams 6 and 7 with copies of beams 1 and
  0's traffic from the six-beam cases; there is no eight-beam case from
  the model.
- `make signoff` was stopped and started again several times in this
  build, and the run records list each stop: at a session's end, after
  changes to `make signoff` itself, and after revision B's first route
  (DRT-1231), when the steps after it (the base's checks and views,
  revision B's route) were run by hand as the make targets that it calls
  (r15); then after revision B's first and second record runs failed
  (r16: a netlist that sign-off could not read, then a setup miss that
  the same names had hidden), each fixed in revision B's stages alone.
  Each start went on from the stamps and the passed reports, so every
  stage ran to its end once on its final inputs; the base's own checks,
  which have no stamp, ran more than once.
- Revision B's recording exit keeps +21.0 ps of setup at SS (sign-off,
  r20), after the post-route ECO's flavour swaps (57 in all); in r16 the
  ECO stage's global route estimate had read +37.5 ps, 62 ps more than
  the routed wires. The
  exit's repeater nets were named after their repeaters in the ECO stage,
  which a later stage renames (r16); naming them apart at the source was
  left, since it would route revision B again.
- Hold at FF was thin at release 1.0's top as well: +2.95 ps at sign-off
  (`rec_in_data[25]`), +3.0 ps flat, and +3.12 ps in revision B. The top
  has 1,251 hold buffers in r19 (release 1.0: 1,762; revision B 1,766;
  r12: 1,424); not studied.
- Port registers: no clock tap of their own. Their paths keep over 100 ps
  at SS (r15, flat timing), with the flow timing them 100 ps inside their
  budgets up to global route (plan, sections Clocks, resets and scan, and
  Timing budgets).
- The scan swap and the stage reports still repeat between the partition's
  and the top's scripts; folding them changes the partition's scripts and
  so reruns the partition, which was left as it is. Revision B's post-route
  ECO (`eco/rev_b_eco_find.tcl`) repeats the closing lines of the base's
  (the worst-slack line and the edits file), since changing the base's
  script would run the base's ECO stage and sign-off again. The held-clock
  route's repair scripts (`eco/rev_b_repair_hold.py`,
  `eco/rev_b_repair_splice.py`, outside the build) repeat the database
  loading and the writing of a wire as special wiring of
  `eco/rev_b_hold.py` and `eco/rev_b_splice.py`, as commit 1ad8758 ran
  them.
- Mutants that survive the bench, each explained and listed in
  `tb/README.md`, with the bench's known weaknesses (the ignored-sweep
  error count is not driven to saturation).
