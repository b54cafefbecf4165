# Top-level testbench

`pce_tb.sv` drives `pce_top` through its ports only. Stimulus and expected
egress come from the reference model's cases in `tests/cases/` (written by
`model/gen_cases.py`); the bench replays the stimulus and checks every
egress beat in order within its stream (range beats of each beam, readback
of each beam, global readback), since streams may interleave freely. The
recording bus carries random traffic in every run and is checked every
`clk_rec` cycle. Runs are listed in `design.json`, and the same twelve in
`designs/pce_top8.json`; the sign-off tool builds the bench with Verilator
and runs each one. The bench serves both builds of the top and takes the
beam count from the `PCE_BEAMS` define, as the top does (6 when it is not
set, 8 for `pce_top8`).

| run | what it checks |
|---|---|
| `workload` | every beam built streaming at 57 MS/s with sweeps of 1,124, 1,360, 1,126 and 1,132 samples, register reads during traffic; every beam must sustain 50 MS/s and every block meet the start bound below; prints `FIGURE beam_msps` (the slowest beam) and `FIGURE fft_loop_cycles` |
| `spectra` | impulses, tones, chirps, the overflow pair of the plan, masks and a wrapping band start, a band-0-only tone, cell parts beyond the clip on beams 3 and 4 whose value shifted by `u - 1` ends in 0x0FFFF (negative) or 0x10000 (positive) in its low 17 bits |
| `egress_stall` | `out_ready` low for 20,000 cycles in mid-traffic; no cell lost |
| `core_reset` | `rst_core_n` in mid-packet and mid-sweep, a read in the first beat after it |
| `stop_reload` | a beam stopped and reloaded while its samples keep coming, refused memory writes, a register write in mid-block, `run` cleared and set again while a beam fills its last block, which must still end its line, with the beats up to the next sweep start dropped (model case); then one-beat writes that meet a block's start, each block using both words of the beat or neither (section Register copy) |
| `config` | every register, odd-length bursts, parser errors, beams 6 and 7 (not built with six beams, stopped with eight), a read of `ERRORS` right behind two ignored sweep starts, all beats back to back |
| `rec_pass` | the recording bus alone |
| `resets` (three seeds) | each reset alone and both together at their minimum lengths from a random start, at each cycle of a handshake, port levels during reset |
| `short` | one beam, two blocks, busy status while a block runs |
| `limits` | peak classes that only the last butterfly of a pass sets (model case), every beam's input queue filled while egress is held, every error counter but the ignored sweep starts driven to 0xFFFF and held there, the sequencer's start order |

## Eight beams

The model's cases are written for six beams. On the eight-beam build the
bench adapts each case as it loads it:

- Beam 7 repeats the traffic of beam 0 and beam 6 that of beam 1. Every
  sample beat and read of the case beam is sent again to its mirror right
  after it, and every complete write once its last body beat is sent; a
  write that a header abandons is not repeated. The mirror expects copies
  of the case beam's range and readback beats. A repeated beat takes one
  of the idle cycles that follow it, so every beam keeps the stimulus's
  rate.
- `config` addresses beams 6 and 7 itself, to check beams that are not
  built. With eight beams they are built and never started, so they are
  not repeated; a read of them expects the bits last written to each
  register, else its reset value, and for a memory word what was written.
- A global read of `BEAMS` expects the beam count built, and the bits of
  beams 6 and 7 in `BEAM_STATUS` are those of the beams that they repeat,
  or stopped in `config`.

The six-beam build runs the cases as written. Beam 7, at the east end,
hands its blocks over together with beam 0 and is started after every
other beam, so the eight-beam workload meets the longest wait of the plan
(section Sequencer).

## Start bound

While `out_ready` stays high (`workload` and the case part of `limits`),
each block's last cell must leave within (BEAMS - 1) x 768 + 9,802 + 136 +
32 cycles of the later of its hand-over (the beam's next sample beat taken
at ingress) and the last cell of the beam's previous block: 13,810 cycles
with six beams and 15,346 with eight. The 136 cycles are what a read
answered by the splicing partition adds to its splice (plan, section
Egress). The largest seen are 12,895 cycles (six beams, beam 5) and 15,180
(eight beams, beam 7). A copy of the design whose sequencer spaces its
slots 792 cycles apart fails the eight-beam workload on beam 7's first
block (15,348 cycles), one with 784-cycle slots passes it (15,292), and one
with 1,600-cycle slots fails this check and the rate check (45.3 MS/s a
beam).

