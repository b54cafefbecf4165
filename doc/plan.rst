Albatross-PCE plan
==================

Albatross-PCE is the pulse compressor and zone splicer of a marine radar
processor. Beams of complex baseband at 50 MS/s each come in from the
receive beamformer. Every transmission carries three subpulses (short,
medium and long) in separate frequency bands. For each beam the block transforms
overlap-save blocks of 1,024 samples, cut out each subpulse's band, apply
its matched filter in the frequency domain, transform the three bands back,
and splice them into one range line: the short pulse close in, the medium
and long pulses further out. The chip is ``pce_top`` with ``BEAMS`` copies of
one hardened partition ``pce_beam``, built in ASAP7 at 1.2 GHz. ``BEAMS`` is
six (section Size). The eight-beam derivative ``pce_top8`` places eight
copies of the same partition under the same top RTL with ``BEAMS`` = 8
(section Eight-beam derivative).

What is seen at the ports is in the interface specification. This page is
the design: numbers, arithmetic, units, memories, schedule, clocks, floor
plan and budgets.

Numbers
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - from
   * - clk_core
     - 1.2 GHz, 833.3 ps
     - requirement
   * - beam sample rate
     - 50 MS/s, one sample every 24 cycles
     - 1.2 GHz / 24
   * - block
     - 1,024 samples, 512 new, every 12,288 cycles
     - 512 x 24
   * - forward FFT
     - 10 radix-2 passes of 512 butterflies
     -
   * - band IFFTs
     - 3 bands x 8 passes of 128 butterflies
     -
   * - range cells
     - 128 a block, one per 4 samples
     - a band is a quarter of the spectrum, and overlap-save keeps half
   * - engine loop
     - 11 cycles from bank read to write-back
     - section "FFT engine"
   * - egress load
     - at most 65 beats per beam per block
     - 128 cells, two a beat, one extra beat where a line starts inside a block

Arithmetic
----------

This section defines every value that the reference model and the RTL
compute. All arithmetic is on two's complement integers. ``>>`` is an
arithmetic shift right (floor), and ``rnd(v, s)`` is ``v`` for ``s = 0`` and
``(v + 2^(s-1)) >> s`` otherwise. Negating a 16-bit value wraps modulo 2^16.

Forward transform
~~~~~~~~~~~~~~~~~

Block ``k`` of a beam is ``x[0..1023]``. The upper half ``x[512..1023]``
holds the block's 512 new samples in arrival order. The lower half holds the
new samples of block ``k-1``, or zeros in the first block after the beam is
started.

The transform is a radix-2 decimation-in-frequency FFT, in place, in ten
passes ``p = 0..9`` of span ``h = 512 >> p``. Each butterfly takes ``a =
x[i]`` and ``b = x[i+h]``, where bit ``log2(h)`` of ``i`` is clear, and uses
the twiddle ``W(t)`` with ``t = (i mod h) << p``:

.. code-block:: text

   sum  = a + b                      (both parts, 17 bits)
   diff = a - b
   x[i]   = rnd(sum, s)
   d      = rnd(diff, s)
   x[i+h] = ( (d.re*w.re - d.im*w.im + 2^14) >> 15 ,
              (d.re*w.im + d.im*w.re + 2^14) >> 15 )

The twiddle ``W(t) = exp(-j 2 pi t / 1024)`` for ``t`` in 0 to 511 comes from
the 256-word table: ``W(t) = T[t]`` for ``t < 256``, and ``W(t) = (T[t-256].im,
-T[t-256].re)`` above, since ``W(256 + m) = -j W(m)``.

Block floating point
~~~~~~~~~~~~~~~~~~~~

The shift ``s`` of a pass is the peak class of the pass's input: 0 if every
part of every word lies in [-8192, 8191], 1 if every part lies in [-16384,
16383], and 2 otherwise. A butterfly output grows by at most 2 sqrt(2) over
its largest input part (the difference doubles, and the twiddle turns it by
up to 45 degrees), so class ``c`` with shift ``c`` keeps every output part
within 2^14 sqrt(2) = 23,170 plus one for rounding, inside 16 bits. The
first pass takes its class over both halves of the block: the loader
measures the new half while writing it, and the overlap half's class is the
previous block's new-half class (0 after a start). Each later pass takes
the class of the words that the previous pass wrote.

The shifts of the ten passes add up to the block exponent ``e``: the true
spectrum is ``X * 2^e``. The spectrum ``X[f]`` lies at index ``bitrev10(f)``.

The plan first scaled a pass by one half only. A pass input of 32,767 +
j32,767 against -32,767 - j32,767 then gives a twiddled difference of about
46,340, which overflows; the design review table lists the case.

Band routing
~~~~~~~~~~~~

Band ``b`` (0 short, 1 medium, 2 long) takes the 256 bins ``f = (START_b +
m) mod 1024``, ``m = 0..255``, with the replica word ``R = REPLICA_b[m]``:

.. code-block:: text

   P[m] = 0                                              where MASK_b bit m is 0
   P[m] = ( (X.re*R.re - X.im*R.im + 2^15) >> 16 ,
            (X.re*R.im + X.im*R.re + 2^15) >> 16 )     otherwise

Because every spectrum part lies within 23,171, ``|X R|`` stays below
2^30.5, and each part of ``P`` within 23,171. The band's exponent starts at
``e + 1``. ``P[m]`` is stored at band index ``m``.

Band inverse transforms
~~~~~~~~~~~~~~~~~~~~~~~

Each band is transformed back by the same butterfly in eight passes ``p =
0..7`` of span ``h = 128 >> p``, with ``t = (i mod h) << p`` and the twiddle
``V(t) = conj(W(4t))``, the conjugate (imaginary part negated) of every
fourth table entry. The shift rule is the same; the router measures the
class of the first pass's input while it writes it. The shifts add to the
band's exponent ``E_b``, and ``y_b[n]`` lies at band index ``bitrev8(n)``.
The true value of ``y_b[n]`` is ``y_b[n] * 2^E_b``.

Splicing
~~~~~~~~

Cell ``c`` (0 to 127) of a block uses ``y_b[128 + c]`` of every band, the
half of the circular result that overlap-save keeps. Its range ``r`` counts
cells from the start of its line (interface, section "Range lines").

