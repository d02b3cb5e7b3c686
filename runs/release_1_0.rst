Release 1.0
===========

Commit ``bc05bc7`` was cloned into an empty folder, an empty build folder was linked, and the release was run with::

    make signoff SIGNOFF_FLAGS=--release

This rebuilt the cell list, synthesis and both levels' layouts from the committed files, wrote the tile's views one corner a session, ran the sign-off command with the release bars on the tile and then on the top, at 12 cores each, and then the project's own checks on the final layouts. It took 56 minutes on 15 cores.

Both levels signed off::

    SIGNOFF PASS bank_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecmp_classifier: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run allows no open item, and signoff/pending is empty. The record check compared every main figure with runs/signoff.csv, which the whole runs of the same layouts had written (``PASS record 18 of 18 items passed``). The GDS of both levels came out byte for byte equal to that build's (sha256 ``1da6f2d1`` for the tile, ``734603d3`` for the top), so the flow repeats exactly at its pinned thread counts.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - bank_tile
     - ecmp_classifier
   * - setup, hold (every mode and corner)
     - +53.1, +10.0 ps
     - +76.5, +9.5 ps
   * - static IR drop (limit)
     - 0.655% (0.8%)
     - 0.661% (1.7%)
   * - power on the workload run, SS
     - 33.2 mW
     - 272.1 mW
   * - die area (frozen goal)
     - 20,915 um2 (20,915)
     - 209,952 um2 (209,953)
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 97.3%, 98.1%
     - 98.9%, 97.0%
   * - DRC windows drawn (seed 0)
     - 45 of 224, clean
     - 429 of 2,145, clean

A few lines of the top's report::

    PASS  slack        42 of 42 items passed, 106 s
    PASS  clocks       16 of 16 items passed, 314 s
    PASS  gatesim      24 of 24 items passed, 335 s
    PASS  lvs          7 of 7 items passed, 597 s
    PASS  ir           2 of 2 items passed, 657 s
    PASS  mutants      2 of 2 items passed, 840 s
    PASS  drc          3 of 3 items passed, 2030 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s

The top's mutants still leave four of the first set and two of the control set alive. Their record is runs/mutant_survivors.rst: one is proved unobservable, three are argued so, and three in the move engine's acknowledgement watch and move count are open.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both netlists with every tile copy's parasitics
     - func SS setup +59.4, hold +31.6 ps; FF hold +10.1 ps; shift SS hold +31.6, FF hold +10.1 ps
   * - scan shift, 512-bit burst through every chain
     - tile 4 x 880 flops; top 7,914, 7,915, 7,915, 7,915 flops; all PASS
   * - four-state reset runs
     - PASS at both levels
   * - gate-level workload and insert runs, whole design
     - 2.000 lookups a cycle, latency 14, worst of 57 inserts 401 cycles
   * - layout reports, SS, TT and FF
     - PASS; no cell drives no load; top port registers 28.6 ps from the mean arrival at SS (7.8 at FF)
   * - hold-buffer classes
     - tile 819, top 2,533 (runs/hold_buffers.rst)
   * - cell-list reports of the final layouts
     - no banned cell; SLVT 0.3% (tile), 2.5% (top)
   * - IR picture across both levels
     - 0.66% worst
   * - path-index proof
     - PASS
   * - hand-off constraints against sign-off's
     - every level, mode and corner within 0.001 ps; all twelve files read from the hand-off folders alone
   * - pin map against the final abstract
     - equal

One check failed in that run: the bad-input case of the hand-off constraints, whose committed case file had been written from an earlier layout of the tile and so differed from the built constraints on every port, not only on the one that it raised. Commit ``5e2418b`` writes the case from the built constraints at run time. With that change the remaining reports were run again in the same build and all passed; the case now fails on ``res0_out_group[2]`` alone, by -20 ps, as it must.

DRC draws
---------

Sign-off's DRC deck checks a fifth of each die's 10 um windows, drawn by seed. ``make drc-draws`` ran two more draws of each level, each in a run of its own, on the same GDS. 

.. code-block:: text

   bank_tile_drc_seed1: drc pass, 45 windows, 27 of them new, 0 markers beyond a stock block's rules
   bank_tile_drc_seed2: drc pass, 45 windows, 16 of them new, 0 markers beyond a stock block's rules
   drc draws: 3 draws covered 88 of 224 windows (39.3%)

The top's draw of seed 1 passed before the release was cut. The draw of seed 2 had been stopped with the release and left no verdict, so the statement made then that it passed was wrong. It was run again on the same GDS (sha256 ``734603d3...``) at 8 cores in 44 minutes, and the count of the three draws followed:

.. code-block:: text

   ecmp_classifier: drc pass, 429 windows, 429 of them new, 0 markers beyond a stock block's rules
   ecmp_classifier_drc_seed1: drc pass, 429 windows, 279 of them new, 0 markers beyond a stock block's rules
   ecmp_classifier_drc_seed2: drc pass, 429 windows, 242 of them new, 0 markers beyond a stock block's rules
   drc draws: 3 draws covered 950 of 2145 windows (44.3%)

Every draw at both levels is clean of markers beyond a stock block's rules.

Not run
-------

* The windows that no draw reached have not been checked by the deck.
* The release run measured no insert distribution; ``make insert-distribution`` ran on the same RTL (run record Insert time).
