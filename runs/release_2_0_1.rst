Release 2.0.1
=============

Release 2.0.1 closes open verification items of releases 1.1 and 2.0 on the testbench, the proofs and the equivalence jobs. No RTL file, constraint or layout script changed, and the five GDS keep their sums. The time-out patch changed only in its testbench part, and the RTL it produces is byte for byte that of release 1.1.

Release run
-----------

Commit ``5f771c5`` was cloned into a new folder with an empty build, and ``make signoff SIGNOFF_FLAGS=--release`` was run, as for release 2.0. It rebuilt and signed off the tile and the 1.0 top with their checks and hand-off, applied the ECO and signed off the ECO level with its checks, and built and signed off both grade levels with theirs. The project checks now include the ten proofs, the equivalence of the routed netlists and the gate-level built-table runs. It took 130 minutes on 15 cores, with the third mutant draw and a CI trial sharing the machine for its first 35 minutes, and ended with:

.. code-block:: text

   SIGNOFF PASS bank_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_classifier: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ecmp_classifier_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bank_tile_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_classifier_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: GDS of the run (sha256), each as in release 2.0
   :header-rows: 1

   * - Level
     - GDS
   * - ``bank_tile``, 1.0 and 1.1
     - ``1da6f2d194bd246f9f3a352c0075e4ad05c0d24ae64d233f3745c93e33f09651``
   * - ``ecmp_classifier``, 1.0
     - ``734603d314936f9f5c3e958106b91f95436af0e781ea84b234cced9dae2c2c63``
   * - ``ecmp_classifier``, 1.1 (ECO)
     - ``003c4fcfcb51137a011e3f040f95373920d625276fdbaac4135452b2bf87d52a``
   * - ``bank_tile_1200``
     - ``08fa2a9faa57bc3dee5914915abf1231b693ba27883ce10cf4b371148d31f9a8``
   * - ``ecmp_classifier_1200``
     - ``074e38b6406531f3591a09829ba8611d39e5ccbca6315a354282af7ee7ad9c3e``

The record check compared every level's figures with runs/signoff.csv and passed, so the bench figures (lookups per cycle, latency, worst insert of the workload run) did not move and nothing was recorded again. The insert distributions gave the figures of releases 1.1 and 2.0 (eight-move inserts: median 389, 99th percentile 413 and worst 424 cycles over 2,409 at 1.1 GHz, and 389, 411 and 429 over 2,413 at 1.2 GHz). The six equivalence jobs (the ECO's synthesized and routed netlists, the grade's synthesized and routed tile and top) gave EQUIVALENT, and their six bad copies NOT-EQUIVALENT. The gate-level built-table runs of the ECO top and the grade top passed with the summary lines of the table above.

Mutants and coverage of the sign-off's own draw (default seed), beside release 2.0's:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, release 2.0.1
     - Mutants, release 2.0
     - Coverage (lines, branches), 2.0.1
     - Coverage, 2.0
   * - ``bank_tile``
     - 28 of 30, 20 of 20 (survivors 6, 24)
     - 28 of 30, 20 of 20
     - 97.3%, 98.1%
     - 97.3%, 98.1%
   * - ``ecmp_classifier`` (1.0)
     - 26 of 30, 19 of 20 (6, 11, 13, 21; 110)
     - 26 of 30, 19 of 20
     - 98.9%, 97.0%
     - 98.9%, 97.0%
   * - ``ecmp_classifier_eco``
     - 26 of 30, 20 of 20 (6, 11, 13, 21)
     - 26 of 30, 20 of 20
     - 99.0%, 98.9%
     - 99.0%, 98.3%
   * - ``bank_tile_1200``
     - 28 of 30, 20 of 20 (survivors 6, 24)
     - 28 of 30, 20 of 20
     - 97.3%, 98.1%
     - 97.3%, 98.1%
   * - ``ecmp_classifier_1200``
     - 26 of 30, 20 of 20 (6, 11, 13, 21)
     - 26 of 30, 20 of 20
     - 99.0%, 98.7%
     - 99.0%, 98.3%

