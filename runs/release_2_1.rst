Release 2.1
===========

Release 2.1 is the A0 base: the 1.2 GHz grade of release 2.0 built again from synthesis with spare cells at both levels (plan, section Spare cells (A0 base)), in ``build/a0`` with ``make BASE=a0``. Its sign-off levels are ``bank_tile_a0`` and ``ecmp_classifier_a0``, on the grade's locked limits. The RTL, constraints and flow settings are the grade's, but for the tile's SRAM clock window below.

Spare plan
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - With ties
     - Area (um2)
     - Spare flops
   * - ``bank_tile``, each
     - 8
     - 200
     - 400
     - 33.0
     - 16, on clock leaves and scan chains
   * - ``ecmp_classifier``
     - 21 (8 without flops)
     - 509
     - 1,018
     - 80.1
     - 26 (2 on ``clk_reg``)
   * - design
     - 85
     - 2,109
     - 4,218
     - 344
     - 154

The review of the plan (design review, section Spare cells (A0 base)) changed the first plan of 15 spares a cluster and unchained flops into 25 spares a cluster with the flops on the scan chains, moved the tile's ``east`` cluster to the east pins, put a cluster at each of the six hops between tiles and one at the result merge, and stated the fixes that the spares can't serve.

First runs and what changed
---------------------------

The first A0 tile, with the 15-spare plan, passed every sign-off check that it reached, structure, equivalence and the RTL comparison among them, so the sign-off command needed no exception for tied spares with open outputs. After the review, each later run stopped on one cause, which was fixed in the flow or the project's scripts.

.. list-table::
   :header-rows: 1

   * - Run
     - Failure
     - Cause and fix
   * - tile, clock tree
     - ``u_bucket_b0.u_macro clock leads by 15.6 ps, not 40.0``
     - The spare flops on the tree change its shape, and no tree buffer within reach of the north bucket SRAMs arrives early enough. The A0 tile widens the tap window from 12 to 14 ps (flow/bank_tile/base_a0.tcl), and its SRAM clocks lead by 12.5 to 42.2 ps.
   * - tile, sign-off
     - equiv, rtl, gatesim and constrained: ``u_bucket_a0.u_macro/clk, u_bitmap0.u_macro/clk`` differ, 643 endpoints unconstrained
     - The SRAM clock tap search took any buffer of a tree cell whose output arrived in the window, and with the wider window it found a data buffer. The search now takes only the tree builder's own buffers. The five GDS of releases 1.0 to 2.0 are unchanged by it.
   * - top, placement
     - ``spare cluster west_0 lies 8.0 um from pin gen_tile[4].u_tile/key1_in_dst_port[0]``, then ``channel_1n lies 5.4 um from pin gen_tile[0].u_tile/cmd_in_data[100]``
     - The keep-out check counts the tiles' side pins, which span 40 to 110 um of each tile's height. The west-strip and channel clusters moved to y 30 to 34 and 290 to 292 um.
   * - top, sign-off
     - crossings: ``stage 1 of 2 (u_reg_port.u_ack_sync.first_stage) ... feeds scan_lockup_0_core``
     - The leaf ordering of the chains after the tree ended a ``clk_reg`` segment on the synchronizer's first stage. It now moves such a flop one place back, as the stitching does.
   * - flat timing, layout report
     - ``STA-0231 there is no net``, ``184 cells drive no load``
     - Spare outputs have no net. Both scripts pass over them and count the spares apart.

Port registers against the mean clock arrival
---------------------------------------------

The layout report holds the top's ``clk_core`` registers on port paths within 30 ps of the mean arrival at SS (plan, section Floorplan). The release 2.0 top had 15.8 ps. Three trees were tried on the A0 top.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Port registers from the mean of all registers (ps)
   * - spare flops in all 21 clusters, on the tree
     - 34.6
   * - no flops in the west-strip and channel clusters (kept)
     - 31.1
   * - spare flops hung on the nearest leaf after the tree
     - 54.6

The latest port register (617.5 ps against a mean of 586.4 ps) is the latest register of the design, so the miss is in the tree builder's balance and not in the spares' own clock pins. The third attempt took the spare flops off the tree and was worse, because the clusters change the functional placement that the tree is built on. The item stays in signoff/pending with its figure, and the sign-off command's own port skew check passes (22.6 ps).

