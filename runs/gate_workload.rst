Gate-level workload and insert runs
===================================

The top bench's workload and insert runs were repeated on the final netlists of both levels together: the top's routed netlist (24,241 standard cells) with the routed tile netlist (15,507 standard cells and seven SRAMs) in all eight tiles, 148,297 standard cells and 56 SRAM models in all. The sign-off gate simulation runs each level's final netlist with the other level in RTL, so this is the first run of the whole design with no RTL left in it. The netlists are those of the build at commit ``eda0801``.

How it runs
-----------

``make gate-workload-top`` writes one file list of the SRAM models with the preload hook, the cell models in ``build/gate/cells.v``, both netlists and the top bench, and runs ``+test=workload`` and ``+test=insert`` (seed 1, 0.909 ns core clock) in the four-state simulator through the ``gate_simulate`` recipe (Tools, section Gate-level runs). Every register and memory starts at X, and cells have no delay apart from the 10 ps clock-to-output of flops and latches. The bench holds ``scan_en`` and ``scan_in`` at 0 and loads its image into the SRAM models after reset, 1,843 of the 2,048 entries (90%), as in its RTL runs.

The workload run has its full length: a window of 15,000 cycles of random searches on both ports and random commands, then a sweep of every stored key on both ports, 17,044 core cycles in all. The insert run fills one region, inserts into it until the stash spills and two inserts fail, sweeps the region and every stored key, and ends after 17,419 cycles. Each run takes about 5 s on two threads, compilation included, so the compiled simulator was not needed.

``tb/gate/gate_workload.py judge`` reads both logs into ``build/gate/workload-top.txt``. The target fails on a bench error against the reference model, a run without BENCH PASS, an exit code other than 0 (124 after ``GATE_TIMEOUT``), a missing or unparsed figure or command line, a preload of fewer than 1,843 entries, or a figure off its target:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Taken from
   * - Lookups per cycle
     - at least 2.0
     - ``FIGURE lookups_per_cycle`` of the workload run
   * - Latency
     - exactly 14 cycles
     - ``FIGURE latency_cycles`` of both runs
   * - Insert time
     - at most 512 cycles
     - the STATUS cycle count of every insert command in both runs

Every insert in these two runs is made under random search traffic, so the judge also requires the worst insert command of a run to equal the bench's own ``insert_cycles`` figure.

Results
-------

Both runs passed::

    workload: exit 0, BENCH PASS, 1843 entries preloaded, 49 commands, 31 inserts (21 inserted, 10 updated), worst insert 272 cycles
    insert: exit 0, BENCH PASS, 1843 entries preloaded, 26 commands, 26 inserts (2 full, 12 inserted, 12 stashed), worst insert 489 cycles; region inserts: 11 stashed, 2 full, 11 of eight moves
    lookups per cycle: 2.000, at least 2.0: PASS
    latency (workload): 14 cycles, exactly 14: PASS
    latency (insert): 14 cycles, exactly 14: PASS
    inserts: 57, worst 489 cycles, 0 over 512: PASS
    gate workload: PASS 2.000 lookups per cycle, latency 14 cycles, worst of 57 inserts 489 cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - Final netlists
     - RTL, same runs
   * - Lookups per cycle
     - 2.000
     - 2.000
   * - Latency (workload, insert)
     - 14, 14 cycles
     - 14, 14 cycles
   * - Worst insert (57 inserts)
     - 489 cycles
     - 489 cycles

The same two tests were also run on the RTL in the same simulator. Its logs match the gate-level logs line for line, so every command ended with the same outcome, move count and cycle count at gate level. A repeat of the workload run on one thread gave the same log as on two.

.. list-table::
   :header-rows: 1

   * - Run (two threads)
     - Wall time
     - Peak memory
   * - workload
     - 4.6 to 5.8 s
     - 0.44 to 0.46 GB
   * - insert
     - 4.6 to 5.6 s
     - 0.46 GB
   * - ``make gate-workload-top``, both runs and the judge
     - 21 s
     - 0.46 GB

Times are the range over three repeats. The make call includes about 7 s for make to read the project's fragments. The runs used ``GATE_THREADS=2``, while ``make signoff`` runs the target at the default of four threads.

Bad inputs
----------

``make check-gate-workload`` runs the judge on the clean logs in ``tests/cases/``, which must pass, then on one bad log at a time in place of one run, and on a log that does not exist. It then runs both tests on a tile netlist whose ``res0_out_group[0]`` is stuck at 0, and both must fail on bench errors::

    tests/cases/gate_workload_mismatch.txt: gate workload: FAIL workload: 2 bench errors against the reference model, the first: port 0: key 525bcb src 440 dst 52344 gave hit 1 group 366, expected 1/367 (and 1 more)
    tests/cases/gate_workload_rate.txt: gate workload: FAIL lookups per cycle 1.996 below 2.0
    tests/cases/gate_workload_no_figure.txt: gate workload: FAIL workload: figure lookups_per_cycle missing
    tests/cases/gate_insert_latency.txt: gate workload: FAIL insert: latency 15 cycles, not 14
    tests/cases/gate_insert_slow.txt: gate workload: FAIL 1 of 6 inserts over 512 cycles, the worst 530
    tests/cases/gate_insert_unparsed.txt: gate workload: FAIL insert: unparsed figure in line 8: 'FIGURE insert_cycles 48x' (and 1 more)
    tests/cases/gate_insert_clean.txt: gate workload: FAIL insert: time-out, the run was cut off
    tests/cases/gate_insert_crash.txt: gate workload: FAIL insert: crash, the run ended without a bench verdict, exit code 139 (and 2 more)
    build/gate/case/no_workload.log: gate workload: FAIL workload: log build/gate/case/no_workload.log missing
    stuck output: workload: 20 bench errors against the reference model, the first: port 0: key 525bcb src 440 dst 52344 gave hit 1 group 366, expected 1/367
    stuck output: insert: 20 bench errors against the reference model, the first: port 0: key f0c140 src 57694 dst 11185 gave hit 1 group 52, expected 1/53

The time-out case is the clean insert log with exit code 124, and the crash case is the same log cut off before its figures, with exit code 139.

Not checked
-----------

* Each test ran with seed 1 alone. The bench's other nine runs (stash, moves, cycle, registers, the three reset runs, bloom and flood) were not run on both final netlists together; the sign-off gate simulation runs all eleven on each level's netlist with the other level in RTL.
* The runs have no cell or wire delays, so they show function and cycle counts only. Timing rests on static timing (flat timing and the sign-off slack checks).
* Every register starts at X. Random and all-ones start states were not run here; the sign-off gate simulation runs them at each level.
* Scan is held off. The chains are shifted by ``scan-shift-top``.
* The insert figure covers these 57 inserts, 12 of which moved eight entries. The margin to 512 cycles at gate level rests on one seed.

Final layouts
-------------

The release run (run record Release 1.0) repeated both runs on the final netlists, with the move engine's overlapped moves and the hold work in place::

    gate workload: PASS 2.000 lookups per cycle, latency 14 cycles, worst of 57 inserts 401 cycles