The default draws pick the same mutants as before, so their survivors are those that release 2.0 listed, and the new phases show in the branch coverage of the patched design and in the further draws.

Review case T3
--------------

The ``cycle`` run of the patched design now ends with two more phases on its built table (Design review of the ECMP classifier plan, section Command time-out, T3):

* Release cycle. A second stash entry with room is built, and a table key whose delete starts its refill is placed in a free slot outside the region. The limit at which the refill's write has left is found a cycle at a time, and a probe insert into the refilled slot's bucket gives the time from a write to its answer in that tile. The limit that puts the firing in the stash release cycle, ten cycles after the answer, must end as deleted with 5 steps exactly 3 cycles above the limit, with the LOCATION of the deleted key, an empty stash, and the refilled entry alone in its slot.
* Stash delete. A stash entry X with room and a second stash entry V without room are built, V as the last victim of an eight-move path. The limit of V's delete rises through ``REFILL_WAIT``, where each delete must end timed out with 3 steps, the second copy bit set and PROGRESS naming X, X found in its new slot, and the state is built again for the next limit. The first limit past the refill's answer must end as deleted with 4 steps exactly 13 cycles above the limit, LOCATION at V's stash entry, and COUNTS of table +1 and stash -2. X is then found in its slot alone, and one more delete leaves no copy.

Both phases run in the whole ``cycle`` run of the sign-off's bench and, with the other built-table phases, alone under ``+built_table_only`` for the gate-level runs. With the stash delete phase the whole run ended at 396 us of simulated time with bench seed 1 and ran into the bench's 400 us watchdog with seeds 2 and 3, so the watchdog went to 1 ms. The watchdog only stops a hung run, and every phase keeps its own cycle limits.

.. list-table::
   :header-rows: 1

   * - Run
     - Refill drain
     - Release cycle
     - Stash delete
     - Verdict
   * - patched RTL, seed 1 (the simulator)
     - 15 limits in ``REFILL_WAIT``, drain at 92
     - write left at 73, probe 21 to 46, limit 108
     - 16 limits, drain at 59
     - BENCH PASS
   * - patched RTL, seed 2
     - 15, drain at 100
     - write left at 81, probe 19 to 42, limit 114
     - 22, drain at 67
     - BENCH PASS
   * - patched RTL, seed 3
     - 17, drain at 102
     - write left at 73, probe 21 to 40, limit 102
     - 16, drain at 59
     - BENCH PASS
   * - ECO top, final netlist (``make gate-built-eco``)
     - 19, drain at 96
     - write left at 81, probe 21 to 46, limit 116
     - 22, drain at 67
     - BENCH PASS, 20 s
   * - grade top, final netlist (``make GRADE=1200 gate-built-top``)
     - 19, drain at 94
     - write left at 75, probe 21 to 46, limit 110
     - 16, drain at 59
     - BENCH PASS, 21 s

``make check-bench-cases`` applies each hand-made RTL copy to the patched sources and runs the built-table phases. ``tests/cases/t3_release_cut.patch`` makes the release state wait in the cycle of a fresh expiry, and ``tests/cases/t3_stash_drain_cut.patch`` makes the drain wait when the refill was started by a stash delete. Each fails in its own phase while the other phases pass:

.. code-block:: text

   tests/cases/t3_release_cut.patch: ERROR at 50917.300 ns, core cycle 56015: delete whose time-out fires in the stash release cycle: timed out with 5 steps, expected deleted with 5
   tests/cases/t3_stash_drain_cut.patch: ERROR at 186113.300 ns, core cycle 204746: stash delete at the limit of 67 after 22 limits in REFILL_WAIT: timed out with 3 steps, second copy bit 0

The gate-level runs are judged on their log, which must hold BENCH PASS and the summary line of each phase. ``make check-gate-built`` shows that the judge refuses a log without the release cycle line, one without the stash delete line, and one with a bench error.

Mutant survivors
----------------

