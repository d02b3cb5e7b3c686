Release 2.2
===========

Release 2.2 is A1, the metal-only revision of the A0 top. It adds STATUS bit 12, stash high (interface specification, section Stash high (A1)), on eight spares of cluster ``east_6``, with a scripted ECO stage on the routed A0 top (plan, section Metal-only revision A1). The A0 tile is the A1 tile. The level is ``ecmp_classifier_a1``, built with ``make BASE=a0 ECO_NAME=a1`` in ``build/a0/a1``.

Mapping
-------

The routed A0 netlist held every input of the change, so the mapping needs no new logic besides the bit itself. A search of the A0 netlist by simulated function, then by exact truth table over each candidate's register leaves, gave the taps, and the stage checks each tap's driver by name before it edits. Of several nets with the right function, the taps are those whose wires lie on M1 to M3, so that a branch to them needs no held layer.

.. list-table::
   :header-rows: 1

   * - Spare of ``east_6``
     - Function
     - Inputs
   * - ``12_aoi22x1``
     - set, count 10 to 12
     - ``_2253_``, ``_2252_``, ``_2254_`` twice (QN of the stash count)
   * - ``08_nor2x1``
     - address is STATUS and data bit 12
     - ``u_reg_file._0160_``, ``u_reg_file._0013_``
   * - ``13_aoi22x1``
     - hold, q and not the clearing write
     - ``u_reg_file._0097_`` (write access), the clear above, the flop's QN twice
   * - ``09_nor2x1``, ``10_nor2x1``
     - next q, with the synchronous clear from ``net6143`` (core reset)
     - set, hold, ``net6143``
   * - ``00_sdfhx1``
     - the bit, on ``clknet_leaf_47_clk_core``, its scan connections unchanged
     - next q
   * - ``16_invx2``, ``15_oai22x1``
     - read bit 12, the old bit or STATUS and q
     - ``u_reg_file._0262_``, ``u_reg_file._0160_``, the flop's QN; out to ``rebuffer1854``

First runs and what changed
---------------------------

A prototype of the stage routed the change in 5 seconds with no router violation. Its changed nets were held to M2 and M3 with the layout tool's per-net layer range. Without the range, the branches to the tapped nets climbed to M7, because the router gives a net's new wire the layers of its old one. With it, only the nets whose pins changed had new wire, and a comparison of every net's wiring with A0 showed no other net moved.

.. list-table::
   :header-rows: 1

   * - Run
     - Failure
     - Cause and fix
   * - ECO stage
     - ``spare spare_east_6_12_aoi22x1 is not fixed``
     - The database gives a fixed cell the status FIRM. The check takes FIRM and LOCKED.
   * - project equivalence job
     - ``INCONCLUSIVE (exit 2): no relation between the registers was found`` after 30 minutes
     - The spare flop keeps its spare name, which no stage of the patched synthesis holds, and the job paired no register at all. The A0 synthesis's stages as hints gave no answer in 10 minutes either. The job's copy of the netlist now gives the spare flop the synthesized register's name (``u_reg_file.stash_high$_SDFF_PP0_``), and it proves the routed A1 netlist equal to the patched RTL in about 5 seconds.
   * - project equivalence, bad copy in the new logic
     - no answer within the budget for a set term that took not c[2] for not c[3]
     - That difference shows only after the stash holds 4 entries, past the job's search. The bad copy now feeds the read term's inverter from the STATUS decode, which every read of another register shows, and the job finds it.
   * - sign-off, design
     - ``bench/runs: 13 runs (at most 12)``
     - The bench's new run ``stash_high`` made 13. The phase now also runs at the end of the ``registers`` run, after a core reset, and ``+test=stash_high`` runs it alone for the bad copies and the gate-level run.
   * - sign-off, goals
     - ``cells_removed: 8 (at most 0)``
     - After the review, the stage deleted the emptied tie nets, and a tie cell with no net at all drops out of the frozen check's netlist. The tie nets stay, each with its tie cell alone and no wire.
   * - flat timing, hold classes
     - no rule for the ECO layout's stand-alone constraints, no swept-cell list
     - The ECO checks' renaming for A1 had also renamed the hand-off source of the ECO layout, and A1 sweeps no cell. Both were mended in the checks' make fragment.

