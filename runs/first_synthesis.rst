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

The plan reaches 159,000 placed cells with 7,500 to 8,200 cells a tile of clock tree, hold buffers and repair, and 2,700 at the top. Added to these counts, that gives about 8 x 19,750 + 15,540 = 173,500 cells at depth 8. One entry of the stash costs about 640 cells (its flops, its two compares and its share of the engine's selectors), so depth 4, the smallest accepted, saves about 2,600 cells and still leaves the design near 171,000. The depth is therefore set to 4, nearest the planned size, and the planned size is corrected to about 171,000 placed cells; the final figure comes with the hold repair of the first full layout. Throughput does not depend on the depth.

.. list-table:: Top at the two depths
   :header-rows: 1

   * - Depth
     - Synthesized
     - Placed
     - Whole design placed, before the tree and hold repair
   * - 8
     - 12,838
     - 15,848
     - 121,184
   * - 4
     - 10,100
     - 12,730
     - 118,066

Timing by the synthesis estimate: the tile meets 909 ps with 11 ps to spare (queue read pointer to the command sequencer's bucket address), the top with 1 ps (the engine's busy flag to its state register).
