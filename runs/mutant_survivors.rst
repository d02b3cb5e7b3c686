Mutant survivors
================

These are the mutants that outlived the bench in the last whole runs of both levels. The sign-off command's numbers are used. Top mutants can sit anywhere in the design. Tile mutants sit in ``dut.gen_tile[0].u_tile`` and are judged through the same top bench.

One bench run, ``+test=corners``, was added to the plusargs of both design files. It fills every SRAM with ones, which is a legal state only until the first clear. It then clears the table, enables lookups and floods both search ports with two absent keys of tile 0. The two keys share one Bloom block and use different way-0 buckets. Both keys miss the filter, so no bucket copy of tile 0 is read (ECMP classifier plan, Search pipeline and Held words). An insert into tile 0 must therefore finish within the 512-cycle insert goal while the flood runs. The flood is 1,200 cycles long. The run does this twice, once on one of the four high bitmap blocks and once on a block that eight inserts have updated since the clear. In the second case the flood keys have Bloom positions 1 and 2 set and position 0 clear. The run takes 0.24 s in Verilator and passes on the clean RTL. It also passes with bench seeds 1 to 5 and Verilator start values of ones and random.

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
     - proved unobservable: in tile 1 ``finished`` and ``response_busy`` are never high together, so the mutated load never meets a waiting response
     - formal proofs ``prove-response-pair`` (PASS, 17 s) and ``prove-engine-ops`` (PASS, 2 s). ``check-prove-response-pair`` finds a trace with operation 6 allowed.
   * - top
     - 11 (earlier 12)
     - first stage of the register-side core reset synchronizer never reset
     - unobservable in function (argument below)
     - argument
   * - tile
     - 6
     - clock of the work register's clock gate inverted
     - unobservable at cycle level (argument below); its timing is not covered
     - formal proof ``prove-work-sample`` of the cycle-level part (PASS, 5 s). ``check-prove-work-sample`` finds a trace without the bypass.
   * - tile
     - 24
     - response data not zeroed outside CAPTURE
     - unobservable (argument below)
     - argument, no formal proof
   * - top
     - 21
     - ``u_ack_watch.start_ahead`` bit 0 stuck at 1, so the watch miscounts the responses ahead of the write
     - unobservable in function (argument below): the acknowledgement is found at a later response of the same tile, and only the next slot write waits longer
     - argument. A hand mutant passes the 12 runs in Verilator with the RTL assertions on, with longer inserts.
   * - top
     - 92
     - ``u_ack_watch.due`` set to 1 at the arm
     - killed by the early-acknowledgement phase of ``moves`` (below): a first victim misses on port 0 (``gave hit 0``), 15 errors
     - hand mutant in Verilator with assertions off, sign-off netlist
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

Further draws of the top
------------------------

Two further draws of the top (``--seed 1`` and ``--seed 2``) on the release RTL left survivors in the search side. The ``corners`` test was extended with four phases, all within the same run:

* The table is cleared with lookups disabled and preloaded. Each tile gets a Bloom block with eight stored keys, an absent key to insert there and a second absent key of another bucket. Both absent keys have Bloom positions 1 and 2 set and position 0 clear, and the second key's position 0 is none of the first key's positions. For a tile in way 1 to 3, the insert key's buckets in the lower ways are filled, so that the first free slot by way lies in that tile.
* For each tile in turn, both ports alternate the two absent keys for 1,200 cycles while the first is inserted. The insert must finish within the 512-cycle goal and go to that tile. Its searches after the insert must hit.
* For each tile, both ports alternate two other absent keys in two blocks of that tile, with positions 0 and 2 set and position 1 clear, so every search reads the bitmap copy and none uses a held word. The inserted key is written again in place (outcome updated), which needs both bucket copies and no bitmap write, and must also finish within 512 cycles.
* Both key ports are idle while the fields of two stored keys of tile 0 in two buckets alternate on them, and a key is inserted into tile 0. The insert must finish within 512 cycles.

The run now takes 1.0 s alone in Verilator (0.24 s before). Its inserts and rewrites under these floods take at most 49 cycles with bench seeds 1 to 3 and start values of zeros, ones and random. The kills were shown on the sign-off's mutated netlist of each draw, rebuilt with this bench from the draw's own build command and run as in its ``.cmd`` files (``+verilator+seed+1 +verilator+rand+reset+1 +test=corners +signoff_mutant=N``). The five kills also hold with start values of zeros and random. With those, number 5 is caught by a stored key that misses on port 1 instead of by the insert time. No hand mutants were run for these draws.

