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

![pce_top routed: six partitions in two rows around the spine](runs/r09_top.png)

The design is **not signed off**. `pce_beam` signs off: routed, streamed
to GDS and run through every sign-off check with `SIGNOFF PASS` (r07).
`pce_top` is routed and streamed to GDS on the routed partition's views
(r09), but its router left six RECTONLY markers on two clock trunks, 11
hold endpoints miss at FF by up to 2.4 ps and 31 pins exceed the slew
limit, so its sign-off is open. The
top's DRC was not run: on its 578 x 289 um die the deck's sampled windows
take hours. Revision B's ECO stops in its global route. The table
says what has been measured so far.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| throughput per beam | 50 MS/s sustained | 56.9 MS/s sustained (offered 57) | bench `workload` |
| FFT engine loop | at most 11 cycles, odd | 11 | bench `workload` |
| clk_core, slow corner with OCV | 1.2 GHz, slack within 5% of the period (-42 ps) at placement | `pce_beam` -3.7 ps, `pce_top` -0.6 ps (ideal clocks) | r05 |
| clk_core setup, routed `pce_beam`, SS | slack at least 0 | +20.5 ps (sign-off) | r07 |
| hold, routed `pce_beam`, FF | slack at least 0 | +4.0 ps (sign-off) | r07 |
| clk_core setup, routed `pce_top`, SS | slack at least 0 | +44.6 ps (sign-off) | r09 |
| hold, routed `pce_top`, FF | slack at least 0 | **-2.4 ps** at 11 endpoints (sign-off) | r09 |
| ingress budget | 375 ps in and out | +68.1 ps (`in_*` in), +199.5 ps (`in_ready`), routed | r09 |
| egress budget | 333 ps in and out | +84.4 ps (`out_ready`), +60.7 ps (outputs), routed | r09 |
| recording bus | 500 ps in and out | +180.5 ps in, +90.1 ps out, routed | r09 |
| partition ports | 180 ps in and out | +416.2 ps worst | r05 |
| SLVT share | at most 28% | 0.25% routed `pce_beam` (125 cells), 0.12% routed `pce_top` (39 cells), own check | r07, r09 |
| scan shift through every chain | pattern through each chain | routed `pce_beam`: 4 chains pass; `pce_top` stitched: 10 chains pass (partitions as one flop a chain), partition chains and tails traced | r07, r08, own check |
| partition starting utilization | 52% | 51.71% | r07 (floorplan check) |
| plain top channels | at most 12 um | 5.65 um | r05 |
| top outline | 2:1 | 578.2 x 289.1 um (frozen) | r05 |
| revision B recording exit | spine route passes at a spine of 32 um at most | passes: no overflow at a 30 um spine (global route) | r04 |
| static IR drop | 3% per rail (1% partition, 2% top) | `pce_beam` 0.90% VDD, 0.84% VSS (sign-off); top not measured (sign-off's power check refuses the SRAM power limit at the top, see pending) | r07, r09 |
| routing layers | M1-M6 partition, M1-M7 top | `pce_beam` routed on M2-M6, DRC and LVS pass; `pce_top` on M2-M7, LVS passes, 6 router markers, DRC not run | r07, r09 |
| size | about 230,000 placed cells; 6 or 8 beams | 6 beams, 280,889 cells at all levels (sign-off's count; 50,572 a partition and 33,537 at the top in the stage reports) | r07, r09 |

The r07 figures of `pce_beam` are sign-off's, on extracted parasitics with
propagated clocks. The r08 figures of `pce_top` rest on the clock tree and
global-route parasitics, and the r05 ones on ideal clocks and placement
parasitics, so those are estimates. The SRAMs have a typical view only
(derated by 10%), so every timing figure that involves them is an estimate
too.

## Test command

```
make ci
```

It checks that the committed test cases are what the reference model
writes, runs `signoff run --only lock,design,bench,coverage,mutants` on
both levels, carries `pce_beam` through global placement with the
floorplan and scan check, runs the four-state reset simulation, and runs
`signoff run --early` on the placed partition and on the top's netlist.
CI calls it through `.ci/run`. The RTL is frozen at commit 1461a70 (plan,
section RTL freeze).

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only `SIGNOFF PASS` is signed off), and Yosys (with `read_slang`),
OpenROAD, Verilator, Python 3 with numpy, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, used in place.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the plan (`plan.rst`, the specification with floor plan and clocking), the interface specification (`interface.rst`), the design review table |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `beam/` the partition, `top/` the top level |
| `tb/` | the top-level self-checking testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `Makefile` | the Yosys and OpenROAD flow, one script a stage |
| `scripts/` | the project's own checks (floorplan, scan, SLVT share, flat timing, the ECO's touched instances) |
| `eco/` | revision B: its constraints and the ECO script on the routed base |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- `pce_top` (r09): the post-route hold fix (11 endpoints at FF, -2.4 ps at
  worst), the 31 pins over the slew limit, input buffers on the ten
  `scan_in` ports, and the six RECTONLY markers on the `clk_core` and
  `clk_rec` trunks. Each is listed in `signoff/pending`. The top's DRC has
  not run. Sign-off without DRC (r09) passed equiv, rtl, gatesim,
  crossings, structure, placement, grid, macros, clocks, sdc, constrained,
  exceptions, corners, parasitics, lvs and levels; bench, coverage and
  mutants passed in a run of their own on the same RTL.
- The top's power and IR checks stop on the locked SRAM power limit, which
  names an SRAM that at the top lies only inside the partition (a `tool:`
  row in `signoff/pending`). No check of our own stands in for the top's
  IR drop yet.
- Flat timing (`make check-flat-timing`) on the routed levels, with
  sign-off's parasitics, passes at SS (setup +20.5 ps, hold +9.4 ps) and
  fails hold at FF (-1.7 ps functional, -1.8 ps shift): the top's own
  misses and one partition path at -1.3 ps, which has +4.0 ps in the
  partition alone, so the partition needs about 5 ps more hold margin.
  Each partition copy's registers are clocked within 17.8 ps of the top's
  on average (`make check-flat-clock`, limit 30 ps).
- Revision B (the recording exit at 0.7 W, ingress 458 ps, egress 417 ps)
  runs as an ECO on the routed base (`make route-rev-b gds-rev-b`, plan,
  section Revision B). On the routed base its first repair round left
  -28.5 ps on `rec_out` and +5.2 ps on the ingress inputs at global-route
  parasitics, and the second round's incremental route stopped on one M4
  overflow, so it has no database yet (r09); its detailed route, GDS and
  sign-off are not run.
- Mutants that survive the bench, each explained and listed in
  `tb/README.md`, with the bench's known weaknesses.
