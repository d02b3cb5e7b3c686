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
     - open: not killed, no argument
     - none
   * - top
     - 92
     - ``u_ack_watch.due`` set to 1 at the arm
     - open: the earlier argument rested on the state order of the engine before its moves overlapped and no longer holds
     - none
   * - top
     - 110
     - ``move_count`` cleared in idle cycles without a command, not at the accept
     - open: observable, not yet killed
     - argument for the test that it needs (below)
   * - top
     - earlier 8 and 98
     - ``u_ack_watch.seen`` stuck at 0, or set by any response of the tile while armed
     - not drawn on the final RTL: the engine no longer reads the acknowledgement watch's ``seen``
     - none needed

Arguments
---------

Top 13 (earlier 14). The mutated compare sees index 9 as 8, and the two designs differ only there. The engine reads ``dest_position`` only in MOVE_INCREMENT and MOVE_WRITE, and keeps it as the written position for the decrement and the finish. ``tb/formal/path_index.sby`` proves with PDR that in MOVE_INCREMENT, MOVE_WRITE, MOVE_DECREMENT and MOVE_FINISH ``dest_index`` is never 9 from any state after a reset, with every input of ``move_engine`` free. The wrapper names the states by their position in ``state_t``, so a reordering of that enum needs the wrapper updated.

Top 6. A tile's held response waits only while a response from the west passes. Tile 1 has only tile 0 to its west, and tile 0 loads a response at most every third cycle, so tile 1's held response is sent within two cycles of its load. After tile 1's own load, the next write, counter or clear command cannot finish in less than five cycles (start, READ, CAPTURE, WRITE_BUCKET, done flag). The engine never sends an unknown operation, which alone would finish at once. So ``finished`` and ``response_busy`` are never high together in tile 1.

Top 110. The move count of a command leaks into the next only when that command is accepted in the first idle cycle after the previous one ended. The model then flags ``moves reported for a command that relocates nothing``. A host write lands on one core cycle in about 35. A kill needs a path insert followed by a COMMAND write that lands exactly one cycle after busy falls. Random retries would take about 100 path inserts (several seconds of bench time) for a likely hit. A deterministic version would need the end of the insert pinned to the write by key traffic. Neither was built.

Top 11 (earlier 12). The mutant releases the register side's view of the core reset one ``clk_reg`` cycle early, at the third register edge after ``rst_core_n`` rises instead of the fourth. That is at least 8 ns after the release. The core leaves reset within four core cycles (3.6 ns), so a request that the register side launches early still finds the core out of reset. The only port effect is a held access acknowledged one register cycle sooner. The interface specification gives no exact access time (about 8 ``clk_reg`` cycles), so no test from the specification can see it.

Tile 6. With the clock inverted, ``work`` loads at the falling edge of the cycle in which its enable is high, half a cycle early, and with the same value. No reader samples ``work`` at the end of a loading cycle. The SRAM writes take it in WRITE_BUCKET, COUNT_WRITE_LOW, COUNT_WRITE_HIGH, WRITE_BITMAP and CLEAR, where it does not load. ``counter_old`` samples it in COUNT_UPDATE, where only the position being written changes, and that position is already bypassed with the new counter. The inputs of ``work_next`` are flops and SRAM outputs that change only at rising edges. This holds in a zero-delay simulation, and the mutant's timing is not covered by this argument.

Tile 24. Response data reach only the move engine, which reads them in two cases. It reads them in ROUND, and every ROUND begins after the engine waited until no command was outstanding, so only the round's read-keys responses arrive there. It also reads them as the data watch's hit of a slot read. Write, counter and clear responses are never read for their data.

Reruns
------

.. code-block:: text

   make prove-path-index          # build/formal/path_index.log: DONE (PASS, rc=0)
   make check-prove-path-index    # bounded run with index 1: DONE (FAIL, rc=2), trace written

The 12 bench runs of ``design.json`` pass in Verilator with the new run. Their wall times are 0.07 s to 3.05 s, and the new run adds 0.24 s.
