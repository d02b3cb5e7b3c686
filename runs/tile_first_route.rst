Tile first route
================

The tile was taken from placement through scan stitching, the clock tree, hold repair, global and detailed routing, fill and the GDS merge, and then through one whole sign-off run.

Clock tree and hold
-------------------

The tree builder first put the seven SRAM clock pins (25 fF each) on the register tree as plain sinks. The SRAMs then clocked about as late as the flops, and every SRAM input needed some 50 ps of hold at the fast corner, so the first hold repair added 2,036 buffers, most of them on the 1,347 SRAM inputs. Each SRAM clock pin was given its own buffer, fed from a tree net that arrives early, so that the SRAMs lead the registers' mean by 27 to 43 ps at the fast corner. Only about ten hold chains now end at SRAM inputs; the rest end at scan inputs (about 700) and flop D pins (about 400).

.. list-table::
   :header-rows: 1

   * - Figure
     - First try
     - Current
   * - hold buffers
     - 2,036
     - 1,535
   * - clock tree buffers
     - 322
     - 322
   * - placed standard cells (no taps or fill)
     - about 16,000
     - 15,507
   * - setup, slow corner
     - +22.2 ps (sign-off)
     - +7.7 ps (flow, extracted); +11.4 ps (sign-off)
   * - hold, fast corner
     - shift mode -55 ps (sign-off)
     - +9.4 ps (flow, extracted); +8.7 ps (sign-off)

Global routing overflowed by 23,405 tracks in its first pass and cleared in five iterations; the tightest spot (118%) lies over the counter SRAM, which the middle band's wires must cross on M5 and M6. Detailed routing finished with no violation and 272,228 um of signal wire, none above M6.

Sign-off
--------

The whole run, made on the first try's database, gave SIGNOFF FAIL with 23 checks passing, among them equiv, rtl, crossings, placement, routing, grid, ir (0.655% against 0.8%), drc (no class beyond a stock block's) and lvs::

    FAIL  slack       shift-mode hold -55 ps, scan_en to own_tile[1]/SE
    FAIL  electrical  8 scan-enable tree pins at 364 ps slew (limit 320); 159 inputs without a buffer
    FAIL  gatesim     an assertion of the move engine fired before the reset had arrived
    FAIL  mutants     25 of 30 in the tile's own draw
    ERROR record      no runs/signoff.csv yet

Every input port was then buffered, a tree was built for ``scan_en`` and left free for repair, and the SRAM clocks were moved as above. On the current database ``slack``, ``electrical`` and ``clocks`` pass, and so do ``placement``, ``grid``, ``routing``, ``drc``, ``lvs``, ``macros`` and ``ir``. The bench now holds the design's assertions off until the first core reset is released. A second whole run on the current database (commit ``fa07ebc``, with ``--record``, which wrote runs/signoff.csv) passed 26 checks, gatesim among them, and failed only mutants::

    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
          survivor 19: tile_search.sv:203  held bit test stuck at 1
          survivor 22: tile_command.sv:335 decrement of a saturated counter, bit 3 stuck at 0
          survivor 12: tile_command.sv:134 clear's last bitmap address, one constant bit
          survivor 24: tile_command.sv:391 data of write responses not cleared
          survivor 6:  clock_gate.sv:9     queue entry clock gate inverted
    SIGNOFF FAIL bank_tile (not signed off): 26 passed; failed: mutants

Not done: the tile's LEF and Liberty views are still written from the placed database, not the routed one, and the top has no clock tree or routing yet.

The bench then gained a test of a saturated counter's decrement, and the tile's own runs took every bench test. The third whole run, at commit ``496aaa5``, signed the tile off::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed   (26 of 30, 19 of 20)
    PASS  record       18 of 18 items passed
    SIGNOFF PASS bank_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
