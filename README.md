# foredeck-cls: policy-ECMP classifier

The classifier takes two search keys every core cycle (1.1 GHz, and 1.2 GHz in the grade of release 2.0) from the parser and returns, exactly 14 cycles later, a hit flag, a 10-bit ECMP group and the key's tag. Each key has a 24-bit exact part and 16-bit source and destination L4 ports; the table is a four-way cuckoo hash table of 2,048 exact-plus-range entries in eight hardened bank tiles (`bank_tile`, seven SRAMs each), with a stash in flops and a move engine that inserts and deletes in the SRAM cycles that searches leave free. It is built on the ASAP7 kit with a reduced cell list, as one hard macro (`ecmp_classifier`) for chip integration.

![Top level of release 1.1 after the ECO: eight tiles in two rows, the south row mirrored, with the east strip on the right](doc/images/ecmp_classifier_eco_routed.png)

This is release 2.0.1, which closes open verification items of releases 1.1 and 2.0 on the testbench, the proofs and the equivalence jobs with the layouts of release 2.0 unchanged (section Release 2.0.1). Release 2.0 is a 1.2 GHz grade of the design (below), beside release 1.1, which adds a command time-out as a functional ECO on the routed top of release 1.0. The grade's levels are doc/images/ecmp_classifier_1200_routed.png and doc/images/bank_tile_1200_routed.png, with their IR picture doc/images/ir_drop_1200.png, all from the grade's build. The picture of the ECO top is made by `make eco-picture` and copied here by hand; the ECO changes only cells in the east strip, so it looks like the 1.0 top (doc/images/ecmp_classifier_routed.png, from `make flow-top-final`) and the tile (doc/images/bank_tile_routed.png). The static IR drop across both levels with the ECO top, from `make ir-picture-eco` in the release run, is doc/images/ir_drop_eco.png (1.0: doc/images/ir_drop.png).

## Targets and results of release 1.1

