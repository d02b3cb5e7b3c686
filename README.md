# foredeck-cls: policy-ECMP classifier

The classifier takes two search keys every core cycle from the parser and returns, exactly 14 cycles later, a hit flag, a 10-bit ECMP group and the key's tag. Each key has a 24-bit exact part and 16-bit source and destination L4 ports. The table is a four-way cuckoo hash table of 2,048 exact-plus-range entries in eight hardened bank tiles (`bank_tile`, seven SRAMs each), with a stash in flops and a move engine that inserts and deletes in the SRAM cycles that searches leave free. It is built on the ASAP7 kit with a reduced cell list, as one hard macro (`ecmp_classifier`) for chip integration. The current release is 2.2, A1: the metal-only revision of the A0 top, which adds STATUS bit 12 (stash high) on eight spare cells and changes metal and vias alone (level `ecmp_classifier_a1`, with the A0 tile). Release 2.1, the A0 base, is the 1.2 GHz part of release 2.0 built again with spare cells for such fixes (levels `bank_tile_a0` and `ecmp_classifier_a0`). Release 1.1 remains the 1.1 GHz part.

![Top level of the A0 base: eight tiles in two rows, the south row mirrored, with the east strip on the right](doc/images/ecmp_classifier_a0_routed.png)

The picture is made by `make BASE=a0 flow-top-final` and copied here by hand, as are the A0 tile (doc/images/bank_tile_a0_routed.png) and the static IR drop across both A0 levels (doc/images/ir_drop_a0.png, from `make BASE=a0 ir-picture`). The A1 top looks the same at this scale (doc/images/ecmp_classifier_a1_routed.png). Its change is drawn below from the two GDS by `make BASE=a0 ECO_NAME=a1 a1-change-picture`: the strip x 600 to 640 um, y 170 to 290 um, with the stash count at the bottom, cluster `east_6` in the middle and the register file's access registers at the top, the new M2 (green) and M3 (orange) wire, and the removed shapes in red.

<img src="doc/images/ecmp_classifier_a1_change.png" alt="A1 change: new M2 and M3 wires from cluster east_6 to the stash count and the register file" height="600">

## Targets and results

Figures of the A0 column come from the release run of release 2.1: a clean rebuild of all seven levels from a fresh clone at commit `bc97ab8` with `make signoff SIGNOFF_FLAGS=--release` (run record Release 2.1). Its A0 GDS have the sha256 sums `a0a36491f9429a01783cd74ffb251837f33ec3455ea43d7696f84e6f73a0d949` (`bank_tile_a0`) and `4879f7e588457b92233e0c94ed88b803b3680c555dbb6fb9ccaec7a221f91cb8` (`ecmp_classifier_a0`), and the five earlier GDS kept theirs. Its DRC draws ran on the same GDS in the working build at `5e03605`. Figures of release 1.1 come from the clean rebuild at `dbcaef0` (run record Release 1.1). The release notes hold every release item by item.

