ECMP classifier integration notes
=================================

The classifier sits in each pipe between the parser, which abuts its west edge, and the ECMP member selector on its east edge. It is delivered as one hard macro, ``ecmp_classifier``, with eight copies of the hardened ``bank_tile`` inside. These notes cover what the chip has to provide around it. Port behaviour is given in the interface specification.

Outline and pins
----------------

The macro is a 2:1 rectangle of 648 x 324 um, long west to east, with its origin at the south-west corner. It uses M1 to M7 for signals and M8 and M9 for its supplies. Keys and the core clock enter on the west edge, results leave on the east edge, the register port is at the north end of the east strip, and the scan pins are on the south edge below it. The table below is written from the final abstract; positions are the pin centres along their edge.

.. include:: pin_map.rst

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are full-height M9 straps, alternating every 5.4 um over the whole macro, and the macro's pins are those straps. M8 is closed over the tiles, so the chip must feed the straps from above, on M9 or through its own bumps, and not along M8.

The IR figures assume bumps at a 50 um pitch for each rail: 16 um pads in columns every 50 um from 10 um to 610 um off the west edge, shared by both rails, with the two rails' rows 25 um apart (91 ``VDD`` and 78 ``VSS`` pads). Each strip between and beside the tiles needs pads of both rails above it. The 2.5% static IR-drop limit of the specification is shared as 0.8% inside each tile and 1.7% in the top, at the SS corner with the specification's SRAM powers. The pads are taken as ideal sources. The worst drop across both levels is then 0.66% of the supply, so the chip's bumps and grid above the pads may add up to 1.84% (11.6 mV at 0.63 V) before the specification's 2.5% is reached.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Entry
     - Insertion delay to the registers, SS / TT / FF (ps)
     - Notes
   * - ``clk_core``
     - 1.1 GHz (909 ps)
     - west edge, mid-height
     - 580 / 421 / 330
     - launches and captures the key and result ports
   * - ``clk_reg``
     - 250 MHz
     - north edge
     - 250 / 179 / 139
     - asynchronous to ``clk_core``; launches and captures the register port

The insertion delays are the mean clock arrival at the top's own registers in the layout report of the final top. Port budgets are counted from that mean, and the registers on port paths lie within 30 ps of it, so the chip's tree should deliver ``clk_core`` to the parser's launching flops and the member selector's capturing flops that much later than to the macro's clock pin. Both clocks run at 100 MHz in scan shift, in phase, from the tester's shift clock.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at the macro (functional mode)
   * - ``key*`` inputs
     - arrive at most 410 ps after the clock edge
   * - ``res*`` outputs
     - required at most 365 ps before the next edge
   * - ``reg_*`` inputs and outputs
     - 2.0 ns input and output delay against ``clk_reg``
   * - ``scan_*`` (shift mode)
     - 2.0 ns against the shift clock

Every input is characterized with a ``BUFx4_ASAP7_75t_R`` driver; outputs drive 4 fF (10 fF on ``reg_*``).

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low and can be asserted asynchronously. Each is synchronized in its own domain and released synchronously inside the macro.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, it
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles and 4 ``clk_reg`` cycles
     - takes effect at the third ``clk_core`` edge, drops keys and results in flight, returns every core register to its reset value, leaves the SRAM contents undefined and sets STATUS bit 10. Keys sampled at the first four ``clk_core`` edges after the release are dropped, and the core leaves reset at the fifth. Register accesses wait for it; a read in flight is performed afterwards and a write in flight is acknowledged without being performed.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles and 8 ``clk_core`` cycles
     - holds ``reg_ack`` low and clears the register side of the port. Lookups and commands in the core go on. A write in flight may or may not have been performed.

The interface specification, section Resets, gives the cycle-exact behaviour, with both resets together. After a core reset the host brings the table up as follows:

1. Leave CTRL.enable at 0 (its reset value). It must stay 0 until the clear has ended. Keys still return results, all misses.
2. Write COMMAND = clear and poll STATUS until busy is 0 and the outcome is cleared (about 300 core cycles).
3. Write 1 to STATUS bit 10 to clear the reset flag.
4. Insert the entries, then set CTRL.enable.

Register port
-------------

The register port is a four-phase handshake in the ``clk_reg`` domain (interface specification, section Register port). The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high. The host then drops ``reg_req`` and waits for ``reg_ack`` to fall before the next request. An access takes about 8 ``clk_reg`` cycles at the rated frequencies.

The port's input and output registers are in the ``clk_reg`` domain and the register file is in the ``clk_core`` domain. The request level crosses into the core through a two-flop synchronizer, with address, write flag and data held stable beside it as qualified data, and the acknowledgement crosses back through a two-flop synchronizer. Either clock may run at any frequency up to its rated one, with no relation between the two. Every path between them is bounded to one core period, so the macro's constraints hold for any phase.

Scan
----

The macro has four scan chains, ``scan_in[k]`` to ``scan_out[k]``, of 7,914 or 7,915 flops. Each runs through chain k of tiles 0 to 7 and then through a quarter of the top's own registers, with a lockup latch wherever it changes between ``clk_core`` and ``clk_reg``, and ends on a ``clk_core`` flop. The scan flops have only an inverted output, so chains 0 and 2 invert the shifted data and chains 1 and 3 do not.