For each band the magnitude estimate is ``mag = max(|re|, |im|) + (min(|re|,
|im|) >> 1)``, 0 to 49,152. The band's noise estimate ``N_b`` is a 40-bit
unsigned value in true scale. For every cell with ``WINDOW.start <= r <
WINDOW.end``, each band updates

.. code-block:: text

   v   = mag << E_b
   N_b = N_b + ((v - N_b) >> k)

The true value of any cell is below 2^35 (1,024 samples of 2^15.5 each,
doubled at most by a replica word, and 256 bins), and ``E_b`` moves only while
a pass input exceeds 8,191, so ``v`` stays below 2^40.

Each band's reciprocal is taken once a block, at the start of its splice,
from ``N_b`` as the previous block left it (``NOISE_INIT`` in the first block
after a start). With ``N = max(N_b, 1)``, ``q`` the position of its leading
one and ``M`` its top 16 bits (``N >> (q - 15)`` or ``N << (15 - q)``), the
reciprocal is ``r_b = min(floor(2^31 / M), 65535)``.

The zone picks one band: 0 for ``r < ZONE1``, 1 for ``r < ZONE2``, 2 beyond,
in that order, so with ``ZONE1 >= ZONE2`` band 1 is never chosen and band 2
starts at ``ZONE1``.
The output cell is the chosen band's ``y`` scaled to ``y * 2^E_b * 2^g / N``,
that is, with ``u = 16 + q - E_b - g``:

.. code-block:: text

   z    = (y.re * r_b, y.im * r_b)
   out  = rnd(z, u)           for u > 0
   out  = z << -u             for u <= 0
   cell = out clipped to [-32767, 32767], each part

With the default ``g = 8`` a cell at the noise level reads about 256.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``pce_beam``
     - partition top: boundary registers, clock gates, unit wiring
   * - ``pce_beam_regs``
     - register file, shadow copy per block, memory access for configuration, readback
   * - ``pce_loader``
     - sample FIFO, block grid, sweep offsets, set ownership, peak class of the new half
   * - ``pce_block_ctrl``
     - one block at a time: forward FFT, routing, set release, three band IFFTs, splice
   * - ``pce_fft_engine``
     - address generator, bank rule, butterfly pipeline, block floating point, loop assertion
   * - ``pce_cmul``
     - complex multiplier in three stages, two instances (butterfly, band)
   * - ``pce_router``
     - bin-to-band routing with masks and replicas
   * - ``pce_splicer``
     - noise estimates, reciprocals, zone selection, scaling, beat packing
   * - ``pce_bank_mux``
     - per-bank request selection and grant for the loader
   * - ``pce_memories``
     - sixteen ``fakeram7_256x32`` with registers beside each
   * - ``pce_clock_gate``
     - wrapper of the kit's clock gate

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - banks
     - index
     - role
   * - A0 to A3
     - 0 to 3
     - input and work set 0
   * - B0 to B3
     - 4 to 7
     - input and work set 1
   * - D0 to D3
     - 8 to 11
     - band banks, band ``b`` at words ``64b`` to ``64b + 63`` of each
   * - R0 to R2
     - 12 to 14
     - replica spectra
   * - T
     - 15
     - twiddle table

A request (chip enable, write enable, address, data) is registered beside
the macro in the cycle after its owner presents it, the macro is clocked in
the next cycle, and its read data is registered beside it in the cycle after
that. Read data is therefore available three cycles after the request. No
crossbar shares a cycle with the macro access.

Bank rule
~~~~~~~~~

Index ``i`` of a set (ten bits) or of a band (eight bits) lies in bank
``(P_odd(i), P_odd(i) xor P_even(i))`` at word ``i >> 2``, where ``P_odd`` is
the parity of the odd-numbered bits and ``P_even`` of the even ones. In a
set the four banks are A0 to A3 or B0 to B3 (bank number ``2 P_odd + (P_odd
xor P_even)``), and in the band banks the word is ``64b + (i >> 2)``.

The map is one-to-one: for fixed upper bits, the four values of bits 1 and 0
give four different banks, since bit 1 alone moves ``P_odd`` and bit 0 alone
moves ``P_even``.

A butterfly's two indices differ in exactly one bit. That bit moves one of
the two parities, so bank bit 0 (the parity of all bits) always differs and
the two operands lie in different banks. If the bit is odd, the banks are
``(u, v)`` and ``(not u, not v)``; if it is even, ``(u, v)`` and ``(u, not
v)``. Either way the butterflies of one pass fall in two classes whose bank
pairs are complements: for an odd pass bit, {0, 3} against {1, 2}; for an
even one, {0, 1} against {2, 3}. The class of a butterfly is a parity of
some of its index bits, so the engine can order each pass so that the
classes alternate from cycle to cycle. With an odd loop, a butterfly's
write-back always falls in a cycle whose read belongs to the other class,
on the complement banks. The pass is drained before the next one starts, so
no word is read before its write-back. The rule holds for every pass of
both sizes, because it uses only the one-bit difference.

FFT engine
~~~~~~~~~~

The engine issues one butterfly a cycle. Its loop, counted from the cycle
in which the macro reads to the cycle in which it writes back, is 11 cycles:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - macro read
   * - 1
     - read data registered beside the macro
   * - 2
     - read crossbar: operands and twiddle selected
   * - 3
     - sum and difference, both shifted and rounded
   * - 4, 5, 6
     - complex multiplier on the difference, the sum delayed beside it
   * - 7
     - product rounded
   * - 8
     - spare stage, kept so that the loop is odd; peak class of both outputs updated
   * - 9
     - write crossbar: outputs steered to their banks, request registered
   * - 10
     - request registered beside the macro
   * - 11
     - macro write

The twiddle word is read one cycle after the operands, so that it arrives
at stage 3 with them.

``PASS_CYCLES`` reads 512 + 11 = 523. An assertion in the engine checks that
every write-back goes to the bank, word and pass of the read it belongs to,
and that no bank is read and written in one cycle.

The first forward pass also writes ``b = x[i + 512]`` (unchanged) into the
other set at index ``i``, the overlap half of the next block. In the first
block after a start it reads zero for ``a``.

Schedule per block
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - forward FFT, 10 x (512 + 11)
     - 5,230
   * - band routing, 3 x (256 + 8)
     - 792
   * - band IFFTs, 24 x (128 + 11)
     - 3,336
   * - splice, reciprocals and three reads a cell, 3 x 128 + 60
     - 444
   * - total
     - 9,802 of 12,288

