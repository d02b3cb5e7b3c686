Top first route
===============

The top was taken from placement through scan stitching, the clock tree, hold repair, global and detailed routing, fill and the GDS merge, on tile views written from the routed tile, one corner a session. Each fault below was found by a stage or by a sign-off check, and its fix went into the next run.

Scan order
----------

The first stitch put the top's flops ahead of tile 0. The last top flop then stood in the east strip and drove tile 0's scan input 600 um away, which missed the functional clock by 86 ps at placement, since a scan input is timed in both modes. The top's flops moved behind tile 7, which stands beside the east strip. Walking each band in rows then jumped between the west strip's input registers and the east strip in every row (-136 ps); a nearest-first walk removed the jumps.

The sign-off crossing check then found two structures that it can't accept. A chain that ended on ``clk_reg`` flops drove ``scan_out`` from the register domain, and a ``clk_reg`` lockup latch ahead of tile 0 drove a tile pin. Each chain now runs through tiles 0 to 7, half of its ``clk_core`` flops, a ``clk_core`` lockup latch, its ``clk_reg`` flops, a ``clk_reg`` lockup latch and the rest of its ``clk_core`` flops, and the crossing check passes in both modes::

    chain 0 has 422 clk_core, 21 clk_reg and 422 clk_core flops after tile 7, with a lockup latch at each change
    scan shift: PASS ecmp_classifier: 4 chains of 7905 7906 7905 7906 flops, 512 burst bits each

Tracks and pins
---------------

Detailed routing first stopped with DRT-0073: none of the tiles' 6,674 pins had an access point. The tile's M4 and M5 pins lie on the tile's own tracks, 0.012 um off a 0.048 um grid, and at the tiles' places in the top they fell a quarter pitch off the top's stock tracks. The top's M4 and M5 tracks now take their offsets from tile 0's pins (0.048 and 0.054 um), and the floorplan checks that every tile pin lies on a track. The mirrored row lands on the same tracks, because the 11.88 um channel and twice the 0.012 um offset make whole pitches.

GDS
---

Sign-off's LVS found the four mirrored tiles 150 um too low in the first GDS. The layout reader had looked for the tile's LEF beside the DEF, not found it, and placed an empty box without its size. The merge now passes absolute LEF paths and writes no time stamps, so a rebuilt tile GDS stays byte for byte the one that the tile's sign-off run read.

Clock tree
----------

The tree builder takes each tile's clock pin as a sink with the insertion delay of the tile's view (145 to 249 ps at SS). The tiles' pins are reached about 230 ps before the top's registers at SS (336 against 564 ps) and 130 ps before at FF, so that the tiles' registers and the top's line up. At SS the top's port registers lie within 22.4 ps of their own mean and 32.9 ps of the mean of all top registers; the registers on paths to and from the tiles lie within 12.4 ps (layout report).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed standard cells (no taps or fill)
     - 24,241 (411 clock tree, 3,420 hold)
   * - setup, SS, flow (extracted)
     - +107.0 ps
   * - hold, SS and FF, flow (extracted)
     - +34.1 ps, +12.2 ps
   * - router violations
     - 0
   * - flat timing, func, SS: setup and hold
     - +61.7 ps, +34.1 ps
   * - flat timing, func, FF: hold
     - +9.4 ps
   * - flat timing, shift, FF: hold
     - +9.4 ps

Flat timing reads the top's netlist with the tile's netlist and parasitics on all eight copies, so it also times the paths inside the tiles and across their edges.

Sign-off
--------

The first whole run failed LVS on the misplaced tiles and the crossing check on the chain order, both mended above. A preview of the IR check then failed with the first bump array, in which the rails were offset by 25 um in x and neither strip had pads of both rails above it::

    FAIL  ir     drop/VDD: 2.0022 % (at most 1.7), 12.6 mV at load_slew6114 (10.719, 121.77)
                 drop/VSS: 4.3821 % (at most 1.7), 27.6 mV at clkbuf_leaf_76_clk_core (608.202, 240.3)

Over the tiles M8 is closed, so the strips' grid can't draw current sideways from the tiles' straps. Both rails now share the bump columns, from 10 um to 610 um, and interleave in rows 25 um apart, and the drop fell to 0.71%. The whole run at commit ``ac260f6``, with ``-j 12`` (at ``-j 3`` the 429 DRC windows alone would have taken three hours), signed the top off::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    10 of 10 items passed
    PASS  ir           2 of 2 items passed     VDD at the 504 points, VSS at the 432 points of power.sources
    PASS  mutants      2 of 2 items passed     26 of 30, 16 of 20
    PASS  drc          3 of 3 items passed     429 of the die's 2145 windows
    PASS  levels       1 of 1 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=15603 power_mw=272.23 setup_slack_ns=0.10309 hold_slack_ns=0.01177 timed_endpoints=23905
    SIGNOFF PASS ecmp_classifier: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Not run or not in full: the DRC deck ran on a random draw of windows at both levels; LVS traces metal to pins, since the kit has no device extraction; the IR picture adds the top's drop to each tile as one value.

Final-layout checks
-------------------

The project's own checks on the final layouts of both levels, at commit ``54daed8`` (the same layouts as the sign-off run):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func, SS
     - setup +61.7 ps, hold +34.1 ps, no failing endpoint
   * - flat timing, func, FF
     - setup +293.0 ps, hold +9.4 ps
   * - flat timing, shift, SS and FF
     - setup +528.6 ps, hold +34.1 ps and +9.4 ps
   * - scan shift, tile
     - 4 chains of 880 flops, 512 burst bits each intact
   * - scan shift, top
     - chains of 7,905, 7,906, 7,905 and 7,906 flops, 0 and 2 inverting, 512 burst bits each intact
   * - four-state reset run, top
     - every result and register port output known after both releases; 11 of 11 register reads return their reset values
   * - utilization, tile
     - 22.8% of the core less macros and halos, 53.2% with the macros
   * - utilization, top
     - 9.9% of the core less the tiles and halos, 81.9% with the tiles
   * - clk_core insertion at registers, tile, SS and FF
     - 251 to 273 ps and 133 to 147 ps; SRAMs 181 to 200 ps and 93 to 106 ps
   * - clk_core insertion at registers, top, SS and FF
     - 551 to 596 ps and 315 to 329 ps; tile pins 331 to 341 ps and 190 to 198 ps
   * - worst register-pair skew, top, SS
     - -26.0 ps (clk_core), +9.1 ps (clk_reg)
   * - static IR drop across both levels
     - VDD 0.66%, VSS 0.71% of 0.63 V
   * - cell-list report, final layouts
     - no banned cell; SLVT 0.3% (tile) and 3.7% (top)

Each of these checks is seen to fail on its bad input in CI.