The table of release 2.0, the 1.2 GHz grade, is in its own section below. The release 2.0.1 rebuild at commit `5f771c5` and the release 2.0 rebuild at commit `b8de31c` rebuilt every level of release 1.1 with the same GDS and SIGNOFF PASS under the release bars. Every figure below comes from one clean rebuild at commit `dbcaef0`: a fresh clone with an empty build folder, `make signoff SIGNOFF_FLAGS=--release`, which rebuilt both 1.0 levels, ran the sign-off command with the release bars on the tile and the 1.0 top, applied the ECO, ran the sign-off command with the same bars on the ECO level, and ran every project check on the final layouts of both releases, the 200-seed insert distribution of the patched bench among them (run record Release 1.1). The same rebuild at `0191bed`, whose make signoff did not yet run the insert distribution, gave the same GDS, verdicts and figures. The tile and the 1.0 top came out byte for byte as in release 1.0 (sha256 `1da6f2d1...9651` and `734603d3...2c63`); the ECO top's GDS has sha256 `003c4fcfcb51137a011e3f040f95373920d625276fdbaac4135452b2bf87d52a`. The tile's rows and every row not marked 1.1 hold for both releases. Timing is at SS, 0.63 V, 100 C (hold also at FF) with 5% OCV, 10% on the SRAMs' typical-only views and the clock uncertainty, on extracted parasitics. The SRAM views are typical-only models, so every SRAM path is an estimate. Release 1.0.1, at commit `170899a`, is recorded in the run record Release 1.0.1.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, tile | 909 ps | setup +53.1 ps, hold +10.0 ps (every mode and corner) | tile sign-off |
| Core clock, top (1.1) | 909 ps | setup +27.1 ps, hold +9.5 ps (every mode and corner, the tiles by their views); 1.0: +76.5 and +9.5 ps | ECO sign-off |
| Core clock, flat (1.1) | 909 ps | setup +20.2 ps, hold +30.6 ps at SS and +10.1 ps at FF, both modes, tiles' paths included; 1.0: +59.4, +31.6 and +10.1 ps | flat timing |
| Register clock, top | 4.0 ns, 2.0 ns port budgets | met (sign-off slack, both modes) | ECO sign-off |
| Lookups per cycle | 2.0 | 2.0, on RTL and on the final netlists of both levels together | bench; gate-level workload run |
| Latency | at most 16 cycles | 14, exact, in every run, RTL and final netlists | bench; gate-level runs |
| Insert at 90% load under full search load (1.1) | at most 512 cycles | eight moves: median 389, 99th percentile 413, worst 424 cycles over 2,409 inserts in 200 seeds, none timed out; 401 worst on the final netlists | `make insert-distribution-eco`; gate-level insert run |
| Command time-out (1.1) | a command ends after TIMEOUT core cycles with the specified state | the starved command of the bench ends timed out at 1,027 cycles for the limit of 1,024, at RTL and on the final netlists | bench; gate-level starvation run |
| Tile outline | rectangle, aspect at most 1.5, 53%, frozen at 20,915 um2 | 139.32 x 150.12 um (20,914.7 um2), 1.08:1, 53.2% | tile sign-off (goal) |
| Top outline | 2:1, channels at most 12 um, frozen at 209,953 um2 | 648 x 324 um (209,952 um2), channels 11.88 um; the ECO changes no port, pin or outline | sign-off (goal, frozen), floorplan check |
| Routing layers | tile M1 to M6, top M1 to M7 | tile M2 to M6, top M2 to M7; no router violation at either level, nor after the ECO | final stages |
| Static IR drop (1.1) | 0.8% tile, 1.7% top, 2.5% in all | tile 0.65%, ECO top 0.66%; 0.66% across both levels, with bumps at a 50 um pitch a rail | sign-off; IR picture |
| DRC and LVS | no class beyond a stock block's; LVS clean | both pass at every level; DRC on drawn windows: tile 88 of 224 windows (39.3%) in three draws, 1.0 top 950 of 2,145 (44.3%) in three draws, ECO top 950 of 2,145 (44.3%) in three draws, all clean | sign-off; `make drc-draws` on the release GDS (ECO top at `a0155b0`) |
| Banned cells | zero at every level | zero in every synthesized, placed and routed netlist, the ECO's included | cell-list report |
| SLVT share | at most 32% a level | final layouts: tile 0.3%, top 2.5% (1.0) and 2.8% (1.1) | cell-list report |
| Size (1.1) | about 159,000 placed cells | 141,595 placed cells: 14,719 a tile and 23,843 at the ECO top (23,387 in 1.0), at stash depth 12, the largest accepted; about 11% under (plan, section Size) | final stages |
| Scan (1.1) | four chains a tile, four at the top, shift at 100 MHz | tile 4 x 880 flops; top 7,920 to 7,921 flops a chain through all eight tiles, with the 24 new flops of the ECO; every chain shifts a 512-bit burst intact | scan shift runs |
| Clock tree (1.1) | registers on port paths within 30 ps of the mean arrival | top: 27.8 ps at SS, 8.2 ps at FF; tile: 9.5 ps at SS | layout reports |
| Mutants (1.1) | 85% of 30, 70% of 20 in control | ECO top 26 of 30, 20 of 20; tile 28 of 30, 20 of 20; patched RTL further draws: seed 1 30 of 30, 18 of 20; seed 2 29 of 30, 17 of 20; 1.0 top further draws: seed 1 30 of 30, 18 of 20; seed 2 28 of 30, 17 of 20; patched RTL seed 3: ECO level 30 of 30, 19 of 20, tile level 29 of 30, 18 of 20 | sign-off; `--only bench,mutants,coverage --seed N` at `dbcaef0` (1.1, seeds 1 and 2), `ab7837a` (1.0) and `5f771c5` (seed 3) |
| Coverage (1.1) | 90% lines and branches | ECO top 99.0% lines, 98.3% branches; tile 97.3% lines, 98.1% branches | sign-off |
| Sign-off | SIGNOFF PASS at every level | tile: SIGNOFF PASS (29 checks); 1.0 top: SIGNOFF PASS (30 checks); ECO top: SIGNOFF PASS (31 checks, frozen among them); all under `--release` | sign-off |

## Status

Signed off: release 2.0.1. In one clean rebuild at commit `5f771c5` (`make signoff SIGNOFF_FLAGS=--release`, 130 minutes, run record Release 2.0.1) all five levels give SIGNOFF PASS under the release bars with the GDS of release 2.0, and every project check passes, the new proofs, bad cases, gate-level built-table runs and routed equivalence jobs among them. The figures of this README come from that run unless a row names another.

Closed in release 2.0.1, item by item (run record Release 2.0.1):