Block loader
~~~~~~~~~~~~

The loader takes sample beats into a four-beat FIFO and writes them one
word a cycle into the upper half of its set, yielding to the engine's
overlap writes. It counts 256 beats a block. A sweep start inside a block
is kept as the block's line start cell ``ceil(o / 2)`` for beat offset ``o``;
a start at offset 0 ends the previous block's line. A full block is handed
to the block controller with its set, its line start, its line-end flag,
its zero-overlap flag and the peak class of its new half, once the next
beat has arrived (its type gives the line end) or ``run`` has been cleared
(line end). A block being filled when ``run`` is cleared is completed from
the beats that follow and then handed over with its line end.
The loader then moves to the other set, and waits there until the block
controller has released that set after routing. Once its last block is
handed over and while ``run`` stays clear, or before the first sweep start,
it takes and drops every beat.

Bounds for the host
~~~~~~~~~~~~~~~~~~~

At the nominal rate, with every beam handing over a block once a block
period and egress flowing, the sequencer starts each block within
(``BEAMS`` - 1) x 768 cycles of its hand-over, 3,840 cycles with six beams
and 5,376 with eight (section Sequencer), so within 7,000 cycles. The
previous block need not be finished at the hand-over: with eight beams in
step, beam 7 finishes a block 5,376 + 9,802 = 15,178 cycles after its
hand-over, 2,890 cycles into the next block period, and the slots still
keep the bound. The testbench asserts the bound at the ports, as the time
from a hand-over to the block's last cell (section Sequencer). The last block of a stopped beam is finished within 5,375 +
9,802 + 136 cycles of its start (136 for a read that its own partition
answers during the splice, section Egress), so the beam is stopped within 40,000 cycles of
the beat that completed that block, with a margin of more than a block
period for a previous block still in flight.

A configuration request is accepted only when the loader's FIFO is empty,
so that writes and reads keep their order against the beam's samples.

Block controller
~~~~~~~~~~~~~~~~

The partition processes one block at a time. ``seq_ready`` tells the
sequencer that a full block waits. On ``seq_start`` the controller copies the
processing registers, runs the forward FFT, the routing of the three bands,
releases the set to the loader, runs the three band IFFTs and the splice,
and then drops ``seq_busy``. The engine, the router and the splicer each
have a clock gate, open while the unit is busy or its pipeline drains, and
while the partition is in reset. The band multiplier has its own gate, open
while the router or the splicer is busy.

The top
-------

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``pce_top``
     - top level, ``BEAMS`` partitions in two rows around the spine
   * - ``pce_ingress``
     - west edge register and skid buffer, packet parser, global registers, credits
   * - ``pce_spine_tap``
     - one column of the sample and request spine, two beams' queues
   * - ``pce_sequencer``
     - block starts, one every 768 cycles at most, round robin
   * - ``pce_egress_stage``
     - one column's merge of its two beams into the egress chain
   * - ``pce_egress_port``
     - east edge register and skid buffer
   * - ``pce_rec_pass``
     - the two recording stages on ``clk_rec``
   * - ``pce_reset_sync``
     - three-stage reset synchronizer
   * - ``pce_sync_cell``
     - wrapper of the first synchronizer stage, which is not a scan flop

Ingress and requests
~~~~~~~~~~~~~~~~~~~~

Ingress is registered at the west edge behind a two-entry skid buffer, so
``in_ready`` comes from a register. The parser turns each packet into
requests: one request for every body beat of a write (one or two words),
one for a whole read. Global requests are answered at the west end, and
their readback enters the egress chain at its start. Requests and sample
beats go east on one pipelined spine bus with a register stage in every
column. Each column keeps a queue of eight entries for each of its two
beams. The west end holds a credit counter for each beam and sends a beat
only against a credit, which comes back when the beat leaves its queue. A
beat for a beam without credit holds ingress until the credit returns.

For a beam of column ``c`` whose partition takes the beat at once, the
credit can be spent again 2c + 5 cycles after it was spent: the parser's
spine register, c + 1 spine stages and the queue on the way out, one credit
register a column and the parser's count on the way back. The farthest
column is column 2 with six beams and column 3 with eight:

.. list-table::
   :header-rows: 1

   * - quantity
     - six beams
     - eight beams
   * - spine stages to the farthest column
     - 3
     - 4
   * - credit round trip, farthest column
     - 9 cycles
     - 11 cycles
   * - credits a beam
     - 8
     - 8

A beam at the full rate sends a beat every 48 cycles, so on either build
each credit is back long before the next beat, and the beam never waits for
a credit. Eight credits also cover a back-to-back burst of eight beats. In
a longer burst to the farthest column the ninth beat waits 1 cycle (six
beams) or 3 cycles (eight beams), and credits then come back one a cycle,
faster than the loader takes beats (one every two cycles).

Sequencer
~~~~~~~~~

A start slot opens at most every 768 cycles. At each slot the sequencer
starts one beam whose partition reports a waiting block and is not busy,
taking the beams in turn after the one started last. With all beams
waiting at once, the last is started (``BEAMS`` - 1) x 768 cycles after its
block was complete, and a beam whose block completes just after a start
waits one cycle less. The wait must stay within the 6,266 cycles that keep
the loader's set free in time (12,288 less the 6,022 cycles of FFT and
routing):

.. list-table::
   :header-rows: 1

   * - quantity
     - six beams
     - eight beams
   * - longest wait for a start
     - 5 x 768 = 3,840 cycles
     - 7 x 768 = 5,376 cycles
   * - margin to 6,266 cycles
     - 2,426 cycles
     - 890 cycles

At most one partition splices at a time as long as the beams run in step,
since a splice (444 cycles) is shorter than a slot. Above the nominal rate
the set is needed sooner. The workload offers a beat a beam every 42 cycles
(57 MS/s), so a block takes 10,752 cycles and leaves 4,730 for the wait.
With eight beams the last beam's first blocks therefore hold ingress, for
up to 114 cycles in the bench, and every beam still sustains the offered
rate.

