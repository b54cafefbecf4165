Albatross-PCE interface
=======================

Albatross-PCE takes complex baseband samples of ``BEAMS`` beams (six in
``pce_top``, for the reason in the plan's section Size, and eight in the
derivative ``pce_top8``) on one ingress stream, compresses the three
subpulses of each transmission, and sends one spliced range line per beam
on one egress stream. Configuration travels in-band on ingress as
packets, and readback returns on egress. This page gives everything that
can be seen at the ports of ``pce_top`` and in its registers. The
processing itself (transforms, rounding, noise estimate) is defined in the
plan, section "Arithmetic".

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - 1.2 GHz processing clock
   * - ``clk_rec``
     - in
     -
     - 1.0 GHz recording clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - reset of the ``clk_core`` domain, active low
   * - ``rst_rec_n``
     - in
     - async
     - reset of the ``clk_rec`` domain, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - clk_core
     - ingress handshake; a beat moves when both are high at a rising edge
   * - ``in_data[63:0]``
     - in
     - clk_core
     - two samples, or a packet beat
   * - ``in_type[1:0]``
     - in
     - clk_core
     - 0 sample beat, 1 sample beat that starts a sweep, 2 packet body, 3 packet header
   * - ``in_beam[2:0]``
     - in
     - clk_core
     - beam of a sample beat; target beam of a packet header
   * - ``out_valid``, ``out_ready``
     - out, in
     - clk_core
     - egress handshake
   * - ``out_data[63:0]``
     - out
     - clk_core
     - two range cells, or two readback words
   * - ``out_type[1:0]``
     - out
     - clk_core
     - 0 two range cells, 1 one range cell (low word), 2 beam readback, 3 global readback
   * - ``out_beam[2:0]``
     - out
     - clk_core
     - beam of the beat (for type 3, the ``in_beam`` of the read header)
   * - ``out_last``
     - out
     - clk_core
     - last beat of a range line, or of a readback response
   * - ``rec_in_valid``, ``rec_in_data[255:0]``
     - in
     - clk_rec
     - recording bus from the receiver front end
   * - ``rec_out_valid``, ``rec_out_data[255:0]``
     - out
     - clk_rec
     - recording bus to the DRAM recorder, two ``clk_rec`` cycles later
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - scan shift enable and test mode; both 0 in functional mode
   * - ``scan_in[BEAMS+3:0]``, ``scan_out[BEAMS+3:0]``
     - in, out
     - shift clock
     - scan chains, ``BEAMS + 4`` of them, 10 or 12 (plan, section Clocks, resets and scan)

Both streams follow the usual valid/ready rules. A source never waits for
ready before raising valid, and holds valid and its data until the beat is
taken. ``in_ready`` and ``out_valid`` come straight from registers.

Samples and range cells
-----------------------

A sample or a range cell is one 32-bit word: I in bits 15:0 and Q in bits
31:16, both two's complement. A 64-bit beat holds two words, the first in
bits 31:0.

A sample beat (``in_type`` 0 or 1) carries two consecutive samples of beam
``in_beam``. Type 1 marks the first of its two samples as sample zero of a
new sweep, so a sweep always holds an even number of samples. The
beamformer sends every beam at 50 MS/s, one beat a beam every 48 cycles on
average. Beats of different beams may come in any order and in bursts.

Each beam processes its samples in blocks of 512 new samples on a grid that
starts at the first sweep start after the beam is started and is never
realigned. Each block gives 128 range cells, one for every four samples:
cell ``c`` of a block belongs to samples ``4c`` to ``4c+3`` of the block's
new half.

Range lines
-----------

A range line holds the cells of one sweep. The range count stops at
65,535, which gives the same zones and noise window as an unbounded count,
since both are set in 16 bits. Range zero is the first cell
whose first sample is at or after the sweep start. When a sweep starts in
the middle of a cell (a sweep length that is 2 modulo 4), that cell is the
last cell of the previous line. A line of a sweep of 5,004 samples has 1,251
cells; sweeps of 5,002 samples give lines of 1,250 and 1,251 cells in turn.