.. list-table::
   :header-rows: 1

   * - Draw
     - No.
     - Mutation
     - Outcome
     - How it was shown
   * - seed 1
     - 5
     - clock pin of tile 1 port 1's held-bitmap clock gate stuck at 1, so the held word never loads
     - killed by ``corners``, tile 1: the held word of ones passes the flood keys, and the insert takes 1,174 cycles
     - sign-off netlist
   * - seed 1
     - 105
     - tile 6 port 0's held-word test ignores Bloom position 0
     - killed by ``corners``, tile 6: 1,174 cycles
     - sign-off netlist
   * - seed 2
     - 91
     - tile 2 port 0 sets its held-bitmap flag on a command write instead of clearing it
     - killed by ``corners``, tile 2: the stale held word drops the inserted key (``gave hit 0, expected 1``, 20 errors)
     - sign-off netlist
   * - seed 2
     - 94
     - ``key_valid`` stuck at 1 in port 1's search flag, so port 1 searches whenever lookups are enabled
     - killed by ``corners``, idle ports: port 1 searches the idle fields and the insert takes 1,028 cycles
     - sign-off netlist
   * - seed 2
     - 103
     - tile 5 port 1's test of the bitmap read ignores Bloom position 1
     - killed by ``corners``, read flood of tile 5: the rewrite takes 1,174 cycles
     - sign-off netlist
   * - seed 2
     - 8
     - valid bit of slot 2 stuck at 1 in the key compare of tile 3 port 1
     - unobservable (argument below)
     - formal proof ``prove-slot-write`` of the engine's writes and the bench's preload check, both with failing bad cases; the clear's zeros were read from the RTL. The netlist passes ``corners``.
   * - seed 1
     - 100
     - tile 4 port 1's ``bitmap_active`` set to 1 in reset instead of 0
     - unobservable (argument below)
     - formal proof ``prove-reset-keep`` and the trace ``trace-reset-hit`` of a hand mutant in every tile and port. The netlist passes ``corners``.
   * - seed 2
     - 109
     - tile 7 port 0's ``filter_pass`` set to 1 in reset instead of 0
     - unobservable (argument below)
     - formal proof ``prove-reset-keep`` and the trace ``trace-reset-hit`` of a hand mutant in every tile and port. The netlist passes ``corners``.
   * - seed 1
     - 106
     - tile 3 port 0's ``filter_pass`` not reset
     - unobservable (argument below)
     - argument, no formal proof (the two-copy proof gave no verdict). The netlist passes ``corners``.

Command side
~~~~~~~~~~~~

Two more draws of the top (``--seed 1`` and ``--seed 2``) on the release RTL left six survivors on the command side. Three are killed by new phases of existing runs, and three are unobservable at the ports and registers (arguments below). No run was added, so the design files still list 12.

The kills were shown on the sign-off's own mutated netlist of each draw. Each netlist was rebuilt with this bench, with the draw's own build commands, and run with ``+signoff_mutant=N``, ``+verilator+rand+reset+1`` and bench seeds 1, 2 and 3. No hand mutant was made for these six.

.. list-table::
   :header-rows: 1

   * - Draw
     - No.
     - Mutation
     - Outcome
     - How it was shown
   * - seed 1
     - 25
     - bit 16 of the counter SRAM's write data stuck at 1 in tile 2, so counter 4 of every counter word written (bitmap bits 4 and 36 of the block) is odd
     - killed by ``registers``, new phase: a clear leaves counter 4 at 1 in every word, the first update of a block sets bits 4 and 36, and two flood keys that need bit 4 or 36 pass the filter of tile 2. The insert under the flood takes 1,201 to 1,203 cycles (45 to 49 on the clean RTL).
     - sign-off netlist, bench seeds 1 to 3
   * - seed 2
     - 1
     - stash entry 1 loads on every stash write except its own
     - killed by ``stash``, new phase. Entry 1 holds a copy of the last entry written, so the stash is full at 11 keys. Deleting a key from another entry clears entry 1 too, the reinsert's spill goes to entry 1 and is dropped, and a region key then misses (``gave hit 0 group 0, expected 1/546``). A key found in entry 1 is such a copy, and its delete changes nothing.
     - sign-off netlist, bench seeds 1 to 3
   * - seed 2
     - 25
     - slot 1's valid bit ignored in the key match of row 0's key-read scan
     - killed by ``registers``, new phase: in the empty table a find of key 0 matches the cleared slot 1 of bucket 0 in tile 0 (``find of an absent key was not 'not found'``, 15 errors)
     - sign-off netlist, bench seeds 1 to 3
   * - seed 2
     - 31
     - tile 4's queue entry 3 also loads at every push into entry 2
     - unobservable (argument below). The tile's step and the answer order are proved, the engine's bound of two commands is not.
     - formal proofs ``prove-queue-write`` (PASS, 5 s) and ``prove-answer-order`` (PASS, 2 s), with their bad cases failing. The sign-off netlist passes all 12 runs with this bench.
   * - seed 2
     - 90
     - tile 4's counter SRAM enable stuck at 1
     - unobservable (argument below)
     - argument, no formal proof. The sign-off netlist passes all 12 runs with this bench.
   * - seed 2
     - 92
     - tile 3's ``command_slot`` loads the queue head in every cycle, not only at a start
     - proved unobservable: in READ, CAPTURE and WRITE_BUCKET ``command_slot`` equals the queue head's slot
     - formal proof ``prove-command-slot`` (PASS, 3 s). ``check-prove-command-slot`` finds a trace with the entries' clock gates replaced by the clock. The sign-off netlist passes all 12 runs with this bench.

