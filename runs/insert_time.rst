Insert time
===========

An insert of up to eight moves must finish within 512 core cycles at 90% load under random searches. ``make insert-distribution`` runs the bench's insert and workload runs for seeds 1 to 200, three at a time, with ``+insert_lines``, which prints each insert's moves and cycles as read from STATUS. Both runs preload 1,843 entries (90%) through the memories and keep both search ports busy with random keys in every cycle. The collection writes build/insert/distribution.txt and fails on an insert over 512 cycles, on a run that did not pass, on a line it cannot parse and when it sees no insert. ``make check-insert-time`` shows each of these failures on a bad input in tests/cases/. The 400 runs take 350 s on three cores.

Before
------

The first 200-seed run, on the engine as frozen, failed::

    insert-24.log: insert of 8 moves (stashed) took 513 cycles, more than 512
    insert-28.log: insert of 8 moves (stashed) took 513 cycles, more than 512
    insert time: FAIL, 2 problems, first: insert-24.log: insert of 8 moves (stashed) took 513 cycles, more than 512

.. list-table:: Inserts under random searches, 400 runs, engine as frozen
   :header-rows: 1

   * - Moves
     - Count
     - Median
     - 99th percentile
     - Worst
   * - 0
     - 6,151
     - 44
     - 52
     - 58
   * - 1
     - 983
     - 113
     - 127
     - 137
   * - 2
     - 463
     - 166
     - 181
     - 185
   * - 3
     - 188
     - 221
     - 237
     - 237
   * - 4
     - 101
     - 275
     - 295
     - 298
   * - 5
     - 44
     - 327
     - 340
     - 340
   * - 6
     - 21
     - 383
     - 412
     - 412
   * - 7
     - 8
     - 432.5
     - 449
     - 449
   * - 8
     - 2,408
     - 472
     - 500
     - 513
   * - none, table full
     - 476
     - 163
     - 175
     - 179

Cause
-----

The engine's states were followed through the 513-cycle insert of seed 24 with a probe module that was not kept::

    command 0 key 887f57: stashed, 8 moves, 513 cycles, counts 7/3, tile 4 bucket 40 slot 1

.. list-table:: Cycles of the 513-cycle insert
   :header-rows: 1

   * - Part
     - Cycles
   * - nine key-read rounds
     - 162
   * - slot reads of the victims
     - 101
   * - increment, write and decrement issue
     - 32
   * - waits for write acknowledgements
     - 203
   * - end of command, acceptance and count
     - 15

Each move after the first took 37 to 45 cycles, against the 25 of the earlier estimate. The engine sent a move's slot read only after the previous write was acknowledged. That acknowledgement came only after the increment, which runs ahead of the write in the same tile and takes 11 cycles there. When the next victim lay in the tile just written, its read also queued behind the decrement. The 8-cycle drain, in which the next move was meant to start, was therefore never the limit. Counted without SRAM waits and with the whole path in column 0, this engine needed 540 cycles for eight moves into the stash and 565 for eight moves into a free slot, so the goal could be missed with no search traffic at all.

Fix
---

The move engine now sends the next victim's slot read as soon as a slot write has left, then the decrement of the entry that the write replaced, and, once the read returns, the next increment. Only the next slot write waits, first for the acknowledgement (a one-bit flag) and then for the drain. The acknowledgement state is gone, and two registers keep the key and slot of the last write for its decrement. A new assertion (``ack_found_by_end``) holds that no acknowledgement is still due when a command ends; a copy of the engine that missed the last acknowledgement made it fire in the insert run. Searches see the steps of a move in the same order as before: the increment ahead of the write in one tile, each write after the previous acknowledgement and drain, and each decrement after the overwrite. The plan's Insert section gives the new order and its Insert time section the bound, now 484 cycles, or 30 a move.

A first version sent the read after the decrement. It gave a median of 400, a 99th percentile of 446 and a worst of 476 cycles for eight moves, because a victim in the tile just written still waited behind a counter update, so the read was moved ahead of the decrement.

After
-----

.. list-table:: Inserts under random searches, 400 runs, overlapped moves
   :header-rows: 1

   * - Moves
     - Count
     - Median
     - 99th percentile
     - Worst
   * - 0
     - 6,258
     - 44
     - 52
     - 59
   * - 1
     - 997
     - 108
     - 120
     - 126
   * - 2
     - 435
     - 148
     - 162
     - 165
   * - 3
     - 164
     - 190
     - 213
     - 214
   * - 4
     - 82
     - 232
     - 253
     - 253
   * - 5
     - 50
     - 272
     - 285
     - 285
   * - 6
     - 21
     - 316
     - 335
     - 335
   * - 7
     - 11
     - 359
     - 375
     - 375
   * - 8
     - 2,407
     - 389
     - 413
     - 424
   * - none, table full
     - 472
     - 163
     - 175
     - 179

::

    insert time: PASS, every insert within 512 cycles

.. list-table:: Other measurements, 200 seeds each
   :header-rows: 1

   * - Run
     - As frozen
     - Overlapped moves
   * - moves run, worst insert under searches aimed at the region being written
     - 517
     - 421
   * - insert run with searches turned off, worst insert of eight moves
     - 498
     - 419

The moves figures come from the moves run over the same 200 seeds (``make insert-distribution INSERT_TESTS=moves``). Its collection fails, because the moves run makes no insert under random searches, and its line for aimed traffic gives the worst. The runs with searches turned off used a local copy of the bench with the insert run's traffic set to idle. They show the engine's own time on the paths that the seeds draw, and each stays within its engine's bound. Every bench run listed for both levels (workload, insert, stash, moves, cycle, registers, the three reset runs, bloom and flood) passes with seeds 1, 2 and 3.

Synthesis of the top, with the tiles as black boxes:

.. list-table::
   :header-rows: 1

   * - Figure
     - As frozen
     - Overlapped moves
   * - cells
     - 15,611
     - 15,889
   * - registers
     - 3,468
     - 3,505
   * - area (um2, tiles apart)
     - 2,315.2
     - 2,342.3
   * - timing estimate at 909 ps
     - +7 ps
     - +12 ps

The synthesis log has only the expected SDC-002 warning of the clock-gate query.

Not done
--------

* The top has not been placed, routed or signed off with the new engine. Its layout, its gate-level runs, flat timing, mutants and coverage still describe the engine as frozen. The tile is unchanged.
* Paths of eight moves that end in a free slot are the slower case of the bound, but only 6 of the 2,407 eight-move inserts of the 200 seeds took that form. The bound also leaves out a victim choice held back by slots already on the path.