## The `limits` run

The run starts with the model case `limits`. On beam 0 the output of the
forward transform's first pass reaches class 1 (first block) and class 2
(second block) only in butterfly (511, 1023), which the engine issues last.
On beam 1 the band mask passes bins 126 and 254 of band 0 alone, so the
first inverse pass has one butterfly with data, (126, 254), again the last
one issued, and its sum alone reaches class 1. The generator runs the case
a second time on a model engine that leaves each pass's last butterfly out
of the next pass's class, and refuses to write the case unless that changes
beats on both beams (it changes 119 of beam 0's 129 beats and 32 of beam
1's 129), while none of the other cases changes under that model engine.
An RTL engine changed in the same way fails exactly those 151 beats.

After a core reset each built beam's input queue is filled with one-word
reads while `out_ready` is low. Ten reads of a beam in the westmost column
fill the egress chain first, so that the target beam's readback waits only
in buffers that every partition has alike. The bench then counts the reads
that are taken before `in_ready` stays low for 64 cycles:

| reads | taken | spine queue | partition input queue |
|---|---|---|---|
| back to back | 26 | 8 | 8 |
| one every 16 cycles | 20 | 8 | 5 |

Spaced reads find the partition's queue with its edge register empty, and
the queue reports room while it holds at most four entries, so it stops at
five. A queue that counts one entry too few as free stops at four, and 19
spaced reads are taken.

The error counters follow. Every built beam is set running without samples,
so each memory word that it is asked to write or read is refused, counted
in `ERRORS` 15:0 and read as zero. One parser event group is three beats: a
write header, a header with a bad opcode that abandons the write, and an
orphan body beat, so `PARSER_ERRORS` (both halves) and `BAD_OPCODES` count
one each. The writes of these groups carry one or two body beats to the
upper half of the beams (3 to 5, or 4 to 7), and 256-word reads of the
lower half use egress at the same time. Each counter is read at 0xFFFE, at
0xFFFF and after more events (65,537 parser groups, 65,791 refused words a
beam); then the error bits of `BEAM_STATUS` are checked and each counter is
cleared by its own write.

Last comes the sequencer's order. Beam 3 hands a block over alone and is
started at once, and beams 1 and 5 hand theirs over 100 cycles later.
`BEAM_STATUS`, read about 1,180 cycles after beam 3's hand-over (between the
second slot and the third), must show beams 3 and 5 busy and beam 1
waiting, because a slot goes to the next waiting beam after the one started
last and not to the lowest. A core reset then discards the three blocks
before their first cell. The run takes about 337,000 cycles with six beams
and 477,000 with eight, 4 and 9 s of simulation.

## Register copy

After its model case, `stop_reload` resets the core and runs one beam alone,
so that each block starts as soon as it is handed over (cycle T, when
ingress takes the beam's next sample beat). Its samples are a level of
2,048 with a tone of 1,024 at bin 32, and one range line runs through every
block, so block k starts at range 128 k. Every band starts at bin 0 and
passes that bin alone, through a replica word of its own phase, and the
noise window is empty, so each cell shows its band:

| band | replica bin 0 | cell (first block) | cell (later blocks) |
|---|---|---|---|
| 0 | +16,384 | 2,048 | 4,096 |
| 1 | +16,384j | 2,048j | 4,096j |
| 2 | -16,384 | -2,048 | -4,096 |

`ZONE1` and `ZONE2` are 0 (every cell from band 2). In the first 7 blocks a
write of both in one body beat, `ZONE1` = r0 + 40 and `ZONE2` = r0 + 90 for
the block's first range r0, is taken at T + 2 to T + 8 (its header at
T + 1), and both are written back to 0 before the next block. A block must
then show cells 0 to 39 from band 0, 40 to 89 from band 1 and the rest from
band 2 (both words new), or every cell from band 2 (both old). Cells 0 to 39
from band 0 and the rest from band 2 would mean a new `ZONE1` with the old
`ZONE2`.

The next 7 blocks move band 1 to bin 944, so that the level falls in its
bin 80 (`MASK1` word 2) and the tone in bin 112 (word 3), and send every
cell to band 1. Word 2 passes the level and word 3 nothing. A write of all
32 processing registers swaps the two and leaves the others as they are,
and its beat 9, which holds words 2 and 3, is taken at T + 2 to T + 8. Its
first nine beats go 40 cycles ahead of the hand-over. Every cell must then
have magnitude 4,096 (both words old) or 2,048 (both new); empty cells
would mean a new word 2 with the old word 3.

