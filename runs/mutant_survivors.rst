Mutant survivors
================

These are the mutants that outlived the bench in the last whole runs of both levels. The sign-off command's numbers are used. Top mutants can sit anywhere in the design. Tile mutants sit in ``dut.gen_tile[0].u_tile`` and are judged through the same top bench.

We added one bench run, ``+test=corners``, to the plusargs of both design files. It fills every SRAM with ones, which is a legal state only until the first clear. It then clears the table, enables lookups and floods both search ports with two absent keys of tile 0. The two keys share one Bloom block and use different way-0 buckets. Both keys miss the filter, so no bucket copy of tile 0 is read (ECMP classifier plan, Search pipeline and Held words). An insert into tile 0 must therefore finish within the 512-cycle insert goal while the flood runs. The flood is 1,200 cycles long. The run does this twice, once on one of the four high bitmap blocks and once on a block that eight inserts have updated since the clear. In the second case the flood keys have Bloom positions 1 and 2 set and position 0 clear. The run takes 0.24 s in Verilator and passes on the clean RTL. It also passes with bench seeds 1 to 5 and Verilator start values of ones and random.

Each kill was shown in two ways. First, the mutation was applied by hand to a copy of ``rtl/`` in the build folder. A ``MUTANT`` parameter limits it to the named instance and tile. The copy was run in Verilator (with the sign-off's build options and ``+verilator+rand+reset+1``) and in the simulator. Second, the sign-off's own mutated netlist was rebuilt with this bench and run with ``+signoff_mutant=N``.

The top's draw changed once the move engine overlapped its moves (run record Insert time), because the draw follows the RTL. The table gives the survivors of the whole runs on the final RTL, before the ``corners`` run was added; the tile's draw did not change. Numbers of the earlier top draw are given where the same mutant was drawn under another number.

.. list-table::
   :header-rows: 1

   * - Level
     - No.
     - Mutation
     - Outcome
     - How it was shown
   * - top
     - 93
     - ``counter_finish`` of tile 0 inverted, so the counter clear stops after word 0
     - killed by ``corners``: the stale counters (15) set the whole updated bitmap word, the flood keys pass and hold the insert for 1,203 cycles
     - hand mutant in Verilator and the simulator, sign-off netlist
   * - tile
     - 12
     - copy 1's bitmap clear ends at block 123 (``'1`` compared as 7'b1111011)
     - killed by ``corners``: blocks 124 to 127 keep their ones, and the insert takes 1,174 cycles
     - hand mutant in Verilator and the simulator, sign-off netlist
   * - tile
     - 19
     - port 1's held-word test ignores Bloom position 0
     - killed by ``corners``, updated block: 1,174 cycles
     - hand mutant in Verilator and the simulator, sign-off netlist
   * - tile
     - 102
     - port 0's held bitmap word never loads
     - killed by ``corners``. A held word of ones passes the flood keys (1,174 cycles). A held word of zeros drops a stored key (``gave hit 0``), and in the simulator's four-state start the hit is X.
     - hand mutant in Verilator and the simulator, sign-off netlist
   * - top
     - 13 (earlier 14)
     - ``dest_index[0]`` stuck at 0 in the ``dest_index == 8`` compare of ``engine_path``
     - proved unobservable: it differs only for index 9, and ``make prove-path-index`` proves that no move state holds index 9
     - formal proof, rerun on the final engine (PASS). ``check-prove-path-index`` finds a trace for index 1.
   * - top
     - 6
     - tile 1 loads a write, counter or clear response while its held response is still waiting
     - unobservable (argument below)
     - argument
   * - top
     - 11 (earlier 12)
     - first stage of the register-side core reset synchronizer never reset
     - unobservable in function (argument below)
     - argument
   * - tile
     - 6
     - clock of the work register's clock gate inverted
     - unobservable at cycle level (argument below)
     - argument
   * - tile
     - 24
     - response data not zeroed outside CAPTURE
     - unobservable (argument below)
     - argument
   * - top
     - 21
     - ``u_ack_watch.start_ahead`` bit 0 stuck at 1, so the watch miscounts the responses ahead of the write
     - unobservable in function (argument below): the acknowledgement is found at a later response of the same tile, and only the next slot write waits longer
     - argument. A hand mutant passes the 12 runs in Verilator with the RTL assertions on, with longer inserts.
   * - top
     - 92
     - ``u_ack_watch.due`` set to 1 at the arm
     - open: observable, not killed (argument below for the test that it needs)
     - hand mutant in Verilator: ``arm_while_idle`` fails in four runs, and without assertions all 12 runs pass
   * - top
     - 110
     - ``move_count`` cleared in idle cycles without a command, not at the accept
     - proved unobservable: every acceptance follows two idle cycles without reset or acceptance, so ``move_count`` is already zero when the next command is accepted
     - formal proof (PASS). ``check-prove-command-gap`` finds a trace for three idle cycles.
   * - top
     - earlier 8 and 98
     - ``u_ack_watch.seen`` stuck at 0, or set by any response of the tile while armed
     - not drawn on the final RTL: the engine no longer reads the acknowledgement watch's ``seen``
     - none needed

Arguments
---------

Top 13 (earlier 14). The mutated compare sees index 9 as 8, and the two designs differ only there. The engine reads ``dest_position`` only in MOVE_INCREMENT and MOVE_WRITE, and keeps it as the written position for the decrement and the finish. ``tb/formal/path_index.sby`` proves with PDR that in MOVE_INCREMENT, MOVE_WRITE, MOVE_DECREMENT and MOVE_FINISH ``dest_index`` is never 9 from any state after a reset, with every input of ``move_engine`` free. The wrapper names the states by their position in ``state_t``, so a reordering of that enum needs the wrapper updated.

Top 6. A tile's held response waits only while a response from the west passes. Tile 1 has only tile 0 to its west, and tile 0 loads a response at most every third cycle, so tile 1's held response is sent within two cycles of its load. After tile 1's own load, the next write, counter or clear command cannot finish in less than five cycles (start, READ, CAPTURE, WRITE_BUCKET, done flag). The engine never sends an unknown operation, which alone would finish at once. So ``finished`` and ``response_busy`` are never high together in tile 1.

Top 110. The mutant clears ``move_count`` in every IDLE cycle without an acceptance and leaves it alone at the acceptance. Neither version resets it, and it is read only in FINISH. If the cycle before every acceptance is an IDLE cycle out of reset without an acceptance, the mutant's ``move_count`` is zero at the acceptance, the original's is zero from the next cycle, and the two agree until the next IDLE. This holds because the register file clears its own busy flag only on ``done``, which the engine raises in its first IDLE cycle. A COMMAND write is accepted only with that flag low and reaches the engine as ``cmd_start`` one cycle later, so the engine spends at least two quiet IDLE cycles between commands. After a reset the request synchronizer and the access register give the same two cycles. ``tb/formal/command_gap.sby`` proves with PDR that every acceptance follows two such cycles, with the register file and the move engine connected as in the top and all their other inputs free. The register file's clock gates are replaced by the clock, so its gated registers load from free inputs in every cycle, which only adds behaviour. The earlier plan for this mutant, a COMMAND write that lands in the first idle cycle, cannot be built: such a write is refused.

Top 21. The mutant starts the count of responses ahead of a slot write at an odd value (``outstanding - 1`` with bit 0 set), so it is one too high when zero or two responses are ahead and correct otherwise. It never finds the acknowledgement early. The first table write of a path leaves the cycle after its increment to the same tile and cannot meet that increment's response two cycles later, so exactly one response is ahead and both versions count one. Every later table write is followed in the same tile by the decrement of the entry that it replaced, and possibly by the next slot read before it. Both leave without waiting for the acknowledgement, so the mutant's late hit comes at one of those responses, after the write has landed in both copies. The next slot write then waits for the drain from that later point, and MOVE_FINISH waits for all responses, so ``ack_pending`` is clear at FINISH as before. Commands, their order and every slot and counter value are those of the original; only STATUS cycles grows. The interface specification gives no cycle count for a command. In Verilator with seed 1 and random start values the worst inserts grew from 401 to 427 cycles (insert run), 408 to 454 (stash) and 396 to 425 (moves), and all 12 runs pass.

Top 92. The mutant takes a response of the tile that arrives in the cycle after the arm as the acknowledgement. Such a response is the increment of the same write, when its answer meets the write's issue exactly. An exploratory probe counted 3 to 8 such cycles in each of the insert, moves, stash and cycle runs, and in a hand mutant the next slot write then leaves before the real acknowledgement, which the RTL assertion ``arm_while_idle`` reports. The real acknowledgement still comes and restarts the drain. The early write overwrites the slot that the stalled write copies from, so an entry is missing from one copy only while that copy of the destination tile has no free cycle. Without SRAM waits the stalled write reaches its tile (at most 6 cycles after its issue) before the early one leaves the engine (at least 10 cycles after it), and lands several cycles ahead of it, more than the column skew of one search. A kill therefore needs three things at once: the increment's answer in the arm's next cycle, a search port that reads the destination tile's bucket copy in every cycle with changing buckets (keys that pass that tile's filter), and a search of the moved entry on that port after the early write lands. The victim choice follows a free-running LFSR, so the bench knows neither the destination tile nor the moved entry in advance, and random searches hold a copy for several cycles too rarely. A test needs a preloaded geometry in which every choice of victim gives the same tiles, and a stall of those tiles whose keys pass their filters. Neither was built.

Top 11 (earlier 12). The mutant releases the register side's view of the core reset one ``clk_reg`` cycle early, at the third register edge after ``rst_core_n`` rises instead of the fourth. That is at least 8 ns after the release. The core leaves reset within four core cycles (3.6 ns), so a request that the register side launches early still finds the core out of reset. The only port effect is a held access acknowledged one register cycle sooner. The interface specification gives no exact access time (about 8 ``clk_reg`` cycles), so no test from the specification can see it.

Tile 6. With the clock inverted, ``work`` loads at the falling edge of the cycle in which its enable is high, half a cycle early, and with the same value. No reader samples ``work`` at the end of a loading cycle. The SRAM writes take it in WRITE_BUCKET, COUNT_WRITE_LOW, COUNT_WRITE_HIGH, WRITE_BITMAP and CLEAR, where it does not load. ``counter_old`` samples it in COUNT_UPDATE, where only the position being written changes, and that position is already bypassed with the new counter. The inputs of ``work_next`` are flops and SRAM outputs that change only at rising edges. This holds in a zero-delay simulation, and the mutant's timing is not covered by this argument.

Tile 24. Response data reach only the move engine, which reads them in two cases. It reads them in ROUND, and every ROUND begins after the engine waited until no command was outstanding, so only the round's read-keys responses arrive there. It also reads them as the data watch's hit of a slot read. Write, counter and clear responses are never read for their data.

Reruns
------

.. code-block:: text

   make prove-path-index          # build/formal/path_index.log: DONE (PASS, rc=0)
   make check-prove-path-index    # bounded run with index 1: DONE (FAIL, rc=2), trace written
   make prove-command-gap         # build/formal/command_gap.log: DONE (PASS, rc=0), 6 s
   make check-prove-command-gap   # bounded run asking for three idle cycles: DONE (FAIL, rc=2), trace at step 3

The 12 bench runs of ``design.json`` pass in Verilator with the new run. Their wall times are 0.07 s to 3.05 s, and the new run adds 0.24 s.
