Release 1.0.1
=============

Release 1.0.1 changes the testbench, adds two proofs and corrects the records of release 1.0. The RTL, the constraints and the layout scripts are those of 1.0, so the layout must come out as before.

The release was run the same way as 1.0: a fresh clone of commit ``170899a`` with an empty build folder, then ``make signoff SIGNOFF_FLAGS=--release``. It took 65 minutes on 15 cores, shared with other runs.

.. code-block:: text

   SIGNOFF PASS bank_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_classifier: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_lookups_per_cycle=2 bench_latency_cycles=14 ... setup_slack_ns=0.076494 hold_slack_ns=0.009515

Every project check after the sign-off passed as well: flat timing at SS and FF in both modes, scan shift of every chain, the four-state reset runs, the gate-level workload run (2.000 lookups a cycle, latency 14, worst of 57 inserts 401 cycles), the layout reports, the hold-buffer classes, the cell-list reports, the IR picture, the path-index proof, the hand-off folders with their constraints and the pin map.

GDS
---

.. list-table::
   :header-rows: 1

   * - Level
     - sha256 of ``6_final.gds``
   * - ecmp_classifier
     - ``734603d314936f9f5c3e958106b91f95436af0e781ea84b234cced9dae2c2c63``
   * - bank_tile
     - ``1da6f2d194bd246f9f3a352c0075e4ad05c0d24ae64d233f3745c93e33f09651``

Both are byte for byte the GDS of release 1.0.

Mutants
-------

The bench gained phases in four runs (run record Mutant survivors): the early-acknowledgement phase of ``moves``, the tile-by-tile floods of ``corners``, a stash refill in ``stash``, and the key-zero and counter-word phases of ``registers``. The count of runs stays at 12. Mutant 110 of the top's default draw is proved unobservable by ``make prove-command-gap``, and 21 is argued to change only STATUS cycles.

.. list-table::
   :header-rows: 1

   * - Draw
     - All mutants
     - Control
     - Survivors
     - Run
   * - top, default
     - 26 of 30
     - 19 of 20
     - 6, 11, 13, 21, 110
     - this release run
   * - top, ``--seed 1``
     - 30 of 30
     - 18 of 20
     - 100, 106
     - ``--only bench,mutants,coverage --seed 1`` at ``ab7837a``
   * - top, ``--seed 2``
     - 28 of 30
     - 17 of 20
     - 8, 31, 90, 92, 109
     - ``--only bench,mutants,coverage --seed 2`` at ``ab7837a``
   * - tile, default
     - 28 of 30
     - 20 of 20
     - 6, 24
     - this release run

Release 1.0 had 26 of 30 and 18 of 20 at the top: the default draw's mutant 92 is now killed. Every survivor has a proof or an argument in the survivors' record, and no survivor has a killing test. Coverage is unchanged at 98.9% of lines and 97.0% of branches at the top.

DRC
---

The top's third DRC draw (seed 2) had been stopped together with release 1.0, and the 1.0 record wrongly called it clean. It was run again on the 1.0 GDS and passed. The three draws of the top cover 950 of its 2,145 windows (44.3%), and those of the tile 88 of 224 (39.3%), all without a marker beyond a stock block's rules (run record Release 1.0, section DRC draws).

Not run
-------

* No DRC window outside the three draws of each level has been checked.
* The insert distribution was not measured again, since the RTL is unchanged.