| Target | Specification | Release 1.1 (1.1 GHz) | A0 base (1.2 GHz) | Run |
|---|---|---|---|---|
| Core clock, tile | 909 ps (1.1), 833 ps (A0) | setup +53.1 ps, hold +10.0 ps | setup +17.6 ps, hold +12.4 ps | tile sign-off |
| Core clock, top | 909 ps (1.1), 833 ps (A0) | setup +27.1 ps, hold +9.5 ps | setup +65.7 ps, hold +10.2 ps | top sign-off |
| Core clock, flat | 909 ps (1.1), 833 ps (A0) | setup +20.2 ps, hold +30.6 ps at SS, +10.1 ps at FF | setup +41.2 ps, hold +30.1 ps at SS, +10.2 ps at FF | flat timing |
| Register clock, top | 4.0 ns, 2.0 ns port budgets | met, both modes | met, both modes | top sign-off |
| Lookups per cycle | 2.0 | 2.0, RTL and final netlists | 2.0, RTL and final netlists | bench; gate-level run |
| Latency | at most 16 cycles | 14, exact | 14, exact | bench; gate-level runs |
| Insert at 90% load, full search load | at most 512 cycles | median 389, worst 424 cycles over 200 seeds; 401 on final netlists | eight moves: median 389, worst 429 cycles over 2,413 inserts in 200 seeds; 404 on final netlists | insert distribution; gate-level run |
| Command time-out | ends after TIMEOUT core cycles | starved command ends at 1,027 cycles for 1,024 | starved command ends at 1,027 cycles for 1,024, RTL and final netlists | bench; gate-level run |
| Tile outline | aspect at most 1.5, frozen at 20,915 um2 | 139.32 x 150.12 um, 1.08:1, 53.2% | as 1.1, 53.2% (spares included) | tile sign-off (goal) |
| Top outline, pins | 2:1, channels at most 12 um, frozen at 209,953 um2 | 648 x 324 um, channels 11.88 um, pins of 1.0 | as 1.1, pins of 1.0 (pin map) | top sign-off; floorplan check; pin map |
| Routing layers | tile M1 to M6, top M1 to M7 | tile M2 to M6, top M2 to M7, no violation | as 1.1, no violation | final stages |
| Static IR drop | 0.8% tile, 1.7% top, 2.5% in all | tile 0.65%, top 0.66%, both 0.66% | tile 0.71%, top 0.69% | sign-off; IR picture |
| DRC and LVS | no class beyond a stock block's; LVS clean | both pass, DRC on tile 88 of 224 windows, top 950 of 2,145 | both pass; DRC in 8 draws a level, all clean: tile 114 of 224 windows (50.9%), top 1,633 of 2,145 (76.1%) | sign-off; DRC draws |
| Banned cells | zero at every level | zero | zero, spares included | cell-list report |
| SLVT share | at most 32% a level | tile 0.3%, top 2.8% | tile 0.2%, top 6.2%, spares included | cell-list report |
| Size | about 159,000 placed cells | 141,595 (14,719 a tile, 23,843 at the top) | 144,098 functional (15,086 a tile, 23,410 at the top); 148,316 with spares | final stages |
| Spare cells | placed and tied off in the base layers for metal-only fixes; not counted toward size | none | 2,109 in 85 clusters, 4,218 cells with ties; spare report passes | spare report |
| Scan | four chains a tile and at the top, shift at 100 MHz | tile 4 x 880, top 7,920 to 7,921 flops a chain | tile 4 x 884, top 7,958 to 7,960 flops a chain, spare flops included | scan shift runs |
| Clock tree | port registers within 30 ps of the mean arrival | top 27.8 ps, tile 9.5 ps at SS | top 31.1 ps (open), tile 17.8 ps at SS | layout reports |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30, 20 of 20; tile 28 of 30, 20 of 20 | top 26 of 30, 20 of 20; tile 28 of 30, 20 of 20 | sign-off |
| Coverage | 90% lines and branches | top 99.0%, 98.3%; tile 97.3%, 98.1% | top 99.0%, 98.7%; tile 97.3%, 98.1% | sign-off |
| Power at SS | reported | 272 mW | 297.1 mW | top sign-off |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at all three levels (29, 30 and 31 checks) | SIGNOFF PASS under `--release` at both A0 levels (29 and 30 checks), and at the five earlier levels in the same run | sign-off |

Timing is at SS, 0.63 V, 100 C (hold also at FF) on extracted parasitics. The SRAM views are typical-only models, so every SRAM path is an estimate.

### Revision A1 against the A0 top

A1 keeps every target of the A0 column, and the tile is the A0 tile. Its figures come from the sign-off of `ecmp_classifier_a1` with `--record` in the working build at `a0360a8` and the project's checks on the A1 layout in the same build, and the clean rebuild at `a0360a8` gave the same GDS and figures (run record Release 2.2). The A1 top's GDS has the sha256 sum `eb98406b8e75d7cefd465c6b19b6841b35230bdddc3578b6133802fe83c6eb3b`.

| Figure | A0 top | A1 top | Run |
|---|---|---|---|
| Top setup, hold | +65.7 ps, +10.2 ps | +65.7 ps, +10.2 ps | top sign-off |
| Flat setup, hold at SS, hold at FF | +41.2, +30.1, +10.2 ps | +41.2, +30.1, +10.2 ps | flat timing |
| Worst path through the new logic | none | setup +88.7 ps at SS, `u_reg_file.access_addr[4]` through the read term's OAI22 to `u_reg_file.read_data[12]`; hold +24.6 ps at FF on the spare flop's scan hop, +45.9 ps on its own loop | paths through the used spares |
| Cells added, removed, resized, moved | | 0, 0, 0, 0; 24 nets rerouted | sign-off (frozen, goals) |
| Masks changed | | M1, V1, M2, V2, M3 (shapes added and removed), V3 and M4 (removed only); 36 layers held, the base layers among them | mask list; frozen check |
| Spares used | none | 8 of cluster `east_6` (1 flop, 2 AOI22, 3 NOR2, OAI22, INV); the other 501 of the top tied as in A0 | spare report with the used list |
| STATUS bit 12 | reads 0 | set at 10 stash entries, held, write-1-to-clear; RTL, final netlist and six bad copies | bench `stash_high`; gate-level run |
| Equivalence, routed netlist | against the grade's RTL | against the patched RTL, a bad copy in the read term fails | project equivalence job |
| Static IR drop, power | 0.69%, 297.1 mW | 0.69% (0.70% both levels), 297.1 mW | top sign-off; IR picture |
| Mutants, coverage | 26 of 30, 20 of 20; 99.0%, 98.7% | 26 of 30, 20 of 20; 99.0%, 98.7% | sign-off |
| Sign-off | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks (frozen and goals included) | sign-off |

