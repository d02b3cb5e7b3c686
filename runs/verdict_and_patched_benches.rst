Layout verdict and benches of the patched sources
=================================================

Two of the project's checks were weaker than its rules. The verdict of the layout reports waived every failure of a level that had a row in signoff/pending, and CI benched only the 1.0 sources, while every top since release 1.1 is built from patched ones. Both are mended in scripts and make files alone. The RTL, the constraints, the layout scripts and every GDS are unchanged.

Layout verdict
--------------

The verdict looked the pending list up by the level's name alone. With the A0 or the A1 top's row in place, a corner report that ended in FAIL for any reason printed ``OPEN: pending ...`` and the target passed. The rows were meant for one item, the SS port-register spread of 31.1 ps against 30 ps.

``scripts/layout_verdict.py`` now reads each row as ``layout_report_LEVEL:CHECK:ITEM``, in the form of the sign-off command's own keys, with the corner and the bound in the item. The two rows are ``layout_report_ecmp_classifier_a0:clocks:clk_core_port_spread_SS_31.1ps`` and the same for ``_a1``. The sign-off command reads them as the project's own, since their name is no configuration's. A row with the level's name as its whole key, as the command would read ``ecmp_classifier_a1:layout_report:...``, is refused by the command itself (``must name one check of this configuration``), so the level goes into the name. The verdict waives only a report line that is the named clock's port-spread failure at the named corner, at or under the bound. It fails on every other FAIL line, on a report that is missing, ends in an unparsed line or ends in PASS beside a FAIL line, on a row that names the level alone or no item that it can match, and on a row under which nothing fails. The rows have since been keyed without a colon (run record Pending keys without a colon).

``make check-layout-verdict`` (in ``make check``, so in CI's layout part) runs it on made-up corner reports against the real pending list:

.. list-table::
   :header-rows: 1

   * - Corner reports
     - Before
     - Now
   * - SS spread 31.1 ps, TT and FF clean
     - OPEN
     - OPEN
   * - SS without its SPEF, TT with 24 nets without parasitics, FF with 3 cells that drive nothing
     - OPEN
     - FAIL, with all three lines
   * - SS spread 31.5 ps
     - OPEN
     - FAIL
   * - TT spread 30.4 ps, SS clean
     - OPEN
     - FAIL
   * - SS spread 31.1 ps beside a clock without a tree
     - OPEN
     - FAIL on the clock
   * - SS report cut short or missing
     - OPEN
     - FAIL
   * - SS report ending in PASS beside a FAIL line
     - PASS
     - FAIL
   * - every corner clean
     - FAIL (row without a failure)
     - FAIL
   * - a row keyed by the level alone, or without a bound
     - the form in use
     - FAIL

``check-layout-pending`` keeps its case, a row under a clean A0 tile, in the new form. No other project check reads the pending list.

The real reports, written in this working build, end as they should::

    layout report of ecmp_classifier, SS corner: FAIL (clocks: clk_core registers on paths to and from the ports of ecmp_classifier lie 31.1 ps from the mean of all registers, more than 30 ps)
    layout report of ecmp_classifier, TT corner: PASS
    layout report of ecmp_classifier, FF corner: PASS
    layout verdict of layout_report_ecmp_classifier_a0: OPEN
    layout verdict of layout_report_ecmp_classifier_a1: OPEN

The spread is 16.9 ps at TT and 8.7 ps at FF on both tops.

Benches of the patched sources
------------------------------

The ``function-top`` part of CI runs the sign-off command's bench, coverage and mutants on ``ecmp_classifier``, whose design file lists rtl/, the sources of release 1.0. The tops of releases 1.1, 2.0 and 2.1 are built from rtl/ with eco/timeout.patch, and A1 adds eco/a1_stash_high.patch. CI patched both sets to synthesize and place them, and simulated only the ``stash_high`` run of A1 for its bad copies. A patch that made the time-out fire late still applied, synthesized and placed, and passed CI.

Two targets now bench them after the patch step, each in the CI part that patches the same folder, so that no two parts write one file:

.. list-table::
   :header-rows: 1

   * - Target
     - Part
     - Level and sources
     - Checks
     - Time in the working build
   * - ``function-grade``
     - grade, after ``grade-early``
     - ``ecmp_classifier_1200``, the grade's copy of the time-out set
     - lock, design, bench, coverage
     - 4 min
   * - ``function-a1``
     - base, after ``base-early``
     - ``ecmp_classifier_a1``, the A1 sources
     - lock, design, bench, coverage, mutants
     - 16 min

Both passed at 4 cores beside other runs. A1 passed 16 bench items and both mutant items, with bench figures of 2 lookups a cycle, a latency of 14 and a worst insert of 155 cycles in the workload run. The ECO level's copy of the time-out set (build/eco/src) is made by the same patch from the same files as the grade's and is not benched again in CI. The A0 top reads the grade's copy. Mutants of the time-out set are drawn in CI on A1, whose sources hold the set and bit 12, and on the set's own levels in ``make signoff``.

A scratch clone with ``tests/cases/timeout_fires_late.patch`` added to the A1 patches, whose expiry compare waits for the count to pass the limit instead of reaching it a cycle ahead, fails ``function-a1``::

    FAIL  bench        15 of 16 items passed, 206 s
            fail run/test=cycle: BENCH FAIL: 15 errors in test cycle, after: ERROR at 13085.300 ns, core cycle 15708: starved delete ended after 1028 cycles
    ERROR coverage     1 of 2 items passed, 211 s
    ERROR mutants      0 of 1 items passed, 306 s
    SIGNOFF FAIL ecmp_classifier_a1 (not signed off): 2 passed; failed: bench, coverage, mutants

Sign-off and CI
---------------

In the working build at ``8f586be``, with the new pending rows, ``make BASE=a0 signoff-tile`` gave SIGNOFF PASS for ``bank_tile_a0`` (29 checks), and ``make BASE=a0 ECO_NAME=a1 signoff-eco`` SIGNOFF PASS for ``ecmp_classifier_a1`` (31 checks), with setup +65.7 ps and hold +10.2 ps, mutants 26 of 30 and 20 of 20 and the frozen check and goals passing, as in release 2.2. The A0 top and A1 GDS of this build have their sums of release 2.2 (``4879f7e5...`` and ``eb98406b...``). ``function-a1`` measured 99.0% of lines (1,079 of 1,090) and 98.7% of branches (523 of 530), and ``function-grade`` 99.0% (1,074 of 1,085) and 98.7%.

A clean clone of ``8f586be`` with an empty build and an empty HOME ran ``.ci/run`` alone on the machine's 15 cores and passed all 64 targets in 1,110 s, against 61 targets in 656 s at ``a0360a8``:

.. list-table::
   :header-rows: 1

   * - Part
     - Targets
     - Time
   * - base
     - ``base-early`` 97 s, ``function-a1`` 1,013 s
     - 1,110 s
   * - function-top
     - 1.0 sources with mutants
     - 922 s
   * - layout
     - ``make check`` with ``check-layout-verdict`` among the rest
     - 895 s
   * - grade
     - ``grade-early``, ``function-grade``
     - 534 s
   * - proofs
     -
     - 258 s
   * - function-tile
     -
     - 189 s

CI now takes about 19 minutes, just inside its aim of 20.

Not checked
-----------

* A bad copy that keeps the expiry flag through a core reset was not written. Without its reset the flag would start unknown in simulation, so we expect such a copy to fail on its first command rather than on the reset, and a run of it would show little.
* The ECO level's own copy of the time-out set is benched in ``make signoff`` only.
