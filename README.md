# Albatross-PCE

Albatross-PCE is the pulse compressor and zone splicer of a marine radar
processor. It takes complex baseband beams from the receive beamformer at
50 MS/s each, compresses the three subpulses of every transmission in the
frequency domain (1,024-point overlap-save FFT, band routing with matched
replicas, three 256-point inverse FFTs), and splices them into one range
line per beam for the plot extractor. It is built in ASAP7 at 1.2 GHz as
one top, `pce_top`, holding six copies of one hardened partition,
`pce_beam`, with sixteen 256x32 SRAMs each (96 in all), plus the 256-bit
recording bus that crosses the block on its own 1.0 GHz clock.

![pce_top routed (r15, the release build): the six partitions outlined, the top's own cells in the spine by kind, the pins by interface, and a strip of the spine enlarged](runs/r15_top.png)

The figures below come from run r15, the release build: `make signoff` in
a fresh clone with an empty `build/`, on the flow of commit d0b776f, over
two sessions (runs/r15_release.rst). Both base levels gave **`SIGNOFF
PASS`** in release runs (`signoff run --release`, nothing open):
`pce_beam` with 29 checks passing and `pce_top` with 30, DRC, LVS and IR
among them (+50.5 ps of setup at SS, +2.95 ps of hold at FF, 1.85% IR
drop), and the project's own checks pass on both (flat timing across the
levels with no port and no cell pin over the slew limit, scan shift, SLVT
share, reset, flat clock). Revision B's ECO stage ran on that base, but
its detailed route stopped three times on a pin without an access point
(DRT-1231), so revision B has no routed database, sign-off or views in
this build; its route stage now routes every net again from the global
routes. Release 1.0 is not named yet: it waits for revision B's sign-off
and views. What is open is listed at the end.

## Targets and results

### Base (`pce_beam` and `pce_top`)