Egress packs cells two to a beat, low word first, in range order. Every line
and every block start on a new beat, so a beat never holds cells of two
blocks or two lines. A beat that holds only one cell has ``out_type`` 1, and
its high word is zero. ``out_last`` marks the last beat of a line. A sweep
that holds no cell gives no beat, for example a sweep start at sample 510
of a block followed by one at sample 0 of the next block. Lines leave in
sweep order for each beam, and beats of different beams interleave freely.

The line end is known only from the beat that follows a block. A full block
therefore waits until the beam's next sample beat has reached the partition
(or the beam is stopped) before it is processed. A sweep start is honoured
at most once in each block of 512 samples. A second sweep start in the same
block is taken as a plain sample beat and counted in ``ERRORS``.

Configuration packets
---------------------

A packet is a header beat (``in_type`` 3) followed, for a write, by its body
beats (``in_type`` 2).

.. list-table:: Packet header
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - opcode: 1 write, 2 read; any other value is a bad opcode
   * - 59
     - global: 1 addresses the top's registers, and ``in_beam`` is only echoed
   * - 58:56
     - reserved, ignored
   * - 55:48
     - length field: the number of 32-bit words ``n`` minus one (``n`` = 1 to 256)
   * - 47:16
     - reserved, ignored
   * - 15:0
     - first word address

A write of ``n`` words carries ``ceil(n / 2)`` body beats. The words go to the first
address and the addresses that follow it, low word first. The high word of
the last beat of an odd-length write is ignored.

A read has no body. Its response is ``ceil(n / 2)`` readback beats on
egress, with ``out_type`` 2 (beam) or 3 (global), words in the same order, a
zero high word after an odd length, and ``out_last`` on the last beat.

Errors
~~~~~~

- A body beat with no write packet open is dropped and counted in
  ``PARSER_ERRORS`` (orphan beats).
- A header that arrives before the open write has all its body beats ends
  that write, whose words written so far stay written, and is counted in
  ``PARSER_ERRORS`` (abandoned packets). The new header is then handled.
- A header with a bad opcode opens no packet and is counted in
  ``BAD_OPCODES``. Its body beats then count as orphans.
- A write to an address that holds no register is ignored. A read of such an
  address returns zero. Addresses wrap at 0xFFFF.
- With ``BEAMS`` = 6, sample beats and writes for beams 6 and 7 are dropped,
  and a read of them is answered with zero words. With ``BEAMS`` = 8 every
  beam number addresses a built beam.
- Sample beats may come between the body beats of a write. They go to their
  beam as usual, and the write stays open.

Order
~~~~~

Requests to one beam (samples, writes and reads) take effect in ingress
order: a write is applied after every earlier sample beat of that beam has
been written into its block, and before any later one. Requests to
different beams are independent. The words of a request take effect one at
a time in address order, so a stop can fall between two memory words of one
request, and a read that covers ``ERRORS`` and then memory words that it has
refused returns ``ERRORS`` without its own refusals. A global read is
answered before any later ingress beat is taken, but it does not wait for
beam requests ahead of it. Readback beats and range beats of one beam may
interleave on egress in any order. Each response and each range line keeps
its own order.

Readback shares egress with the range lines, and each merge stage shares
its output equally among its busy inputs. While beams run, the host must
keep one read outstanding at a time, sending a read only after the last
beat of the previous response. With reads outstanding at every column, a
beam in the westmost column can fall below 50 MS/s (plan, section Egress),
although no beat is lost or changed.

With each beam's beats evenly spaced at the nominal rate, ``out_ready`` high
and one read outstanding, ``in_ready`` stays low for at most 385 cycles. A
global read of 256 words takes that long when a splice shares the egress
chain with it: 255 cycles for its 128 beats at one every two cycles, and two
more for each of the splice's 65 range beats. A burst of one beam's beats
during a read of that beam can hold ingress longer, because its samples wait
behind the read until the response has been sent, and a beat of the beam
holds ingress once its queues are full.