Every survivor that release 2.0 listed without a killing test now has a killing phase, a proof of the property that its argument rests on, or an argument that states what stays unchecked (run record Mutant survivors). The new proofs are in ``tb/formal/``, each with a bad case in ``tests/cases/`` that must fail:

.. list-table::
   :header-rows: 1

   * - Proof
     - Property
     - Survivors
     - Time
     - Bad case
   * - ``prove-command-slot``
     - in READ, CAPTURE and WRITE_BUCKET ``command_slot`` equals the queue head's slot
     - seed 2, 92
     - 2 s
     - entries clocked every cycle, trace at step 5
   * - ``prove-queue-write``
     - with at most two pushes after a slot write before its pop, no push into entry 2 meets a waiting write in entry 3
     - seed 2, 31 (tile side); seed 3 tile 108
     - 3 s
     - three pushes, trace at step 16
   * - ``prove-answer-order``
     - the credits and the acknowledgement watch never take a command as answered before its own response
     - seed 2, 31; seed 3 tile 108
     - 2 s
     - no hit at the own response, trace at step 3
   * - ``prove-engine-ops``
     - every command word of the move engine carries one of the six tile operations
     - top 6
     - 2 s
     - bound of 4, trace at step 4
   * - ``prove-response-pair``
     - in tile 1 of a row ``finished`` and ``response_busy`` are never high together
     - top 6
     - 17 s
     - operation 6 allowed, trace at step 11
   * - ``prove-work-sample``
     - no SRAM write falls in a cycle that loads ``work``, and ``counter_old`` takes only an unchanged or bypassed counter
     - tile 6 (cycle level)
     - 1 s
     - no bypass, trace at step 6
   * - ``prove-slot-write``
     - every slot write of the move engine holds a valid slot or zeros
     - seed 2, 8
     - 3 s
     - zeros forbidden, trace of a delete
   * - ``prove-reset-keep``, ``prove-reset-keep-eco``
     - no key is kept at a result merge in the first 13 cycles after a core reset, and no result leaves in the first 14, on the 1.0 and the patched sources
     - seed 1, 100 and 101; seed 2, 109
     - 13 s, 12 s
     - one more quiet cycle with 4-cycle resets, trace found

The bench's bucket SRAM model now refuses a preload with a non-zero invalid slot, so every run checks what the argument for seed 2, 8 assumed of the preload (bad case ``tests/cases/preload_invalid_slot_tb.sv``). ``make trace-reset-hit`` traces a core reset under a key flood with the reset mutants of the search ports made by hand in every tile and port: the first stray tile hit comes 5 or 6 cycles after the release, the first kept key 14 cycles after it, and no result hit leaves. The unchanged RTL shows no stray hit, which the trace's own check requires to fail.

The bench gained these phases, each shown to fail on a hand-made copy of the RTL (``make check-bench-rtl-cases``):

.. list-table::
   :header-rows: 1

   * - Phase (run)
     - What it checks
     - Hand-made copy
     - Failure
   * - writes across a core reset (``reset_core``)
     - a KEY write requested one and two register edges after the reset pin falls is acknowledged after the release, and the second is performed
     - lost write acknowledged in core reset
     - acknowledged 26 ns before the release
   * - range edges (``corners``)
     - every stored key searched at its bounds and at the ports just outside them, one bound bit at a time
     - bit 2 of the low bound dropped in the compare
     - 21 wrong hits
   * - quiet writes (``corners``)
     - a key inserted into each tile and port with no other search, then searched again, after a new preload
     - held bitmap flag set again after a bitmap write, tile 3 port 0
     - 5 misses of a stored key
   * - held floods (``corners``)
     - inserts under floods of absent keys that reuse each tile's held bitmap word with Bloom position 1 clear
     - held-word test ignores position 1, tile 7 port 1
     - insert of 1,174 cycles, not in tile 7
   * - counters at eight (``bloom``)
     - a block of every tile with its Bloom counters at 7 and 8, written back twice by inserts, then every stored key swept
     - counter write data bit 91 stuck at 0, tile 7
     - 15 misses of a stored key

Seed 3
------

