Hold buffers
============

The first routed layouts held 1,535 hold buffers in each tile (of 15,507 placed cells) and 3,420 in the top (of 24,241). They were sorted by the path that needed them, the hold paths before repair were read at both stages that repair hold (after the clock tree and on global routes), and the largest class that the flow itself causes was fixed. The other large classes follow from the port budgets and the register clock's uncertainty, and are left as they are.

Classes
-------

``make hold-classes`` (``scripts/hold_classes.tcl``) finds the buffers that hold repair inserted, follows each chain of them to the pin that it drives, and classes the chain by the worst hold path through that pin at the fast corner, with the functional constraints and ``scan_en`` free, as repair sees them. ``HOLD_STAGE`` picks the stage (default ``6_final``). The classes are:

.. list-table::
   :header-rows: 1

   * - Class
     - Path
   * - register to register
     - a register's output to another register's D pin
   * - scan shift hop
     - a scan flop's output to the next scan input of its chain, or to a lockup latch
   * - SRAM input, SRAM output
     - into or out of an SRAM
   * - tile edge
     - from or to a port of the tile, or a tile pin at the top
   * - top port
     - from or to a port of the top, other than the register port
   * - register port
     - launched or captured by ``clk_reg``, or through a synchronizer
   * - several
     - a chain whose far end pins fall into more than one class

Any other pair of launch and capture pins becomes a class of its own, named by its cells and pins. The report fails when a chain has an open end or no timed path, when the stage logs count more hold cells than it finds, and when it finds none while they count some. Each stage's hold repair now logs the cells that it inserted, counted by name against those that stood before, so that the count does not rest on the names that repair gives. Setup repair inserts a few hold buffers of its own (14 at the top), which the report lists apart. ``make check-hold-classes`` runs it on a small layout whose second hold buffer drives nothing, against a log that counts three, and once more with the buffers renamed. It must fail on each.

Before
------

Buffers by class in the first route, after the tree and in the final layouts:

.. list-table::
   :header-rows: 1

   * - Class
     - Tile, after the tree
     - Tile, final
     - Top, after the tree
     - Top, final
   * - register to register
     - 0
     - 29
     - 16
     - 290
   * - scan shift hop
     - 158
     - 713
     - 432
     - 998
   * - several (register and scan)
     - 0
     - 1
     - 0
     - 171
   * - tile edge
     - 566
     - 792
     - 13
     - 121
   * - top port
     -
     -
     - 684
     - 802
   * - register port
     -
     -
     - 954
     - 1,038
   * - total
     - 724
     - 1,535
     - 2,099
     - 3,420

No chain ends at an SRAM input, since the SRAM clocks already lead the registers (Tile first route, section Clock tree and hold).

Causes
------

Scan hops across clock leaves. The chains are stitched by location before the tree is built, so consecutive flops seldom share a leaf net: 1,846 of the tile's 3,516 hops and 1,410 of the top's hops crossed from one leaf to another. Such a hop carries the skew between the two leaves and the derate on both branches below their common point. On global routes, before repair, the tile had 650 scan hops with a fast-corner hold slack under 13 ps, and every one of them crossed leaves. The capture clock came 26.5 ps after the launch clock on average (late against early arrival, 40 ps at most). At the top a hop from ``u_stash_search0.entry_group_7[1][0]`` (leaf ``clkbuf_leaf_59``) into ``u_stash.gen_entry[2].tail0[0]``, behind a clock gate, showed the same picture:

.. list-table::
   :header-rows: 1

   * - Fast corner, after the tree, before repair
     - ps
   * - launch clock at the flop
     - 378.2
   * - data at SI (clock to QN 36.3)
     - 414.6
   * - capture clock at the flop
     - 439.0
   * - pessimism removed on the common branch
     - -34.3
   * - uncertainty and hold time
     - 8.0 + 7.3
   * - slack
     - -5.4

Hold repair keeps more than the margin in hand on global routes. It pads ends that meet the margin narrowly, to cover the change from global routes to extracted wires. In the tile it found 56 ends under 6 ps, yet inserted 811 buffers, on 770 ends, most of which had 5 to 15 ps before it began (top: 1,307 buffers for 22 ends). The scan hops that crossed leaves made up most of these near-miss ends, so the padding was paid mostly on them. With the old scan order, a repair limited to ends under the margin was tried. With a margin of 10 ps the tile came out at 1,084 buffers but only +4.5 ps at the fast corner after routing, and with 13 ps at 1,492 buffers and +9.7 ps. The padding therefore does what a larger margin would, and it was kept.

