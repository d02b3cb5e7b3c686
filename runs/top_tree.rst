Top tree and open tile outputs
==============================

The routed top of the first route had two faults that no check caught. It held 90 buffers that drove nothing, and the layout report placed its port registers 32.9 ps from the mean clock arrival of all its registers at SS, where the plan allows 30 ps. Both were taken up together, since the fix of the first moved the placement and with it the clock tree.

Buffers without a load
----------------------

In each stage's database of the top, the cells whose every output is open or on a net without a load or port were counted. The placed, stitched and clock tree databases have none. All 90 appear in ``5_1_global``, named ``wire6715`` onwards, so they come from repair on global routes. Each of them sits at a tile edge on an output that the plan leaves open (ECMP classifier plan, section Table updates): 34 on the command outputs of tile 0, 34 on those of tile 4 and 22 on the key outputs of tile 7, the end of the south row.

The netlist gives every such pin a net with a driver and no load, 424 nets in all (145 command bits at each of tiles 0 and 4, 132 key bits at tile 7 and one response data bit at each of tiles 3 and 7 that the move engine does not read). Repair on global routes buffers nets at the tiles' edges whether or not they have a load, so it took some of these as well.

The top's floorplan stage now removes every net that only a tile output drives and nothing loads, before the die is made, so that these pins stay open in the layout and in the written netlists::

    flow: 424 tile outputs without a load left open

The layout report gained a section that counts cells which drive no load at each level and fails on any. On the first-route top it reports the fault, and ``make check-layout-report`` shows the same failure on the tile with one added buffer whose output reaches nothing::

    90 cells drive no load
      wire6715 (BUFx5_ASAP7_75t_R)
    FAIL cells: 90 cells drive no load, such as wire6715 (BUFx5_ASAP7_75t_R)

    the tile with a buffer that drives nothing: FAIL cells: 1 cells drive no load, such as unloaded_buffer (BUFx4_ASAP7_75t_R)

The rebuilt top and the tile both report ``0 cells drive no load`` at SS and FF.

Port registers and the mean arrival
-----------------------------------

The port budgets count from the mean clock arrival at the top's own registers, 563.5 ps at SS in the first route. Neither the tiles nor the lockup latches pulled that mean. The tiles' clock pins are macro pins and stay out of it, and the four ``clk_core`` lockup latches (550.9 to 557.9 ps) are too few among 3,384 registers to move it. The port registers themselves were late instead.

.. list-table:: Port registers at SS in the first route, at their clock pins
   :header-rows: 1

   * - Registers
     - Count
     - Arrival (ps)
     - From the mean (ps)
   * - east strip
     - 42
     - 560.3 to 569.9
     - -3.2 to +6.4
   * - key inputs, west strip
     - 132
     - 576.1 to 579.0
     - +12.6 to +15.5
   * - ``u_core_reset_sync`` (both stages)
     - 2
     - 596.4
     - +32.9

The two reset synchronizer flops were the latest registers of the top. They stood in the centre channel near x = 348 um, each alone on a leaf, behind a chain of eleven buffers that the tree builder had added below the trunk to match the tiles' insertion delay. At the clock tree stage, with estimated parasitics, they were only 14.2 ps after the mean and the key registers 4 ps after it.

The estimate prices the long trunk wires higher than extraction does. From the root to the branch point above the synchronizers (``clkbuf_5_1_0_clk_core``) the tree took 321.0 ps estimated and 242.0 ps routed. Branches that are mostly wire shorten in the same way after routing, while branches that are mostly padding buffers hardly do. Below that point the result registers' branch fell from 355.1 to 318.3 ps, while the synchronizers' branch fell only from 370.7 to 354.4 ps. So the buffer-padded branches came out about 20 ps late against the rest of the tree once routed.

A tighter skew bound does not reach this. With ``-max_skew 10`` in place of 20 the clock tree database came out identical. The tree builder's log shows that it keeps back about 71 ps for what legalizing and routing may add, which already takes up the whole bound of 20 ps, so a smaller bound does not steer the tree.

The rebuilt placement, without the open nets, gave a tree in which the synchronizers share a leaf of three sinks at x = 370 um and arrive at 563.6 ps, and the key registers arrive between 564.2 and 569.5 ps. The port registers are now within 5.9 ps of the mean of all registers at SS and 8.5 ps at FF, so the tree settings stay as they were (``-max_skew 20``).

Note that ``rst_core_n`` and ``rst_reg_n`` are bounded by ``set_max_delay -ignore_clock_latency`` (constraints, section Clocks and modes), so the clock arrival at the synchronizers enters no port budget. The layout report still counts them among the port registers, which is stricter than the budgets need.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - This run
   * - cells that drive no load, top
     - 90
     - 0
   * - placed standard cells, top (no taps or fill)
     - 24,241
     - 23,768
   * - clock tree and hold cells, top
     - 411 and 3,420
     - 358 and 3,134
   * - cells added by repair on global routes
     - 4,064
     - 3,471
   * - after the tree: setup SS, hold SS and FF (flow)
     - +60.7, +26.8, +7.8 ps
     - +34.9, +27.1, +7.2 ps
   * - after global routes: setup SS, hold SS and FF (flow)
     - +105.6, +32.8, +11.1 ps
     - +85.1, +33.7, +11.3 ps
   * - final: setup SS, hold SS and FF (flow, extracted)
     - +107.0, +34.1, +12.2 ps
     - +90.2, +32.6, +9.9 ps
   * - clk_core arrival at the top's registers, SS
     - 550.9 to 596.4 ps, mean 563.5
     - 544.5 to 577.8 ps, mean 563.7
   * - port registers from the mean of all registers, SS and FF
     - 32.9 and 6.2 ps
     - 5.9 and 8.5 ps
   * - registers at tile pins from the mean, SS
     - 15.5 ps
     - 7.9 ps
   * - worst register-pair skew, SS
     - -26.0 ps
     - -19.5 ps
   * - flat timing, func, SS: setup and hold
     - +61.7, +34.1 ps
     - +61.7, +32.6 ps
   * - flat timing, func and shift, FF: hold
     - +9.4 ps
     - +9.4 ps
   * - sign-off slack group: setup and hold
     - +103.1, +11.8 ps
     - +96.2, +9.3 ps
   * - sign-off clocks group: func port registers from the mean, SS
     - passed
     - 3.9 ps (172 registers)
   * - scan shift, top
     - PASS
     - PASS, the same chain lengths
   * - four-state reset run, top
     - PASS
     - PASS

The stage figures come from the flow's own lines in ``make flow-top-final``, the arrivals and cell counts from ``make layout-report-top``, the sign-off figures from ``signoff run signoff/ecmp_classifier.toml --only slack,clocks -j 4`` (SIGNOFF PARTIAL, both groups passed), and the rest from ``make flat-timing``, ``make scan-shift-top`` and ``make xcheck-top``.

Open
----

* The port registers' place against the mean depends on where placement puts them relative to the tree's padding chains, and the flow holds it nowhere. The layout report prints it against the 30 ps goal but does not fail on it.
* The plan's size section still gives the first route's 24,241 placed cells for the top.
* Only the slack and clocks groups of the sign-off were run on this layout, not the whole sign-off.
