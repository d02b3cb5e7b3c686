First synthesis
===============

Both levels were synthesized at full size at 909 ps on the slow corner, with the approved cell list as don't-use, registers kept as written and the tile as a black box at the top. The cell-list report is clean at both levels (no banned instance, SLVT 1.4% of the tile and 1.1% of the top).

.. list-table:: Tile cells by unit against the plan's size estimates
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Plan
   * - search ports (two), key to result
     - 5,995
     - 2,230
     - 6,500
   * - command sequencer, queue and response
     - 3,945
     - 1,165
     - 4,000
   * - SRAM wrappers and tile top level
     - 1,958
     - 149
     -
   * - tile total
     - 11,898
     - 3,520
     - 10,500 before the tree, hold and repair

.. list-table:: Top cells by unit (stash depth 8)
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - stash and its two searches
     - 5,108
     - 5,500
   * - move engine with its hash units
     - 5,683
     - 4,000
   * - register file, register port, reset synchronizers
     - 784
     - 1,500
   * - key inputs, result merges and top level
     - 1,263
     - 1,300
   * - top total
     - 12,838
     - 12,300 before the tree, hold and repair

The engine is 42% over its estimate. Its flops have only an inverted output in this kit, every load-enabled register costs a multiplexer, and the refill choice out of the stash is a 121-bit selector; the estimate counted none of these.

Stash depth
-----------

The original estimate reaches 159,000 placed cells with 7,500 to 8,200 cells a tile of clock tree, hold buffers and repair, and 2,700 at the top. Added to these counts, that gave about 8 x 19,750 + 15,540 = 173,500 cells at depth 8, so the depth was first set to 4, the smallest accepted.

The first routed tile then showed the estimate's overhead to be far too high: 15,507 placed cells in all, with 322 clock tree cells and 1,535 hold buffers (see the tile's first route). Eight tiles make about 124,000 cells, and the top at depth 4 about 14,500 after its own tree and hold repair, about 138,500 in all. The depth is therefore set to 12, the largest accepted, which comes nearest the planned size. The design is still about 9% under it, and the planned size is corrected to about 145,000 placed cells.

.. list-table:: Top at three depths
   :header-rows: 1

   * - Depth
     - Synthesized
     - Placed (before tree and hold repair)
     - Placed WNS
   * - 4
     - 10,100
     - 12,730
     - +34.1 ps
   * - 8
     - 12,838
     - 15,848
     - +92.3 ps
   * - 12
     - 15,603
     - 18,540
     - +58.4 ps

Throughput does not depend on the depth.

Timing by the synthesis estimate: the tile meets 909 ps with 11 ps to spare (queue read pointer to the command sequencer's bucket address), the top with 1 ps (the engine's busy flag to its state register).