The testbench checks the wait at the ports. While ``out_ready`` stays high,
a block's last cell must leave within (``BEAMS`` - 1) x 768 + 9,802 + 136 +
32 cycles of the later of its hand-over and the previous block's last cell.
The hand-over is, at the ports, the cycle in which ingress takes the beam's
next sample beat after the block, or the write that clears ``run``. The
9,802 cycles are the schedule of section Schedule per block, the 136 cycles
what a read answered by the splicing partition adds to its splice (section
Egress), and 32 cycles cover the hand-over, status and egress registers.
That is 13,810 cycles with six beams and 15,346 with eight. In the
eight-beam workload every beam waits at once and the last of them, beam 7,
leaves its first block after 15,180 cycles.

Egress
~~~~~~

Each column merges the beats of its two partitions and the chain from the
west, taking its inputs in turn, and registers the result. The east edge
holds two output registers that are read in turn, so ``out_ready`` reaches
only the read pointer, the count and ``out_valid``, and the port's 333 ps
(417 ps in revision B) are not spent on a fan-out to 70 data bits. At the
west edge the skid buffer's spare register follows ``in_data`` while it is
empty, so ``in_valid`` likewise reaches three flops. Each input's beats keep their
order, so every line and every response keeps its order.

A column's output register loads only while it is empty, and the next
column takes from it directly, so every link of the chain carries at most
one beat every two cycles, 6,144 beats a block period at the port. Range
lines need at most 65 beats a beam a block, and readback takes what is left
(a 256-word read is 128 beats). When all three inputs of a stage are busy,
each gets a third of the stage's beats, so a partition of column ``c`` of
``n`` gets at least (1/2)(1/3)^(n - c) beats a cycle, and the readback from
the west end as much as column 0:

.. list-table::
   :header-rows: 1

   * - quantity
     - six beams
     - eight beams
   * - merge stages
     - 3
     - 4
   * - range beats a block period
     - 390 (6.3% of 6,144)
     - 520 (8.5% of 6,144)
   * - westmost column with every input busy
     - 1/54 beat a cycle, 227 beats a block period
     - 1/162 beat a cycle, 75 beats a block period

A block's share is not the whole story, though. A partition sends its 65
beats while it splices, and its next block cannot start before the splice
ends, so the splice must end within 12,288 - 9,358 = 2,930 cycles of its
start, which needs 1/45 beat a cycle. With every input of the chain busy
with readback, the westmost column gets 1/162 (eight beams) or 1/54 (six
beams): its splice takes 10,530 or 3,510 cycles and the beam falls to 31 or
48 MS/s, and through the credits every beam with it. The merge is part of
the released RTL, so the rule is on the host instead: while beams run, it
keeps one read outstanding at a time (interface specification, section
Order). Then at most two sources use the chain, the splicing partition and
the one answering the read.

The narrowest point is then the splicing partition's own link, when the
partition answers the read itself. The top's egress buffer raises
``rng_ready`` only while its four entries and its edge register are empty,
and ``rng_ready`` and the beats each take two registers between the buffer
and the output mux. The link therefore carries four beats and then waits
until the merge, at one beat every two cycles, has emptied the buffer: four
beats a round of 12 cycles, of which the output mux gives every second one
to readback. The splicer holds at most three beats reserved in its queue,
and a beat reserved once one of them is taken reaches the queue up to 17
cycles after that take (when the zone has chosen band 2), after the next
round has closed. Each of the three places is therefore used every second
round, and the range beats leave three every 24 cycles, one every 8 cycles
where the splicer issues one every 6. The splice's 65 beats then take 65 x 8
= 520 cycles instead of 3 x 128 = 384, and the block ends up to 136 cycles
later (section Sequencer). A read answered elsewhere leaves the link to the
range beats and costs the splice a few cycles at most. In normal operation
only one partition splices at a time. The workload checks that every beam
sustains at least 50 MS/s; no run loads the chain with readback from every
column.

Clocks, resets and scan
-----------------------

``clk_core`` enters at the north edge over the west channel and drops
through the channel to the spine. The tree builder makes the tree of the
top's registers with the clock gates as plain sinks. Each gate's clock
input is then moved one level up the tree, and delay cells in front of the
earlier groups of registers bring every group to within about 35 ps of the
latest. Left to balance the gates and the partitions itself, the builder
put everything on one coarse tree and left the registers 150 ps apart.

Each partition gets a branch of its own: a launch buffer beside the latest
trunk net that is still early enough, a repeater every 50 um and a buffer
at the partition's clock pin, with delay cells in front of the launch
buffer. The pin is aimed at the registers' mean less the partition's own
insertion from its timing view (223 ps at SS), so that the partition's
registers are clocked with the top's.

The ingress and egress port registers are balanced with the rest, with no
tap of their own. The ports' budgets count from the mean clock arrival, and
sign-off gives a path from that reference no credit for the clock path that
it shares with the port register, so each port path carries 5% of both
insertions (about 80 ps of setup at SS on some 500 ps, and 50 ps of hold at
FF, where the input delay is 0). Moving a register's clock by ``t`` at SS
moves it by about ``0.6 t`` at FF, since the tree's buffers slow less than
the hold buffers from FF to SS (a BUFx2 delay grows 2.5 times, 12 to 29 ps).

- An input register clocked later gains ``t`` of setup and loses ``0.6 t``
  of hold at FF, which costs about ``1.5 t`` of hold buffers at SS, so a late
  clock loses setup overall. Clocked earlier, it gains only where hold
  buffers can then go (``0.5 t`` at best), and in r11 an ingress input
  carries one hold buffer at most.
- An output register clocked earlier gains ``t`` of setup and spends
  ``0.6 t`` of the output's hold at FF. The egress outputs have over 100 ps
  of hold, so an early clock would serve them, but ``out_valid``, the count
  and the read pointer also capture ``out_ready``, which loses ``t``.