In shift mode the tester holds ``scan_en`` at 1 and drives ``clk_core`` and ``clk_reg`` from one shift clock of at most 100 MHz, in phase, so that the lockup latches hand the data across the two domains. The chains shift one bit a clock. Clock gates are open while ``scan_en`` is 1. In functional mode ``scan_en`` must be held at 0, and ``scan_in`` must still be driven or tied, because the macro has no pull cells.

Timing model
------------

Each level is delivered with a Liberty timing model at the slow, typical and fast corners (``<level>_slow.lib`` and so on), for the kit's SS, TT and FF libraries. Each model is written from the routed level with its extracted parasitics and built clock tree, one corner a session, so its arcs hold the clock insertion delay of the level itself. At the chip level the macro is timed by its model against the port budgets above, at the corner of the model. The models are written without the constraints' driving cells, because the chip's own drivers are timed with the chip.

For timing a level on its own netlist, each level also has a hand-off SDC for every mode and corner:

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Corner
   * - ``<level>_slow.sdc``, ``<level>_typical.sdc``, ``<level>_fast.sdc``
     - functional
     - SS, TT, FF
   * - ``<level>_shift_slow.sdc``, ``<level>_shift_typical.sdc``, ``<level>_shift_fast.sdc``
     - scan shift
     - SS, TT, FF

