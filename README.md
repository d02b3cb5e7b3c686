# foredeck-cls: policy-ECMP classifier

The classifier takes two search keys every 1.1 GHz core cycle from the parser and returns, exactly 14 cycles later, a hit flag, a 10-bit ECMP group and the key's tag. Each key has a 24-bit exact part and 16-bit source and destination L4 ports; the table is a four-way cuckoo hash table of 2,048 exact-plus-range entries in eight hardened bank tiles (`bank_tile`, seven SRAMs each), with a stash in flops and a move engine that inserts and deletes in the SRAM cycles that searches leave free. It is built on the ASAP7 kit with a reduced cell list, as one hard macro (`ecmp_classifier`) for chip integration.

![Top level after routing: eight tiles in two rows, the south row mirrored, with the east strip on the right](doc/images/ecmp_classifier_routed.png)

The picture is made by `make flow-top-final` (flow/image.tcl) in the release run and copied here by hand, as is the tile's (doc/images/bank_tile_routed.png). The static IR drop across both levels, from `make ir-picture` after both sign-off runs, is doc/images/ir_drop.png.

## Targets and results

This is release 1.0.1, which changes only the testbench, the proofs and the records of release 1.0; the RTL and the layout are those of 1.0. Every figure below comes from one clean rebuild at commit `170899a`: a fresh clone with an empty build folder, `make signoff SIGNOFF_FLAGS=--release`, which rebuilt both levels, ran the sign-off command with the release bars on the tile and then on the top, and then every project check on the final layouts (run record Release 1.0.1). Its GDS is byte for byte that of release 1.0: sha256 `734603d314936f9f5c3e958106b91f95436af0e781ea84b234cced9dae2c2c63` for the top and `1da6f2d194bd246f9f3a352c0075e4ad05c0d24ae64d233f3745c93e33f09651` for the tile. Release 1.0 was the same rebuild at commit `bc05bc7` (run record Release 1.0). Timing is at SS, 0.63 V, 100 C (hold also at FF) with 5% OCV, 10% on the SRAMs' typical-only views and the clock uncertainty, on extracted parasitics. The SRAM views are typical-only models, so every SRAM path is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, tile | 909 ps | setup +53.1 ps, hold +10.0 ps (every mode and corner) | tile sign-off |
| Core clock, top | 909 ps | setup +76.5 ps, hold +9.5 ps (every mode and corner, the tiles by their views) | top sign-off |
| Core clock, flat | 909 ps | setup +59.4 ps, hold +31.6 ps at SS and +10.1 ps at FF, both modes, tiles' paths included | flat timing |
| Register clock, top | 4.0 ns, 2.0 ns port budgets | met (sign-off slack, both modes) | top sign-off |
| Lookups per cycle | 2.0 | 2.0, on RTL and on the final netlists of both levels together | bench; gate-level workload run |
| Latency | at most 16 cycles | 14, exact, in every run, RTL and final netlists | bench; gate-level runs |
| Insert at 90% load under full search load | at most 512 cycles | eight moves: median 389, 99th percentile 413, worst 424 cycles over 2,407 inserts in 200 seeds; 401 worst on the final netlists | `make insert-distribution`; gate-level insert run |
| Tile outline | rectangle, aspect at most 1.5, 53%, frozen at 20,915 um2 | 139.32 x 150.12 um (20,914.7 um2), 1.08:1, 53.2% | tile sign-off (goal) |
| Top outline | 2:1, channels at most 12 um, frozen at 209,953 um2 | 648 x 324 um (209,952 um2), channels 11.88 um | top sign-off (goal), floorplan check |
| Routing layers | tile M1 to M6, top M1 to M7 | tile M2 to M6, top M2 to M7; no router violation at either level | final stages |
| Static IR drop | 0.8% tile, 1.7% top, 2.5% in all | tile 0.655%, top 0.661%; 0.66% across both levels, with bumps at a 50 um pitch a rail | sign-off; IR picture |
| DRC and LVS | no class beyond a stock block's; LVS clean | both pass at both levels; DRC on drawn windows: three draws each, tile 88 of 224 windows (39.3%), top 950 of 2,145 (44.3%), all clean | sign-off; `make drc-draws` on the 1.0 GDS |
| Banned cells | zero at every level | zero in every synthesized, placed and routed netlist | cell-list report |
| SLVT share | at most 32% a level | final layouts: tile 0.3%, top 2.5% | cell-list report |
| Size | about 159,000 placed cells | 141,139 placed cells: 14,719 a tile and 23,387 at the top, at stash depth 12, the largest accepted; about 11% under (plan, section Size) | final stages |
| Scan | four chains a tile, four at the top, shift at 100 MHz | tile 4 x 880 flops; top 7,914 to 7,915 flops a chain through all eight tiles; every chain shifts a 512-bit burst intact | scan shift runs |
| Clock tree | registers on port paths within 30 ps of the mean arrival | top: 28.6 ps at SS, 7.8 ps at FF; tile: 9.5 ps at SS | layout reports |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30, 19 of 20; tile 28 of 30, 20 of 20; further top draws: seed 1 30 of 30, 18 of 20; seed 2 28 of 30, 17 of 20 | sign-off; `--only bench,mutants,coverage --seed N` at `ab7837a` |
| Coverage | 90% lines and branches | top 98.9% lines, 97.0% branches; tile 97.3% lines, 98.1% branches | sign-off |
| Sign-off | SIGNOFF PASS at every level | tile: SIGNOFF PASS (29 checks); top: SIGNOFF PASS (30 checks); both under `--release` | sign-off |