Sign-off
--------

The A1 level was signed off in the working build with ``--record`` at ``a0360a8`` (whose figures runs/signoff.csv holds), after the A0 levels of release 2.1 in the same build, and again in the clean rebuild below:

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS ecmp_classifier_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check found no change in the base layers, ports, pins, pin order and outline, and none on V4 to V9, M5 to M9 and Pad, against the routed A0 top. Its figures: 0 cells added, removed, resized or moved, and 24 nets rerouted, against the level's own goals of 0 and 24. The sign-off's equivalence and RTL comparison paired the spare flop with ``u_reg_file.stash_high`` and passed with no setting. Its DRC draw ran on 429 of the die's 2,145 windows and found no marker beyond the rules that stock blocks break too. Of the 19 windows that hold shapes added or removed by A1, it covered 18. A second draw (``--seed 1``, 52 minutes at 3 cores) covered the 19th, at x 608 to 618 um and y 275 to 285 um, where the new M3 wires reach the register file, and was clean too, so every changed window has been checked, 707 of the 2,145 windows in all. Mutants: 26 of 30 and 20 of 20, the survivors being those of A0 (6, 11, 13 and 21). Coverage: 99.0% of lines and 98.7% of branches. Power 297.1 mW, IR drop 0.69%.

Project checks on the A1 layout
-------------------------------

Run in the working build with ``make BASE=a0 ECO_NAME=a1`` and the targets of ``a1-signoff``. Each passed:

* flat timing of the A1 top with the A0 tile at SS and FF in both modes (func: setup +41.2 ps and hold +30.1 ps at SS, setup +226.9 ps and hold +10.2 ps at FF; shift: +436.2, +30.1, +634.8 and +10.2 ps);
* the paths through the used spares: setup +88.7 ps at SS (``u_reg_file.access_addr[4]`` through the OAI22 to ``u_reg_file.read_data[12]``), hold +24.6 ps at FF (the spare flop's scan hop) and +45.9 ps on its own loop, with a used list that names an unused spare failing;
* scan shift of the four chains (7,958, 7,960, 7,959 and 7,960 flops, as A0), with every top flop outside the reset synchronizers on a chain;
* the four-state reset run, with results and the register port known after both releases;
* the gate-level workload on the final A1 netlist with the A0 tile's (2.000 lookups a cycle, latency 14, worst of 50 inserts 404 cycles), the starvation run (the starved delete timed out at 1,027 cycles with its one step sent), the built-table run, and the bench run ``stash_high`` (BENCH PASS);
* the project's equivalence of the routed A1 netlist against the patched RTL (EQUIVALENT, about 5 seconds), the port-driver and read-term bad copies failing as they must, and the patched synthesis against the patched RTL with its one-gate bad copy;
* the layout report at SS, TT and FF, but for the port-register spread that A1 keeps from A0 (31.1 ps against 30 ps, ``OPEN: pending layout_report_ecmp_classifier_a1``);
* the cell-list report (no cell off the approved list, SLVT 6.2%, spares included), the hold classes, the pin map equal to release 1.0's, and the floorplan check of the A0 top's placed database, which A1 keeps;
* the IR picture (0.69% at the top, 0.70% across both levels);
* the spare report with the used list (509 spares, the 8 listed joined to logic, the others tied off, gate outputs open, flops on the scan path) and its four bad copies;
* the stage's tap check, which stops on a mapping file whose tap names another driver (``make BASE=a0 ECO_NAME=a1 check-spare-edit``, added after the release run's commit);
* the mask list (below) and the hand-off of release 2.2, whose stand-alone constraints give sign-off's slack within 0.001 ps and read from their folders alone.

Clean rebuild
-------------

The release run took a fresh clone of commit ``a0360a8`` with an empty build, beside a copy of the locked limits, and ran ``make signoff SIGNOFF_FLAGS=--release``. It rebuilt all eight levels from synthesis, each with its whole sign-off and then the project's checks on its layouts, A1 last on the A0 top that the same run had built. It ended with exit status 0 after 161 minutes on 15 cores (2:41:11 wall clock), with a CI trial and one DRC draw of the working build beside it.

