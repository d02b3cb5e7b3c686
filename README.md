# foredeck-cls: policy-ECMP classifier

The classifier takes two search keys every 1.1 GHz core cycle from the parser and returns, exactly 14 cycles later, a hit flag, a 10-bit ECMP group and the key's tag. Each key has a 24-bit exact part and 16-bit source and destination L4 ports; the table is a four-way cuckoo hash table of 2,048 exact-plus-range entries in eight hardened bank tiles (`bank_tile`, seven SRAMs each), with a stash in flops and a move engine that inserts and deletes in the SRAM cycles that searches leave free. It is built on the ASAP7 kit with a reduced cell list, as one hard macro (`ecmp_classifier`) for chip integration.

![Top level after placement: eight tiles in two rows, the south row mirrored, with the east strip on the right](doc/images/ecmp_classifier_placed.png)

The picture is made by `make flow-top-place` (flow/image.tcl) and copied here.

## Targets and results

Figures come from commit `FIGURES_COMMIT` (the trial netlist, placed but not yet routed). Timing is at SS, 0.63 V, 100 C with 5% OCV, 10% on the SRAMs' typical-only views and the clock uncertainty, taken after placement with ideal clocks and estimated parasitics, so it is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, tile | 909 ps | WNS +47.3 ps, TNS 0 | first placement |
| Core clock, top | 909 ps | WNS +34.1 ps, TNS 0 (stash depth 4) | first placement |
| Register clock | 4.0 ns, 2.0 ns port budgets | met after placement | first placement |
| Hold (8 ps, FF) | no negative slack | not repaired yet: tile -6.4 ps, top -48.3 ps before repair | first placement |
| Lookups per cycle | 2.0 | 2.0 | bench, workload run |
| Latency | at most 16 cycles | 14, exact | bench, every run |
| Insert at 90% load under full search load | at most 512 cycles | 481 worst in the sign-off bench runs; 505 worst over 30 seeds | bench, insert and workload runs |
| Tile outline | rectangle, aspect at most 1.5, 53% | 139.32 x 150.12 um, 1.08:1, 51.7% placed (54.6% with the tree reserve) | floorplan check |
| Top outline | 2:1, channels at most 12 um | 648 x 324 um, channels 11.88 um | floorplan check |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | placed within them; not routed yet | floorplan check |
| Banned cells | zero at every level | zero in the synthesized and placed netlists | cell-list report |
| SLVT share | at most 32% a level | tile 0.0%, top 0.1% placed | cell-list report |
| Size | about 159,000 placed cells | 118,066 placed before the clock tree and hold repair; about 171,000 expected (see runs) | first synthesis |
| Static IR drop | 0.8% tile, 1.7% top | not run | |
| Scan | four chains a tile, four at the top, shift at 100 MHz | scan flops and clock gates in; chains not stitched | floorplan check |
| Sign-off | SIGNOFF PASS at every level | not run: no routed layout yet | |

## Status

Done: the specification (doc/plan.rst, doc/interface.rst), the reference model and the self-checking testbench, the whole RTL at full size, constraints of both levels in both modes, the approved cell list and its report, synthesis, and both levels placed on their floorplans with timing met after placement. `signoff run --only lock,design,bench` passes at both levels.

Open:

- Mutants: the general draw catches 25 of 30 (26 needed); the control draw 14 of 20 (14 needed). The bench is being extended for the survivors.
- Clock trees, scan stitching, hold repair, routing, GDS, the tile's final views and the full sign-off of both levels.
- Flat timing across the hierarchy, the four-state reset check, the scan shift simulation and the IR picture, which are the project's own scripts still to write.
- From a random two-state start, four assertions in the top can fire in the cycles before the synchronized reset reaches the logic (seen in the simulator's random-start runs; the sign-off bench starts from zeros).
- The worst insert measured is 505 cycles against 512, under random search load; inserts under search traffic aimed at the tiles being written reached 515 once. The move engine's command sequence has no slack left for slower tiles.
- A search mix that reads one SRAM copy in every cycle with a changing address holds off commands for that copy (doc/plan.rst, Limitations).
- The design is about 8% over the planned size with the stash at its smallest depth; the corrected planned size is about 171,000 placed cells.

The RTL is not frozen yet.

## Building and testing

The test command, which CI runs, is:

    make ci

It builds the cell list, synthesizes both levels, places both levels, proves the placed tile equal to its RTL, checks both placements against the floorplan and scan targets, runs the early sign-off of both levels, and runs the bench and the mutants through the sign-off command, and sees each of the project's own checks fail on its bad input in tests/cases/. It takes about 35 minutes on 15 cores.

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