## Status

Signed off: both levels give SIGNOFF PASS under the release bars in one clean rebuild, and every project check passes on the final layouts: flat timing at SS and FF in both modes, scan shift of every chain, the four-state reset runs, the gate-level workload and insert runs of the whole design, the layout reports, the hold-buffer classes, the IR picture, the cell-list reports, the stand-alone hand-off constraints (same slack as sign-off within 1 ps, read from the hand-off folder alone) and the pin map. The RTL is frozen; the outlines are in the locked limits as goals.

Open, with the reasons:

- DRC runs on windows drawn at random, a fifth of each die a draw. Three draws of each level, all clean, covered 88 of the tile's 224 windows (39.3%) and 950 of the top's 2,145 (44.3%). The other windows have not been checked by the deck. The top's third draw had been stopped with release 1.0, whose record called it clean before it had a verdict; it was run again on the same GDS for 1.0.1 and passed (run record Release 1.0).
- ASAP7 has no LVS deck. LVS traces the GDS's metal and vias to every pin without extracting devices, and at the top it traces to the tiles' pins without looking inside them (the tile's own run traces the tile).
- The IR picture adds the top's drop at each tile as one value to the tile's own drop map, which the tile's run computes with ideal M9 pins.
- The hand-off constraints hold the clock arrivals of the flow's own extraction. Sign-off extracts its own, and its mean arrivals differ by a few ps (up to 9.7 ps on `clk_reg` at the top, doc/constraints.rst), so the hand-off port delays sit that far from the budgets that sign-off judges.
- Mutants left alive in the top's default draw on the final RTL (6, 11, 13, 21 and 110) and in its further draws (seed 1: 100, 106; seed 2: 8, 31, 90, 92, 109) have no killing test. Each has a proof (13, 110) or a written argument that it cannot be seen at the ports and registers (runs/mutant_survivors.rst); the arguments are not proofs, and the parts of them that no run checked are named there.
- In release 1.0 a search mix that reads one SRAM copy in every cycle with a changing address holds off commands for that copy without bound (plan, section Limitations); the time-out of release 1.1 (below) bounds it. Inserts under search traffic aimed at the tiles being written took up to 421 cycles over 200 seeds; that case is outside the requirement's random load.
- The top's hold buffers (2,533) are mostly on the key inputs, whose minimum delay of 0 the specification leaves open, and on the register port, whose 100 ps uncertainty applies to hold (runs/hold_buffers.rst).
- The top's registers on port paths lie 28.6 ps from the mean clock arrival at SS, inside the plan's 30 ps but with little margin. The tree builder does not aim at this figure; the layout report fails when it passes 30 ps (runs/top_tree.rst).
- The design is about 11% under the planned size at the largest stash depth; the corrected planned size is 141,100 placed cells.

## Release 1.1 in progress: command time-out

Release 1.1 bounds the time of a register command, so that a search mix that starves one SRAM copy can no longer hold busy high without end (interface specification, section Command time-out). It adds TIMEOUT (reset 1,024 core cycles), PROGRESS, STATUS bit 11 and outcome 10, and changes no port or pin at either level. The change was reviewed before it was built (doc/design_review.rst, Command time-out). It is kept as a patch on the 1.0 sources (eco/timeout.patch) and made as a functional ECO on the routed 1.0 top (eco/README.rst), so that `make signoff` still rebuilds release 1.0 first. The tile does not change.

State at commit `5fd1fc4`, from `make eco` and the ECO level's own runs in the working build (run record Time-out ECO):

| Item | Result |
|---|---|
| Patched RTL | all 12 bench runs pass, seeds 1 to 3; the top synthesizes 367 cells larger |
| ECO edit | 864 cells added by the edit and 129 by repair, 537 swept, no kept cell moved, 2,662 nets rerouted (sign-off's count); bounds 1,100, 600, 0 and 4,000 |
| ECO sign-off | whole run under `--release` at `5fd1fc4`: 29 checks pass, among them frozen, equiv, rtl, bench, coverage, mutants (26 of 30, 20 of 20), gatesim, slack (setup +27.1 ps, hold +9.5 ps), parasitics, drc (429 windows), lvs, power and IR; SIGNOFF FAIL on two: goals, because the bench counted the deliberately starved insert of the time-out phase (1,027 cycles) in the insert figure, which the patch then corrected (bench alone: worst 411 cycles; goals not rerun), and record, because runs/signoff.csv has no row for the ECO level yet |
| Own checks on the ECO layout | flat timing (func SS setup +20.2 ps, FF hold +10.1 ps), scan shift of all four chains with the 24 new scan flops, four-state reset run, gate-level workload (2.000 lookups a cycle, latency 14, worst insert 401 cycles) and starvation run (the starved command times out at 1,027 cycles with the specified state), layout, cell-list and hold-class reports: all pass |

Open for 1.1: no clean rebuild has run `make signoff` through the ECO, so 1.1 is not released; the hand-off folders hold the 1.0 views; the project's own equivalence job on the whole ECO netlist gave no answer within its budget (sign-off's equiv and rtl checks stand in); the edit is 2.4 times the synthesis change; two review cases have no test (a time-out in UPDATE_WAIT or in a refill's drain, and the insert into a bucket freed by a repair), and a copy of the RTL that cuts the refill drain passes the bench (doc/design_review.rst, T3 and T4).

## Building and testing

The test command, which CI runs, is:

    make ci

CI runs three parts side by side, each into its own log in build/ci/, and names any part that failed:

| Part | What it runs |
|---|---|
| function-top | bench, coverage and mutants of the top through the sign-off command (`--only`) |
| function-tile | bench and coverage of the tile through the sign-off command |
| layout | cell list, synthesis of both levels, the tile's flow through global placement with its floorplan and scan check, equivalence of the placed tile with its RTL, the early sign-off of the placed tile and of the top's synthesized netlist, and the bad-input runs of the project's own checks (`make check`, cases in tests/cases/) |

The tile is taken on through scan stitching and its clock tree in CI only to feed the bad-input runs and the views of the tile that the top's early sign-off reads (build/flow/bank_tile/placed_views/, passed to signoff/ecmp_classifier.toml as `tile_views`). A check added to `CHECK_TARGETS` joins CI, and must take its input from what CI builds. A clean clone of commit `1cfbbdc` with an empty build and an empty HOME took 22 minutes on 15 cores while a sign-off run shared the machine (15 minutes alone at an earlier commit), set by the top's bench, coverage and mutants at 4 cores.

`make signoff` rebuilds both levels from a clean checkout to their GDS and views, runs the sign-off command on the tile and then on the top, and then the project's own checks on the final layouts (flat timing, scan shift, four-state reset runs, the gate-level workload and insert runs of the whole design, layout reports, hold-buffer classes, cell-list reports, the top's floorplan check, the IR picture, the path-index proof, the pin map) and the hand-off folders (`make handoff`, with the stand-alone constraints compared with sign-off's slack and read from the folder alone; see doc/integration.rst, Hand-off views). It then applies the functional ECO of release 1.1 to the routed top (`make eco`), runs the sign-off command on the ECO level (signoff/ecmp_classifier_eco.toml) with the same flags, and the project's checks on the ECO layout (`ECO_REPORTS` in eco/checks.mk). `make signoff SIGNOFF_FLAGS=--release` applies the release bars. The release run took 56 minutes on 15 cores, about 10 of them for the tile's run and 30 for the top's at 12 cores, most of that the DRC deck's 429 windows.

Outside both: `make insert-distribution` measures insert time by move count over 200 seeds (about 6 minutes), and `make drc-draws` runs two further DRC draws of each level and counts the windows that the three draws cover.

`make` builds everything from the committed files into `build/`. Each stage is redone when the content of its inputs changes.

The project needs the machine's `signoff` command (the sign-off), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD (pictures), Yosys and Verilator (used by the sign-off command), Python 3 and GNU make. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL: package, wrappers (rtl/lib), tile (rtl/tile), top (rtl/top) |
| model/, tb/ | reference model, testbench, SRAM models with the preload hook, gate-level testbenches (tb/gate), the path-index and command-gap proofs (tb/formal) |
| constraints/ | SDC of both levels, functional and scan shift modes |
| flow/ | layout scripts of both levels, from floorplan to GDS and views |
| scripts/ | cell list and report, floorplan check, flat timing, layout report, hold-buffer classes, scan shift, bump feed points, IR picture, hand-off constraints, insert-time distribution, DRC draws, pin map |
| signoff/ | sign-off configurations, locked limits, pending list, CI targets |
| tools/ | tool include, synthesis script, equivalence job, tool notes |
| doc/ | plan, interface, integration notes, constraints, design review |
| runs/ | run table and records |
| tests/cases/ | bad inputs for the project's own checks |