| target | required | measured | run |
|---|---|---|---|
| throughput per beam | 50 MS/s sustained | 56.9 MS/s sustained (offered 57) | r15, bench `workload` in sign-off |
| FFT engine loop | at most 11 cycles, odd | 11 | r15, bench `workload` |
| clk_core setup, routed `pce_beam`, SS | slack at least 0 | +20.5 ps (sign-off) | r15 (layout hash equal to r07) |
| hold, routed `pce_beam`, FF | slack at least 0 | +4.0 ps (sign-off) | r15 |
| clk_core setup, routed `pce_top`, SS | slack at least 0 | +50.5 ps (sign-off); flat across the levels +20.5 ps (the partition's own worst path) | r15 |
| hold, routed `pce_top`, FF | slack at least 0 | +2.95 ps (sign-off, `rec_in_data[25]`); flat +3.0 ps | r15 |
| ingress budget | 375 ps in and out, with 100 ps of slack kept for revision B | `in_*` in +119.0 ps, `in_ready` +188.1 ps at SS (flat); sign-off's tables +121.8 and +185.3 ps | r15 |
| egress budget | 333 ps in and out, with 100 ps of slack kept for revision B | `out_ready` +112.5 ps, outputs +162.4 ps at SS (flat); sign-off's tables +115.4 and +159.6 ps | r15 |
| recording bus | 500 ps in and out | in +232.9 ps, out +152.8 ps at SS (flat and sign-off's tables) | r15 |
| output ports' slew at SS | the kit's 320 ps with the specified 8 fF | worst 242.2 ps (`scan_out[2]`), 0 of 339 over, and no cell pin of either level over (own check, flat) | r15 |
| partition ports | 180 ps in and out | +416.2 ps worst | r05 |
| SLVT share | at most 28% | 0.25% routed `pce_beam` (125 cells), 0.24% routed `pce_top` (65 cells), own check | r15 |
| scan shift through every chain | pattern through each chain | routed `pce_beam`: 4 chains pass; routed `pce_top`: 10 chains pass (a partition as one flop a chain), partition chains and tails traced | r15 |
| partition starting utilization | 52% | 51.71% | r07 (floorplan check) |
| plain top channels | at most 12 um | 5.65 um | r05 |
| outlines | frozen: 186.300 x 125.550 um and 578.232 x 289.116 um | 23,390 um2 and 167,176 um2 (sign-off goals pass at both levels) | r15 |
| static IR drop | 3% per rail (1% partition, 2% top) | `pce_beam` 0.90% VDD, 0.84% VSS; `pce_top` 1.78% VDD, 1.85% VSS, from the SoC's feed points to the partitions' pins (sign-off) | r15 |
| power | (no target) | `pce_beam` 96.4 mW; `pce_top` 589.1 mW with every partition at its own 96.4 mW (sign-off, typical corner, `workload` activity) | r15 |
| routing layers | M1-M6 partition, M1-M7 top | `pce_beam` routed on M2-M6, `pce_top` on M2-M7; router clean, DRC and LVS pass (sign-off) | r15 |
| size | about 230,000 placed cells; 6 or 8 beams | 6 beams, 280,889 cells at all levels (sign-off's count; 50,572 a partition and 26,941 at the top) | r15 |

### Revision B (`pce_top_rev_b`, an ECO on the routed base)

| target | required | measured | run |
|---|---|---|---|
| recording exit | south exit moved from 0.3 W to 0.7 W, pin order kept | pins at x 358.8 to 444.4 um on M7 (`place_bus_pins`, four free tracks a pin), read from the ECO stage's database; the pin order is for sign-off's `[frozen]` check, which has not run | r15, ECO stage |
| ECO size | at most 6% of the base top's instances touched, the recording pipeline flops aside; clock cells and connections as the base's | ECO stage: 1,088 of 26,941 (4.0%: 623 added, 216 resized, 249 moved, none removed); `check-eco` on the final database not run | r15, ECO stage |
| ingress budget | 458 ps in and out | `in_*` in +35.1 ps, `in_ready` +80.3 ps at SS at the ECO's global route estimate | r15, ECO stage |
| egress budget | 417 ps in and out | `out_ready` +44.0 ps, outputs +52.2 ps at SS at the estimate | r15, ECO stage |
| recording bus | 500 ps in and out | in +245.6 ps, out +37.5 ps at SS at the estimate | r15, ECO stage |
| routed, signed off (`SIGNOFF PASS`, `[frozen]` clock tree, logic, outline and pin order), equivalence, port slews, flat timing both modes and corners, scan shift | as the base, and `signoff run signoff/pce_top_rev_b.toml` passing | **not reached**: the detailed route stopped three times (DRT-1231); no figure | r15 |

The sign-off figures are sign-off's on extracted parasitics with
propagated clocks; "flat" figures come from `make check-flat-timing`
(both levels' netlists and sign-off's extraction of each, a session a
corner and mode), and "sign-off's tables" from
`scripts/interface_slack.py` on the sign-off run's own timing tables,
which hold one path an endpoint. The r05 figures rest on ideal clocks and
placement parasitics, so those are estimates. The SRAMs have a typical
view only (derated by 10%), so every timing figure that involves them is
an estimate too.

## Test command

```
make ci
```

It checks that the committed test cases are what the reference model
writes, tests the rule by which `make signoff` leaves out a sign-off run
that passed on unchanged inputs, runs `signoff run --only lock,design,bench,coverage,mutants` on
both levels, carries `pce_beam` through global placement with the
floorplan and scan check, runs the four-state reset simulation, and runs
`signoff run --early` on the placed partition and on the top's netlist.
CI calls it through `.ci/run`. The RTL is frozen at commit 1461a70 (plan,
section RTL freeze).

## Building

`make signoff-base` builds both base levels from the RTL to GDS, runs
sign-off on each, the project's own checks and the hand-off views; `make
signoff` is the release: it adds revision B, its sign-off, the ECO checks
and its views, with revision B's flow beside the top's sign-off, and its
three sign-off runs are release runs (`--release`: the release bars, with
nothing open). A release run compares its main figures with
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
(runs/r15_release.rst).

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
| `eco/` | revision B: its constraints and the ECO script on the routed base |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Revision B's sign-off. On the release build's base (r15) its ECO stage
  touched 1,088 of the base's 26,941 instances (623 added, 216 resized,
  249 moved; 4.0%), with +35.1 ps on the `in_*` inputs, +44.0 ps on
  `out_ready` and +37.5 ps on the recording outputs against revision B's
  budgets at the global route's estimate. Its first detailed route
  stopped with DRT-1231 (no access point) on the scan-enable pins of two
  flops that the ECO did not touch. Destroying the named pins' nets'
  wires and routing again (commit f7fc763) moved the stop to another untouched
  flop's scan-enable pin in the route's third pass, so the stage now
  destroys every net's wires and routes the whole top again from the
  global routes (runs/r15_release.rst). Revision B has no routed
  database, sign-off, own checks or views yet.
- Release 1.0: not named. `make signoff` ran the base to its release
  runs; revision B's record and release runs, its own checks (flat
  timing in both modes at both corners, flat clock, scan shift, the ECO's
  touched-instance count) and its views have not run to an end
  (runs/r15_release.rst).
- `make signoff` was stopped once in this build, after revision B's first
  route failed, and the steps after it (the base's checks and views,
  revision B's flow) were run by hand as the make targets that it calls,
  each timed into `build/times/`; a later `make signoff` goes on from the
  stamps and the passed reports.
- Hold at FF is thin at the top: +2.95 ps at sign-off (`rec_in_data[25]`
  to `u_rec_pass.stage1_data[25]_reg/D`), +3.0 ps flat; the post-route
  ECO left two recording inputs under its 4 ps target. The top has 1,762
  hold buffers (r12: 1,424); not studied.
- Port registers: no clock tap of their own. Their paths keep over 100 ps
  at SS (r15, flat timing), with the flow timing them 100 ps inside their
  budgets up to global route (plan, sections Clocks, resets and scan, and
  Timing budgets).
- The scan swap and the stage reports still repeat between the partition's
  and the top's scripts; folding them changes the partition's scripts and
  so reruns the partition, which was left as it is.
- Mutants that survive the bench, each explained and listed in
  `tb/README.md`, with the bench's known weaknesses (the ignored-sweep
  error count is not driven to saturation).