.. code-block:: text

   SIGNOFF PASS bank_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_classifier: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ecmp_classifier_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bank_tile_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_classifier_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bank_tile_a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_classifier_a0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ecmp_classifier_a1: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: GDS of the release run (sha256, first 12 digits)
   :header-rows: 1

   * - Level
     - GDS
   * - ``bank_tile``, ``ecmp_classifier``, ``ecmp_classifier_eco``
     - ``1da6f2d194bd``, ``734603d31493``, ``003c4fcfcb51``
   * - ``bank_tile_1200``, ``ecmp_classifier_1200``
     - ``08fa2a9faa57``, ``074e38b64065``
   * - ``bank_tile_a0``, ``ecmp_classifier_a0``
     - ``a0a36491f942``, ``4879f7e58845``
   * - ``ecmp_classifier_a1``
     - ``eb98406b8e75d7cefd465c6b19b6841b35230bdddc3578b6133802fe83c6eb3b``

The seven earlier GDS keep their sums, and the A1 GDS is byte for byte that of the working build, so the figures of this record and of runs/signoff.csv hold for ``a0360a8``. Under the release bars the A1 level's record check matched the figures that the working build's run had written. Every project check on the A1 layout passed as listed above, the port-register spread again ending ``OPEN: pending layout_report_ecmp_classifier_a1``, and so did every check of the seven earlier levels. The tap check of the stage and the second DRC draw came after ``a0360a8`` and ran in the working build only.

Masks
-----

The mask list of the A1 against the A0 top GDS, shapes counted once for each placement under the top:

.. list-table::
   :header-rows: 1

   * - GDS layer
     - Mask
     - Added
     - Removed
   * - 19/0
     - M1
     - 28
     - 29
   * - 21/0
     - V1
     - 28
     - 29
   * - 20/0
     - M2
     - 359
     - 106
   * - 25/0
     - V2
     - 193
     - 24
   * - 30/0
     - M3
     - 299
     - 51
   * - 35/0
     - V3
     - 0
     - 5
   * - 40/0
     - M4
     - 0
     - 8

The other 36 layers are held, the base layers, V4 and up, and the pin and label layers among them. The removed V3 and M4 shapes are the tie wire of the used spare flop, which the A0 route took up to M4, and a short M4 piece of ``_2252_``, whose branch is on M2 and M3.

Margins against A0
------------------

.. list-table:: Working build, sign-off and flat timing
   :header-rows: 1

   * - Figure
     - A0 top
     - A1 top
   * - top setup / hold (ps)
     - +65.7 / +10.2
     - +65.7 / +10.2
   * - flat setup at SS / hold at SS / hold at FF (ps)
     - +41.2 / +30.1 / +10.2
     - +41.2 / +30.1 / +10.2
   * - worst setup / hold through the new logic (ps)
     - none
     - +88.7 at SS / +24.6 at FF
   * - static IR drop, top (%)
     - 0.69
     - 0.69
   * - power at SS (mW)
     - 297.1
     - 297.1
   * - wire (um)
     - 249,742
     - 250,077

The change costs no margin: the worst paths of the top are those of A0, and the new logic's worst setup path has 88.7 ps.

Unchecked or weak
-----------------

* DRC of A1 covers 707 of its 2,145 windows in two draws, every window with a changed shape among them. The others are as in A0, whose eight draws covered 76.1% of them.
* The bench's check that a set wins over a clearing write rests on two timings that the specification does not promise, and the run leaves out a read in the cycle in which the count reaches 10, the bit during a core reset, and a core reset with the stash at 10 or more.
* The project's equivalence job needs the spare flop under the synthesized register's name, and a wrong set term is beyond its search, so its bad copy in the new logic is in the read term.
* A second equivalence job of A1 against the A0 netlist, which the review proposed, was not written. The frozen check and the mask list hold the rest of the layout.
* The port-register spread of 31.1 ps stays from A0.
