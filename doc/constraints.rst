ECMP classifier constraints
===========================

The classifier is constrained at two levels, the hardened ``bank_tile`` and the top ``ecmp_classifier``, each in a functional mode (``func``) and a scan shift mode (``shift``). The top's port budgets are those of the interface specification. The tile's budgets are not given there, so they are derived below from the chains that join the tiles at the top.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_reg`` (top only)
     - ``scan_en``
   * - ``func``
     - 909 ps
     - 4 ns, asynchronous to ``clk_core``
     - held at 0
   * - ``shift``
     - 10 ns
     - 10 ns, in phase with ``clk_core``
     - free

In functional mode the two clocks are unrelated. Every path between them is bounded to one core period without clock latency, with no hold check, rather than cut. Only the register port crosses there, and the lockup latches of the scan chains, which carry no data while ``scan_en`` is low. Each reset is bounded the same way from its pin, to one period of the clock that it resets.

In shift mode the tester must drive both clocks from one shift clock, in phase. Paths between the domains, including the scan chains through their lockup latches, are then timed as paths between two branches of one clock. The register port's own crossings keep their functional bound there.

Tile port budgets
-----------------

Every chain that joins the tiles is registered in each tile (ECMP classifier plan, sections Search pipeline and Table updates). With the floorplan's 140 um tiles and 12 um channels, every signal between tiles is then a register-to-register hop of one tile width plus one channel in one core cycle. Of the 909 ps cycle, the 30 ps setup uncertainty leaves 879 ps, which is split three ways:

* the tile side that crosses the tile gets 500 ps,
* the tile side that meets a register at its pin gets 299 ps,
* the channel gets 80 ps.

The channel share covers the 12 um wire and its pin access, well under 10 ps at the slow corner, and the skew between the clock pins of two neighbouring tiles, which the top's tree balances. The rest is margin for buffers that the top adds at the tile pins. A flop's clock-to-output at the slow corner is about 70 ps and its setup about 40 ps, so even the 299 ps side leaves room for a buffered wire of several tens of microns.

A tile's input delay is the launching tile's share plus the channel, and its output delay is the channel plus the receiving tile's share. Timed alone, each tile then meets its own share, and two neighbours that both meet their shares meet the hop at the top.

.. list-table:: Functional mode budgets (ps, against the tile's mean clock arrival)
   :header-rows: 1

   * - Ports
     - Register sits at
     - Launching side
     - Channel
     - Receiving side
     - Input delay
     - Output delay
   * - ``key0_*``, ``key1_*`` (west to east)
     - input pin
     - 500
     - 80
     - 299
     - 580
     - 379
   * - ``cmd_*`` (east to west)
     - input pin
     - 500
     - 80
     - 299
     - 580
     - 379
   * - ``res0_*``, ``res1_*`` (west to east)
     - output pin
     - 299
     - 80
     - 500
     - 379
     - 580
   * - ``rsp_*`` (west to east)
     - output pin
     - 299
     - 80
     - 500
     - 379
     - 580
   * - ``core_reset``
     - input pin
     - 580 (top)
     -
     - 299
     - 580
     -
   * - ``scan_in``, ``scan_out``
     - chain end
     - 250
     - 429
     - 200
     - 679
     - 629

The key and command chains are registered as they enter the tile and forwarded from that register across it, so their output path is the long one. The result and response chains merge the incoming word with the tile's own and register it at the east edge, so their input path is the long one.

``core_reset`` comes from one register at the top that reaches all eight tiles, so the top keeps the launching share and the channel together, and the tile registers the reset at its pin.

The scan chains are not exempt in functional mode, because holding ``scan_en`` low does not stop the timer from checking the flops' SI pins. The longest scan hop, from tile 3 at the east end of the north row to tile 4 at the west end of the south row, runs about 600 um along the centre channel. The tile keeps 250 ps for its last flop and 200 ps for its first, and leaves 429 ps to the top for that wire. Both shares are easy to meet when the stitching starts and ends each chain near its pins on the south edge.

``tile_id`` is tied to a constant at the top, so it has no budget. It is bounded to one core period, with no hold check, and registered at the pin.

For hold, every tile output must hold its data for at least 20 ps after the clock (a minimum output delay of -20 ps), and every tile input counts on those 20 ps (a minimum input delay of 20 ps). A flop's clock-to-output at the fast corner already covers them, so the sending tile needs no buffer for them, and the receiving tile is spared the hold buffers that a budget of 0 put at its inputs, where the neighbour's own flop delay was left out. The tiles' clock pins are balanced by the top's tree, so the hop keeps the 20 ps, and flat timing across the tile edges checks every hop with both tiles' real delays. ``scan_en`` comes from the top's port through its buffer tree and keeps a minimum of 0. The same minimums hold in shift mode.

In shift mode the core clock runs at 10 ns and every tile port has 2.0 ns in and out, the same as the top's ports in that mode.

Tile port budgets at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.2 GHz grade (ECMP classifier plan, section Speed grade 1.2 GHz) has 833 ps, and 803 ps after the setup uncertainty. The channel keeps its 80 ps, and the two tile sides give up the 76 ps in proportion, 460 ps for the side that crosses the tile and 263 ps for the side that meets a register at its pin. On the routed tile of release 1.1 at the SS corner these budgets left +20.1 ps at the inputs and -1.0 ps on the worst result output, and the hops between tiles at the top +128.5 ps. The scan pins keep 250 ps and 200 ps in the tile, and the top's wire from tile 3 to tile 4 gets 353 ps. The hold split, the shift mode and the tile number are as at 1.1 GHz. The grade's constraints are the files named ``_1200``.

.. list-table:: Functional mode budgets of the grade (ps, against the tile's mean clock arrival)
   :header-rows: 1

   * - Ports
     - Launching side
     - Channel
     - Receiving side
     - Input delay
     - Output delay
   * - ``key0_*``, ``key1_*``, ``cmd_*``
     - 460
     - 80
     - 263
     - 540
     - 343
   * - ``res0_*``, ``res1_*``, ``rsp_*``
     - 263
     - 80
     - 460
     - 343
     - 540
   * - ``core_reset``
     - 460 (top)
     - 80
     - 263
     - 540
     -
   * - ``scan_in``, ``scan_out``
     - 250
     - 353
     - 200
     - 603
     - 553

The top's own constraints at 1.2 GHz differ from those at 1.1 GHz only in the period and in the bounds of one core period on the resets, the crossings and the scan outputs.

Hand-off constraints
--------------------

The constraints above count the port budgets from the mean clock arrival at each level's registers, which the sign-off command's procedures measure once the tree is built, so they can't be read where that command is not installed. For the hand-off, scripts/handoff_sdc.tcl reads them on the routed level with its extracted parasitics, as sign-off reads them, and writes them again for each mode and corner with those arrivals as numbers. Each delay then counts from the clock edge at the port. An input delay is the budget plus the arrival at the register nearest the mean (late for the maximum, early for the minimum). An output delay is the budget less the arrival at that register (early for the maximum, late for the minimum) and less the clock reconvergence credit that the timer gives the port's worst path against it, so output delays differ by a few picoseconds from port to port. Every other line is copied with its comment. ``make check-handoff-sdc`` times both levels in both modes at the three corners with each set of constraints, and the worst setup and hold slack of every path group and every port must agree within 1 ps.
