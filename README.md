# foredeck-cls: policy-ECMP classifier

The classifier takes two search keys every 1.1 GHz core cycle from the parser and returns, exactly 14 cycles later, a hit flag, a 10-bit ECMP group and the key's tag. Each key has a 24-bit exact part and 16-bit source and destination L4 ports; the table is a four-way cuckoo hash table of 2,048 exact-plus-range entries in eight hardened bank tiles (`bank_tile`, seven SRAMs each), with a stash in flops and a move engine that inserts and deletes in the SRAM cycles that searches leave free. It is built on the ASAP7 kit with a reduced cell list, as one hard macro (`ecmp_classifier`) for chip integration.

![Top level after placement: eight tiles in two rows, the south row mirrored, with the east strip on the right](doc/images/ecmp_classifier_placed.png)

The picture is made by `make flow-top-place` (flow/image.tcl) and copied here by hand.

## Targets and results

Figures come from commit `496aaa5` (the tile's whole sign-off run) and `fa07ebc` (placement of both levels, the top's bench, coverage and mutants); the RTL and layout scripts are the same in both. Timing is at SS, 0.63 V, 100 C (hold also at FF) with 5% OCV, 10% on the SRAMs' typical-only views and the clock uncertainty. Placed figures use ideal clocks and estimated parasitics and are estimates; routed tile figures use extracted parasitics. The SRAM views are typical-only models, so every SRAM path is an estimate too.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, tile | 909 ps | routed: setup +11.4 ps, hold +8.7 ps (sign-off, every mode and corner); placed: +47.3 ps | tile whole run |
| Core clock, top | 909 ps | placed: WNS +58.4 ps, TNS 0; hold not repaired (-49.9 ps) | first placement, stash depth 12 |
| Register clock, top | 4.0 ns, 2.0 ns port budgets | met after placement | first placement |
| Lookups per cycle | 2.0 | 2.0 | bench, workload run |
| Latency | at most 16 cycles | 14, exact, every run | bench |
| Insert at 90% load under full search load | at most 512 cycles | 489 worst in the sign-off bench runs; 505 worst over 30 seeds | bench, insert and workload runs |
| Tile outline | rectangle, aspect at most 1.5, 53% | 139.32 x 150.12 um, 1.08:1, 53.2% routed | sign-off placement, tile |
| Top outline | 2:1, channels at most 12 um | 648 x 324 um, channels 11.88 um | floorplan check |
| Routing layers | tile M1 to M6, top M1 to M7 | tile routed on M2 to M6; top not routed | tile first route |
| Static IR drop | 0.8% tile, 1.7% top | tile 0.655%; top not run | tile first route |
| DRC and LVS, tile | no class beyond a stock block's; LVS clean | both pass | tile first route |
| Banned cells | zero at every level | zero in every synthesized, placed and routed netlist | cell-list report |
| SLVT share | at most 32% a level | tile 1.4%, top 1.6% synthesized | cell-list report |
| Size | about 159,000 placed cells | routed tile 15,507; expected about 144,500 in all at stash depth 12, the largest accepted (see the plan's Size section) | first synthesis, tile first route |
| Scan | four chains a tile, four at the top, shift at 100 MHz | tile: four chains of 880 flops stitched; top: not stitched | tile first route |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30, 16 of 20; tile 26 of 30, 19 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 96.3% lines, 93.7% branches | sign-off coverage, top |
| Sign-off | SIGNOFF PASS at every level | tile: SIGNOFF PASS (28 checks passed); top: not run | tile whole run |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/integration.rst, doc/constraints.rst), the design review table (doc/design_review.rst), the reference model and the self-checking testbench, the whole RTL at full size with the stash depth set, constraints of both levels in both modes, the approved cell list and its report, synthesis of both levels, both levels placed on their floorplans with timing met after placement, the tile routed with a GDS and signed off, and CI. `signoff run --only lock,design,bench` passes at both levels, and coverage and mutants pass at the top.

Open:

- The top has no clock tree, scan chains, hold repair, routing or GDS yet, and the tile's LEF and Liberty views are still written from its placed database.
- The tile is signed off: its whole sign-off run at commit `496aaa5` gives SIGNOFF PASS with 28 checks passed (mutants 26 of 30 and 19 of 20 in its own draw). The top has had no whole run, so the design is not signed off.
- The project's own scripts for flat timing across the hierarchy, the four-state reset check, the scan shift simulation and the IR picture across both levels are not written yet.
- The worst insert measured is 505 cycles against 512 under random search load, and 515 once under search traffic aimed at the tiles being written. The move engine has little slack left for slower tiles.
- A search mix that reads one SRAM copy in every cycle with a changing address holds off commands for that copy (doc/plan.rst, Limitations).
- The design is about 9% under the planned size even at the largest stash depth; the corrected planned size is about 145,000 placed cells.
- Mutants left alive in the top's draw: a response overwrite in tile 1 that its position in the chain never exercises, the engine's acknowledgement watch (three mutants), the register-side copy of the core reset leaving reset one cycle early, a path index that never reaches 9, an early end of tile 0's counter clear, and the move count at a command accepted in the first idle cycle. Each was examined against the ports; none was proved unobservable.

The RTL is not frozen yet.

## Building and testing

The test command, which CI runs, is:

    make ci

It builds the cell list, synthesizes both levels, places both levels, proves the placed tile equal to its RTL, checks both placements against the floorplan and scan targets, runs the early sign-off of both levels, and runs the bench and the mutants through the sign-off command, and sees each of the project's own checks fail on its bad input in tests/cases/. It takes about 25 minutes on 15 cores, most of it in the mutants.

`make` builds everything from the committed files into `build/`. Each stage is redone when the content of its inputs changes.

The project needs the machine's `signoff` command (the sign-off), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD (pictures), Yosys and Verilator (used by the sign-off command), Python 3 and GNU make. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL: package, wrappers (rtl/lib), tile (rtl/tile), top (rtl/top) |
| model/, tb/ | reference model, testbench, SRAM models with the preload hook |
| constraints/ | SDC of both levels, functional and scan shift modes |
| flow/ | floorplan, grid, scan, placement and view scripts of both levels |
| scripts/ | cell list, cell-list report, floorplan check |
| signoff/ | sign-off configurations, locked limits, pending list, CI targets |
| tools/ | tool include, synthesis script, equivalence job, tool notes |
| doc/ | plan, interface, integration notes, constraints, design review |
| runs/ | run table and records |
| tests/cases/ | bad inputs for the project's own checks |
