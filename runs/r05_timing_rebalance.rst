r05: multipliers and control paths rebalanced in the RTL
========================================================

``make place-beam place-top`` on the RTL of the rebalance, same floorplans,
settings and six threads as r02 and r03.

After r02 and r03 both levels met the 5% bound, but the repaired paths at
the partition were the first compression stage of the complex multipliers
and the band multiplier's operand select, repaired mostly by buffering and
a few SLVT cells, and the top's worst path was the sequencer's round-robin
search over a mask that was itself a sum of terms. Logic moved across
the existing pipeline stages, without adding latency to any loop that the
schedule counts:

- the complex multiplier's first stage holds two levels of the adder tree
  instead of four;
- the band multiplier's operands are registered beside the multiplier,
  behind the phase select;
- the input queue's head is loaded one cycle ahead of its use;
- the engine's twiddle negation and rounding constant come from flops;
- the sequencer searches a registered mask;
- the register file's all-zero offset compare comes from a flop.

The bench passed all eleven runs on the new RTL, and the mutation check
passed at both levels.

.. code-block:: text

   pce_beam  mode func, slow corner (SS), placement parasitics
             setup WNS -3.7 ps, TNS -6.6 ps
             hold WNS 19.1 ps (ideal clocks)
             cells 50325 (L 19521 R 30788 SL 16)
             SLVT 0.0% of cells (limit 28%)
   pce_top   setup WNS -0.6 ps, TNS -0.6 ps
             cells 24752 (L 14135 R 10610 SL 7)
             in_* input 184.9 ps, out_* output 103.4 ps, rec_* output 116.8 ps

The last column is the same flow on commit 3a1dd10, whose RTL differs only
in simulation flags of the assertions. Synthesis drops them, but the
mapping moved by about 1,100 cells, and the partition's outline, which the
floorplan derives from the netlist's area, shrank from 188.298 x 127.710
um to 186.300 x 125.550 um (top 578.232 x 289.116 um, channels 5.65 um).
That outline is now frozen (plan, section Floor plan).

.. list-table::
   :header-rows: 1

   * - figure
     - before (r02, r03)
     - after, 6b8c37c
     - after, 3a1dd10
   * - ``pce_beam`` synthesized cells
     - 47,908
     - 43,834
     - 42,704
   * - ``pce_beam`` placed cells
     - 58,702
     - 51,385
     - 50,325
   * - ``pce_beam`` WNS / TNS
     - +0.9 / 0 ps
     - -1.9 / -1.9 ps
     - -3.7 / -6.6 ps
   * - ``pce_beam`` SLVT share
     - 4.9%
     - 0.0% (7 cells)
     - 0.0% (16 cells)
   * - ``pce_top`` synthesized cells
     - 21,141
     - 21,094
     - 20,981
   * - ``pce_top`` WNS
     - +6.1 ps
     - +8.0 ps
     - -0.6 ps

The partition's slack reads a few ps worse, but the cause is now
different and far narrower. Placement and repair now add about 7,600 cells to the
synthesized netlist instead of 10,794, almost none of them SLVT, and the
failing endpoints are in the register file: the
write decode from ``u_regs.offset_zero_reg`` fans out through a buffer tree
to the 768 mask-register enables and the readback pipeline
(``u_regs.u_readback.stage_value``), 778 ps against 776 ps required at
6b8c37c. It is within the 5% bound (-42 ps) and is the first path to
shorten if the clock tree costs slack. At the top the worst path is now
the egress stage's count (``u_egress_stage.u_upper.count``), and every
port path keeps more than 100 ps, as revision B needs.

The multiplier paths, which had been at the limit, now keep 80 to 110 ps.

.. image:: r05_beam.png
   :alt: pce_beam placed: the macro U with the logic inside it

.. image:: r05_top.png
   :alt: pce_top placed: six partitions in two rows around the spine