They are plain SDC and read no other file. A session reads the kit's cell and SRAM libraries at one corner, the level's netlist and SPEF (the top also needs the tile's LEF and Liberty, which are in its folder), and the SDC of that corner. The SDC of one corner must not be used with the libraries of another. Every port delay counts from the clock edge at the clock port. It already holds the clock arrival at the level's registers at that corner, which the comment above each group of delays gives, so the clocks must be propagated (the file says so itself) and no latency may be added.

Every figure that rests on the SRAMs is an estimate. The kit has a typical view of each SRAM only, and the same view stands in at every corner, derated by 10% each way instead of the 5% of the cells. This holds for every arc of the tile's and the top's models whose path passes through an SRAM, at all three corners, and for every such path in a session on the netlist.

Hand-off views
--------------

``make handoff`` fills three folders under build/handoff/1.1/, each with a MANIFEST of sha256 checksums, and the same three for release 2.0 (below). Release 1.1 takes the top from the ECO layout and the tile from release 1.0, whose layout it keeps. ``make handoff HANDOFF_RELEASE=1.0`` fills build/handoff/1.0/ with the views of release 1.0:

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``bank_tile/``
     - GDS, LEF abstract, Liberty at the three corners, the final netlist, SPEF and the six hand-off SDC files
   * - ``ecmp_classifier/``
     - the same for the top, with the tile's LEF and Liberty for its netlist
   * - ``design/``
     - the cell-list script, the approved and banned cell lists with their table, the cell-list reports of both final layouts and the run table (``runs.rst``, ``signoff.csv``)

The flow extracts one set of parasitics, because the kit has one set of extraction rules, and every corner reads it. Each level therefore has one SPEF, which serves the slow, typical and fast corners alike. The top's abstract and pin map are those of release 1.0. ``make handoff-read`` copies each level's folder to a scratch folder, checks its checksums there and reads every SDC in a session that takes nothing else but the kit's libraries. The figures it reports match those of the routed database.

Release 2.0: the 1.2 GHz grade
------------------------------

Release 2.0 is release 1.1 implemented again for a core clock of 1.2 GHz (833 ps), so that two lookups a cycle serve a 1.6 Tb/s pipe of 64-byte packets. It takes the place of the 1.1 GHz macro with the same outline, the same pins (the pin map above, checked against the grade's abstract), the same 14-cycle latency, the same register map with the command time-out, and the same port budgets (keys 410 ps, results 365 ps, the register port 2.0 ns). Only the following differ.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
   * - ``clk_core`` in functional mode
     - 909 ps
     - 833 ps, with the same 30 ps setup and 8 ps hold uncertainty
   * - ``clk_core`` insertion to the top's registers, SS / TT / FF
     - 580 / 421 / 330 ps
     - 604 / 433 / 336 ps
   * - ``clk_reg`` insertion, SS / TT / FF
     - 250 / 179 / 139 ps
     - 279 / 201 / 157 ps
   * - Power at SS, sustained workload, tiles included
     - 272 mW
     - 297 mW
   * - Static IR drop across both levels (same bumps)
     - 0.66%
     - 0.71%, so the chip's grid above the pads may add 1.79% (11.3 mV at 0.63 V)
   * - Placed cells
     - 141,595
     - 143,937 (15,089 a tile and 23,225 at the top)

The registers on port paths lie within 15.8 ps of the mean arrival at SS, so the chip's tree should deliver ``clk_core`` to the parser's and the member selector's flops the insertion above later than to the macro's pin. The grade's views come from ``make handoff`` in the same three folders under build/grade_1200/handoff/2.0/ (``make GRADE=1200 handoff`` builds them alone), and every hand-off SDC gives the same slack as sign-off's constraints within 0.001 ps, read from its folder alone. A driver written for release 1.1 needs no change.

Release 2.1: the A0 base
------------------------

Release 2.1 is the 1.2 GHz part of release 2.0 built again with spare cells, so that a fix found after masks changes metal and vias only. We call it the A0 base because its metal-only revision will be A1. It takes the place of the release 2.0 macro with the same outline, pins, latency, register map, port budgets and clock, and its views come from ``make handoff`` under build/a0/handoff/2.1/ (``make BASE=a0 handoff`` builds them alone). The ``design/`` folder also holds the spare report of each level, which lists every spare by cluster, cell and place.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - A0 base
   * - Spare cells (with their tie cells)
     - none
     - 200 in each tile (400 with their ties), 509 at the top (1,018), in clusters of 25, or 23 without flops (plan, section Spare cells (A0 base))
   * - Scan chains
     - tile 4 x 880 flops, top 7,920 to 7,921 a chain
     - tile 4 x 884 flops, top 7,958 to 7,960 a chain, the spare flops included
   * - Placed cells, functional
     - 143,937
     - 144,098 (148,316 with the spares and their ties)

A metal-only change (A1) may:

* cut a spare's tie net and join the spare's pins to functional nets, on any routing layer of the level (M2 to M6 in the tile, M2 to M7 at the top) and the vias between them;
* join a spare flop's D pin and output, which keeps its clock leaf, its ``scan_en`` connection and its place in the scan chain;
* reroute functional nets that the fix touches, and move their vias.

It may not:

* move, add, remove or resize a cell, a filler or a tap, or change a cell's threshold flavour, since all of these change the base layers;
* change a pin, the outline, the supply straps or the M8 and M9 grid, or route over a tile on any layer but M7 at the top;
* reconnect a spare flop's clock to another leaf, because the tree was balanced with it where it stands;
* use a spare of another level: the tile's spares serve the tile, whose layout is shared by all eight instances, so a tile fix is the same in every tile.

After a metal-only change, the level is signed off again on the routed database, with the sign-off's ``frozen`` check holding the base layers (``base_layers``). The spare report takes the fix's list of used spares and passes when exactly those spares changed and every other spare is still tied.

Release 2.2: A1
---------------

Release 2.2 is A1, the metal-only revision of the A0 top. It adds STATUS bit 12, stash high (interface specification, section Stash high (A1)), on eight spares of the top's cluster ``east_6`` (plan, section Metal-only revision A1). The tile is the A0 tile, unchanged. A1 is pin for pin and clock for clock with A0: the same outline, pins and pin map, the same clock tree and insertion delays, the same port budgets, latency and register map but for bit 12. Its views come from ``make handoff`` under build/a0/handoff/2.2/ (``make BASE=a0 ECO_NAME=a1 handoff`` builds them alone). The ``bank_tile`` folder holds the A0 tile's views, the top's folder the A1 top's, and the ``design/`` folder the mask list and the spare reports of both levels.

Masks. A1 changes the top's M1, V1, M2, V2 and M3, where the fix's wire lies, and V3 and M4, which only lose the tie wire of the used spare flop and a short piece of one tapped net. Every other layer of the top, the base layers among them, and every layer of the tile are those of A0. The mask list in ``design/`` gives each changed and held layer with its GDS number and the shapes added and removed.

What a host sees. Bit 12 of STATUS reads 1 after the stash has held 10 or more entries, until the host writes 1 to it or the core is reset. Every other register and bit reads as on A0. A host written for A0 runs unchanged on A1 as long as it ignores unlisted bits, which the interface specification asks of it. The macro has no revision register, so a host that relies on bit 12 must learn the revision from the chip: the chip's own identification (a JTAG IDCODE version field or a chip revision register) has to tell A0 from A1.

Limitations
-----------

* A search mix that reads one SRAM copy of a tile in every cycle with a changing address leaves no free cycle for that copy. In release 1.0 commands for it wait, the engine stays busy and later commands are refused until the traffic changes. Release 1.1 ends such a command after the limit in TIMEOUT, 1,024 cycles from reset, with outcome timed out, and may leave one key stored twice, flagged by STATUS bit 11. A driver written for release 1.0 must therefore either handle outcome 10 and the second copy as the interface specification describes (section Command time-out) or write 0 to TIMEOUT after each core reset. Searches keep their results in both releases (plan, section Limitations).
* The SRAM contents are undefined after a core reset. The host must clear the table before it enables lookups.
* Every timing figure that rests on the SRAMs is an estimate, because the kit has typical views of them only.
* Sign-off's DRC deck runs on windows drawn at random. Three draws of each level were run for the release, with no marker beyond a stock block's rules. The tile's three draws covered 88 of its 224 windows (39.3%), all clean. The other windows have not been checked.
* The kit has no LVS deck. Sign-off's LVS traces the GDS's metal and vias to every pin without extracting devices, and at the top it traces to the tiles' pins without looking inside them; the tile's own run traces the tile.
