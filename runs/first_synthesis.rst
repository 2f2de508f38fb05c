First synthesis: cells per unit
===============================

The whole RTL was synthesized at full size, three lanes, with hierarchy kept,
by ``scripts/count_cells.sh`` (Yosys ``synth``, then ``abc -D 8700`` on the slow
library). Buffers that the flow's own synthesis adds are not in these figures.
The flow's flat synthesis of the same RTL (``flow/run.sh synth``) gave 154,541
cells, of which 77,600 are the buffers that ABC leaves and the floorplan step
removes, so about 77,000 logic cells and 10,073 flops.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Plan
   * - lane, each of three (fetch, accumulators, statistic, class, collars)
     - 18,246
     - 306,000
     - 8,500
   * - of which the test statistic
     - 8,158
     - 114,500
     - 
   * - of which the accumulators
     - 6,398
     - 88,700
     - 
   * - shared inverter
     - 7,634
     - 106,247
     - 2,500 to 5,000
   * - registers and APB interface
     - 1,492
     - 31,983
     - 1,000
   * - memory BIST controller and collars
     - 1,258
     - 16,131
     - 1,500
   * - all standard cells
     - 64,056
     - 1,059,255
     - 30,500

The lanes are 2.1 times their estimate. Each lane has nine multipliers: three
17-bit residual products, each split in two, three 12 by 12 term products and
three update products. The per-term exponents of the inverse and the dithered
rounding, which the design review asked for, widen the statistic and the
accumulators further. The inverter is at the top of its revised budget.

``LANES`` stays at 3. Two lanes would come nearer the planned 30,500 cells
(about 45,800), but the block's throughput target is 345 Msamples/s, one sample
per lane per cycle for three lanes, and the locked goal ``bench_samples_per_cycle``
needs 3.0. The size check allows 1.5 times the 61,000 cells of the limits, and
both counts above are within it. The core area is sized from these figures:
about 1.06 mm2 of cells before scan, clock tree and repair, which add 25 to
35%, and 2.04 mm2 of macros.