- Review case T3 of the time-out: the firing in the stash release cycle and the drain of a refill after a stash delete have phases of the `cycle` run, exact to the cycle, each failing on a hand-made RTL copy, and they pass on the patched RTL and on the final netlists of the ECO top and the grade top.
- Mutant survivors: every survivor that release 2.0 listed without a killing test has a killing phase, a formal proof of the property that its argument rests on, or an argument that names what stays unchecked (list below).
- The project's own equivalence job proves the routed ECO top against the patched RTL and the routed grade tile and top against their RTL (EQUIVALENT in 7 to 9 s, synthesis stages as hints), each with a one-gate bad copy that fails, in `make signoff`.
- A third mutant draw (`--seed 3`) of the patched RTL at both levels: 30 of 30 and 19 of 20 at the ECO level, 29 of 30 and 18 of 20 at the tile level, at `5f771c5`; the survivors left (ECO 107, tile 3, 98 and 108) have arguments.

Signed off: release 2.0, the 1.2 GHz grade. In one clean rebuild at commit `b8de31c` (a fresh clone with an empty build, `make signoff SIGNOFF_FLAGS=--release`, 115 minutes, run record Release 2.0) both grade levels give SIGNOFF PASS under the release bars (`bank_tile_1200`, `ecmp_classifier_1200`), the tile, the 1.0 top and the ECO top of release 1.1 give SIGNOFF PASS with the GDS of release 1.1, and every project check passes on the layouts of both releases. `make handoff` delivers releases 1.1 and 2.0.

Open in release 2.0, with the reasons:

- DRC runs on drawn windows only. Three draws covered 86 of the grade tile's 224 windows (38.4%) and 951 of the grade top's 2,145 (44.3%), all clean; the other windows have not been checked by the deck. LVS traces metal to pins without device extraction, as for 1.1.
- The tile's setup margin at sign-off is +12.9 ps, on the functional-mode check of the first flop of scan chain 3 behind `scan_in[3]`, and its hold margin +8.8 ps; flat hold at FF is +9.2 ps. The flow's timer reads the tile 7 ps better than sign-off and the top 11 ps worse, so the flow's figures are no guide to the last picoseconds.
- The grade's tree leaves the four bucket SRAMs' clocks 19 to 21 ps ahead of the tile's registers at FF instead of about 40 ps, and their inputs take 57 hold buffers; the tile has 941 hold buffers against 819 at 1.1 GHz.
- The design is about 9.5% under the planned size (143,937 placed cells) at the largest stash depth.
- The equivalence jobs' bad copies of the tops change a gate next to a port, because a copy with a gate changed deep in the move engine gave no answer within 13 to 16 minutes (INCONCLUSIVE, exit 2). The good netlists of every level prove EQUIVALENT in under 10 s.
- The open items of release 1.1 below that concern the RTL, the testbench, the mutants, LVS, the IR picture and the hand-off constraints hold for the grade as well, whose RTL is 1.1's. Those of the ECO's edit do not apply to it, since the grade is built from synthesis.

Signed off: release 1.1. The tile, the 1.0 top and the ECO top give SIGNOFF PASS under the release bars in one clean rebuild, and every project check passes on the final layouts of both releases: flat timing at SS and FF in both modes, scan shift of every chain, the four-state reset runs, the gate-level workload, insert and starvation runs of the whole design, the layout reports, the hold-buffer classes, the IR picture, the cell-list reports, the stand-alone hand-off constraints (same slack as sign-off within 1 ps, read from the hand-off folder alone) and the pin map. `make handoff` delivers the views of release 1.1 (integration notes, section Hand-off views). The RTL of release 1.0 is frozen, and the time-out is a patch on it; the outlines are in the locked limits as goals.

Open, with the reasons:

- DRC runs on windows drawn at random, a fifth of each die a draw. Three draws each covered 88 of the tile's 224 windows (39.3%) and 950 of the 1.0 top's 2,145 (44.3%); three draws of the ECO top covered 950 of its 2,145. All were clean. The other windows have not been checked by the deck.
- ASAP7 has no LVS deck. LVS traces the GDS's metal and vias to every pin without extracting devices, and at the top it traces to the tiles' pins without looking inside them (the tile's own run traces the tile).
- The IR picture adds the top's drop at each tile as one value to the tile's own drop map, which the tile's run computes with ideal M9 pins.
- The hand-off constraints hold the clock arrivals of the flow's own extraction. Sign-off extracts its own, and its mean arrivals differ by a few ps (up to 9.7 ps on `clk_reg` at the top, ECMP classifier constraints), so the hand-off port delays sit that far from the budgets that sign-off judges.
- Mutant survivors (run record Mutant survivors). Killed since release 2.0 by new phases: ECO seed 3 numbers 7, 22, 25, 93 and 100, and tile seed 3 number 16. Proved by a formal proof of the property that the argument rests on: 1.0 top 13 and 110 (earlier), top 6 (`prove-response-pair`, `prove-engine-ops`), seed 2 92 (`prove-command-slot`), seed 2 8 (`prove-slot-write` and the bench's preload check), seed 1 100 and 101 and seed 2 109 (`prove-reset-keep` and the trace `trace-reset-hit`). Argued with parts still unchecked: seed 2 31 and tile seed 3 108 (the tile's side and the answer order are proved, the engine's bound of two further commands to a tile is not), seed 2 90 and tile seed 3 98 (no proof of the counter word order), seed 1 106 and tile seed 3 3 (reset edge counts read from the RTL; the two-copy proof gave no verdict in 25 minutes), tile 6 (proved at cycle level, its half-cycle timing not), tile 24 (no proof), ECO seed 3 94 (the specification leaves the victim sequence free) and 107 (only STATUS cycles grows; the bound of one response ahead is read from the RTL). Top 11 and 21 change only a register access time and a command's cycle count, which the interface specification leaves free, and stay listed.
- The stash delete phase of the `cycle` run builds its state again for each limit from a supply of spare region keys. A design with another victim sequence can use up the supply, as the seed-3 mutant that holds the victim LFSR did, and the run then fails without a fault of the specification.
- The new bench phases were shown to fail on hand-made RTL copies in the simulator and in the sign-off's own draws, not on the sign-off's mutated netlists with other start values.
- The ECO's edit adds 864 cells for a synthesis change of 367, because the changed cones of the engine's state register and step counter are copied whole. Its setup margin at the top fell from 76.5 to 27.1 ps, on the engine's `found_slot` register that the new lookup order feeds.
- Inserts under search traffic aimed at the tiles being written took up to 421 cycles over 200 seeds; that case is outside the requirement's random load. Under a search mix that starves one SRAM copy, release 1.1 ends the command at the time-out instead.
- The top's hold buffers (2,533 in 1.0) are mostly on the key inputs, whose minimum delay of 0 the specification leaves open, and on the register port, whose 100 ps uncertainty applies to hold (run record Hold buffers).
- The top's registers on port paths lie 27.8 ps from the mean clock arrival at SS (28.6 ps in 1.0), inside the plan's 30 ps but with little margin. The tree builder does not aim at this figure; the layout report fails when it passes 30 ps (run record Top tree and open tile outputs).
- The design is about 11% under the planned size at the largest stash depth; the corrected planned size is 141,100 placed cells, and the ECO adds 456.

## Release 1.1: command time-out

Release 1.1 bounds the time of a register command, so that a search mix that starves one SRAM copy can no longer hold busy high without end (interface specification, section Command time-out). It adds TIMEOUT (reset 1,024 core cycles), PROGRESS, STATUS bit 11 and outcome 10, and changes no port or pin at either level, so chip integration takes it with the pin map of 1.0. The change was reviewed before it was built (Design review of the ECMP classifier plan, section Command time-out). It is kept as a patch on the 1.0 sources (eco/timeout.patch) and made as a functional ECO on the routed 1.0 top (Functional ECO, in eco/), so that `make signoff` still rebuilds release 1.0 first. The tile does not change.

| ECO figure | Result (release run at `dbcaef0`) |
|---|---|
| Cells added | 993 (864 by the edit, 129 by repair; bound 1,100) |
| Cells removed | 537 (bound 600) |
| Cells moved, resized | 0, 0 (bound 0 moved) |
| Nets rerouted | 2,662 (bound 4,000) |
| Setup slack, top sign-off | +76.5 ps before, +27.1 ps after |
| Hold slack, top sign-off | +9.5 ps before and after |
| New registers | 24, all stitched into the scan chains, and one clock gate |

## Release 2.0: 1.2 GHz grade

Release 2.0 is release 1.1 implemented again for a 1.2 GHz core clock (833 ps), so that two lookups a cycle serve a 1.6 Tb/s pipe of 64-byte packets. It has the pins of 1.0, the latency, the register map and the time-out of 1.1, and takes the 1.1 macro's place (integration notes, section Release 2.0). Both levels are synthesized from the 1.1 sources at 833 ps and laid out by the same flow in the same outlines, in build/grade_1200/ (`make GRADE=1200 ...`), with their own constraints (constraints/*_1200*.sdc), flow settings (flow/bank_tile/grade_1200.tcl) and sign-off levels `bank_tile_1200` and `ecmp_classifier_1200`. The plan is the plan's section Speed grade 1.2 GHz, reviewed in the design review's section of the same name. The RTL did not change.

Every figure of release 2.0 below comes from the clean rebuild at commit `b8de31c` (run record Release 2.0), and the DRC draws from `make GRADE=1200 drc-draws-...` on the same GDS. Timing is at SS, 0.63 V, 100 C (hold also at FF), as for 1.1.

| Target | Specification (2.0) | Release 2.0 at 833 ps | Release 1.1 at 909 ps | Run |
|---|---|---|---|---|
| Core clock, tile | 833 ps | setup +12.9 ps, hold +8.8 ps | +53.1 ps, +10.0 ps | tile sign-off |
| Core clock, top | 833 ps | setup +30.2 ps, hold +11.2 ps (tiles by their views) | +27.1 ps, +9.5 ps | top sign-off |
| Core clock, flat | 833 ps | setup +25.0 ps, hold +31.2 ps at SS and +9.2 ps at FF, both modes | +20.2, +30.6 and +10.1 ps | flat timing |
| Register clock, top | 4.0 ns, 2.0 ns port budgets | met, both modes | met | top sign-off |
| Lookups per cycle | 2.0 | 2.0, on RTL and on the final netlists of both levels | 2.0 | bench; gate-level workload run |
| Latency | 14 cycles | 14, exact, in every run | 14 | bench; gate-level runs |
| Insert at 90% load under full search load | at most 512 cycles | eight moves: median 389, 99th percentile 411, worst 429 cycles over 2,413 inserts in 200 seeds, none timed out; 404 worst on the final netlists | median 389, p99 413, worst 424; 401 | insert distribution at 833 ps; gate-level insert run |
| Command time-out | as specified | the starved delete ends timed out at 1,027 cycles, RTL and final netlists | the same | bench; gate-level starvation run |
| Tile outline and utilization | 139.32 x 150.12 um; utilization as the cells give | 20,914.7 um2, 53.0% | 53.2% | tile sign-off (goal); layout report |
| Top outline, pins | 648 x 324 um, channels at most 12 um, pins of 1.0 | 209,952 um2, channels 11.88 um, pin map equal to 1.0's | the same | top sign-off (goal); floorplan check; pin map |
| Routing layers | tile M1 to M6, top M1 to M7 | tile M2 to M6, top M2 to M7, no router violation | the same | final stages |
| Static IR drop | 0.8% tile, 1.7% top, 2.5% in all, SRAM powers 1.31, 0.55 and 1.75 mW | tile 0.71%, top 0.71%, both levels 0.71% | 0.65%, 0.66%, 0.66% | sign-off; IR picture |
| DRC and LVS | as 1.1 | both pass; DRC on drawn windows, three draws a level: tile 86 of 224 windows (38.4%), top 951 of 2,145 (44.3%), all clean | tile 88 of 224 windows, top 950 of 2,145 | sign-off; `make GRADE=1200 drc-draws-LEVEL` |
| Banned cells | zero | zero in every netlist of both levels | zero | cell-list reports |
| SLVT share | at most 32% a level | synthesis: tile 1.4%, top 3.6%; final layouts: tile 0.3%, top 3.8% | final: 0.3%, 2.8% | cell-list reports |
| Size | about 159,000 placed cells | 143,937: 15,089 a tile and 23,225 at the top, stash depth 12 | 141,595 | final stages |
| Scan | four chains a tile and at the top | tile 4 x 880 flops, top 7,920 to 7,921 a chain; 512-bit bursts intact | the same | scan shift runs |
| Clock tree | port registers within 30 ps of the mean | top 15.8 ps, tile 19.1 ps at SS | 27.8 ps, 9.5 ps | layout reports |
| Mutants | 85% of 30, 70% of 20 | tile 28 of 30, 20 of 20; top 26 of 30, 20 of 20 | the same | sign-off |
| Coverage | 90% lines and branches | tile 97.3%, 98.1%; top 99.0%, 98.3% | the same | sign-off |
| Power at SS | (reported) | 297 mW, tiles included | 272 mW | top sign-off |
| Sign-off | SIGNOFF PASS | tile SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks), both under `--release` | SIGNOFF PASS, all three levels | sign-off |

Means that closed it, against the routed 1.1 layouts timed at 833 ps (run record Speed grade 1.2 GHz):

| Class | 1.1 layout at 833 ps | Means | Grade |
|---|---|---|---|
| Tile response into the move engine (`found_slot`) | -60.7 ps (flat -55.8) | synthesis and repair at 833 ps | +19.6 ps (flat +25.0), flow timer |
| Move engine state into its issue registers | -35.4 ps | synthesis and repair at 833 ps | +50 ps or more |
| Tile command queue and slot select | -16.6 ps | synthesis and repair at 833 ps | +50 ps or more |
| Tile hash tree into its clock-gate enable | -7.7 ps | synthesis and repair at 833 ps | +47.0 ps (flat) |
| Tile held word into the slot compare | -6.3 ps | synthesis and repair at 833 ps | +36.4 ps |
| Tile outputs registered at the pin | -1.0 ps | tile budgets split 460/80/263 ps; port buffers kept through setup repair | +13.6 ps |
| Sign-off, tile / top | n/a | all of the above | +12.9 / +30.2 ps setup, +8.8 / +11.2 ps hold |

The reserve measures of the plan (a shared clock trunk at the top, useful skew on the engine, a retiming patch) were not needed. The tile's SRAM clock taps take a wider arrival window (12 ps) than at 1.1 GHz, since the grade's tree had no tap within 8 ps of the aimed arrival near the bucket SRAMs.

## Release 2.0.1: verification

Release 2.0.1 changes no RTL file, constraint or layout script, and the five GDS keep their sha256 sums (tile `1da6f2d1...`, 1.0 top `734603d3...`, ECO top `003c4fcf...`, grade tile `08fa2a9f...`, grade top `074e38b6...`). The time-out patch changed only in its testbench part. What changed:

- The testbench: the two review cases of T3 as phases of the patched design's `cycle` run, writes across a core reset in `reset_core`, range edge sweeps on a sparse and a full table in `corners`, held-word floods and quiet writes in `corners`, Bloom counters at 7 and 8 in `bloom`, and a check of every preload word in the bucket SRAM model. The watchdog of a run went from 400 us to 1 ms for the longer `cycle` run. Every new phase fails on a hand-made RTL copy in tests/cases/ (`make check-bench-rtl-cases`, `make check-bench-cases`).
- Ten formal proofs in tb/formal/ (eight new), each with a bad case that fails, and a trace of a core reset under a key flood (tb/reset_hit/).
- The project's own equivalence job on the routed netlists of the ECO top and of both grade levels.
- CI gained a part for the proofs.

The release run at commit `5f771c5` (a fresh clone with an empty build, `make signoff SIGNOFF_FLAGS=--release`, run record Release 2.0.1) gave SIGNOFF PASS for `bank_tile`, `ecmp_classifier`, `ecmp_classifier_eco`, `bank_tile_1200` and `ecmp_classifier_1200`, the five GDS with the sums above, every project check passing, and the bench figures of runs/signoff.csv. Mutants and coverage of the sign-off's own draws, with release 2.0's in brackets where they differ:

| Level | Mutants | Coverage (lines, branches) |
|---|---|---|
| `bank_tile`, `bank_tile_1200` | 28 of 30, 20 of 20 | 97.3%, 98.1% |
| `ecmp_classifier` (1.0) | 26 of 30, 19 of 20 | 98.9%, 97.0% |
| `ecmp_classifier_eco` | 26 of 30, 20 of 20 | 99.0%, 98.9% (98.3%) |
| `ecmp_classifier_1200` | 26 of 30, 20 of 20 | 99.0%, 98.7% (98.3%) |
| patched RTL, `--seed 3`, ECO level at `5f771c5` | 30 of 30, 19 of 20 (27 of 30, 16 of 20 on the bench of 2.0) | 99.0%, 98.9% |
| patched RTL, `--seed 3`, tile level at `5f771c5` | 29 of 30, 18 of 20 (28 of 30, 18 of 20 on the bench of 2.0) | 97.3%, 98.1% |

## Building and testing

The test command, which CI runs, is:

    make ci

CI runs five parts side by side, each into its own log in build/ci/, and names any part that failed:

| Part | What it runs |
|---|---|
| function-top | bench, coverage and mutants of the top through the sign-off command (`--only`) |
| function-tile | bench and coverage of the tile through the sign-off command |
| layout | cell list, synthesis of both levels, the tile's flow through global placement with its floorplan and scan check, equivalence of the placed tile with its RTL, the early sign-off of the placed tile and of the top's synthesized netlist, and the bad-input runs of the project's own checks (`make check`, cases in tests/cases/) |
| grade | the same for the 1.2 GHz grade in build/grade_1200/: synthesis of both levels at 833 ps, the tile's flow through its clock tree with its floorplan check, and the early sign-off of both levels (`make grade-early`) |
| proofs | the formal proofs of tb/formal/ that take under a minute (`PROOF_TARGETS`) |

The tile is taken on through scan stitching and its clock tree in CI only to feed the bad-input runs and the views of the tile that the top's early sign-off reads (build/flow/bank_tile/placed_views/, passed to signoff/ecmp_classifier.toml as `tile_views`). A check added to `CHECK_TARGETS` joins CI, and must take its input from what CI builds. A clean clone of commit `9a86239` with an empty build and an empty HOME took 12 minutes (709 s) on 15 cores, set by the top's bench, coverage and mutants at 4 cores; the proofs part took 131 s of it. A clean clone of `5f771c5`, the commit of the release 2.0.1 run, passed in 898 s while that run shared the machine at 12 cores.

`make signoff` rebuilds both levels from a clean checkout to their GDS and views, runs the sign-off command on the tile and then on the top, and then the project's own checks on the final layouts (flat timing, scan shift, four-state reset runs, the gate-level workload and insert runs of the whole design, layout reports, hold-buffer classes, cell-list reports, the top's floorplan check, the IR picture, the formal proofs of tb/formal/, the pin map) and the hand-off folders of release 1.0 (with the stand-alone constraints compared with sign-off's slack and read from the folder alone; see the integration notes, section Hand-off views). It then applies the functional ECO of release 1.1 to the routed top (`make eco`), runs the sign-off command on the ECO level (signoff/ecmp_classifier_eco.toml) with the same flags, and the project's checks on the ECO layout (`ECO_REPORTS` in eco/checks.mk): the same layout checks, the gate-level starvation and built-table runs, the equivalence of the routed ECO netlist, the pin map of the ECO abstract, the 200-seed insert distribution of the patched bench and the hand-off of release 1.1. Last, `make grade-signoff` builds the 1.2 GHz grade of release 2.0 in build/grade_1200/, runs the sign-off command on `bank_tile_1200` and `ecmp_classifier_1200` with the same flags, and the same project checks on the grade's layouts (`GRADE_REPORTS` in grade/grade.mk), the equivalence of its synthesized and routed netlists, with the hand-off of release 2.0 and the path classes of the grade. `make signoff SIGNOFF_FLAGS=--release` applies the release bars. The first release 1.1 rebuild (at `0191bed`) took 57 minutes on 15 cores, about 6 of them for the tile's run, 20 for the 1.0 top's and 20 for the ECO level's at 12 cores, most of the last two the DRC deck's 429 windows.

Outside both: `make insert-distribution` measures insert time by move count over 200 seeds (about 6 minutes), `make drc-draws` runs two further DRC draws of each level and counts the windows that the three draws cover (`make GRADE=1200 drc-draws-bank_tile drc-draws-ecmp_classifier` for the grade), and `make path-classes-release_1_1_at_1200` times the 1.1 layouts against the grade's constraints.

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
| eco/ | the release 1.1 patch on the 1.0 sources, the ECO's make steps and its checks on the ECO layout (the ECO stage itself is flow/ecmp_classifier/eco.tcl, the netlist difference scripts/eco_diff.py) |
| scripts/ | cell list and report, floorplan check, flat timing, layout report, path classes, hold-buffer classes, scan shift, bump feed points, IR picture, hand-off constraints, insert-time distribution, DRC draws, pin map |
| signoff/ | sign-off configurations, locked limits, pending list, CI targets |
| tools/ | tool include, synthesis script, equivalence job, tool notes |
| doc/ | plan, interface, integration notes, constraints, design review |
| runs/ | run table and records |
| tests/cases/ | bad inputs for the project's own checks and bad RTL copies for the bench |
| tests/survivors/ | hand-made copies of two mutant survivors that pass every run (run record Mutant survivors) |