## Status

After release 2.2 the interface specification was corrected in four statements that the design does not meet and in eight cases that it left unstated, with the plan and the integration notes where they repeat them. The RTL, the bench, the layouts and every GDS are unchanged, so every figure above still comes from the commit named with it (run record Interface corrections after release 2.2).

Two of the project's checks were made stricter after release 2.2, again with every GDS unchanged. The layout verdict waives a row of signoff/pending only for the one item that the row names, so the A0 and A1 tops pass as OPEN on their SS port-register spread of 31.1 ps alone. Such a row is the project's own and has a key without a colon, naming the level, the clock's item, the corner and the bound (`layout_report_ecmp_classifier_a1_clk_core_port_spread_SS_31.1ps`). A row keyed with a colon or naming no level of the project fails the verdict (run record Pending keys without a colon). CI benches the patched sources of A1, with mutants, and the grade's copy of the time-out set, with coverage (run record Layout verdict and benches of the patched sources).

Signed off:

- Release 2.2, A1, at `a0360a8`: one clean rebuild (`make signoff SIGNOFF_FLAGS=--release`, 161 minutes) gave SIGNOFF PASS under the release bars for all eight levels (the seven of release 2.1 and `ecmp_classifier_a1`), the seven earlier GDS unchanged, the A1 top differing from the A0 top on M1 to M4 and V1 to V3 alone, and every project check passing but the port-register clock spread that A1 keeps from A0, which is pending (run record Release 2.2).
- Release 2.1, the A0 base, at `bc97ab8`: one clean rebuild gave SIGNOFF PASS under the release bars for all seven levels (`bank_tile`, `ecmp_classifier`, `ecmp_classifier_eco`, `bank_tile_1200`, `ecmp_classifier_1200`, `bank_tile_a0`, `ecmp_classifier_a0`), the five earlier GDS unchanged, and every project check on the A0 layouts passing but the top's port-register clock spread, which is pending (run record Release 2.1).
- Release 2.0.1, at `5f771c5`: all five levels of releases 1.1 and 2.0 with their GDS (run record Release 2.0.1).
- Release 2.0, at `b8de31c`: `bank_tile_1200` and `ecmp_classifier_1200` (run record Release 2.0).
- Release 1.1, at `dbcaef0`: the tile, the 1.0 top and the ECO top (run record Release 1.1).

Open:

- DRC of release 1.1 covered 88 of the tile's 224 windows and 950 of each top's 2,145 (release notes, section Release 1.1).
- DRC of release 2.0 covered 86 of the grade tile's 224 windows and 951 of the top's 2,145 (run record Release 2.0).
- ASAP7 has no LVS deck, so LVS traces metal to the pins without extracting devices (release notes, section Release 1.1).
- The IR picture adds the top's drop at each tile to the tile's map as one value (release notes, section Release 1.1).
- Hand-off clock arrivals differ from sign-off's by up to 9.7 ps on `clk_reg` (release notes, section Release 1.1).
- Survivors seed 2 31 and 90, seed 1 106, tile 6 and 24, tile seed 3 3, 98 and 108, and ECO seed 3 94 and 107 are argued with parts unchecked (run record Mutant survivors).
- Top mutants 11 and 21 change only timing that the interface specification leaves free (run record Mutant survivors).
- The stash delete phase can run out of spare region keys on another victim sequence (run record Release 2.0.1).
- The new bench phases were shown to fail on hand-made RTL copies only (run record Release 2.0.1).
- The ECO's edit adds 864 cells for 367 in synthesis, and the top's setup fell from 76.5 to 27.1 ps (run record Release 1.1).
- Inserts under search traffic aimed at the written tiles took up to 421 cycles (release notes, section Release 1.1).
- The top's 2,533 hold buffers (1.0) sit mostly on the key inputs and the register port (run record Hold buffers).
- The top's port registers lie 27.8 ps from the mean clock arrival, against 30 ps (run record Top tree and open tile outputs).
- Release 1.1 is about 11% under the corrected planned size of 141,100 cells (release notes, section Release 1.1).
- The grade tile's margins are +12.9 ps setup and +8.8 ps hold (release notes, section Release 2.0).
- The grade's bucket SRAM clocks lead by 19 to 21 ps at FF, and the tile has 941 hold buffers (release notes, section Release 2.0).
- Release 2.0 is about 9.5% under the planned size, at 143,937 cells (release notes, section Release 2.0).
- Bad copies for the tops' equivalence change a gate next to a port, since a deep change was INCONCLUSIVE (release notes, section Release 2.0).
- The 1.1 items on the RTL, bench, mutants, LVS, IR picture and hand-off constraints hold for the grade (release notes, section Release 2.0).
- The A0 top's port registers lie 31.1 ps from the mean clock arrival at SS against 30 ps, after three tree attempts (34.6, 31.1 and 54.6 ps): the latest port register is the design's latest register, so the tree builder's balance on the placement that the spare clusters change limits it, not the spares' own clock pins; sign-off's own port skew passes at 22.6 ps (signoff/pending; run record Release 2.1).
- The A0 tile's north bucket SRAM clocks lead by 12.5 and 13.7 ps, with a tap window of 14 ps (run record Release 2.1).
- Fixes in repeated logic, gates added on the move engine's tightest paths and fixes at the west-strip input registers are beyond the spares (plan, section Spare cells (A0 base)).
- DRC of the A0 base in 8 clean draws a level covers the top's windows 76.1% and the tile's 50.9%; the tile's last four draws added 2 to 6 windows each, and the other windows are unchecked (run record Release 2.1).
- The A1 top keeps the A0 top's clock tree, so its port registers also lie 31.1 ps from the mean arrival at SS against 30 ps (signoff/pending; run record Release 2.2).
- DRC of A1 in two clean draws (sign-off's and seed 1) covers 707 of the top's 2,145 windows, all 19 windows that hold changed shapes among them; the other windows are those of A0, whose eight draws covered 76.1% (run record Release 2.2).
- The bench's check that a set wins over a clearing write in the same cycle rests on two timings that the interface specification does not promise (a read and a write that rise together are taken in one core cycle, and a fixed delay from the end of starvation to a delete's stash write). The run does not check a read in the very cycle in which the count reaches 10, the bit during a core reset, or a core reset with the stash at 10 or more (run record Release 2.2).
- The project's equivalence job compares the spare flop under the synthesized register's name, given in the job's copy of the netlist, and its bad copy in the new logic changes the read term: a wrong set term shows only after ten stash inserts, beyond the job's search (run record Release 2.2).
- The macro has no revision register, so a host learns A1 from the chip's own revision (integration notes, section Release 2.2: A1).
- The bench holds every timed-out command to the limit plus 9, a clear included, where the interface specification now allows a clear up to 16. It runs no clear that times out during its stash clearing, no second repair of a key whose first repair's refill took the key's own stash copy, and no COUNTS read in the last two busy cycles of a stashed insert (run record Interface corrections after release 2.2).
- The bench is timed for the rated clocks. At a core clock of 8 ns or a register clock of 20 ns, the `workload` and `reset_reg` runs pass, while checks that rest on the rated timing fail (the KEY write across a core reset at 8 ns, the busy check at 20 ns, the stash high race, the timed phase of the `cycle` run and its 1 ms watchdog), and the bench's core reset of 32 core cycles is shorter than the four register cycles that the specification asks for at 20 ns. So the specification's statement that either clock may run slower is covered only in part (run record Interface corrections after release 2.2).

## Building and testing

The test command, which CI runs, is:

    make ci

CI runs six parts side by side, each into its own log in build/ci/, and names any part that failed:

| Part | What it runs |
|---|---|
| function-top | bench, coverage and mutants of the top through the sign-off command (`--only`) |
| function-tile | bench and coverage of the tile through the sign-off command |
| layout | cell list, synthesis of both levels, the tile's flow through global placement with its checks and equivalence, the early sign-off of the placed tile and the synthesized top, and the bad-input runs of the project's checks (`make check`) |
| grade | the 1.2 GHz grade in build/grade_1200/: synthesis at 833 ps, the tile's flow through its clock tree, and the early sign-off of both levels (`make grade-early`), then bench and coverage of the grade's patched sources through the sign-off command (`make function-grade`) |
| proofs | the formal proofs of tb/formal/ that take under a minute (`PROOF_TARGETS`) |
| base | the A0 base in build/a0/: synthesis of the tile, its flow through global placement with the spare clusters, its floorplan check, the spare report of the placed tile with its bad copies, and the six bad copies of the A1 RTL against the bench's `stash_high` run (`make base-early`), then bench, coverage and mutants of the A1 top's patched sources through the sign-off command (`make function-a1`) |

