# foredeck-cls: policy-ECMP classifier

The classifier takes two search keys every 1.1 GHz core cycle from the parser and returns, exactly 14 cycles later, a hit flag, a 10-bit ECMP group and the key's tag. Each key has a 24-bit exact part and 16-bit source and destination L4 ports; the table is a four-way cuckoo hash table of 2,048 exact-plus-range entries in eight hardened bank tiles (`bank_tile`, seven SRAMs each), with a stash in flops and a move engine that inserts and deletes in the SRAM cycles that searches leave free. It is built on the ASAP7 kit with a reduced cell list, as one hard macro (`ecmp_classifier`) for chip integration.

![Top level after routing: eight tiles in two rows, the south row mirrored, with the east strip on the right](doc/images/ecmp_classifier_routed.png)

The picture is made by `make flow-top-final` (flow/image.tcl) and copied here by hand, as is the tile's (doc/images/bank_tile_routed.png). The static IR drop across both levels, from `make ir-picture` after both whole runs, is doc/images/ir_drop.png.

## Targets and results

Figures come from the top's whole sign-off run at commit `ac260f6`, the tile's whole sign-off run at commit `bc51f0a`, whose tile RTL and layout are the same, and the flat timing, scan shift and layout reports of `54daed8`, with the same layout; bench, latency and insert figures from the bench runs at `fa07ebc`, with the same RTL. Timing is at SS, 0.63 V, 100 C (hold also at FF) with 5% OCV, 10% on the SRAMs' typical-only views and the clock uncertainty, on extracted parasitics. The SRAM views are typical-only models, so every SRAM path is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, tile | 909 ps | setup +11.4 ps, hold +8.7 ps (sign-off, every mode and corner) | tile whole run |
| Core clock, top | 909 ps | setup +103.1 ps, hold +11.8 ps (sign-off, every mode and corner, the tiles by their views) | top whole run |
| Core clock, flat | 909 ps | setup +61.7 ps, hold +34.1 ps at SS and +9.4 ps at FF, both modes, tiles' paths included | flat timing (make flat-timing) |
| Register clock, top | 4.0 ns, 2.0 ns port budgets | met (sign-off slack, both modes) | top whole run |
| Lookups per cycle | 2.0 | 2.0 | bench, workload run |
| Latency | at most 16 cycles | 14, exact, every run | bench |
| Insert at 90% load under full search load | at most 512 cycles | 489 worst in the sign-off bench runs; 505 worst over 30 seeds | bench, insert and workload runs |
| Tile outline | rectangle, aspect at most 1.5, 53% | 139.32 x 150.12 um, 1.08:1, 53.2% | tile whole run |
| Top outline | 2:1, channels at most 12 um | 648 x 324 um, channels 11.88 um | floorplan check |
| Routing layers | tile M1 to M6, top M1 to M7 | tile M2 to M6, top M2 to M7; no router violation at either level | final stages |
| Static IR drop | 0.8% tile, 1.7% top | tile 0.655%, top 0.705% (4.4 mV), fed from bumps at a 50 um pitch a rail; 0.71% across both levels (IR picture below) | whole runs |
| DRC and LVS | no class beyond a stock block's; LVS clean | tile: both pass; top: DRC passes on the 429 of 2,145 windows drawn, with no class beyond a stock block's; LVS traces every pin to its net | whole runs |
| Banned cells | zero at every level | zero in every synthesized, placed and routed netlist | cell-list report |
| SLVT share | at most 32% a level | final layouts: tile 0.3%, top 3.7% | cell-list report |
| Size | about 159,000 placed cells | 148,297 placed cells: 15,507 a tile and 24,241 at the top, at stash depth 12, the largest accepted (see the plan's Size section) | final stages |
| Scan | four chains a tile, four at the top, shift at 100 MHz | tile: 4 x 880 flops; top: 7,905 to 7,906 flops a chain through all eight tiles; every chain shifts a 512-bit burst intact | scan shift runs |
| Clock tree | top's port registers within 30 ps of their mean | 22.4 ps at SS, 4.4 ps at FF; 32.9 ps at SS from the mean of all top registers | layout report |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30, 16 of 20; tile 26 of 30, 19 of 20 | whole runs |
| Coverage | 90% lines and branches | 96.3% lines, 93.9% branches | top whole run |
| Sign-off | SIGNOFF PASS at every level | tile: SIGNOFF PASS (28 checks passed); top: SIGNOFF PASS (29 checks passed) | whole runs |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/integration.rst, doc/constraints.rst), the design review table (doc/design_review.rst), the reference model and the self-checking testbench, the whole RTL at full size with the stash depth set, constraints of both levels in both modes, the approved cell list and its report, synthesis, placement, scan stitching, clock trees, routing and GDS of both levels, the tile's views from its routed database (one corner a session), the tile's sign-off (SIGNOFF PASS), the project's own final-layout checks (flat timing, scan shift, four-state reset run, gate-level workload and insert runs, layout report, IR picture, cell-list report), the hand-off views of both levels, and CI.

