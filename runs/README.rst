Runs
====

One row a run that decided something. Slack is at the SS corner with both modes' constraints, 5% OCV and the clock uncertainty in; before the clock tree it is taken with ideal clocks and estimated parasitics. Cells are standard cells without taps, fill and decap.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - first synthesis
     - bank_tile
     - synthesis
     - +11 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 11,905
     - 10,010
   * - first synthesis
     - ecmp_classifier
     - synthesis
     - +1 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 12,846
     - 1,897 (tiles apart)
   * - first placement
     - bank_tile
     - global and detailed placement
     - +47.3
     - 0
     - -6.4
     - not run
     - not run
     - 13,167
     - 20,603 core
   * - first placement
     - ecmp_classifier
     - global and detailed placement
     - -129.2
     - -256.9
     - -53.7
     - not run
     - not run
     - 15,848
     - 209,952 die
   * - enable register halfway
     - ecmp_classifier
     - global and detailed placement
     - +92.3
     - 0
     - -49.8
     - not run
     - not run
     - 15,848
     - 209,952 die
   * - stash depth 4
     - ecmp_classifier
     - global and detailed placement
     - +34.1
     - 0
     - -48.3
     - not run
     - not run
     - 12,730
     - 209,952 die
   * - stash depth 12
     - ecmp_classifier
     - global and detailed placement
     - +58.4
     - 0
     - -49.9
     - not run
     - not run
     - 18,540
     - 209,952 die
   * - tile first route, first try
     - bank_tile
     - routed, GDS, whole sign-off
     - +22.2 (sign-off)
     - 0
     - -55 (shift mode)
     - 0 after 5 iterations
     - 0 (router), deck clean
     - 15,587
     - 20,603 core
   * - tile first route, current
     - bank_tile
     - routed, GDS
     - +11.4 (sign-off)
     - 0
     - +8.7 (fast)
     - 0 after 5 iterations
     - 0 (router), deck clean
     - 15,507
     - 20,603 core
   * - tile whole sign-off
     - bank_tile
     - SIGNOFF PASS
     - +11.4
     - 0
     - +8.7 (fast)
     - 0
     - 0 (router), deck clean
     - 15,587
     - 20,603 core

   * - tile whole sign-off, routed views
     - bank_tile
     - SIGNOFF PASS
     - +11.4
     - 0
     - +8.7 (fast)
     - 0
     - 0 (router), deck clean
     - 15,507
     - 20,603 core
   * - top first route
     - ecmp_classifier
     - routed, GDS
     - +107.0 (flow, extracted)
     - 0
     - +12.2 (fast, flow)
     - 0
     - 0 (router)
     - 24,241
     - 209,952 die
   * - top whole sign-off
     - ecmp_classifier
     - SIGNOFF PASS
     - +103.1 (sign-off)
     - 0
     - +11.8 (fast, sign-off)
     - 0
     - 0 (router), deck clean on 429 of 2,145 windows
     - 24,241
     - 209,952 die
   * - top with open tile outputs
     - ecmp_classifier
     - routed, GDS
     - +90.2 (flow, extracted)
     - 0
     - +9.9 (fast, flow)
     - 0
     - 0 (router)
     - 23,768
     - 209,952 die
   * - overlapped path moves
     - ecmp_classifier
     - synthesis
     - +12 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 15,889
     - 2,342 (tiles apart)
   * - scan order by clock leaf
     - bank_tile
     - routed, GDS
     - +8.5 (flow, extracted)
     - 0
     - +8.8 (fast)
     - 0
     - 0 (router)
     - 15,034
     - 20,603 core
   * - scan order by clock leaf
     - ecmp_classifier
     - routed, GDS
     - +101.5 (flow, extracted)
     - 0
     - +10.3 (fast, flow), flat -4.9 (fast, result outputs)
     - 0
     - 0 (router)
     - 22,961
     - 209,952 die

   * - release 1.0, tile (clean rebuild, --release)
     - bank_tile
     - SIGNOFF PASS
     - +53.1 (sign-off)
     - 0
     - +10.0 (fast, sign-off)
     - 0
     - 0 (router), deck clean on 45 of 224 windows
     - 14,719
     - 20,915 die
   * - release 1.0, top (clean rebuild, --release)
     - ecmp_classifier
     - SIGNOFF PASS
     - +76.5 (sign-off)
     - 0
     - +9.5 (fast, sign-off), flat +10.1
     - 0
     - 0 (router), deck clean on 429 of 2,145 windows
     - 23,387
     - 209,952 die
   * - release 1.0.1, tile (clean rebuild, --release)
     - bank_tile
     - SIGNOFF PASS, GDS equal to 1.0
     - +53.1 (sign-off)
     - 0
     - +10.0 (fast, sign-off)
     - 0
     - 0 (router), deck clean on 88 of 224 windows in three draws
     - 14,719
     - 20,915 die
   * - release 1.0.1, top (clean rebuild, --release)
     - ecmp_classifier
     - SIGNOFF PASS, GDS equal to 1.0
     - +76.5 (sign-off)
     - 0
     - +9.5 (fast, sign-off), flat +10.1
     - 0
     - 0 (router), deck clean on 950 of 2,145 windows in three draws
     - 23,387
     - 209,952 die
   * - time-out ECO on the 1.0 top
     - ecmp_classifier
     - ECO routed, GDS, ECO level sign-off
     - +27.1 (sign-off)
     - 0
     - +9.5 (fast, sign-off), flat +10.1
     - 0
     - 0 (router), deck clean on 429 of 2,145 windows
     - 23,843
     - 209,952 die
   * - release 1.1, ECO top (clean rebuild, --release; tile and 1.0 top also SIGNOFF PASS, GDS equal to 1.0)
     - ecmp_classifier
     - SIGNOFF PASS
     - +27.1 (sign-off)
     - 0
     - +9.5 (fast, sign-off), flat +10.1
     - 0
     - 0 (router), deck clean on 950 of 2,145 windows in three draws
     - 23,843
     - 209,952 die
   * - release 1.1 layouts at 833 ps (flow timer)
     - bank_tile
     - routed 1.1 tile against the grade's constraints
     - -16.6
     - not recorded
     - not run
     - 0
     - not run
     - 14,719
     - 20,915 die
   * - release 1.1 layouts at 833 ps (flow timer)
     - ecmp_classifier
     - routed ECO top against the grade's constraints; flat -55.8
     - -60.7
     - not recorded
     - not run
     - 0
     - not run
     - 23,843
     - 209,952 die
   * - 1.2 GHz grade, first run
     - bank_tile_1200
     - routed, sign-off FAIL (electrical: an input port without its buffer)
     - +14.7 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 0
     - 0 (router), deck clean on 45 of 224 windows
     - 15,008
     - 20,915 die
   * - 1.2 GHz grade, port buffers kept through setup repair
     - bank_tile_1200
     - SIGNOFF PASS
     - +12.9 (sign-off)
     - 0
     - +8.8 (fast, sign-off)
     - 0
     - 0 (router), deck clean on 86 of 224 windows in three draws
     - 15,089
     - 20,915 die
   * - 1.2 GHz grade, port buffers kept through setup repair
     - ecmp_classifier_1200
     - SIGNOFF PASS
     - +30.2 (sign-off)
     - 0
     - +11.2 (fast, sign-off), flat +9.2
     - 0
     - 0 (router), deck clean on 429 of 2,145 windows
     - 23,225
     - 209,952 die
   * - release 2.0, the 1.2 GHz grade (clean rebuild, --release; the three 1.1 levels also SIGNOFF PASS with their GDS)
     - bank_tile_1200, ecmp_classifier_1200
     - SIGNOFF PASS, both levels
     - +12.9 tile, +30.2 top (sign-off)
     - 0
     - +8.8 tile, +11.2 top (fast, sign-off), flat +9.2
     - 0
     - 0 (router), deck clean on 86 of 224 and 951 of 2,145 windows in three draws
     - 15,089 a tile, 23,225 top
     - 20,915 and 209,952 die
   * - release 2.0.1, verification (clean rebuild, --release; GDS of all five levels as in release 2.0)
     - all five levels
     - SIGNOFF PASS, all five
     - as release 2.0 and 1.1
     - 0
     - as release 2.0 and 1.1
     - 0
     - 0 (router)
     - as release 2.0 and 1.1
     - as release 2.0 and 1.1
   * - release 2.1, A0 base, tile (working build at ``7103196``, --record)
     - bank_tile_a0
     - SIGNOFF PASS
     - +17.6
     - 0
     - +12.4
     - 0
     - 0 (router)
     - 15,086 and 400 spare and tie cells
     - 2,499
   * - release 2.1, A0 base, top (working build at ``7103196``, --record)
     - ecmp_classifier_a0
     - SIGNOFF PASS
     - +65.7
     - 0
     - +10.2
     - 0
     - 0 (router)
     - 23,410 and 1,018 spare and tie cells
     - 3,422
   * - release 2.1, the A0 base (clean rebuild at ``bc97ab8``, --release; the five earlier levels also SIGNOFF PASS with their GDS)
     - all seven levels
     - SIGNOFF PASS, all seven
     - +17.6 tile, +65.7 top (sign-off), flat +41.2
     - 0
     - +12.4 tile, +10.2 top (fast, sign-off), flat +10.2
     - 0
     - 0 (router), deck clean on 114 of 224 and 1,633 of 2,145 windows in eight draws
     - 15,086 a tile, 23,410 top, and 4,218 spare and tie cells
     - 20,915 and 209,952 die
   * - release 2.2, A1 top (working build at ``a0360a8``, --record)
     - ecmp_classifier_a1
     - SIGNOFF PASS
     - +65.7, flat +41.2, +88.7 through the new logic
     - 0
     - +10.2, flat +10.2 at FF, +24.6 through the new logic
     - 0
     - 0 (router), deck clean on 707 windows in two draws, all 19 with a change among them
     - 23,410 and 1,018 spare and tie cells, 8 spares joined, 24 nets rerouted
     - 3,422
   * - release 2.2, A1 (clean rebuild at ``a0360a8``, --release; the seven earlier levels also SIGNOFF PASS with their GDS)
     - all eight levels
     - SIGNOFF PASS, all eight
     - +65.7 A1 top (sign-off), flat +41.2
     - 0
     - +10.2 A1 top (fast, sign-off), flat +10.2
     - 0
     - 0 (router)
     - as release 2.1, 8 spares joined at the top
     - as release 2.1