Beam address map
----------------

Addresses are 32-bit word addresses within a beam.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``CTRL``
     - rw
     - 0
     - bit 0 ``run``: the beam processes samples while set; writing 1 while
       ``run`` is set changes nothing
   * - 0x0001
     - ``STATUS``
     - ro
     -
     - bit 0 stopped; bit 1 busy (a block has been started and is not
       finished); bit 2 a full block has been handed over and waits for its
       start; bit 3 ``run`` is set and no sweep start has come since
   * - 0x0002
     - ``ERRORS``
     - rc
     - 0
     - 15:0 refused memory words, 31:16 ignored sweep starts; each saturates
       at 0xFFFF; any write clears both
   * - 0x0003
     - ``BLOCKS``
     - ro
     - 0
     - blocks finished since reset, modulo 2^32
   * - 0x0004
     - ``PASS_CYCLES``
     - ro
     - 0
     - cycles of the last forward pass, from its first bank read to its last
       write-back, both counted (512 plus the engine loop)
   * - 0x0008, 0x0009, 0x000A
     - ``BAND_START0..2``
     - rw
     - 0, 256, 512
     - 9:0 first spectrum bin of band 0, 1, 2
   * - 0x000B
     - ``ZONE1``
     - rw
     - 128
     - 15:0 first range cell of the medium band
   * - 0x000C
     - ``ZONE2``
     - rw
     - 512
     - 15:0 first range cell of the long band; the zones are taken in order,
       so with ``ZONE1`` >= ``ZONE2`` band 1 is never chosen and band 2
       starts at ``ZONE1``
   * - 0x000D
     - ``WINDOW``
     - rw
     - 0xFFFF_0000
     - 15:0 first and 31:16 last-plus-one range cell of the noise window
   * - 0x000E
     - ``NOISE``
     - rw
     - 0x0000_0804
     - 3:0 averaging shift ``k``, 11:8 output gain shift ``g``
   * - 0x000F
     - ``NOISE_INIT``
     - rw
     - 0x0001_0000
     - start value of each band's noise estimate
   * - 0x0010 to 0x0017
     - ``MASK0``
     - rw
     - all ones
     - band 0 mask, bin ``m`` in bit ``m mod 32`` of word ``m / 32``
   * - 0x0018 to 0x001F
     - ``MASK1``
     - rw
     - all ones
     - band 1 mask
   * - 0x0020 to 0x0027
     - ``MASK2``
     - rw
     - all ones
     - band 2 mask
   * - 0x0100 to 0x01FF
     - ``REPLICA0``
     - mem
     -
     - replica spectrum of the short subpulse, word ``m`` for band bin ``m``
   * - 0x0200 to 0x02FF
     - ``REPLICA1``
     - mem
     -
     - medium subpulse
   * - 0x0300 to 0x03FF
     - ``REPLICA2``
     - mem
     -
     - long subpulse
   * - 0x0400 to 0x04FF
     - ``TWIDDLE``
     - mem
     -
     - word ``t``: I = round(32767 cos(2 pi t / 1024)), Q = round(-32767 sin(2 pi t / 1024))

Unused bits read as zero and ignore writes. Registers read back the value
last written. A read never clears a counter (``rc`` registers are cleared by
a write only). The memories keep their contents through a reset, and their
content after power-up is undefined.

Register writes and blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The processing registers (0x0008 to 0x0027) are copied as one set when the
sequencer starts a block, and that copy serves the whole block from its band
routing to its last range cell. A write takes effect with the first block
started after it. A block copies both words of a body beat or neither, and a
block started between two body beats of one packet copies the words of the
earlier beats. ``run`` takes effect at once, in ingress order with the
beam's samples.