The third draw (``--only bench,mutants,coverage --seed 3``) of the patched RTL, first on the bench of release 2.0 and then at ``5f771c5``, the commit of the release run:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench of release 2.0
     - Bench of release 2.0.1
     - Survivors left
   * - ECO top
     - 27 of 30, 16 of 20
     - 30 of 30, 19 of 20
     - 107 (argued)
   * - tile
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 3, 98, 108 (argued)

The draw at ``5f771c5`` took 15 minutes at the ECO level and 10 at the tile level, 3 cores each beside the release run. It gave coverage of 99.0% of lines and 98.9% of branches at the ECO level and 97.3% and 98.1% at the tile level. ECO number 94 (the victim LFSR held at its reset value) counts as caught by ``cycle`` there, but the run fails only because its stash delete phase runs out of spare region keys to build its state again, which is no check of the specification, so its argument stands. The table of every survivor with its argument is in the run record Mutant survivors.

Equivalence of the routed netlists
----------------------------------

The project's own equivalence job now proves the routed netlists with the synthesis stages of their level as hints (tool notes, section Equivalence). The layout keeps every synthesized register under its instance name, so the hints lead from the synthesized netlist to the routed one. The ECO top takes the stages of the patched synthesis, after which the netlist difference names its new registers.

.. list-table::
   :header-rows: 1

   * - Target
     - Verdict
     - Time
     - Bad copy
   * - ``make eco-equiv`` (routed ECO top against the patched RTL)
     - EQUIVALENT
     - 9 s
     - ``check-eco-equiv``: inverter driving ``res0_valid`` turned into a buffer, NOT-EQUIVALENT in 23 s
   * - ``make GRADE=1200 equiv-tile-routed``
     - EQUIVALENT
     - 7 s
     - ``check-equiv-tile-routed``: first XOR gate turned into XNOR, NOT-EQUIVALENT in 16 s
   * - ``make GRADE=1200 equiv-top-routed``
     - EQUIVALENT
     - 9 s
     - ``check-equiv-top-routed``: inverter driving ``res0_valid`` turned into a buffer, NOT-EQUIVALENT in 22 s

A bad copy with the first XOR gate of either top changed, which lies in the move engine, gave no answer within wall budgets of 1,200 s and 1,500 s (``INCONCLUSIVE (exit 2)``, no port showed the difference). Such a run still fails the job, but it is no use as a bad case, so the tops' bad copies change a gate next to a port. All these jobs run in ``make signoff``.

CI
--

CI runs the ten proofs that take under a minute as a part of its own, beside the function, layout and grade parts, and every bad case above among the layout part's checks. A clean clone of ``9a86239`` (this record) with an empty HOME passed in 709 s on 15 cores, with 131 s for the proofs part, and a clean clone of ``5f771c5`` passed in 898 s with the release run sharing the machine. The top's function part, at 4 cores, sets the time in both. ``prove-reset-keep-eco`` needs the patched copy that the layout part also makes, so it runs in ``make signoff`` alone.

Not run or open
---------------

* Arguments without a proof remain for seed 2, 90 and tile seed 3, 98 (the order of the counter words), seed 1, 106 and tile seed 3, 3 (reset edge counts; a two-copy proof of each search port gave no verdict in 25 minutes of PDR), tile 24, and ECO seed 3, 94 and 107. The engine's bound of two further commands to a tile while a slot write waits, which seed 2, 31 and tile seed 3, 108 rest on, gave no verdict in 15 to 25 minutes and is open.
* Top 11 and 21 change only a register access time and a command's cycle count, which the interface specification leaves free, and stay listed.
* The stash delete phase builds its state again for each limit from a supply of spare region keys. A design with another victim sequence can use up the supply, as ECO number 94 of the third draw did, and the run then fails without a fault of the specification.
* The kills of the new phases were shown on hand-made RTL copies in the simulator and by the sign-off's own draw, not on the sign-off's mutated netlists with other start values.
* The gate-level built-table runs start from X in four states with the cell models' specify blocks off, as every gate-level run of the project.
