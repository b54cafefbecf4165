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

![pce_top routed (r14): the six partitions outlined, the top's own cells in the spine by kind, the pins by interface, and a strip of the spine enlarged](runs/r14_top.png)

Both levels of the base gave **`SIGNOFF PASS`** from one `make
signoff-base` on a fresh clone with an empty `build/` (run r12):
`pce_beam` with 29 checks passing, and `pce_top` with 30, DRC, LVS and IR
among them (+37.8 ps of setup at SS, +4.0 ps of hold at FF, 1.85% IR
drop). On that layout two recording outputs reached their pins with 365.5
and 321.2 ps of slew at SS, over the kit's 320 ps, which sign-off's slew
check does not judge at ports. The top's flow has since changed (runs r13
to r15): the recording pins take four free M7 tracks each and the lower
channels' M5 is closed to global routing, so that no recording output runs
down a channel (r13), and a long net into a partition input gets a buffer
halfway (r15). r14's layout meets the slew limit at every port and every
cell pin of both levels in flat timing (worst output 242.3 ps), but its
sign-off was stopped in its DRC and gave no verdict, so the base signed
off is still r12's. The release build (a fresh clone's `make signoff`, the
flow of r15) has signed off the partition again (`SIGNOFF PASS pce_beam`)
and was routing the top. Revision B is not signed off. Each figure below
names the run that made it; what is open is listed at the end.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| throughput per beam | 50 MS/s sustained | 56.9 MS/s sustained (offered 57) | bench `workload` |
| FFT engine loop | at most 11 cycles, odd | 11 | bench `workload` |
| clk_core, slow corner with OCV | 1.2 GHz, slack within 5% of the period (-42 ps) at placement | `pce_beam` -3.7 ps, `pce_top` -0.6 ps (ideal clocks) | r05 |
| clk_core setup, routed `pce_beam`, SS | slack at least 0 | +20.5 ps (sign-off) | r07, r12 |
| hold, routed `pce_beam`, FF | slack at least 0 | +4.0 ps (sign-off) | r07, r12 |
| clk_core setup, routed `pce_top`, SS | slack at least 0 | +37.8 ps (sign-off); r14 flat +20.5 ps (the partition's worst path), no sign-off verdict | r12, r14 |
| hold, routed `pce_top`, FF | slack at least 0 | +4.0 ps (sign-off); r14 flat +1.9 ps | r12, r14 |
| ingress budget | 375 ps in and out, with 100 ps of slack kept for revision B | +110.5 ps (`in_*` in), +181.9 ps (`in_ready`) at SS, flat timing on the final layout; r14: +121.0 and +194.9 ps | r12, r14 |
| egress budget | 333 ps in and out, with 100 ps of slack kept for revision B | +113.0 ps (`out_ready`), +201.6 ps (outputs) at SS, flat timing on the final layout; r14: +116.5 and +156.7 ps | r12, r14 |
| recording bus | 500 ps in and out | +220.9 ps in, +156.9 ps out at SS, flat timing on the final layout; r14: +233.0 and +152.3 ps | r12, r14 |
| output ports' slew at SS | the kit's 320 ps with the specified 8 fF | r14: worst 242.3 ps (`scan_out[2]`), 0 of 339 over, and no cell pin of either level over (own check, flat, in `make check-flat-timing`); r12, the base signed off: **missed**, 365.5 ps (`rec_out_data[89]`), 2 over | r14, r12 |
| partition ports | 180 ps in and out | +416.2 ps worst | r05 |
| SLVT share | at most 28% | 0.25% routed `pce_beam` (125 cells), 0.43% routed `pce_top` (114 cells), own check | r12 |
| scan shift through every chain | pattern through each chain | routed `pce_beam`: 4 chains pass; routed `pce_top`: 10 chains pass (a partition as one flop a chain), partition chains and tails traced | r12 |
| partition starting utilization | 52% | 51.71% | r07 (floorplan check) |
| plain top channels | at most 12 um | 5.65 um | r05 |
| outlines | frozen: 186.300 x 125.550 um and 578.232 x 289.116 um | 23,390 um2 (sign-off goal) and 167,176 um2 (sign-off goals pass at both levels) | r12 |
| revision B recording exit | spine route passes at a spine of 32 um at most | passes: no overflow at a 30 um spine (global route) | r04 |
| static IR drop | 3% per rail (1% partition, 2% top) | `pce_beam` 0.90% VDD, 0.84% VSS; `pce_top` 1.78% VDD, 1.85% VSS, from the SoC's feed points to the partitions' pins (sign-off) | r07, r12 |
| power | (no target) | `pce_beam` 96.4 mW; `pce_top` 589.1 mW with every partition at its own 96.4 mW (sign-off, typical corner, `workload` activity) | r12 |
| routing layers | M1-M6 partition, M1-M7 top | `pce_beam` routed on M2-M6, DRC and LVS pass; `pce_top` on M2-M7, router clean, DRC (nothing beyond a stock block's markers, 337 windows) and LVS pass | r12 |
| size | about 230,000 placed cells; 6 or 8 beams | 6 beams, 280,889 cells at all levels (sign-off's count; 50,572 a partition and 26,460 at the top in the stage reports) | r12 |

The r12 figures are sign-off's on the clean rebuild, on extracted
parasitics with propagated clocks, except the port paths and slews, which
come from `make check-flat-timing`. The r14 figures all come from that
check, on sign-off's extraction of r14's layout; r14 has no sign-off
verdict. The partition of r12 and r14 is r07's again: its DEF and timing
views hash equal, and so does the release build's. The r05 figures rest on ideal clocks
and placement parasitics, so those are estimates. The SRAMs have a typical
view only (derated by 10%), so every timing figure that involves them is an
estimate too.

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
own checks 37; the views were built after it, from the same layouts).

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
| `scripts/` | the project's own checks (floorplan, scan, SLVT share, flat timing with port paths and port slew, hold buffers by class, the ECO's touched instances), the supply feed points and the layout picture |
| `eco/` | revision B: its constraints and the ECO script on the routed base |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Base sign-off on the current flow: r12 is the last base that signed
  off, with two recording outputs over the slew limit. r13 and r14 fixed
  that (runs/r13_recording_exit.rst, runs/r14_partition_inputs.rst); r14's
  top sign-off was stopped in its DRC, without a verdict, and r15's flow
  (a buffer halfway along each long net into a partition input) has not
  routed the top yet.
- Revision B (the recording exit at 0.7 W, ingress 458 ps, egress 417 ps)
  runs as an ECO on the routed base (`make route-rev-b gds-rev-b`, plan,
  section Revision B). On r12's layout its ECO stage touched 1,122 of the
  base's 26,460 instances (4.2%: 630 added, 257 resized, 235 moved), with
  +35.1 ps on the `in_*` inputs and +36.5 ps on `out_ready` against its
  budgets at global route. Its detailed route on r12 was stopped in its
  third pass, and it has not run on r14 or r15, so revision B has no
  routed database, sign-off or views yet; since the base changes, it runs
  again on the base that signs off.
- Release 1.0 (`make signoff` with revision B, `signoff run --release`)
  has not finished. The release build (fresh clone, empty `build/`, flow
  of commit d0b776f) rebuilt the partition, hash equal to r07, signed it off
  (4,862 s at low priority) and was in the top's detailed route when this
  was written; `make signoff` goes on from there in a later session.
- Port registers: no clock tap of their own. Their paths keep over 100 ps
  at SS (r12, flat timing), with the flow timing them 100 ps inside their
  budgets up to global route (plan, sections Clocks, resets and scan, and
  Timing budgets).
- The scan swap and the stage reports still repeat between the partition's
  and the top's scripts; folding them changes the partition's scripts and
  so reruns the partition, which was left as it is.
- Mutants that survive the bench, each explained and listed in
  `tb/README.md`, with the bench's known weaknesses (the ignored-sweep
  error count is not driven to saturation).