Since the clock cannot help the inputs and the outputs reach their margin
without it, the slack comes from the paths. Up to global route the flow
times the ingress and egress against budgets 100 ps tighter than these (the
SDC's ``flow_port_margin``), so that timing-driven placement pulls the port
registers to their pins and repair sizes and buffers their paths, such as
the read pointer's fan-out to the 70 output multiplexers. In r11 that gave
every ingress and egress path more than 100 ps at global route (section
Timing budgets).

``clk_rec`` reaches only the recording stages and
its synchronizer, on a tree of its own. No data path joins the two
clocks.

Each reset is synchronized in its own domain by three flops (the first a
plain kit flop, the others scan flops) and distributed as a synchronous
reset. In test mode each reset port goes around its synchronizer straight to
the reset net, so that the tester controls the reset that the logic sees
during capture. The synchronizer's second and third stages are on the scan
chains, and the first stage, a plain flop, is left off them. In shift mode
the two ports therefore reach 318 registers' data inputs through the reset
logic, and the SDC bounds those paths to one shift period with hold left out
(636 of the top's 644 excepted endpoints in r10). The ``clk_core`` reset
reaches the partitions through five pipeline registers along the spine
(three at the centre, one a column and one a partition), and each partition
registers it twice more, at its edge and in front of its spread. The minimum
low time of ``rst_core_n`` covers the synchronizer (3 cycles), the spine
pipeline (5), the partition's edge and spread (2), and a flush of the
engine's unreset pipeline (12), 22 cycles, rounded up to 32. ``rst_rec_n``
needs the synchronizer and one cycle to clear both stages, 4 cycles, rounded
up to 8.

Every flop is a scan flop except the first stage of each synchronizer. Each
partition has four chains, stitched by location. The top has ``BEAMS + 4``
chains: chain ``p`` threads the four chains of partition ``p`` in turn and
ends on eight of the top's ``clk_core`` flops nearest the test pins, two
chains take the rest of the top's ``clk_core`` flops and two its ``clk_rec``
flops, so no chain changes clock and none needs a lockup latch. The tail is
there because a partition's last chain leaves it on the spine, up to 450 um
of wire from the test pins, and at the functional clock that wire alone
missed the output budget of ``scan_out`` by 100 ps after the clock tree. No chain ends on a
synchronizer's first stage. The clock gates take ``scan_en`` or
``test_mode`` as their test enable.

The top's chains are stitched by place before the trees and ordered again
once the trees stand: each of the top's own chains runs through its flops
leaf net by leaf net, taking the nearest flop next. Two neighbours on one
leaf net share their whole clock path and need no hold buffer between
them, while neighbours on different leaf nets, often behind different
clock gates, needed one almost everywhere. In r10, 8,192 of the top's 8,569
hold buffers sat on scan links; in r11, with 770 links between leaf nets
left of 6,588, the top had 1,440 hold buffers at global route, 811 of them
on scan links, for 5,100 um more flop-to-flop wire (24,700 um against
19,600 um). The joins between a partition's chains, from one chain's
output pin to the next one's input along the partition's edge, get a
buffer in the spine between the two pins.

Size
----

The requirements estimate 27,000 cells a partition and 13,000 of the top's
own, and ask for the beam count (8 or 6) that comes nearest 230,000 placed
cells. The first synthesis of both levels counted far more (run ``r01``
in runs/):

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
   * - ``pce_beam``
     - 47,908 (8,108 flops)
     - 58,702
   * - ``pce_top`` own logic, 6 beams
     - 21,135
     - 24,361
   * - ``pce_top`` own logic, 8 beams
     - about 26,600
     - about 30,600

Eight beams give about 8 x 58,702 + 30,600 = 500,000 placed cells and six
beams 6 x 58,702 + 24,361 = 377,000, so six beams come nearer, and
``BEAMS`` is 6. The partition is larger than estimated mainly because of
its flops (masks and their per-block copy, 1,536; the memory request and
read registers, 1,184; the input queue, 728), the two 17 x 17 complex
multipliers, about 4,700 cells each, and about 6,300 inverters behind the
kit's flops, which have only an inverted output. Aggregate throughput is six beams of
50 MS/s.

After the timing rebalance (run ``r05``) the partition places at 50,325
cells and the top's own logic at 24,752, so the six-beam design holds
about 326,700 placed cells. Eight beams would be about 430,000, so
the choice stands.

RTL freeze
----------

The RTL is frozen at commit 1461a70, with the partition's outline at
186.300 x 125.550 um (section Floor plan). Coverage of lines and branches
(at least 90%) runs in CI from then on. A later RTL change needs a reason
from a report, a review finding or a failing test, and its commit names
it.

Floor plan
----------

Partition
~~~~~~~~~

The partition's core holds the synthesized cells, counted with every flop
as its scan flop (6,491 um2), and the sixteen macros (5,618 um2) at 52%
starting utilization: 23,286 um2. Its shape follows from the top, which
must be a 2:1 rectangle (next section). The sixteen macros stand upright
(8.36 x 42 um) in a U around the logic, with their pins facing inwards, and
every partition port sits on the south edge, which faces the spine.

.. list-table::
   :header-rows: 1

   * - ``BEAMS``
     - partition
     - side columns (west, east)
     - north row, west to east, in face-to-face pairs
   * - 6 (built)
     - 186.3 x 125.55 um
     - D0 D1, D2 D3
     - A0 A1, A2 A3, R1 T, R0 R2, B0 B1, B2 B3
   * - 8
     - about 160 x 150 um
     - D0 D1 R1, D2 D3 R2
     - A0 A1, A2 A3, T R0, B0 B1, B2 B3

The west column is mirrored so that its pins face east. The pairs place
their pin edges toward each other, so each pin channel opens south into the
logic. The sets, the twiddle table and the replicas, which the engine and
the router use all the time, line the north edge; the band banks, which the
splicer reads once a block, stand in the side columns. Two macros a side
column suffice with six
beams, because the partition is then only 125.55 um high, less than the 130
um that three macros need. Channels between macros carry soft placement
blockages, and the macros lie flush with the core edges on the placement
grid, so no row is shorter than the tap spacing allows. Run ``r05``
(runs/) measured these figures, and the floorplan check in CI holds them.

The outline is frozen at 186.300 x 125.550 um (23,390 um2 die), the
figure that this derivation gave for the netlist of commit 3a1dd10, and the
top at 578.232 x 289.116 um. Later netlists keep that outline, and the
floorplan check holds their starting utilization within one point of 52%.

Top
~~~

With partitions of ``w x h``, ``n`` columns, vertical channels ``c``, edge
margins ``e`` and a spine ``s``, the top is ``W = n w + (n - 1) c + 2 e`` by
``H = 2 h + s + 2 e``, and ``W = 2 H``. For six beams (``n`` = 3) with ``s`` =
30 um and ``e`` = 4 um this gives ``c`` = 5.65 um, ``W`` = 578.2 um and ``H`` =
289.1 um; the partition's height was chosen on the 2.16 um grid that puts
the macros' M4 pins on track, and the other neighbouring height would have
made the channels about 15 um wide, over the 12 um limit. For eight beams (``n`` =
4, ``c`` = 10 um) the same rule gives ``w = h + (2 s + 2 e - 3 c) / 4``, so
about 160 x 150 um and a top of about 676 x 338 um.

The lower row is mirrored about the x axis, so its ports face the spine
too. All top cells stand in the spine; none sits over a partition. Ingress
pins are on the west edge and egress pins on the east edge, both within
the spine. ``clk_core``, ``clk_rec`` and the resets enter on the north edge
over the channel at ``W / 3``, since with three columns the middle of the
edge lies over a partition. The recording bus enters on the north edge and
leaves on the south edge, both centred at ``0.3 W`` (``0.7 W`` in revision
B), on M7. Over a partition the global router leaves M7 only three of
every nine tracks free, and at two tracks a pin the bus did not fit (run
r08). A bus pin keeps 0.3 um from the M7 strap pairs, stays out of the
channels between partitions, where the power grid adds a strap pair of its
own, and out of the ten M7 tracks closed inside each partition's side edge
(section Routing and post-route repair). The pins next to those straps
could not be reached without a spacing violation (run r09). Each bus pin
gets four of the free tracks, counted outward from the centre, and sits in
the middle of its share, so each side spans about 86 um (133.6 to 220.2 um
in r13). Up to r12 the pins were spread evenly along 66 um and those that
fell on a strap or the channel moved on to the next free tracks, one track
apart: up to nine shared one column of the router's 0.57 um cells, and the
router sent the overflow down the channel (section Routing and post-route
repair). The test pins are at
the south end of the channel at ``W / 3``.

Timing budgets
--------------

The slow corner is SS, 0.63 V, 100 C, with 5% on-chip variation on cells
and nets, 10% on the SRAMs (typical view only), and 25 ps of setup and 8 ps
of hold uncertainty. Hold is also checked at FF.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - against
   * - ``in_*``
     - 375 ps (revision B 458)
     - 375 ps (revision B 458)
     - clk_core
   * - ``out_*``
     - 333 ps (revision B 417)
     - 333 ps (revision B 417)
     - clk_core
   * - ``rec_*``
     - 500 ps
     - 500 ps
     - clk_rec
   * - partition ports
     - 180 ps
     - 180 ps
     - clk_core

Every partition port is registered on both sides. An input arrives after the
top register's clock-to-output (about 125 ps at SS, since the scan flop has
only an inverted output), up to 25 ps of buffered wire from the spine
register to the pin, and 30 ps of skew, so 180 ps; an output leaves the same
180 ps to the top. Port budgets count from the mean clock arrival at the
port registers. The ingress and egress registers are built so that the
port reaches a few flops only (section Egress), which must keep at least
100 ps of slack on every ingress and egress path in the base, since
revision B takes 83 ps more of the input budget and 84 ps more of the
output budget with the clock tree frozen. Their clock is balanced with the
other registers, and the flow times the ports 100 ps inside their budgets up
to global route (section Clocks, resets and scan). At global route the base
had +38 ps on the ingress inputs and +49 ps on ``out_ready`` in r08, and
+106 ps, +111 ps, +170 ps (``in_ready``) and +176 ps (egress outputs) in
r11.

The ECO may add or move at most 6% of the base top's instances. The base
top has 34,525 cells at global route (fill aside), so the budget is about
2,070 instances. Revision B moves the 257 ``rec_out`` port buffers to the
new exit (run r04), which leaves about 1,800 for the port paths.

Power grid
----------

The partition has M1 and M2 rails and pairs of M5 (vertical) and M6
(horizontal) straps every 5.4 um; its M6 straps are its supply pins, and
the macros join the grid on M4 and M5. The top repeats that pattern in the
spine and adds M7 straps every 10.8 um over the whole die, joined to the
partitions' M6 pins. The spine's M6 straps are centred between the two rows
of partitions, 1.16 um from either row's pin edge. At the partition's own
phase one of them lay 0.1 um below the upper row's M5 pins, the M5 straps
rose to meet it, and the router could not reach about 40 of those pins
(run r09). The SoC feeds the top where its M8 straps cross the top's M7
straps of the same net. The SoC's M8 is taken as a VDD and a VSS strap every
10.8 um, the VSS straps 5.4 um above the VDD ones, which gives 1,431 VDD and
1,404 VSS feed points on the top's 53 and 54 M7 straps. With a strap of each net
every 21.6 um the top's drop was 2.30% on VDD and 2.47% on VSS, over its
2.0% share; at 10.8 um it is 1.78% and 1.85% (run r11). Sign-off's ir check takes
them as its power sources; ``make feed-points`` writes them from the top's
grid. The 3% static drop is shared: 1.0% inside a partition, measured
from its pins, and 2.0% at the top, from the feed points to the partition
pins. Each SRAM is taken as 1.5 mW.

Routing and post-route repair
-----------------------------

No cell stands in a channel between partitions, so a net that runs along
one has no repeater there. In run r09 the recording inputs nearest the
west channel and the scan inputs took the channel on M3 for some 130 um
and reached their first load with up to 420 ps of slew (the limit is
320 ps). The global router now gets no M2, M3 or M4 capacity in the
channels, which leaves M5 to M7 for such nets. The scan inputs, which
``buffer_ports`` passed over at placement, get a buffer in the spine above
their pins before the clock trees. The clock ports' nets down the channel
keep double spacing but no longer double width: the router left RECTONLY
markers where a 48 nm M5 wire met its via to M6, and no layer's width table
allows twice the minimum width.

Repair at global route keeps a 35% slew margin (a 150 um net inside 20%
came out 3% over the limit after extraction in r09) and releases the test
mode input, which the SDC holds at 0, for electrical repair alone, since
repair passes over a constant net. Hold repair there keeps 10 ps; 20 ps
would have buffered 7,791 endpoints against 278.

The partition's abstract obstructs M1 to M6 over the whole block, so a top
wire on M7 over a partition can only change layer outside it. In r11 two
recording inputs ran on the last two M7 tracks inside ``u_beam[0]``'s east
edge, found the channel's own tracks full, and turned towards the channel
inside the partition, onto the M6 supply straps that end at its edge. The
top therefore has a routing obstruction on the ten M7 tracks (0.64 um)
inside each side edge of every partition, and its nearest M7 wire over a
partition runs on into the spine or the edge margin before it turns (run
r12, which routed clean).

The recording outputs nearest the west channel did not all stay on M7: in
r10, 56 of them ran down the lower west channel on M5 and M3, up to 180 um
of wire with some 3.4 kohm, and the twelve worst reached their pins with
320 to 407 ps of slew behind a BUFx4. Every recording output has since had
a BUFx12f port buffer. In r12, 57 still took that channel, and two of them
reached their pins with 321 and 366 ps, over the limit, after a detour of
28 to 56 um along the spine or the die's south margin. The global router's
guides of r12 show the cause: the pins that fell on a strap or the channel
sat one track apart, up to nine in one column of the router's cells over
the partition, whose M7 the router counts at about three tracks a cell,
and the router sent the overflow down the channel, whose M5 was open, and
down the channel's edge cells on M3, which a region adjustment does not
reduce (it reduces only the cells wholly inside its box). Closing M5 in the
lower channels with those pins left 277 edges overflowing (r11, first
try). Since r13 the pins take four free tracks each, the closure of M2 to
M4 reaches 1.2 um into the partitions on each side, and M5 is closed in
the lower row's channels, which carry only the test pins' nets (on M7
there). The upper row's channels keep M5 for the clock ports' nets. r13's
global route then sent no recording output down a channel (r12: 57), with
no overflow, and the worst estimated output slew fell from 264 to 197 ps.
Only full closures are set: a region adjustment of 0.8 on M5, on top of
the layer's own 0.25, gave the router 22 times the layer's resources.

Repair at global route does not see a partition's input pins, whose
timing views set no slew limit. The scan input nets to the far
partitions' first chains run some 200 um along the spine behind one BUFx4,
and in r13, on M2, ``u_beam[4]/scan_in[0]`` came out at 342 ps after
extraction; flat timing now checks every cell pin of both levels against
the kit's limit. A limit set on the design reached some of those nets in
repair (the reset net into the partitions) but not the scan inputs (r14).
Since r15 every net into a partition input that reads over 320 ps at the
global routes' estimate, which reads high on them (566 ps where extraction
read 342), gets a BUFx4 halfway along it in the spine.