Each sweep must show blocks with the old words and blocks with the new, so
that one body beat met the block's start, and each body beat must be taken
in the cycle planned for it. With this design a beat taken at T + 5 still
reaches the block and one at T + 6 does not, on both builds. The part uses
beam 0 (`+copy_beam=N` picks another) and takes about 150,000 cycles.

## Mutants that survive

The mutation check draws 30 mutants over all modules and 20 more in control
logic at each level. With the `limits` run it catches 29 of 30 and 16 of 20
at `pce_beam`, 30 of 30 and 18 of 20 at `pce_top`, and 28 of 30 and 18 of 20
at `pce_top8` (mutants proved equivalent aside). Each survivor was read
against the specification:

| level | mutant | status |
|---|---|---|
| `pce_beam` | 19: engine clock gate enable stuck at 1 | survives: the gate stays open, which costs power only, and the bench may not reach inside the design (sign-off's design check, `bench/inside`), so no assertion on the gate or its enable can be written here |
| `pce_beam` | 93: memory read register loaded after writes too | survives: the value is never used before the next read reloads it |
| `pce_beam` | 100: output mux gives readback the turn while a range beat waits | survives: the order between streams is free by the specification |
| `pce_beam` | 103: router `done` not reset | survives: `done` is loaded from `class_last` in every cycle, the reset clears `class_last`, and the router's gate is open during reset, so `done` is low from the second cycle of any reset; only a reset of one cycle at the partition, far below the minimum of 32, could leave it high |
| `pce_beam` | 107: output mux loads `rng_type` and `rng_last` while no beat is taken | survives: both are read only with `rng_valid`, which stays low then |
| `pce_top`, `pce_top8` | 17: sequencer searches from beam 0 each time instead of after the last start | caught by `limits` (start order): beams 1 and 3 busy where beams 3 and 5 should be |
| `pce_top` | 31: input queue counts one entry too few as free | caught by `limits`: 19 spaced reads taken instead of 20 |
| `pce_top` | 98, 101: splicer clock gate drains one or two cycles less | survives: the plan (section Block controller) asks only that the gate stay open while the splicer's pipeline drains, and gives no drain length. The splicer raises `done` once its pipeline and output queue are empty, and `done` and `busy` fall at the edge that closes its last active cycle, so no register of the splicer changes in the drain cycles and no port shows the difference. As for 19, the gate enable cannot be asserted from this bench |
| `pce_top8` | 12: output mux of beam 7 never gives readback the turn after a range beat | survives: range beats then always go first, and a response waits behind the range beats that the splicer has ready, which end with the block's splice; the order between streams is free by the specification, as for 100 |
| `pce_top8` | 22: router clock gate of beam 7 loses its drain and closes once `router_done` falls | survives: the router's last memory request ends at the edge that raises `done`, and `done` and `busy` fall while the gate is still open, so no register of the router changes in the drain cycles. As for 19, the gate cannot be asserted from this bench |
| `pce_top8` | 99, 102: splicer clock gate drains one or two cycles less | survives, as 98 and 101 at `pce_top` |

A loader whose stop condition can never hold (`state == FULL && state ==
FILL` in place of `||`), so that setting `run` again cancels a stop, fails
`stop_reload`: the last range beat of beam 4's stopped block comes without
`out_last`.

## Known weaknesses

- The ignored sweep starts (`ERRORS` 31:16) never reach 0xFFFF. A block
  ignores at most 255 sweep starts, so saturation needs at least 257
  processed blocks, about 2.5 million cycles.
- On six beams the workload's last beam hands its first block over 714
  cycles after beam 0, so the start bound has about 900 cycles to spare
  there and a slightly slower sequencer would pass. The eight-beam
  workload meets the bound within 166 cycles, because no run reads the
  splicing beam through a whole splice, which the bound allows for.
- On eight beams the twelve runs take about 44 s in all (54 s on a loaded
  machine), over the 40 s above which sign-off notes that its gate-level
  simulation and mutants run slowly; that note is not a failure.
- The register-copy part of `stop_reload` drives one beam (beam 0) and
  recognizes each cell by its band's value within 8, not by the model's
  exact cells.
- Clock gates are checked only through their effect on the ports. The
  bench may not reach inside the design, so a gate that stays open or
  closes early with no functional effect goes unseen.