Port budgets. Every tile input has a minimum delay of 0 against the registers' mean clock arrival (ECMP classifier constraints, section Tile port budgets). The reference register's clock is taken early and the capturing register's late, with no pessimism removed between them, so the 5% derates on 140 ps of insertion cost about 14 ps at the fast corner, and the capture leaf is often later than the reference. The worst port path after the tree, from ``cmd_in_data[45]`` into ``cmd_out_data[45]``, had a reference clock of 138.6 ps, data at D at 151.6 ps, a capture clock of 165.5 ps, 8.0 ps of uncertainty and 6.2 ps of hold time, and missed by 28.1 ps. At the top the key inputs meet the same budget at about 380 ps of insertion (missing by up to 50.5 ps before repair), and the register port inputs and scan hops of ``clk_reg`` meet its 100 ps uncertainty, which also applies to hold (up to 97.1 ps short).

Fix
---

Once the tree stands, both levels' clock tree stages put each chain segment in order leaf by leaf (``order_chains_by_leaf`` in ``flow/common.tcl``, section SCAN ORDER of each ``cts.tcl``). A segment runs between ports, tile pins and lockup latches. It keeps its first flop, and the pin after its last flop moves to the new last flop. Its flops are taken in the order in which the segment first reaches each leaf net, and within a leaf in their stitched order, so only the hop into a new leaf crosses the tree. A buffer that fed only a moved scan input is removed (31 at the top, none in the tile), and repair after the tree buffers the new wires as it needs. Chain lengths, inversions and the lockup latches are unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - Hops across leaves, before
     - After
     - Scan inputs moved
   * - bank_tile
     - 1,846
     - 321
     - 1,824
   * - ecmp_classifier
     - 1,410
     - 313
     - 1,368

After
-----

.. list-table::
   :header-rows: 1

   * - Class
     - Tile, after the tree
     - Tile, final
     - Top, after the tree
     - Top, final
   * - register to register
     - 0
     - 68
     - 20
     - 159
   * - scan shift hop
     - 16
     - 106
     - 36
     - 102
   * - several (register and scan)
     - 0
     - 3
     - 0
     - 3
   * - tile edge
     - 565
     - 852
     - 1
     - 28
   * - top port
     -
     -
     - 708
     - 836
   * - register port
     -
     -
     - 928
     - 993
   * - total
     - 581
     - 1,029
     - 1,693
     - 2,121