A post-route ECO then works on the extracted routes
(``flow/top_eco_find.tcl``, ``flow/top_eco.tcl``) and changes no wire: a
cell only moves to another flavour of the same layout (R, L, SL). Every
endpoint under 4 ps of hold at either corner, and every partition input
under 12 ps, since flat timing read up to 8 ps less there than the top with
the partition's view (run r09), has the cells of its worst path moved to a
slower flavour, from the endpoint back, while the setup slack through the
cell keeps 30 ps; the driver of every pin within 5% of the slew limit moves
to a faster flavour. A first version buffered the endpoints and rerouted
the new nets incrementally, but the detailed router stopped twice on a pin
of an unchanged flop with no access point (run r10), so an edit that needs
a new cell is listed and left.

Revision B
----------

Revision B is built as an ECO on the routed base top, so that make still
rebuilds the base from the frozen RTL and scripts. Its start is the base's
final database from the release build that signs the base off (r19,
``SIGNOFF PASS`` at both levels); should the base be built again, revision
B runs again on the new one. It runs with ``make route-rev-b gds-rev-b`` (scripts
in ``eco/``). The partitions, the clock tree and every
flop stay as they are. The steps are these:

1. The ``rec_out`` pins move to the south edge centred at ``0.7 W``, on the
   base's layer, pitch and order.