CI benches every source set that ships. The tile and the 1.0 top are built from rtl/. The tops of releases 1.1, 2.0 and 2.1 are built from the time-out set, rtl/ with eco/timeout.patch, which CI benches in the grade's copy; the ECO level's copy in build/eco/src is made by the same patch from the same files and is not benched again in CI. The A1 top adds eco/a1_stash_high.patch. Mutants are drawn in CI on the 1.0 top and on A1, whose sources hold the whole time-out set, and on the time-out set's own levels in `make signoff`. In a scratch clone, `make function-a1 ECO_PATCHES="eco/timeout.patch eco/a1_stash_high.patch tests/cases/timeout_fires_late.patch"` shows the A1 part failing on a time-out that fires a cycle late.

A check added to `CHECK_TARGETS` joins CI, and must take its input from what CI builds. A clean clone of `7871cec` with an empty build and an empty HOME passed all 64 targets in 833 s on 15 cores with nothing beside it. The base part, which ends with the A1 bench and its mutants, is the longest (833 s), then function-top (710 s) and layout (669 s).

`make signoff` rebuilds the tile and the 1.0 top from a clean checkout, runs the sign-off command on each and then the project's own checks on the final layouts. It then applies the functional ECO of release 1.1 to the routed top (`make eco`) and signs off the ECO level, and builds and signs off the 1.2 GHz grade in build/grade_1200/ (`make grade-signoff`). After the grade it builds and signs off the A0 base in build/a0/ with `make base-signoff` (levels `bank_tile_a0` and `ecmp_classifier_a0`), and then revision A1 on the routed A0 top in build/a0/a1/ with `make BASE=a0 a1-signoff` (level `ecmp_classifier_a1`, eco/README.rst). `make signoff SIGNOFF_FLAGS=--release` applies the release bars, and took 161 minutes on 15 cores for all eight levels in the release 2.2 run.

`make handoff` writes the hand-off folders of releases 1.1, 2.0, 2.1 and 2.2 (integration notes, sections Hand-off views and Release 2.2: A1).

Outside both, `make insert-distribution` measures insert time over 200 seeds and `make drc-draws` runs two further DRC draws of each level (`make BASE=a0 drc-draws-bank_tile drc-draws-ecmp_classifier` runs seven for the A0 base).

`make` builds everything from the committed files into `build/`. Each stage is redone when the content of its inputs changes.

The project needs the machine's `signoff` command (the sign-off), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD (pictures), Yosys and Verilator (used by the sign-off command), Python 3 and GNU make. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL: package, wrappers (rtl/lib), tile (rtl/tile), top (rtl/top) |
| model/, tb/ | reference model, testbench, SRAM models with the preload hook, gate-level testbenches (tb/gate), formal proofs (tb/formal), the reset trace (tb/reset_hit), the bench's bad RTL cases (tb/cases) |
| constraints/ | SDC of both levels, functional and scan shift modes, and those of the 1.2 GHz grade (`_1200`) |
| flow/ | layout scripts of both levels, from floorplan to GDS and views |
| grade/ | the make steps of the speed grades: the grade's build, its checks, and the path classes |
| eco/ | the release 1.1 patch on the 1.0 sources, the A1 patch and its spare mapping, the ECO's make steps and its checks on the ECO layouts (the ECO stages themselves are flow/ecmp_classifier/eco.tcl and spare_eco.tcl, the netlist difference scripts/eco_diff.py) |
| scripts/ | cell list and report, floorplan check, flat timing, layout report, path classes, hold-buffer classes, scan shift, bump feed points, IR picture, hand-off constraints, insert-time distribution, DRC draws, pin map, spare report, mask list, paths through the used spares, picture of a change |
| signoff/ | sign-off configurations, locked limits, pending list, CI targets |
| tools/ | tool include, synthesis script, equivalence job, tool notes |
| doc/ | plan, interface, integration notes, constraints, design review, release notes |
| runs/ | run table and records |
| tests/cases/ | bad inputs for the project's own checks and bad RTL copies for the bench |
| tests/survivors/ | hand-made copies of two mutant survivors that pass every run (run record Mutant survivors) |
