ECMP classifier integration notes
=================================

The classifier sits in each pipe between the parser, which abuts its west edge, and the ECMP member selector on its east edge. It is delivered as one hard macro, ``ecmp_classifier``, with eight copies of the hardened ``bank_tile`` inside. These notes cover what the chip has to provide around it. Port behaviour is given in the interface specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Entry
     - Notes
   * - ``clk_core``
     - 1.1 GHz (909 ps)
     - west edge, mid-height
     - launches and captures the key and result ports
   * - ``clk_reg``
     - 250 MHz
     - north edge
     - asynchronous to ``clk_core``; launches and captures the register port

Both clocks run at 100 MHz in scan shift. Port budgets are counted from the mean clock arrival at the macro's own port registers, which are balanced within 30 ps of that mean, so the chip's tree should deliver ``clk_core`` to the parser's launching flops and the member selector's capturing flops with the same insertion delay as to the macro's clock pin.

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

Resets and start-up
-------------------

``rst_core_n`` and ``rst_reg_n`` can be driven asynchronously; they are synchronized inside. ``rst_core_n`` must stay low for at least 32 ``clk_core`` cycles and 4 ``clk_reg`` cycles, ``rst_reg_n`` for at least 4 ``clk_reg`` cycles and 8 ``clk_core`` cycles.

The SRAM contents are undefined after a core reset. Software brings the table up as follows:

1. Leave CTRL.enable at 0 (its reset value). Keys still return results, all misses.
2. Write COMMAND = clear and poll STATUS until busy is 0 and the outcome is cleared (about 300 core cycles).
3. Write 1 to STATUS bit 10 to clear the reset flag.
4. Insert the entries, then set CTRL.enable.

A core reset later in operation is reported by STATUS bit 10. A register write that the reset interrupted was not performed and must be repeated.

Scan
----

The macro has four scan chains, ``scan_in[k]`` to ``scan_out[k]``, of 7,905 or 7,906 flops. Each runs through chain k of tiles 0 to 7 and then through a quarter of the top's own registers, with a lockup latch wherever it changes between ``clk_core`` and ``clk_reg``, and ends on a ``clk_core`` flop. The scan flops have only an inverted output, so chains 0 and 2 invert the shifted data and chains 1 and 3 do not. ``scan_en`` must be held at 0 in functional mode, and both clocks must run in phase from the tester's shift clock while shifting. Clock gates open when ``scan_en`` is 1.

Physical
--------

The macro is a 2:1 rectangle of 648 x 324 um, long west to east. Signals use M1 to M7; the supplies are on full-height M9 straps, VDD and VSS alternating every 5.4 um. The IR figures assume bumps at a 50 um pitch for each rail, 16 um pads in columns from 10 um to 610 um off the west edge shared by both rails, with the rails' rows 25 um apart. Each strip between and beside the tiles needs pads of both rails above it, because M8 is closed over the tiles. The 2.5% static IR-drop budget is shared as 0.8% inside each tile and 1.7% in the top, so the chip's grid above the macro must add no drop of its own beyond the bumps.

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

``make handoff`` fills three folders under build/handoff/, each with a MANIFEST of sha256 checksums:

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

The flow extracts one set of parasitics, because the kit has one set of extraction rules, and every corner reads it. Each level therefore has one SPEF, which serves the slow, typical and fast corners alike. ``make handoff-read`` copies each level's folder to a scratch folder, checks its checksums there and reads every SDC in a session that takes nothing else but the kit's libraries. The figures it reports match those of the routed database.