2. Each ``rec_out`` port buffer becomes a BUFx12f in the spine straight
   above its pin, so that the bus runs east along the spine and drops
   across the lower partition on M7 (run r04). The stage-2 flops stay
   where the base placed them (design review, DR-10), and the spine leg
   from their drivers gets a BUFx6f every 90 um.
3. These edits are routed globally on top of the base's own global routes.
   Timing repair then runs with the revision B constraints
   (``eco/pce_top_rev_b_func.sdc``), in two rounds, with the base's
   margins (35 ps of setup, 10 ps of hold) and SLVT allowed for setup.
   Only new, resized and moved cells are legalized; every other cell is
   locked in place.
4. Every net is routed again from its global route, the clock nets too:
   they keep their cells, connections and non-default rules, but not the
   base's wires. This misses requirement 11, which freezes the clock nets,
   and ``check-eco`` reports the miss. Two ways of keeping the wires did
   not close. An incremental route on the base's wires stopped at pins
   without an access point (DRT-1231, run r15). A route that held the
   clock nets as special nets with the base's wires, and routed every
   other signal net again, ended with no violation in the router, but
   sign-off's routing check then found 291 rule items between clock wires
   and other wires (corner spacing and end-of-line rules, which the router
   does not check against a special net's wires) and two clock nets opened
   at recording flops that step 3 resized; rounds that routed the marked
   nets again did not converge (run r19). Their scripts stay in ``eco/``,
   outside the build; commit 1ad8758 runs them. Fill, extraction and the
   stage report follow, as in the base.

``signoff/pce_top_rev_b.toml`` holds the base's limits with revision B's
port budgets and a ``[frozen]`` table against the base's final database
(clock tree, logic, outline and pin order). ``scripts/eco_check.py`` counts
the touched instances (added, removed, resized and moved, the recording
flops aside) against 6% of the base's cells and compares every clock cell,
its place, and every clock net's pins and wires (segments, vias and
non-default rule) with the base; only a clock net that reaches a recording
flop whose clock pin moved or changed its shapes may have other wires, and
the check names each such net. On the route of step 4 it fails.

Eight-beam derivative
---------------------