The RTL is frozen, with the outlines stated in the plan's RTL freeze section: `bank_tile` 139.32 x 150.12 um (20,914.7 um2) and `ecmp_classifier` 648 x 324 um (209,952 um2). Later RTL changes need a reason from a report, a review or a failing test.

Open:

- The DRC deck runs on windows drawn at random, 45 of 224 at the tile and 429 of 2,145 at the top; the other windows have not been run (`signoff run --seed` draws others).
- ASAP7 has no LVS deck. LVS traces the GDS's metal and vias to the cells' pins without extracting devices, and at the top it traces to the tiles' pins without looking inside them (the tile's own run traces the tile).
- The IR picture adds the top's drop at each tile as one value to the tile's own drop map, which the tile's run computes with ideal M9 pins. The drop along a tile's M9 straps between two bumps is therefore not shown in the combined figure.
- Both levels' SDC files source the sign-off command's port-budget procedures (`/opt/signoff/sdc.tcl`). The hand-off SDC is written from them with the clock arrivals as numbers, measured on the flow's own parasitics. Sign-off extracts its own, and its mean arrivals at SS differ from the flow's by -2.7 ps in the tile and by +6.3 ps (`clk_core`) and +9.7 ps (`clk_reg`) in the top, so against sign-off's parasitics the hand-off port delays sit that far from the budgets that sign-off judges.
- The worst insert measured is 505 cycles against 512 under random search load, and 515 once under search traffic aimed at the tiles being written. The move engine has little slack left for slower tiles.
- A search mix that reads one SRAM copy in every cycle with a changing address holds off commands for that copy (doc/plan.rst, Limitations).
- The design is about 7% under the planned size even at the largest stash depth; the corrected planned size is 148,300 placed cells.
- The top's port registers lie within 22.4 ps of their own mean at SS, but 32.9 ps from the mean of all the top's registers, from which the port budgets count. Sign-off's clock check passes.
- The top's flow leaves about 90 unloaded buffers on the open command outputs of the column-0 tiles (found by flat timing); they do no harm and are not removed.
- Mutants left alive in the top's draw: a response overwrite in tile 1 that its position in the chain never exercises, the engine's acknowledgement watch (three mutants), the register-side copy of the core reset leaving reset one cycle early, a path index that never reaches 9, an early end of tile 0's counter clear, and the move count at a command accepted in the first idle cycle. Each was examined against the ports; none was proved unobservable.

## Building and testing

The test command, which CI runs, is:

    make ci

CI runs three parts side by side, each into its own log in build/ci/, and names any part that failed:

| Part | What it runs |
|---|---|
| function-top | bench, coverage and mutants of the top through the sign-off command (`--only`) |
| function-tile | bench and coverage of the tile through the sign-off command |
| layout | cell list, synthesis of both levels, the tile's flow through global placement with its floorplan and scan check, equivalence of the placed tile with its RTL, the early sign-off of the placed tile and of the top's synthesized netlist, and the bad-input runs of the project's own checks (`make check`, cases in tests/cases/) |

The tile is taken on through scan stitching and its clock tree in CI only to feed the bad-input runs and the views of the tile that the top's early sign-off reads (build/flow/bank_tile/placed_views/, passed to signoff/ecmp_classifier.toml as `tile_views`). A check added to `CHECK_TARGETS` joins CI, and must take its input from what CI builds. A clean clone with an empty build took 15 minutes on 15 cores, set by the top's bench, coverage and mutants (about 14 minutes at 4 cores). The layout part took under 10 minutes and the tile's function checks under 3.

`make signoff` rebuilds both levels from a clean checkout to their GDS and views, runs the sign-off command on the tile and then on the top, and then the project's own checks on the final layouts (flat timing, scan shift, four-state reset runs, layout reports, cell-list reports, the top's floorplan check, the IR picture) and the hand-off folder (`make handoff`: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each level in build/handoff/). Routing, GDS, the tile's routed views and the top's flow run there alone. It takes about an hour and a half on 15 cores: about 30 minutes to rebuild, 25 for the tile's run and 40 for the top's, most of it the DRC deck's 429 windows, at 12 cores a run.

`make` builds everything from the committed files into `build/`. Each stage is redone when the content of its inputs changes.

The project needs the machine's `signoff` command (the sign-off), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD (pictures), Yosys and Verilator (used by the sign-off command), Python 3 and GNU make. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL: package, wrappers (rtl/lib), tile (rtl/tile), top (rtl/top) |
| model/, tb/ | reference model, testbench, SRAM models with the preload hook, gate-level testbenches (tb/gate) |
| constraints/ | SDC of both levels, functional and scan shift modes |
| flow/ | layout scripts of both levels, from floorplan to GDS and views |
| scripts/ | cell list and report, floorplan check, flat timing, layout report, scan shift, bump feed points, IR picture |
| signoff/ | sign-off configurations, locked limits, pending list, CI targets |
| tools/ | tool include, synthesis script, equivalence job, tool notes |
| doc/ | plan, interface, integration notes, constraints, design review |
| runs/ | run table and records |
| tests/cases/ | bad inputs for the project's own checks |