Command-side phases
^^^^^^^^^^^^^^^^^^^

``registers``, key zero in an empty table. After the run's last clear the table is empty, and every cleared slot holds key 0 with its valid bit low. A find of key 0, a delete, an insert, a find, a delete and a find follow, and the model expects not found, not found, inserted, found, deleted and not found. Key 0 is a legal KEY value, and its four way hashes are all 0.

``registers``, counter words after a clear. The run then enables lookups and pushes four keys into one Bloom block of tile 2. A way-0 bucket is filled with four other keys first, so the four keys with the same way-0 bucket go to way 1 (tile 2). None of them has a Bloom position on bit 4 or 36 of the block. Two absent keys of the same block and different way-1 buckets are chosen, each with one position on bit 4 or 36 and the others on bits that the four keys set. These keys must miss the filter, so the SRAM copies of tile 2 stay free while both ports alternate them for 1,200 cycles. An insert whose way-1 bucket is in tile 2 must meet the 512-cycle insert goal under that flood. The keys of the way-0 bucket avoid the block, so the flood keys also miss in tiles 0 and 1.

``stash``, one entry deleted and refilled. Once the region has filled the stash, region keys are found until one lies in a stash entry other than entry 0. That key is deleted, found (not found), inserted again, which refills the stash, and then every region key is searched on both ports.

Command-side arguments
^^^^^^^^^^^^^^^^^^^^^^

Seed 2, 92. The mutant loads ``command_slot`` from ``head_slot`` at every edge instead of only at the start. ``command_slot`` is read only in READ (``uses_a``, ``uses_b`` of the read), CAPTURE (``read_word``, ``work_next`` and ``response_data``) and WRITE_BUCKET (``uses_a``, ``uses_b``). In CLEAR both enables are forced by ``clearing``, and in IDLE and the counter states no bucket grant or read grant exists. A command runs from its start until its pop, and it stays the queue head all that time, because ``read_pointer`` moves only at a pop. The head entry is not rewritten while it is valid: an entry is written only where ``write_pointer`` points, which equals ``read_pointer`` only with the queue empty or full, and a full queue takes no push. So from the start edge to the pop ``head_slot`` equals the slot sampled at the start, and both versions hold the same ``command_slot`` in every state that reads it. After the pop the state is IDLE, and the next start loads ``command_slot`` in both versions.

``tb/formal/command_slot.sby`` proves with PDR that in READ, CAPTURE and WRITE_BUCKET the head is valid and ``command_slot`` equals ``head_slot``, on the queue and the command unit of a tile with every push, SRAM read data, free cycle and ``response_busy`` free. No assumption is needed, because the queue drops a push that finds it full. The entries keep their clock gates, modelled as a latch that is open while the clock is low, and the proof runs with ``multiclock on``, so each step is half a clock cycle. In the bad case the gates are replaced by the clock, every entry loads in every cycle, and a bounded run finds a trace at step 5.

Seed 2, 31. The mutant writes queue entry 3 of tile 4 at every push into entry 2 as well. This matters only if entry 3 holds a command that is still to be read, which means entries 3, 0 and 1 are queued when entry 2 is pushed, so four commands are outstanding at the engine and the one in entry 3 is the head. A head is started in the first cycle in which it is the head, because the state is IDLE exactly when no command runs (the state returns to IDLE at the edge of a pop and leaves it at the next start), and a start samples the head before the edge that writes entry 2. After the start only a write slot reads the queue again, ``head_data`` in CAPTURE. So the mutant changes behaviour only if a write slot W in entry 3 is still before CAPTURE when three more commands for tile 4 arrive, and the engine has sent those three after W and before W's response. The engine never does so:

* UPDATE_WRITE, INSERT_WRITE, DELETE_WRITE and REFILL_WRITE go to their WAIT states, which send nothing until ``idle``.
* After MOVE_WRITE the engine sends at most the slot read of MOVE_READ (to any tile) and the decrement of MOVE_DECREMENT (to ``written_position``, W's own tile). MOVE_INCREMENT then goes to the next destination, which is the source of the entry that W moved. That source lies in the victim's way, and the round that found W's slot read only the victim's three other ways, so it is another tile. The next MOVE_WRITE waits for ``!ack_pending``, which W's response clears, and MOVE_DECREMENT of the last write goes on to MOVE_FINISH, which waits for ``idle``.

At most three commands, W included, are therefore queued in a tile while W waits, so entry 2 is never pushed while a write slot in entry 3 waits for CAPTURE.

Two proofs back parts of this argument, and two steps are still unchecked:

* ``tb/formal/queue_write.sby`` (PDR, multiclock, 5 s) takes the queue and the command unit of a tile with all inputs free and assumes that at most two pushes follow a queued slot write before its pop. It proves that a push into entry 2 with entry 3 occupied finds entry 3 at the head, and the head is either not a slot write or in CAPTURE or WRITE_BUCKET. The bad case allows three pushes, and a bounded run finds a trace at step 16.
* ``tb/formal/answer_order.sby`` (PDR, 2 s) takes ``engine_credits`` and the acknowledgement watch with the issues, the arm and the responses free. It assumes that the engine issues only to a tile with credit (ECMP classifier plan, Table updates) and arms the watch with the issue of the watched command (``move_engine`` arms it at a slot write's ``single_fire``, read from the RTL), and that a tile answers each command once, in order and only after the command has left the row's output register (ECMP classifier plan, Table updates). It proves that neither the watch's hit nor ``idle`` comes before the watched command's own response. The bad case claims that the watch never hits at that response, and a bounded run finds a trace at step 3.
* The engine's bound is open. It was stated on ``move_engine`` with every input free except the in-order answers: after a slot write to a tile, at most two more commands are issued to that tile until the acknowledgement watch hits (path writes) or ``idle`` (other writes). PDR reached frame 38 without a verdict in a 20-minute run, and an earlier form that counted the responses in the wrapper timed out after 25 minutes. The step that the bound needs from the path was stated as well: a MOVE_INCREMENT after a write to a tile goes to another tile. Without the in-order answers PDR finds a trace at frame 21, because a free response of a tile outside the round can mark the excluded way free. With them, neither this proof nor the bound with it as an assumption gave a verdict within 15 minutes. Neither property was kept in the project, and the bullets above remain an argument.
* The link between the two sides is read from the RTL and not proved: the command chain delivers a tile's commands to its queue in issue order, and the tile answers a write only at its pop, before the answer reaches the engine.

Seed 2, 90. ``counter_enable`` drives only the counter SRAM's enable and the toggle of ``counter_address[0]``. With it stuck at 1 the counter SRAM of tile 4 reads in every cycle without a write, and ``counter_address[0]`` toggles in every cycle that is neither a start nor a clear grant. Writes are unchanged, because ``counter_write`` does not use the enable. Reads only add outputs: ``counter_read_data`` is taken only in COUNT_READ_HIGH and COUNT_CAPTURE, from the reads in COUNT_READ_LOW and COUNT_READ_HIGH, which both versions make at ``{block, 0}`` and ``{block, 1}``. Between COUNT_READ_HIGH and COUNT_WRITE_LOW lie exactly five cycles (COUNT_CAPTURE, COUNT_SELECT and three COUNT_UPDATE cycles, since ``update_step`` counts 0 to 2), so the mutant writes ``{block, 1}`` in COUNT_WRITE_LOW and ``{block, 0}`` in COUNT_WRITE_HIGH. ``counter_write_data`` selects ``work`` by ``counter_address[0]``, so each word gets its own counters, and the two words are written in swapped order within two cycles. No read falls between them, and the bitmap writes use ``work`` alone. A clear grants the counter SRAM in every cycle until ``counter_done``, so the address walks as before, and afterwards the toggling only adds reads. Every start loads the address again. The tile's scan outputs are tied to zero in the RTL, so the differing address flop is not seen there either.

No formal proof backs this argument. A two-copy proof needs a model of the counter SRAM that both copies can read in a different order, and none was built. The property set that the argument names (read data taken only in COUNT_READ_HIGH and COUNT_CAPTURE from the reads at ``{block, 0}`` and ``{block, 1}``, five cycles between COUNT_READ_HIGH and COUNT_WRITE_LOW, write data selected by ``counter_address[0]``) is still unchecked.

Command-side reruns
^^^^^^^^^^^^^^^^^^^

.. code-block:: text

   clean RTL, 12 runs, bench seeds 1 to 3, +verilator+rand+reset+1 and +2 (ones, random): 72 of 72 BENCH PASS
   clean RTL, 12 runs, bench seed 1, zero start values: 12 of 12 BENCH PASS
   seed 1, +signoff_mutant=25, registers, bench seeds 1 to 3: BENCH FAIL (insert of 1,203, 1,203 and 1,201 cycles)
   seed 2, +signoff_mutant=1, stash, bench seeds 1 to 3: BENCH FAIL (8, 9 and 5 errors)
   seed 2, +signoff_mutant=25, registers, bench seeds 1 to 3: BENCH FAIL (15 errors each)
   seed 2, +signoff_mutant=31, 90 and 92, 12 runs each, bench seed 1: BENCH PASS

Verilator CPU time with bench seed 1, three runs each on a shared machine: ``registers`` went from 0.29 to 0.31 s (0.54 s once) to 0.66 to 0.94 s, and ``stash`` stayed within its spread of 0.82 to 1.14 s. The additions therefore cost about 0.4 s in all.

Open: the arguments for 31 and 90 are not fully backed by formal proofs (see the arguments), and no hand mutant was run for these six mutants.

Arguments
---------

Seed 2, 8. The mutant differs only for a slot whose valid bit is 0 and whose key equals the searched key, and a hit also needs a valid tail. The table is valid only after a clear, which writes zeros to every SRAM word. After that the engine writes a slot only in three ways: a new or moved entry with its valid bit set, and the zeros of a delete. A slot write replaces the whole slot in a read, replace and write of its bucket word, so the other slot of the word keeps its content. Every invalid slot is therefore all zeros, both of its tails are invalid, and the compare gives no hit in either version. Before a clear the results are undefined by the specification. ``tb/formal/slot_write.sby`` proves with PDR that every slot write that ``move_engine`` sends carries a valid slot or all zeros, with all its inputs free after a reset. Its bad case (``tests/cases/slot_write_no_delete.sby``) forbids the zeros, and a bounded run finds the delete's write. The bench's bucket SRAM model now checks every preloaded word and stops the run on an invalid slot that is not zero, so every run of the bench checks the preload. Its bad case (``tests/cases/preload_invalid_slot_tb.sv``, ``make check-preload-invalid-slot``) preloads such a slot and fails. That the clear writes zeros to every word, and that a slot write keeps the other slot of its word, were read from the RTL and not proved.

Seed 1, 100, and seed 2, 109. Both mutants differ only while the tile is in reset and in the first cycles after its release. A held bucket or bitmap flag is reset in both versions. In reset the mutants may read the bucket copy of their port, and in the first cycle after the release one such read may load the bucket output registers, set the held-bucket flag and raise the tile's hit for about one cycle. The hit reaches the row's result chain at the fifth edge after the tile's release. The top and the tiles leave reset at the same edge, so the first key accepted after the release reaches the merge of column 0 at its ninth edge. The hit therefore travels with no valid key, and ``result_merge`` zeroes it because ``keep`` follows the key's valid chain. The held bucket word equals the SRAM word that it was read from. The enable bit resets to 0, so no search starts until the host has cleared the table, and the clear's first write to that copy drops the flag. A command can start no earlier than one register access after the release, which takes about 8 ``clk_reg`` cycles, long after the extra read. The bench preload writes the SRAMs without a command, so a preload after a core reset without a clear could meet a stale held bucket. That start state is outside the specification, which requires a clear after every core reset.

``tb/formal/reset_keep.sby`` proves with PDR on the whole top, with the SRAMs' read data free and the register requests cut, that no result merge keeps a key in the first 13 cycles after a core reset of 32 cycles or more, that no result is valid in the first 14, and that no search starts while the enable bit has not been set since the release. Its bad case (``tests/cases/reset_keep_late.sby``) asks for one more quiet cycle with resets of 4 cycles, and a bounded run finds a kept key. ``make trace-reset-hit`` runs a core reset under a flood of one stored key with each mutation made by hand in every tile and port (``tb/reset_hit/search_*.patch``). The first stray tile hit comes in cycle 6 after the release (``bitmap_active``) or 5 (``filter_pass``), the first kept key in cycle 14, and no result hit leaves. The unchanged RTL gives no stray hit, which the trace's own check (``check-trace-reset-hit``) requires to fail. The proof and the trace together replace the edge counts that were read from the RTL. A two-copy proof that each mutated search port equals the RTL from the sixth cycle after the release gave no verdict in 25 minutes of PDR and was not kept.

Seed 1, 106. The mutant keeps loading ``filter_pass`` in reset. ``bitmap_active`` is reset at the first reset edge, so ``filter_pass`` may stay 1 for exactly one cycle after that edge and is 0 from the second. The specification's minimum core reset of 32 cycles reaches the tile as at least 32 reset cycles. The one extra bucket read happens in reset, and ``read_active``, ``bucket_was_read`` and the held-bucket flag are reset at the next edge, so the bucket output registers and the compare do not load. What does change is ``read_key`` and ``bucket_held_address``. ``read_key`` is read only when ``read_active`` is set, which needs a later ``filter_pass`` that reloads it. ``bucket_held_address`` is compared only while the held flag is set, and the bucket read that sets the flag loads the address in the same edge. The SRAM output registers are loaded again by every later read before their data are used. A two-copy proof of this gave no verdict in 25 minutes of PDR, so the argument stays unchecked by a run or proof.


Top 13 (earlier 14). The mutated compare sees index 9 as 8, and the two designs differ only there. The engine reads ``dest_position`` only in MOVE_INCREMENT and MOVE_WRITE, and keeps it as the written position for the decrement and the finish. ``tb/formal/path_index.sby`` proves with PDR that in MOVE_INCREMENT, MOVE_WRITE, MOVE_DECREMENT and MOVE_FINISH ``dest_index`` is never 9 from any state after a reset, with every input of ``move_engine`` free. The wrapper names the states by their position in ``state_t``, so a reordering of that enum needs the wrapper updated.

Top 6. A tile's held response waits only while a response from the west passes. Tile 1 has only tile 0 to its west, and tile 0 loads a response at most every third cycle, so tile 1's held response is sent within two cycles of its load. After tile 1's own load, the next write, counter or clear command cannot finish in less than five cycles (start, READ, CAPTURE, WRITE_BUCKET, done flag). The engine never sends an unknown operation, which alone would finish at once. So ``finished`` and ``response_busy`` are never high together in tile 1.

``tb/formal/response_pair.sby`` proves this with PDR on tiles 0 and 1 of a row. Each tile has its queue, command unit and response register, tile 0's response output feeds tile 1, and tile 0's input is tied to zero as in column 0. The pushes and their fields, the SRAM read data and the search ports' free cycles of both tiles are free, and the SRAMs are left out, which only adds behaviour. The one assumption is that every push carries an operation from 0 to 5. ``tb/formal/engine_ops.sby`` proves with PDR that every command word that ``move_engine`` sends has such an operation, with all its inputs free, and its bad case (a bound of 4) fails at step 4, where a clear is sent. That the command chain passes ``op`` unchanged from the engine to tile 1's queue was read from ``bank_tile`` and not proved. The clock gates of the queues and the held responses are modelled as latches with ``multiclock on``. The proof takes 17 s on the machine of release 2.0.1 (194 s alone on the earlier machine), so it runs in CI with the other proofs. The bad case allows operation 6, which the command unit answers in the cycle after its start, and a bounded run finds a trace at step 11.

Top 110. The mutant clears ``move_count`` in every IDLE cycle without an acceptance and leaves it alone at the acceptance. Neither version resets it, and it is read only in FINISH. If the cycle before every acceptance is an IDLE cycle out of reset without an acceptance, the mutant's ``move_count`` is zero at the acceptance, the original's is zero from the next cycle, and the two agree until the next IDLE. This holds because the register file clears its own busy flag only on ``done``, which the engine raises in its first IDLE cycle. A COMMAND write is accepted only with that flag low and reaches the engine as ``cmd_start`` one cycle later, so the engine spends at least two quiet IDLE cycles between commands. After a reset the request synchronizer and the access register give the same two cycles. ``tb/formal/command_gap.sby`` proves with PDR that every acceptance follows two such cycles, with the register file and the move engine connected as in the top and all their other inputs free. The register file's clock gates are replaced by the clock, so its gated registers load from free inputs in every cycle, which only adds behaviour. The earlier plan for this mutant, a COMMAND write that lands in the first idle cycle, cannot be built: such a write is refused.

Top 21. The mutant starts the count of responses ahead of a slot write at an odd value (``outstanding - 1`` with bit 0 set), so it is one too high when zero or two responses are ahead and correct otherwise. It never finds the acknowledgement early. The first table write of a path leaves the cycle after its increment to the same tile and cannot meet that increment's response two cycles later, so exactly one response is ahead and both versions count one. Every later table write is followed in the same tile by the decrement of the entry that it replaced, and possibly by the next slot read before it. Both leave without waiting for the acknowledgement, so the mutant's late hit comes at one of those responses, after the write has landed in both copies. The next slot write then waits for the drain from that later point, and MOVE_FINISH waits for all responses, so ``ack_pending`` is clear at FINISH as before. Commands, their order and every slot and counter value are those of the original; only STATUS cycles grows. The interface specification gives no cycle count for a command. In Verilator with seed 1 and random start values the worst inserts grew from 401 to 427 cycles (insert run), 408 to 454 (stash) and 396 to 425 (moves), and all 12 runs pass.

Top 92. The mutant takes a response of the tile that arrives in the cycle after the arm as the acknowledgement. Such a response is the increment of the same write, when its answer meets the write's issue exactly. An exploratory probe counted 3 to 8 such cycles in each of the insert, moves, stash and cycle runs, and in a hand mutant the next slot write then leaves before the real acknowledgement, which the RTL assertion ``arm_while_idle`` reports. The real acknowledgement still comes and restarts the drain. The early write overwrites the slot that the stalled write copies from, so an entry is missing from one copy only while that copy of the destination tile has no free cycle. Without SRAM waits the stalled write reaches its tile (at most 6 cycles after its issue) before the early one leaves the engine (at least 10 cycles after it), and lands several cycles ahead of it, more than the column skew of one search. A kill therefore needs three things at once: the increment's answer in the arm's next cycle, a search port that reads the destination tile's bucket copy in every cycle with changing buckets (keys that pass that tile's filter), and a search of the moved entry on that port after the early write lands. The victim choice follows a free-running LFSR, so the bench knows neither the destination tile nor the moved entry in advance, and random searches hold a copy for several cycles too rarely. A test needs a preloaded geometry in which every choice of victim gives the same tiles, and a stall of those tiles whose keys pass their filters.

The ``moves`` run now ends with such a phase. The new key has the even tile in every way, and its four buckets are full of entries whose other buckets lie in odd tiles. Those buckets are full as well, of entries whose other buckets are free buckets of even tiles. Every victim choice therefore gives a path of two moves, and only its middle write goes to an odd tile. A second victim's bucket in the first victim's way is filled when that way comes first, because the path must not end in the tile that the first victim is read from. The first victims and the stream keys of the odd tiles share one Bloom block, whose bits are set in every odd tile.

Port 1 first reads bucket copy 1 of the even tiles in every cycle, so the first write waits in its tile. Port 0 reads bitmap copy 0 of the odd tiles with a new block in every cycle, so the middle write's increment waits. Port 0 is released 11 cycles after port 1. The increment then answers in the cycle after the middle write leaves the engine. The offset does not depend on the column, because a key reaches column c after c cycles and the answer returns over 3 - c tiles, and it was seen to hold for middle writes into tiles 3 and 5. From then on port 0 reads bucket copy 0 of the odd tiles in every cycle with a new bucket and looks up the first victims in between. The clean engine holds the last write until the middle write has landed, so port 0 finds the first victim in its old slot. The mutant sends the last write early, and the first victim misses on port 0.

A first victim of the way in which the path turns reads the even tile of that way, which leaves the middle write a free cycle. Each variant therefore leaves out the first victims of one way. The phase runs 12 variants, three for each way left out, each after a core reset and a new preload. The insert must report two moves in every variant. In Verilator the run now simulates 19 us instead of 10 us and takes 0.9 s to 1.4 s instead of 0.64 s. It passes on the clean RTL with bench seeds 1 to 3 and start values of ones and random, and fails with 15 errors for the hand mutant and for the sign-off netlist with ``+signoff_mutant=92``.

Top 11 (earlier 12). The mutant releases the register side's view of the core reset one ``clk_reg`` cycle early, at the third register edge after ``rst_core_n`` rises instead of the fourth. That is at least 8 ns after the release. The core leaves reset within four core cycles (3.6 ns), so a request that the register side launches early still finds the core out of reset. The only port effect is a held access acknowledged one register cycle sooner. The interface specification gives no exact access time (about 8 ``clk_reg`` cycles), so no test from the specification can see it.

Tile 6. With the clock inverted, ``work`` loads at the falling edge of the cycle in which its enable is high, half a cycle early, and with the same value. No reader samples ``work`` at the end of a loading cycle. The SRAM writes take it in WRITE_BUCKET, COUNT_WRITE_LOW, COUNT_WRITE_HIGH, WRITE_BITMAP and CLEAR, where it does not load. ``counter_old`` samples it in COUNT_UPDATE, where only the position being written changes, and that position is already bypassed with the new counter. The inputs of ``work_next`` are flops and SRAM outputs that change only at rising edges. This holds in a zero-delay simulation, and the mutant's timing is not covered by this argument.

``tb/formal/work_sample.sby`` proves with PDR on the command unit, with all its inputs free, that no bucket, bitmap or counter write falls in a cycle that enables the work gate. It also proves that in COUNT_SELECT and COUNT_UPDATE cycles that load ``work``, ``counter_old`` takes a counter that ``work_next`` leaves unchanged, unless it is the bypassed position. The readers are the write data of the four bucket SRAMs, the two bitmap SRAMs and the counter SRAM, ``counter_old`` through ``counter_selected``, and ``work`` itself through ``work_next``. The work gate is replaced by the clock, which is sound here because neither fact depends on the value of ``work`` and no other state reads it. The bad case drops the bypass, and a bounded run finds a trace at step 6.

A cycle-level proof cannot cover the mutant's timing. With the gate's clock inverted, ``work`` changes at the falling edge, half a cycle before the rising edge at which the SRAMs and ``counter_old`` sample their inputs. The proof does not check the setup and hold times of those inputs against the falling edge, the gate's enable latch, which is then open while the clock is high, or glitches on the gated clock. It also leaves to the argument that the other inputs of ``work_next`` are settled by the falling edge.

Tile 24. Response data reach only the move engine, which reads them in two cases. It reads them in ROUND, and every ROUND begins after the engine waited until no command was outstanding, so only the round's read-keys responses arrive there. It also reads them as the data watch's hit of a slot read. Write, counter and clear responses are never read for their data.

No formal proof backs this argument. The two-copy proof of ``move_engine`` needs a wrapper that tracks the operation of every outstanding command of each tile to know which responses are read responses, and it was not built.

Reruns
------

.. code-block:: text

   make prove-path-index          # build/formal/path_index.log: DONE (PASS, rc=0)
   make check-prove-path-index    # bounded run with index 1: DONE (FAIL, rc=2), trace written
   make prove-command-gap         # build/formal/command_gap.log: DONE (PASS, rc=0), 6 s
   make check-prove-command-gap   # bounded run asking for three idle cycles: DONE (FAIL, rc=2), trace at step 3
   make prove-command-slot            # DONE (PASS, rc=0), 2 s
   make check-prove-command-slot      # entries clocked every cycle: DONE (FAIL, rc=2), trace at step 5
   make prove-queue-write             # DONE (PASS, rc=0), 3 s
   make check-prove-queue-write       # three pushes allowed: DONE (FAIL, rc=2), trace at step 16
   make prove-answer-order            # DONE (PASS, rc=0), 2 s
   make check-prove-answer-order      # no hit at the own response: DONE (FAIL, rc=2), trace at step 3
   make prove-engine-ops              # DONE (PASS, rc=0), 2 s
   make check-prove-engine-ops        # bound of 4: DONE (FAIL, rc=2), trace at step 4
   make prove-response-pair           # DONE (PASS, rc=0), 17 s
   make check-prove-response-pair     # operation 6 allowed: DONE (FAIL, rc=2), trace at step 11
   make prove-work-sample             # DONE (PASS, rc=0), 1 s
   make check-prove-work-sample       # no bypass: DONE (FAIL, rc=2), trace at step 6

The times of the proofs are those of the sby logs in a run of all eight proofs four at a time (``make -j4 $(PROOF_TARGETS)``, 36 s in all) on the machine of release 2.0.1; ``prove-path-index`` took 30 s of it and ``prove-command-gap`` 2 s. The proofs with ``multiclock on`` count two steps a clock cycle.

For the further draws, all 12 runs pass on the clean RTL in Verilator with the sign-off's build options, and ``corners`` also passes with bench seeds 1 to 3 and start values of zeros, ones and random.

The 12 bench runs of ``design.json`` pass in Verilator with the new run. Their wall times are 0.07 s to 3.05 s, and the new run adds 0.24 s.

Release 1.1
-----------

The draw follows the RTL, so the patched RTL of release 1.1 gets draws of its own. The ECO level's sign-off in the release run (run record Release 1.1) drew the default seed: 26 of 30 and 20 of 20, with survivors 6, 11, 13 and 21, the same mutants as the 1.0 top's default draw. Seed 1 was also drawn on the patched RTL at ``dbcaef0`` (``--only bench,mutants,coverage --seed 1``): 30 of 30 and 18 of 20, with two survivors in the control draw.

.. code-block:: text

   note: survivor 101 (control): tile_search.sv:155: bit 0 of a constant inverted in 'bitmap_active <= 1'b0;', in the logic of gen_tile[4].u_tile.u_search1.bitmap_active
   note: survivor 106 (control): tile_search.sv:213: gen_tile[3].u_tile.reset stuck at 0 as the condition of 'filter_pass <= 1'b0;', in the logic of gen_tile[3].u_tile.u_search0.filter_pass

Number 101 is the mutant that the 1.0 top's seed-1 draw numbered 100 (tile 4 port 1's ``bitmap_active`` set to 1 in reset), and 106 is the same mutant as there. Both sit in the tile, which the patch does not change, and the arguments above stand for them.

Seed 2 on the patched RTL, also at ``dbcaef0``, gave 29 of 30 and 17 of 20, with survivors 8 (all) and 90, 92 and 109 (control). They carry the same numbers and mutations as in the 1.0 seed-2 draw (slot 2's valid bit in tile 3's port 1 compare, tile 4's counter SRAM enable, tile 3's ``command_slot`` load and tile 7's ``filter_pass`` in reset), all in the tile, and their arguments above stand. Mutant 31 of that draw did not survive here.