Records:

* First synthesis: cells by unit against the plan, and the stash depth.
* First placement: the enable path across the top.
* Tile first route: SRAM clocks ahead of the registers, hold buffers, and the first whole sign-off run.
* Top first route: scan order, tracks on the tiles' pins, the mirrored tiles in the GDS, the bump array, and the top's first whole sign-off run.
* Gate-level workload and insert runs: the top bench's workload and insert runs on the final netlists of both levels together, with lookups per cycle, latency and insert time.
* Top tree and open tile outputs: buffers that drove nothing, and the port registers against the mean clock arrival.
* Insert time: the insert distribution over 200 seeds, the acknowledgement waits of the move engine and its overlapped moves.
* Hold buffers: hold buffers by cause at both levels, and the scan order by clock leaf.
* Release 1.0: the clean rebuild that signs off both levels under the release bars, with every project check, the further DRC draws and the hand-off.
* Release 1.0.1: the same clean rebuild with the new bench phases, the survivors of three top draws and the top's DRC window count.
* Time-out ECO: the netlist difference by simulation and proof, new clock gates and scan flops, the escaped names of new cells, and the ECO level's sign-off and checks.
* Release 1.1: the clean rebuild that signs off the tile, the 1.0 top and the ECO top under the release bars, with the checks on the ECO layout, the insert distribution of the patched bench and the hand-off of release 1.1.
* Speed grade 1.2 GHz: the 1.1 layouts timed at 833 ps by path class, the grade built from synthesis at 833 ps, its two flow fixes (SRAM clock taps, port buffers), the final path classes, sign-off of both grade levels and the project checks on the grade.
* Release 2.0: the clean rebuild that signs off the three levels of release 1.1 with their GDS and both levels of the 1.2 GHz grade under the release bars, and the DRC draws of the grade.
* Release 2.0.1: the clean rebuild with the review case T3 in the bench, the new proofs and bench phases for the mutant survivors, the third mutant draw and the equivalence of the routed netlists.
* Release 2.1: the A0 base with its spare cells, the flow fixes that its first runs found, the port-register clock attempts, the clean rebuild of all seven levels, the margins against release 2.0 and the DRC draws.
* Release 2.2: A1 on the A0 top's spares, the mapping, the first ECO runs and what changed after them, the sign-off, the masks changed and the margins against A0.