Sign-off
--------

Both A0 levels were signed off in the working build with ``--record`` at ``7103196``, whose figures runs/signoff.csv holds, and then again with ``make BASE=a0 base-signoff SIGNOFF_FLAGS=--release`` on the same build, which also ran every project check on the A0 layouts. It ended with:

.. code-block:: text

   SIGNOFF PASS bank_tile_a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_classifier_a0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: GDS of the A0 levels (sha256)
   :header-rows: 1

   * - Level
     - GDS
   * - ``bank_tile_a0``
     - ``a0a36491f9429a01783cd74ffb251837f33ec3455ea43d7696f84e6f73a0d949``
   * - ``ecmp_classifier_a0``
     - ``4879f7e588457b92233e0c94ed88b803b3680c555dbb6fb9ccaec7a221f91cb8``

The project checks of that run all passed: flat timing at SS and FF in both modes, scan shift of every chain (tile 4 x 884 flops, top 7,958 to 7,960), the four-state reset runs, the gate-level workload (2.000 lookups a cycle, latency 14, worst of 50 inserts 404 cycles), starvation (timed out at 1,027 cycles) and built-table runs on the final netlists, the insert distribution (worst 429 cycles over 200 seeds, as in release 2.0), both layout reports but the pending item above, the cell-list reports (no banned cell, SLVT 0.2% in the tile and 6.2% at the top, spares included), the floorplan checks of both placed levels (the tile's functional cells 52.0% placed and 54.9% with the tree reserve, against 53% within 2 points, and 52.1% with the spares), the IR picture (0.71% across both levels), the pin map equal to release 1.0's, the hand-off of release 2.1 with its stand-alone constraints (within 0.001 ps of sign-off) read from its folders alone, the path classes, the equivalence of the synthesized and routed netlists of both levels with their one-gate bad copies failing, and the spare reports with their five bad copies failing. Mutants: top 26 of 30 and 20 of 20, tile 28 of 30 and 20 of 20; coverage top 99.0% lines and 98.7% branches, tile 97.3% and 98.1%.

Clean rebuild
-------------

The release run took a fresh clone of commit ``bc97ab8`` with an empty build, beside a copy of the locked limits, and ran ``make signoff SIGNOFF_FLAGS=--release``. It rebuilt all seven levels from synthesis: the tile and top of release 1.0, the ECO top of release 1.1, both levels of the 1.2 GHz grade and both A0 levels, each with its whole sign-off and then the project's checks on its layouts. It ended with exit status 0 after 168 minutes on 15 cores (2:48:17 wall clock, 862% CPU), while DRC draws of the working build ran beside it on 3 to 11 cores.

.. code-block:: text

   SIGNOFF PASS bank_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_classifier: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ecmp_classifier_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bank_tile_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_classifier_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bank_tile_a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_classifier_a0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: GDS of the release run (sha256)
   :header-rows: 1

   * - Level
     - GDS
   * - ``bank_tile``
     - ``1da6f2d194bd246f9f3a352c0075e4ad05c0d24ae64d233f3745c93e33f09651``
   * - ``ecmp_classifier``
     - ``734603d314936f9f5c3e958106b91f95436af0e781ea84b234cced9dae2c2c63``
   * - ``ecmp_classifier_eco``
     - ``003c4fcfcb51137a011e3f040f95373920d625276fdbaac4135452b2bf87d52a``
   * - ``bank_tile_1200``
     - ``08fa2a9faa57bc3dee5914915abf1231b693ba27883ce10cf4b371148d31f9a8``
   * - ``ecmp_classifier_1200``
     - ``074e38b6406531f3591a09829ba8611d39e5ccbca6315a354282af7ee7ad9c3e``
   * - ``bank_tile_a0``
     - ``a0a36491f9429a01783cd74ffb251837f33ec3455ea43d7696f84e6f73a0d949``
   * - ``ecmp_classifier_a0``
     - ``4879f7e588457b92233e0c94ed88b803b3680c555dbb6fb9ccaec7a221f91cb8``

The five earlier GDS keep the sums of release 2.0, and the two A0 GDS are byte for byte those of the working build at ``7103196``, so every figure of this record and of runs/signoff.csv holds for ``bc97ab8``. The sign-off figures of the seven levels came out as recorded: A0 tile setup +17.6 ps and hold +12.4 ps, A0 top +65.7 and +10.2 ps, power 297.1 mW, IR 0.71% and 0.69%; mutants and coverage as in the Sign-off section above and, for the five earlier levels, as in release 2.0.1. Every project check of the run passed, with the same figures as the working build: flat timing of the A0 top at SS and FF in both modes (setup +41.2 ps, hold +30.1 ps at SS and +10.2 ps at FF), the gate-level workload (2.000 lookups a cycle, latency 14, worst of 50 inserts 404 cycles), the spare reports (200 spares in 8 clusters in the tile, 509 in 21 at the top, all fixed, unmoved and tied off, gate outputs open, flops on the scan path) with their five bad copies failing, and the hand-off of releases 1.1, 2.0 and 2.1. The A0 top's layout report failed at SS on the port-register spread (31.1 ps) and the run went on, since signoff/pending holds that item (``OPEN: pending layout_report_ecmp_classifier_a0``); the case of a pending row under a passing report failed as it must.

Margins against release 2.0
---------------------------

.. list-table:: Working build at ``7103196``, sign-off and flat timing
   :header-rows: 1

   * - Figure
     - Release 2.0
     - A0 base
   * - tile setup / hold (ps)
     - +12.9 / +8.8
     - +17.6 / +12.4
   * - top setup / hold (ps)
     - +30.2 / +11.2
     - +65.7 / +10.2
   * - flat setup at SS / hold at FF (ps)
     - +25.0 / +9.2
     - +41.2 / +10.2
   * - static IR drop, tile / top (%)
     - 0.71 / 0.71
     - 0.71 / 0.69
   * - power at SS (mW)
     - 297.3
     - 297.1
   * - placed cells, functional
     - 143,937 (15,089 a tile, 23,225 at the top)
     - 144,098 (15,086 a tile, 23,410 at the top)
   * - placed cells with spares and ties
     - 143,937
     - 148,316

The spares cost no setup margin at either level, and the tile's hold margin grew. The top's hold margin fell by 1.0 ps at the fast corner, to 10.2 ps, above the 5 ps to which the top's hold is repaired.

DRC
---

Sign-off's DRC deck runs on a fifth of a level's windows, drawn by seed. The A0 base goes to masks, so seven more draws a level (seeds 1 to 7) were run on the working build's GDS, which are the release run's, each in a run of its own (``make BASE=a0 drc-draws-bank_tile drc-draws-ecmp_classifier``; the top's seeds one by one at 3 to 8 cores beside other runs, about 27 minutes each at 8 cores and 65 at 3).

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows covered
     - New windows by draw
   * - ``bank_tile_a0``
     - 8 (sign-off's and seeds 1 to 7)
     - 114 of 224 (50.9%)
     - 45, 25, 15, 14, 3, 4, 6, 2 (of 45 each)
   * - ``ecmp_classifier_a0``
     - 8 (sign-off's and seeds 1 to 7)
     - 1,633 of 2,145 (76.1%)
     - 429, 278, 245, 187, 158, 140, 91, 105 (of 429 each)

Every draw was clean, with no marker beyond the rules that stock blocks break too. The top reaches three quarters of its windows. The tile does not, and more draws would add little: its last four seeds drew only 2 to 6 windows that earlier draws had not, so the draws of this level fall again and again on about half of its windows, and the other 110 are unchecked.

The coverage count first refused the top's seed-3 report (``429 windows fall on only 428 squares``). The count places each window file by its short shapes, and one window on the south edge held 31 vias 10 um east of its other 1,025 short shapes, which moved the middle of their bounding box onto the next square. The count now takes the middle of the central nine tenths of the short shapes; every report of both levels then places each of its windows on a square of its own.

What failed or went unchecked
-----------------------------

* DRC covered 76.1% of the top's windows and 50.9% of the tile's in eight draws a level; the other windows are unchecked, and further draws of the tile add few windows.
* The top's port registers lie 31.1 ps from the mean arrival against 30 ps (above).
* The tile's north bucket SRAMs' clocks lead by 12.5 and 13.7 ps instead of 19 to 21 ps in release 2.0.
* A fix in repeated logic (stash or slot compare) and a gate added on the move engine's tightest paths are beyond the spares (plan, section Spare cells (A0 base)).
* The input registers in the west strip are about 120 um from the nearest cluster.