Stopping and starting a beam
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clearing ``run`` stops the beam at the end of its current block. A full
block that waits for its line end is processed at once, and its last cell
ends the line. A block being filled is filled to its end from the beats
that follow, processed, and ends the line. After that, and while ``run``
stays clear, the beam takes every sample beat and discards it, so a stopped
beam never stalls ingress. The beam is stopped (``STATUS`` bit 0) once
``run`` is clear and no block is being filled, waits or runs. A beam that
waits for its first sweep start is stopped as soon as ``run`` is cleared.
Every line therefore ends with ``out_last``.

Setting ``run`` makes the beam wait for the next sweep start. Its first
block then starts the grid, reads zeros for its overlap half, and loads
``NOISE_INIT`` into the three noise estimates. Setting ``run`` again before
the beam is stopped does not cancel the stop: the last block is completed
and ends its line, and the beam then waits for the next sweep start.

A memory word may be written or read only while the beam is stopped. A
write while it is not stopped leaves the memory unchanged, a read returns
zero, and each such word counts as refused in ``ERRORS``. The host
therefore clears ``run``, reads ``STATUS`` until the beam is stopped, loads
the tables and sets ``run`` again. After a reset every beam is stopped.

With beats arriving at the nominal rate and ``out_ready`` high, a full block
is started within 7,000 cycles of its hand-over, and a beam is stopped
within 40,000 cycles of the beat that completes its last block (plan,
section Schedule per block). The testbench relies on these bounds, and the
host may too.

Global address map
------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ``ID``
     - ro
     - 0x5043_4501
   * - 0x0001
     - ``PARSER_ERRORS``
     - rc
     - 15:0 orphan body beats, 31:16 abandoned packets; saturating; a write clears both
   * - 0x0002
     - ``BAD_OPCODES``
     - rc
     - 15:0 headers with a bad opcode; saturating; a write clears it
   * - 0x0003
     - ``BEAMS``
     - ro
     - number of beams built, 6 or 8
   * - 0x0004
     - ``BEAM_STATUS``
     - ro
     - 7:0 busy, 15:8 stopped, 23:16 error counter of the beam is non-zero;
       the bits of beams 6 and 7 read zero with six beams

Reset
-----

Each reset is taken through a three-stage synchronizer in its own domain.
The logic behind it enters reset three cycles after the port falls and
leaves it three cycles after the port rises, plus the pipeline to the
partitions (seven more ``clk_core`` cycles). Cycle ``n`` is the clock period
that begins at the ``n``-th rising edge after the port changes.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - during reset
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles
     - everything clocked by ``clk_core``: parser, beams, sequencer, egress;
       every beam stopped, registers at their reset values
     - ``in_ready`` and ``out_valid`` low from the fourth cycle after the
       port falls until the third cycle after it rises; the recording bus is
       not touched
   * - ``rst_rec_n``
     - 8 ``clk_rec`` cycles
     - the two recording stages
     - ``rec_out_valid`` low from the fourth ``clk_rec`` cycle after the
       port falls; the ``clk_core`` logic is not touched

The minimum covers the synchronizer, the reset pipeline to the partitions,
and the deepest pipeline behind a clock gate, whose gates stay open while
their reset is asserted. A beat taken after the port falls is lost. A
request taken before takes effect if the logic that carries it out (a beam's
register file, or the global registers) has done so when the reset reaches
that logic, which is seven cycles later in the partitions than at the top.
Every request still queued then is dropped, at the top or in a partition's
input queue, for example a memory write queued behind a read that waits for
egress room. Since the reset returns every register to its reset value, only
the memories show which requests took effect. After ``rst_core_n`` rises,
``in_ready`` rises within 8 cycles, and the first beat then taken is handled
normally, even while the reset is still on its way to the partitions.

From the end of reset every output but the data buses is known:
``out_type``, ``out_beam`` and ``out_last`` read zero until the first beat
is offered, and ``out_data`` and ``rec_out_data`` are undefined until then.

Recording pass-through
----------------------

``rec_out_valid`` and ``rec_out_data`` repeat ``rec_in_valid`` and
``rec_in_data`` two ``clk_rec`` cycles later. There is no handshake, and
nothing of the bus reaches the ``clk_core`` logic.
