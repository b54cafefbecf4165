Design review table
===================

The plan was reviewed before design work by readers who had no part in it
(findings DR-1 to DR-10), a second time later (DR-11 to DR-15), and its
sections on the eight-beam derivative once more (DR-16 to DR-19). Faults
found while the specification was written are listed as SP-1 onwards. Each
row gives the failing case in short, its severity, what was changed, and
the test or run that covers it. Bench runs are named by their ``+test``
argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A sweep whose last block is short broke the two-set schedule: a
       padded block 97 of beam 7 was written into set A while block 96 still
       used it, or every beam stalled.
     - high
     - Blocks run on a continuous 512-sample grid that is never padded or
       realigned; the sweep start travels with its block.
     - ``workload`` (sweeps of 1,124 and 1,360 samples on all beams, every
       cell checked, throughput from the same run)
   * - DR-2
     - The first block after a start read an overlap half that was never
       written, and the noise estimate kept the garbage.
     - high
     - A zero-overlap flag makes the first pass read zero for ``x[0..511]``.
     - every case (first blocks); four-state reset simulation (not built yet)
   * - DR-3
     - Clock gates stayed closed through the synchronous reset, so gated
       pipelines kept their power-up state.
     - high
     - Every gate is held open while its reset is asserted; the minimum
       reset length covers the deepest gated pipeline.
     - ``resets``; gate simulation from random starts (sign-off gatesim, not run yet)
   * - DR-4
     - A long egress stall let the router overwrite a splice in progress.
     - high
     - A beam's next block starts only after its splice has finished, and the
       loader holds its set until released.
     - ``egress_stall`` (``out_ready`` low for 20,000 cycles)
   * - DR-5
     - ``rst_core_n`` in mid-packet made the parser take a body beat as a
       header; a loader reset in mid-sweep took its next sample as range zero.
     - high
     - Headers have their own ``in_type``; orphan body beats are dropped and
       counted; after a reset a beam waits for a sweep start.
     - ``core_reset``, ``resets``
   * - DR-6
     - The proposed butterfly multiplied before adding, a decimation-in-time
       butterfly on a decimation-in-frequency engine.
     - medium
     - Sum and difference first, then the twiddle on the difference.
     - ``spectra`` (impulses, tones, chirp), every case bin for bin against the model
   * - DR-7
     - The band multiplier was gated with the router, so the splice read
       stale products.
     - medium
     - The band multiplier has its own gate, open while the router or the
       splicer is busy.
     - every case (cells compared with the model, gating active)
   * - DR-8
     - With six beams the macro U did not fit a 2:1 outline at 52%.
     - medium
     - Both outlines are derived before ``BEAMS`` is chosen.
     - plan, section Floor plan; floorplan check in CI
   * - DR-9
     - A 30 um spine with 8 um channels is not 2:1.
     - medium
     - Channels and spine derived from the real partition; the revision B
       recording route must pass with a spine of 32 um at most.
     - floorplan check in CI; trial global route of the revision B path
       (run ``r04``: no overflow at a 30 um spine)
   * - DR-10
     - Moving the stage-2 recording flops in revision B adds about 150 ps of
       clock latency and breaks the slew and skew limits.
     - medium
     - Stage 2 stays in place; revision B uses data buffers only.
     - revision B sign-off (not run yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-11
     - A beam stopped to reload a table started no blocks, its sets filled,
       and its next sample beat stalled ingress for every beam, with the
       packet that would restart it queued behind.
     - high
     - While ``run`` is clear the beam takes and drops every sample beat;
       after ``run`` is set it restarts at the next sweep start with zero
       overlap.
     - ``stop_reload``
   * - DR-12
     - A fixed scaling by one half overflows: 32,767 + j32,767 against
       -32,767 - j32,767 gives a twiddled difference of about 46,340.
     - high
     - Each pass shifts by 0, 1 or 2 from the peak class of its input, with
       a growth bound of 2 sqrt(2).
     - ``spectra`` (that block), model bound assertions
   * - DR-13
     - A register write or a stop at a block boundary could hit beam 7 in
       the middle of its staggered block, and each unit could take a
       different boundary.
     - high
     - One register set is copied at the block's start and serves it to its
       last cell; memory accesses are refused until the beam is stopped;
       ``STATUS`` shows it.
     - ``stop_reload``
   * - DR-14
     - Output budgets ignored the clock insertion delay to the port
       registers, which revision B cannot recover with a frozen tree.
     - high
     - Port budgets count from the registers' mean clock arrival. An early
       tap for the port registers was worked out and not built, since a
       clock offset cannot help the inputs (plan, section Clocks, resets and
       scan); the flow times the ports 100 ps inside their budgets up to
       global route instead.
     - run r11: flat timing of the port paths on the final layout, every
       ingress and egress path over 100 ps at SS (``in_*`` +109.7 ps) with
       hold met at FF; sign-off's port skew 28.2 ps (at most 41.7)
   * - DR-15
     - A line with an odd number of cells could not be ended on egress, and
       a sweep starting between two cells had no range-zero rule.
     - medium
     - Every line and block starts on a new beat, a one-cell beat has
       ``out_type`` 1, and range zero is the first cell that starts at or
       after the sweep start.
     - ``workload`` (sweeps of 1,126 and 1,132 samples)

Eight-beam derivative
---------------------

One reader who had no part in them read the requirements and the plan's
sections on ``pce_top8`` (section Eight-beam derivative, and the eight-beam
figures of sections Ingress and requests, Sequencer and Egress), worked the
ingress and egress budgets, the recording bus crossing, hold at the
partitions' inputs, the IR drop with eight partitions, the outline, the
scan chains and the sequencer's bound through them, and checked the bound
with an event model of the slots. It found the outline's figures inexact
(fixed in the table) and these faults:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-16
     - The derivative is not the 2:1 rectangle of the requirements: four
       frozen partitions make W = 770.202 um against H = 289.116 um (2.66),
       and 2:1 would need a spine of about 126 um and a third more die.
     - high
     - Kept at 2.66, with the reason in the plan; the derivative's outline is
       its own, set by its channels, and not locked.
     - floorplan check (``check-floorplan-top8``: outline by the channel
       rule, channels, spine utilization); sign-off's placement and macro
       checks of ``pce_top8``
   * - DR-17
     - With readback outstanding at every column, each merge stage splits
       its beats three ways and the westmost partition gets 1/162 beat a
       cycle: its splice takes 10,530 cycles against 2,930 and the beam falls
       to 31 MS/s (48 MS/s on six beams).
     - medium
     - No change to the released merge. The interface specification asks
       the host to keep one read outstanding while beams run, which leaves
       the splice at least one beat every 8 cycles; the plan's egress
       section states the limit.
     - not covered by a run: no bench run loads the chain with readback from
       every column (``workload`` checks 50 MS/s a beam without such a load)
   * - DR-18
     - The host bound rested on the previous block being finished at the
       hand-over, which is false with eight beams in step (beam 7 finishes
       2,890 cycles into the next period).
     - low
     - The plan states the bound as (``BEAMS`` - 1) x 768 cycles from the
       hand-over at the nominal rate, 5,376 with eight beams.
     - ``workload`` (the bench asserts the time from hand-over to a block's
       last cell: at most 15,346 cycles on eight beams, 15,180 seen)
   * - DR-19
     - The derivative is about 436,000 placed cells, where the requirements
       plan one design of about 230,000 and section Size chose six beams for
       that reason.
     - medium
     - None: the derivative is the same design with the beam count the
       beamformer needs, built as its own product after the six-beam one;
       the plan states its size.
     - not applicable

The reader could not decide two points from the plan, which the layout
decides instead: the scan input nets to the westmost partitions are about
376 um from the test pins (r13 read 342 ps on a 200 um net behind one
buffer), and the sequencer's lines to the far columns may span 670 to
766 um. Both are judged at global route and in flat timing (run r17).

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-1
     - A sweep starting exactly at a block boundary ends the previous line
       at that block's last cell, which is known only after the block is full.
     - medium
     - A full block waits for the beam's next beat (or a stop) before it is
       processed.
     - ``workload``, ``stop_reload``
   * - SP-2
     - A register write and the sample beats before it could reach a beam in
       either order, so clearing ``run`` could drop samples sent before it.
     - medium
     - Samples and requests share one in-order queue per beam, at the top and
       in the partition.
     - ``stop_reload``, ``config``
   * - SP-3
     - With start slots fixed to a frame, a beam's block could wait up to
       12,287 cycles and miss the 6,266-cycle bound on set reuse.
     - medium
     - Slots open at most every 768 cycles from the last start, so the wait
       is at most 5,376 cycles.
     - ``workload`` (full rate, throughput figure)