The receive beamformer sends eight beams, and the six-beam build drops the
samples and writes of beams 6 and 7. ``pce_top8`` serves all eight. Section
Size chose six beams for the first product because it came nearer the
planned 230,000 placed cells; the derivative is the eight-beam product of
the same design, about 8 x 50,572 + 31,000 = 436,000 placed cells, and the
six-beam base and revision B stay as they are. It is
the top RTL with ``BEAMS`` = 8 (the ``PCE_BEAMS`` define, which the
derivative's design description sets) around eight copies of the released
partition, taken with its database and views as they are. Its clocks,
modes, port budgets, layers and IR share are the six-beam top's, and its
flow runs the top's stage scripts with its own settings
(``flow/pce_top8.tcl``).

Outline
~~~~~~~

The partition's outline was fixed for a six-beam top of 2:1. It came out
at 50,572 placed cells against the 27,000 planned, and at 186.3 x 125.55 um
it is wider than it is high, so four columns of it make a long top. The
2:1 rule of section Floor plan would need ``H = W / 2`` = 385 um, a spine of
``H - 2 h - 2 e`` = 126 um, four times what the top's logic needs, and a
third more die. Reshaping the partition (about 160 x 150 um, section Floor
plan) would rebuild it. So the derivative keeps the six-beam spine and
margins and takes its width from the channels instead. Its outline is its
own, set here and held by the floorplan check, and not frozen with the
six-beam outline:

.. list-table::
   :header-rows: 1

   * - quantity
     - six beams
     - eight beams
   * - columns ``n``
     - 3
     - 4
   * - width ``W = n w + (n - 1) c + 2 e``
     - 578.232 um (from ``W = 2 H``)
     - 770.202 um (770.150 um for ``c`` = 5.65 um, rounded up to 14,263
       sites of 54 nm)
   * - height ``H = 2 h + s + 2 e``
     - 289.116 um
     - 289.116 um
   * - aspect
     - 2.0
     - 2.66
   * - channels
     - 5.65 um
     - 5.652, 5.604 and 5.700 um (each column's ``x`` is rounded down to
       the site grid)
   * - column pitch
     - 191.95 um
     - 191.904 to 192.000 um
   * - die area
     - 167,176 um2
     - 222,680 um2

The channels are as narrow as the six-beam top's, well inside the 12 um
limit, since they carry only the clock and test ports' nets and a strap
pair. The spine stays 30 um high. Its rows hold about 21,400 um2 (770 x
27.8 um inside the partitions' 1.08 um halos), and the top's logic grows
with the beams at about the rate the spine grows, so its utilization stays
near the six-beam top's. The floorplan check measures it.

Pins and spine
~~~~~~~~~~~~~~

The pins follow the six-beam top's rules, placed by the same script:

.. list-table::
   :header-rows: 1

   * - interface
     - edge and position
   * - ingress (``in_*``)
     - west edge, within the spine, M4
   * - egress (``out_*``)
     - east edge, within the spine, M4
   * - ``clk_core``, ``rst_core_n``
     - north edge over the middle channel (``x`` = 385 um, ``W / 2``)
   * - ``clk_rec``, ``rst_rec_n``
     - north edge over the channel nearest ``0.3 W`` (``x`` = 193 um)
   * - recording bus
     - north (in) and south (out) edges, centred at ``0.3 W`` = 231 um, M7,
       four free tracks a pin
   * - test
     - south end of the middle channel

With four columns a channel lies at ``W / 2``, so ``clk_core`` enters at the
middle, where the six-beam top had to take the channel at ``W / 3``. The
recording bus crosses ``u_beam[2]`` and ``u_beam[3]`` (column 1) on M7,
as it crossed column 0 in the six-beam top, and its exit spans about 86 um
across the west channel as before.

The spine has one register stage a column, as in the six-beam top, so a
stage spans one column pitch (192 um) of wire whatever the beam count.
Ingress and requests reach the farthest column through four stages
instead of three, and the egress chain merges four columns instead of
three. The port paths end at the west and east edge registers, so the
farthest column adds pipeline latency but no port delay (section Timing).

Clock tree
~~~~~~~~~~

The die is a third longer, but the clock enters in its middle. The
six-beam trunk ran 193 um west and 385 um east of its entry over the
channel at ``W / 3``. The derivative's runs 385 um each way, so its
farthest partition pin is no farther from the clock port than the
six-beam top's, and the insertion delay to the partitions' pins, which the
tree aims at the top registers' mean less the partition's own 223 ps, needs
no more repeaters than before. The clock script balances the top's
register groups and builds one branch a partition as in the six-beam top.
Across the longer die, though, the global routes put the top's registers
59 ps later than the placement estimate on which the branches are aimed,
and the partition pins only 16 to 46 ps later, so the derivative's clock
stage aligns the pins once more on a global route, with delay cells in
front of the early partitions' branches (run r17: from -43 to +13 ps
against the registers' mean, to -17 to +14 ps). ``clk_rec`` still reaches
only the recording stages.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is the six-beam top's pattern over the longer die: M7 straps every
10.8 um across the whole width, joined to each partition's M6 pins, and the
partition's M5 and M6 pattern in the spine. The SoC feeds the M7 straps at
the same 10.8 um pitch of M8 straps, so about 71 straps and 1,900 feed
points a net. Each partition draws the power of its own sign-off run
(96.4 mW) and sits under its own share of feed points, so the current per
feed point and the drop stay those of the six-beam top, 1.78% and 1.85% in
r15 against the 2.0% share. Sign-off's ir check measures the derivative
with its own feed points (``signoff/pce_top8_feed.toml``, written by
``make feed-points`` from its grid).

Scan
~~~~

The derivative has ``BEAMS + 4`` = 12 chains. Chain ``p`` (0 to 7) threads
partition ``p``'s four chains and ends on eight of the top's ``clk_core``
flops nearest the test pins, chains 8 and 9 hold the rest of the top's
``clk_core`` flops and chains 10 and 11 its ``clk_rec`` flops. With the test
pins at the middle channel, the farthest partition's last chain leaves it
about 385 um of spine from the test pins, against up to 450 um in the
six-beam top, so the tail of eight flops still serves.

Timing
~~~~~~

The budgets are the six-beam top's: 375 ps for ingress, 333 ps for egress,
500 ps for the recording bus, 180 ps at the partition ports, and the flow
times ingress and egress 100 ps inside their budgets up to global route.
The derivative has no revision B, but that margin leaves the port paths the
slack that the six-beam top keeps, at no cost in area. The paths that grow
with the beam count are these:

- Ingress fans out to the farthest column through the spine's registers,
  one column a cycle, so ``in_*`` reaches only the west edge register and
  its skid buffer, as before.
- Egress merges four columns, each registered, and the east edge register
  is the only one that ``out_ready`` and the outputs reach.
- The recording bus crosses the same partition height on M7 (about
  135 um, 35 ps), with stage 1 and stage 2 in the spine.
- Hold at the partitions' inputs: each partition's clock pin is aimed at
  the top registers' mean, and the post-route ECO holds every partition
  input to 12 ps at the top, as in the six-beam top.