The tile's new views moved the top's timing-driven placement, and the top's tree was built again on it with 249 cells instead of 411. To separate that from the scan order, the top was also taken through the flow as it was before, on the same tile views: it ended with 2,719 hold buffers, of which 616 were on scan hops (594 plus 22 with a register), against 2,121 and 105 with the new order. The top's count is sensitive to small changes. A run that read the constraints after the new order without estimating the moved scan wires first ended with 2,249 (flat hold -5.4 ps at the fast corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - tile: hold buffers, placed cells
     - 1,535, 15,507
     - 1,029, 15,034
   * - tile: setup SS, hold SS and FF (flow, extracted)
     - +7.7, +35.4, +9.4 ps
     - +8.5, +37.4, +8.8 ps
   * - tile: scan_en hold, FF
     - +22.8 ps
     - +22.2 ps
   * - tile: signal wire
     - 272,528 um
     - 275,196 um
   * - top: hold buffers, clock tree cells, placed cells
     - 3,420, 411, 24,241
     - 2,121, 249, 22,961
   * - top: setup SS, hold SS and FF (flow, extracted)
     - +107.0, +34.1, +12.2 ps
     - +101.5, +39.7, +10.3 ps
   * - flat timing, func SS: setup, hold
     - +61.7, +34.1 ps
     - +62.3, +11.5 ps
   * - flat timing, func FF: hold
     - +9.4 ps
     - -4.9 ps, 38 endpoints (``res0_*``, ``res1_*``)
   * - flat timing, shift SS: setup, hold
     - +528.6, +34.1 ps
     - +642.0, +11.5 ps
   * - flat timing, shift FF: hold
     - +9.4 ps
     - -4.9 ps, the same 38 endpoints
   * - flat timing, FF, with the ``res*`` outputs left out
     -
     - +10.3 ps (inside the tiles +10.4 ps, across tile edges +50.4 ps)
   * - scan shift, tile and top
     - PASS
     - PASS, chains of 880 and of 7,905 to 7,906 flops, 512 burst bits each

With eight tiles the design now holds 143,233 placed cells (8 x 15,034 + 22,961), against 148,297 before.

Flat hold fails at the fast corner on the top's result outputs. Flat timing counts them from the mean clock arrival of all registers, which the tiles' registers dominate, while the top's own flow counts them from its own registers and reads +37.7 ps on the worst of them, ``res0_valid``. On the new placement the tree reaches the tile pins 252 to 260 ps after the root at the fast corner (236 to 250 ps before), with the top's registers where they were (mean 379.9 ps), so the tiles' registers come later against the top's and these outputs lose at least 14 ps in flat timing. The flow as it was before, on the same tile views, fails in the same place (-3.8 ps, 33 endpoints), so the failure comes with the top's tree on the new placement, not with the hold work. It is left to the top's tree, whose balance of tile pins against top registers is being reworked.

Runtimes at 4 threads: the tile from floorplan to views 105 s, the top from floorplan to final 104 s, the four flat timing runs 146 s, both scan shift runs 14 s, the class report about 3 s a level.

Hold split between tiles and the final layouts
----------------------------------------------

The scratch run above showed the tile edge class to be a budget artefact: a hop between two tiles was budgeted as if the neighbour's flop switched at the clock edge itself. Each hop now has a 20 ps hold split (ECMP classifier constraints, section Tile port budgets): the sending tile holds its outputs for 20 ps after the clock, which a flop's clock-to-output covers with no buffer, and the receiving tile counts on them, in both modes. The flat timing runs check every hop with both tiles' real delays.

The flat hold failure on the ``res*`` outputs came from the reference, not from the layout. Flat timing read the sign-off constraints, whose procedures take the mean clock arrival over every register of the flat design, the tiles' 28,160 included, while the port budgets count from the top's own registers, as sign-off does with the tiles as views and as the chip will. Flat timing now reads the hand-off constraints of each mode and corner, which hold the top's own mean arrival as numbers (ECMP classifier integration notes, section Timing model), and its report gives both means. On the final layouts they lie 3.6 ps apart at the fast corner.

The final layouts also carry the move engine with overlapped moves (run record Insert time). Figures of the build that the whole sign-off runs judged:

.. list-table::
   :header-rows: 1

   * - Class
     - Tile, final
     - Top, final
   * - register to register
     - 92
     - 188
   * - scan shift hop
     - 108
     - 112
   * - several (register and scan)
     - 4
     - 1
   * - tile edge
     - 615
     - 166
   * - top port
     -
     - 1,083
   * - register port
     -
     - 983
   * - total
     - 819
     - 2,533

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Final
   * - tile: hold buffers, placed cells
     - 1,535, 15,507
     - 819, 14,719
   * - top: hold buffers, clock tree cells, placed cells
     - 3,420, 411, 24,241
     - 2,533, 409, 23,387
   * - design: hold buffers, placed cells
     - 15,700, 148,297
     - 9,085, 141,139
   * - sign-off: tile setup, hold
     - +11.4, +8.7 ps
     - +53.1, +10.0 ps
   * - sign-off: top setup, hold
     - +103.1, +11.8 ps
     - +76.5, +9.5 ps
   * - flat timing, func SS: setup, hold
     - +61.7, +34.1 ps
     - +59.4, +31.6 ps
   * - flat timing, FF hold, both modes
     - +9.4 ps
     - +10.1 ps

Not done
--------

* The top port class (1,083) comes from a minimum delay of 0 on the key inputs, which the specification gives no hold budget for, and the register port class (983) from the 100 ps uncertainty of ``clk_reg``, which the plan sets (ECMP classifier plan, section Clocks, resets and modes) and the constraints apply to hold as well. Both are left as they are. The top's count moves by a few hundred between layouts with little change in the design.
* The tile's remaining tile edge buffers (615) sit on inputs whose capturing flop is clocked later than the reference register. Hanging the port registers on earlier taps was not tried, because the plan keeps registers on port paths within 30 ps of the mean arrival.
* The tree builder's options for skew on purpose changed nothing in the tile.
