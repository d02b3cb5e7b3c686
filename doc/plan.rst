ECMP classifier plan
====================

The ECMP classifier takes two search keys every core cycle from the parser on its west edge and returns, exactly 14 core cycles later, a hit flag, a 10-bit ECMP group and the key's tag to the member selector on its east edge. The table is a four-way cuckoo hash table of 2,048 entries in eight identical bank tiles, with a stash of ``STASH_DEPTH`` entries (12, accepted from 4 to 12) in flops beside it. A move engine inserts and deletes entries in the SRAM cycles that searches leave free. A request/acknowledge register port on the north edge, in its own clock domain, controls the engine.

The design has two levels: ``bank_tile``, hardened once and placed eight times, and ``ecmp_classifier``, the top, which holds the tiles as macros.

What is seen at the ports and registers is specified in the interface specification. This document gives the organization, the pipeline, the procedures and the physical plan.

Table organization
------------------

Way ``w`` (0 to 3) lives in tiles ``2w`` and ``2w+1``. The way hash gives 7 bits: bit 6 picks one of the way's two tiles and bits 5 to 0 pick the bucket. Each tile holds 64 buckets of four 128-bit slots, so the table holds 8 x 64 x 4 = 2,048 entries. A bucket is split over two 64x256 SRAMs, slots 0 and 1 in SRAM A (slot 0 in bits 127 to 0) and slots 2 and 3 in SRAM B, and each search port has its own copy of both.

.. list-table:: Slot layout
   :header-rows: 1

   * - Bits
     - Field
   * - 127
     - valid
   * - 126:103
     - exact key (VRF, DSCP, IP protocol)
   * - 102:55
     - tail 1
   * - 54:7
     - tail 0
   * - 6:0
     - reserved, written as zero

.. list-table:: Tail layout (48 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - valid
   * - 46
     - port select (0 source port, 1 destination port)
   * - 45:30
     - low bound
   * - 29:14
     - high bound
   * - 13:10
     - priority
   * - 9:0
     - ECMP group

A search hits when a valid slot's key equals the exact part and at least one valid tail holds the selected L4 port inside [low, high], bounds included. If both tails of the slot match, the higher priority wins and tail 0 wins a tie. A key is stored at most once across the table and the stash, except during a relocation and after a time-out that leaves a second copy. Both copies are then identical, so the merges take any hit.

Hash functions
~~~~~~~~~~~~~~

Every hash is an H3 function of the 24-bit exact key: bit ``i`` of a hash is the parity of the key ANDed with row ``i`` of a fixed matrix. The rows come from a 32-bit xorshift sequence (``x ^= x << 13; x ^= x >> 17; x ^= x << 5``) started from 0x2545F491; row ``r`` is the low 24 bits of the value after ``r + 1`` steps. Rows 7w to 7w+6 form way ``w``'s hash, whose bit 6 selects the tile. Rows 28 to 34 form the Bloom block, rows 35 to 40, 41 to 46 and 47 to 52 the three bit positions. The first rows are 0x24B63A, 0x9A74AB and 0xE1B3AC. Each way's seven rows are linearly independent. The package shared by the tile, the move engine and the reference model holds the matrix and both functions.

Because the tile is hardened once, its way comes from its ``tile_id`` pins (way = ``tile_id[2:1]``), so each search port of a tile computes all four way hashes and selects one.

Bloom filter
~~~~~~~~~~~~

Each tile filters searches with a blocked Bloom filter with k = 3. The Bloom hash gives a 7-bit block (one 64-bit word of the 128x64 bitmap) and three 6-bit bit positions. Each search port has its own bitmap copy. One 256x128 counter SRAM holds a 4-bit counter for each of the 8,192 bitmap bits, 32 counters to a word: bit ``i`` of block ``b`` has its counter in word ``{b, i[5]}``, bits ``4*i[4:0]+3`` to ``4*i[4:0]``. A bitmap bit is 1 exactly when its counter is not zero. An increment saturates at 15; a decrement leaves 15 and 0 unchanged. Coinciding positions count once for each hash function. A tile keeps the bitmap equal to its counters: after every counter update it rewrites the block's bitmap word in both copies.

Search pipeline
---------------

Keys and results travel west to east through the tiles as a systolic chain. Each tile registers the key at its west edge, uses it, and forwards it from that register to the next tile's west edge. Each tile merges its own result into the result arriving from its west neighbour and registers it at its east edge. A column sees a key one cycle after the column to its west and passes its result one cycle later too, so the results of all four columns line up with no extra delay. The north row holds tiles 0 to 3 (ways 0 and 1) and the south row tiles 4 to 7 (ways 2 and 3); tile ``t`` stands in column ``t mod 4``. Both rows carry both search ports.

.. list-table:: Pipeline, numbered by the rising edge that registers each step; the key is launched by the parser at edge 0
   :header-rows: 1

   * - Edge
     - Place
     - Work
   * - 1
     - top, west strip
     - input registers; search flag = key valid AND lookup enable
   * - 2 + c
     - tile in column c
     - key register, forwarded to column c+1
   * - 3 + c
     - tile
     - four way hashes and the Bloom hash; tile-select test registered
   * - 4 + c
     - tile
     - bitmap read, only for a searched key whose tile-select bit names this tile
   * - 5 + c
     - tile
     - three bits tested; bucket address registered
   * - 6 + c
     - tile
     - bucket read of both SRAMs of the port's copy, skipped on a Bloom miss
   * - 7 + c
     - tile
     - SRAM outputs registered, with no logic between the macro and the register
   * - 8 + c
     - tile
     - key and tail comparisons registered
   * - 9 + c
     - tile
     - slot and tail select, merge with the west neighbour, result register
   * - 6
     - top, east strip
     - key leaving column 3 registered for the stash
   * - 7, 8
     - top, east strip
     - stash key and tail comparisons, then stash select
   * - 13
     - top, east strip
     - both row results, the stash result, valid and tag registered
   * - 14
     - top, east strip
     - final merge, output registers

The latency is therefore 14 cycles, fixed: a key launched at edge ``n`` has its result launched at edge ``n + 14``. Two more stages of the 16-cycle budget stay in reserve for placed timing. Searches are never stalled and have no ready signal.

Key valid always travels to the result. A separate search flag, set in the west strip when the key is valid and lookups are enabled, gates the SRAM reads and every hit, so a key that arrives while lookups are disabled returns valid with hit 0 and its tag.

Held words
~~~~~~~~~~

Each search port of a tile keeps the last bitmap word and the last bucket words that it read, with their addresses and a held flag. A search whose block (or bucket) equals the held one uses the held word and leaves the SRAM copy free for a command. Any command write to that copy clears the held flag, so a held word always equals the SRAM's content. This keeps a flood of one repeated key from locking the move engine out of the copies that the key reads. A mix of keys that reads one copy in every cycle with changing addresses still takes every cycle of that copy; commands for that copy then wait until the command time-out ends them (or, with the time-out off, until the traffic changes), and searches are never affected (see Command time-out and Limitations).

Table updates
-------------

The move engine sits in the east strip. It reaches the tiles over one command chain a row that runs east to west and one response chain a row that runs west to east, both registered in every tile. Column 0 ties its response input to zero, and the command output of column 0 is left open.

.. list-table:: Command chain word
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - a command is present
   * - op
     - 3
     - read slot 0, read keys 1, write slot 2, counter increment 3, counter decrement 4, clear 5
   * - tile
     - 3
     - target tile; other tiles forward it and ignore it
   * - addr
     - 8
     - bucket in bits 5 to 0
   * - slot
     - 2
     - slot in the bucket
   * - data
     - 128
     - slot for a write; the Bloom hash for a counter command (block in bits 6 to 0, positions 0, 1 and 2 in bits 12 to 7, 18 to 13 and 24 to 19)

.. list-table:: Response chain word
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - a response is present
   * - tile
     - 3
     - tile that answers
   * - data
     - 128
     - read slot: the slot; read keys: slot ``s``'s valid and key in bits ``25s+24`` to ``25s``; otherwise zero

A tile registers the command at its east pin, takes commands addressed to it into a queue of four, and executes them strictly in order across all its SRAMs. A command uses an SRAM copy only in a cycle in which no search reads that copy; searches always win. The counter SRAM serves only commands. Every command returns exactly one response, which also returns its credit; the engine holds four credits a tile and never sends more than the queue takes. The response chain is slotted: a tile puts its response only into a cycle whose incoming valid bit is clear, and holds it in its own register until one passes, so responses of commands in flight never collide.

.. list-table:: Tile commands
   :header-rows: 1

   * - Command
     - Work in the tile
   * - read slot
     - read the slot's SRAM word from whichever copy is free first; respond with the slot
   * - read keys
     - read SRAM A and SRAM B of the bucket from free copies; respond with four valid bits and keys
   * - write slot
     - read the word from a free copy, replace the slot, write the word to copy 0 and copy 1, each in a free cycle; then respond
   * - counter increment, decrement
     - read both counter words of the block, update the three counters, write both words back, write the new bitmap word to both copies, each in a free cycle; then respond
   * - clear
     - write zeros to every word of every SRAM of the tile, each copy in its free cycles; respond when all are done (256 cycles with lookups disabled)

Tile ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Edge
     - Meaning
   * - ``key0_in_valid``, ``key0_in_search``, ``key0_in_exact[23:0]``, ``key0_in_src_port[15:0]``, ``key0_in_dst_port[15:0]``, ``key0_in_tag[7:0]``
     - in
     - west
     - search port 0 key from the west neighbour (or the west strip)
   * - ``key0_out_*`` (same fields)
     - out
     - east
     - port 0 key from this tile's key register
   * - ``key1_in_*``, ``key1_out_*``
     -
     -
     - the same for search port 1
   * - ``res0_in_hit``, ``res0_in_group[9:0]``
     - in
     - west
     - port 0 result of the columns to the west; zero at column 0
   * - ``res0_out_hit``, ``res0_out_group[9:0]``
     - out
     - east
     - port 0 result register of this tile
   * - ``res1_in_*``, ``res1_out_*``
     -
     -
     - the same for search port 1
   * - ``cmd_in_valid``, ``cmd_in_op[2:0]``, ``cmd_in_tile[2:0]``, ``cmd_in_addr[7:0]``, ``cmd_in_slot[1:0]``, ``cmd_in_data[127:0]``
     - in
     - east
     - command chain from the east neighbour (or the engine)
   * - ``cmd_out_*`` (same fields)
     - out
     - west
     - command chain register, to the west neighbour
   * - ``rsp_in_valid``, ``rsp_in_tile[2:0]``, ``rsp_in_data[127:0]``
     - in
     - west
     - response chain from the west neighbour; zero at column 0
   * - ``rsp_out_*`` (same fields)
     - out
     - east
     - response chain register, to the east neighbour (or the engine)
   * - ``clk_core``, ``core_reset``, ``tile_id[2:0]``
     - in
     - south
     - clock, registered active-high reset, tile number (tied at the top)
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - south
     - scan

Insert
~~~~~~

The engine copies the key and both tails when it accepts a command, so the operand registers can be rewritten while it is busy. An insert first looks the key up: it sends read keys to the key's four candidate buckets and compares the stash. A present key has its slot rewritten in place (outcome updated). Otherwise the first free slot, by way and then by slot, takes the entry: a counter increment in that tile, then the slot write (outcome inserted).

With the four buckets full, the engine searches a path of at most eight moves by key reads only. In each round it picks a victim slot among the buckets just read, never a slot already on the path, by a rotating choice, and reads the keys of the victim's three other candidate buckets. The path ends in the first round that finds a free slot, and its last entry takes the first free slot of that round's buckets, by way and then by slot. If the eighth victim has no free slot, it goes to the stash; with the stash full the insert fails (outcome full) and the table is left unchanged.

The moves are executed from the free end backwards, so that every entry stays findable. Each victim's full slot is read before it moves. One move of entry E from slot P to slot Q is done in this order:

1. Increment E's counters in Q's tile (this also writes the bitmap word to both copies).
2. Write E into Q in both copies and wait for the acknowledgement.
3. Wait the drain time, then overwrite P with the next entry of the path (or with the new key, at the end).
4. Decrement E's counters in P's tile.

In-order execution makes step 1 visible in both copies before step 2 is acknowledged. The drain covers a search that read Q's bitmap before step 1 and reads P's bucket after step 3. It must be at least the bitmap-to-bucket spacing (2 cycles) plus the column skew between two tiles (3 cycles); the plan uses 8 cycles. A move into the stash writes the stash entry, which the east strip compares from the next cycle, and then drains in the same way.

The engine does not stop to wait for an acknowledgement. As soon as a slot write has left, it sends the slot read of the next victim, then the decrement of the entry that the write replaced, and then, once the read returns, step 1 of the next move. Only the next slot write waits for the acknowledgement and the drain. The early read cannot see a half-moved entry, because every position of a path is a different slot and a tile runs its commands in order. The early increment only sets Bloom bits ahead of time, which causes false positives and never a miss. The read goes ahead of the decrement so that a victim in the tile just written does not wait behind a counter update.

Delete, find and clear
~~~~~~~~~~~~~~~~~~~~~~

A delete looks the key up, clears its slot (a slot write of zeros), waits for the acknowledgement and then decrements the counters; a stash entry is simply invalidated. After a delete, if the stash holds an entry, the engine tries to move its lowest valid stash entry back into the first free slot, by way and then by slot, of that entry's four candidate buckets, under the same order (increment, write, acknowledgement, drain, then invalidate the stash entry). A find looks the key up and reports where it is.

A clear writes zeros to every SRAM of every tile, invalidates every stash entry and sets the occupancy and stash counts to zero. It is refused while lookups are enabled, because searches would then take the SRAM cycles and read half-cleared buckets.

Insert time
~~~~~~~~~~~

The engine's own time for an insert of eight moves is bounded with every tile of the path in column 0, the farthest from the engine, and no wait for a free SRAM cycle. A command to column 0 reaches the tile's queue after six cycles, and a response reaches the engine five cycles after the tile answers. A tile spends 3 cycles on a read, 5 on a slot write and 11 on a counter update, one command after the other, so a lone read to column 0 answers after 13 cycles, a write after 15 and a counter update after 21. Consecutive positions of a path lie in different ways and therefore in different tiles, but positions two apart may share a tile.

.. list-table:: Engine time of an insert of eight moves, column 0, no SRAM waits
   :header-rows: 1

   * - Part
     - Cycles
   * - acceptance
     - 1
   * - lookup round: hash, victim choice, two key reads a row, the last response, evaluation
     - 18
   * - eight path rounds of 18, each with up to 4 more while the victim choice steps past the excluded way
     - 176
   * - first slot read, increment and write
     - 15
   * - second write: acknowledgement of the first (25, because its increment runs just ahead of it in the same tile), drain (8) and issue (1)
     - 34
   * - seven later writes, each 30 after the one before: acknowledgement (21), drain (8) and issue (1)
     - 210
   * - last acknowledgement, the closing decrement behind it and the end of the command
     - 30
   * - total for a path that ends in a free slot (nine writes)
     - 484

The bound leaves out one rare case: slots already on the path that lie in a round's candidate buckets hold the victim choice back by one more cycle each, at most seven in a round. A path that ends in the stash has one table write fewer. Its stash write comes 15 cycles after the last round and its first table write 16 cycles later, so it totals 470 cycles. An insert of eight moves therefore costs the engine at most 484 cycles, 30 a move once the moves overlap, and leaves 28 cycles for SRAM waits against 512 in this worst geometry. Typical paths use nearer columns, and the bench measures the waits: over 200 seeds of the insert and workload runs under random searches, inserts of eight moves took 389 cycles at the median and 424 at worst (see the run record Insert time).

Command time-out
~~~~~~~~~~~~~~~~

Release 1.1 adds a time-out that ends a command after the number of core cycles in the TIMEOUT register, with outcome timed out. Its behaviour at the registers is specified in the interface specification, section Command time-out. Searches keep every SRAM cycle that they need, so the time-out never takes a cycle from them. It stops the engine from sending further steps and leaves the steps already sent to the tiles.

* The register file holds the limit and compares it with the command's running count one cycle ahead. The count is cleared when the command is accepted, so the previous command's cycles play no part, and the compare is gated by busy. The engine registers the result as an expiry flag, which is set in the cycle in which the count reaches the limit, holds until the next acceptance and is cleared by a core reset. A later TIMEOUT write therefore cannot clear it.
* While the flag is set the engine sees no credit at any tile, so neither a round nor a single command can leave. A command word already in the issue register still goes out. It was counted in the credits when it left, so its answer is expected.
* A per-state decode marks the cycles in which the engine waits for a tile: a step to send, an answer, a slot read or a round. With the flag set, such a cycle sends the engine to ``FINISH`` with outcome timed out, in front of the state register, and the state machine is otherwise unchanged. The same cycle applies the count change of the writes that have left and sets the second copy flag where a write has left a key in two places. States that do not wait run as before, so a stash write, an evaluation, and the drain and stash release of a refill whose write has been answered still take place.
* A command's first round (``HASH``) and a clear's start (``CLEAR_START``) now wait until the credits show no command outstanding. Every round already waits for that before its evaluation, but it takes every response that arrives while it runs, so a late answer of a timed-out command would otherwise be read as a key read. In release 1.0 every command ended with nothing outstanding, so this wait adds no cycle there. The slot-read and acknowledgement watches find a response by its place among the responses of its tile. A watch that a time-out leaves armed is satisfied by the late answer before the next command passes its first round, so the watches are unchanged.
* A lookup round keeps the match of the lowest way, so a find, a delete and an insert of a key stored twice always use the same copy. In release 1.0 the last response with a match was kept, which no host could predict once two copies exist.
* A 5-bit count of the steps sent and the key of the last path or refill write are read through the PROGRESS register. The refill write now loads the write key, which only path writes loaded before.

The tile is unchanged. It cannot drop a queued command and does not need to, because the engine keeps counting the steps of a timed-out command in its credits until they are answered, and every step is answered exactly once. The change stays in the register file and the move engine of the top, and no port or pin of either level changes. Its cost is given in section Size.

.. list-table:: Where a command can end on a time-out
   :header-rows: 1

   * - Engine state
     - Waits for
     - Steps sent
     - COUNTS change
     - Second copy
   * - ``HASH``, ``ROUND`` of a lookup or path round
     - no earlier step outstanding, key reads, victim choice
     - 0
     - none
     - no
   * - ``CLEAR_START``, ``CLEAR``
     - no earlier step outstanding, clear answers; the stash clearing needs no tile and runs on
     - 0
     - none, SRAMs and stash undefined
     - no
   * - ``UPDATE_WRITE``, ``UPDATE_WAIT``
     - credit, answer
     - 0, 1
     - none
     - no
   * - ``INSERT_INCREMENT``, ``INSERT_WRITE``
     - credit
     - 0, 1
     - none
     - no
   * - ``INSERT_WAIT``
     - answers
     - 2
     - table +1
     - no
   * - ``DELETE_WRITE``
     - credit
     - 0
     - none
     - no
   * - ``DELETE_WAIT``, ``DELETE_DECREMENT``
     - answer, credit
     - 1
     - table -1
     - no
   * - ``DELETE_DECREMENT_WAIT``
     - answer
     - 2
     - table -1
     - no
   * - ``HASH``, ``ROUND``, ``REFILL_INCREMENT`` of a refill
     - as above, credit
     - 2, or 1 after a stash delete
     - table -1, or stash -1
     - no
   * - ``REFILL_WRITE``
     - credit
     - 3, or 2
     - table -1, or stash -1
     - no
   * - ``REFILL_WAIT``
     - answers
     - 4, or 3
     - none, or stash -1 and table +1
     - yes, the refill entry
   * - ``REFILL_DRAIN``, ``REFILL_RELEASE``
     - nothing from a tile, so the command ends as deleted
     - 5, or 4
     - as at a normal end
     - no
   * - ``MOVE_READ``, ``MOVE_DATA``, ``MOVE_INCREMENT`` before the first write
     - credit, slot data
     - 0
     - none
     - no
   * - ``MOVE_WRITE`` of write 1
     - credit
     - 1
     - none
     - no
   * - ``MOVE_READ``, ``MOVE_DECREMENT`` after write j
     - credit
     - 2 for j = 1, 3j-2 above
     - +1 in the table, or in the stash for a path into the stash
     - yes, unless write j was the new key's
   * - ``MOVE_DATA``, ``MOVE_INCREMENT`` after write j
     - slot data, credit
     - 2 for j = 1, 3j-1 above
     - as above
     - yes
   * - ``MOVE_WRITE`` of write j, j at least 2
     - answer of write j-1, drain, credit
     - 3j-3
     - as above
     - yes
   * - ``MOVE_FINISH``, ``INSERT_WAIT``, ``UPDATE_WAIT``, ``DELETE_DECREMENT_WAIT``
     - answers of steps that were all sent
     - the count of a normal end
     - as at a normal end
     - no

The COUNTS column is taken against the value before the command in every row. In the last row the steps are all sent but an answer is still due, so the command ends timed out with the step count of a normal end.

The write of a path into the stash needs no credit, so a path into the stash passes from 0 to 2 steps without a cycle in which it could end. The longest run of states that need no tile and end timed out starts with a lookup round of a delete that finds its key in the stash and ends at the next round (``ROUND``, ``EVALUATE``, ``DELETE_STASH``, ``REFILL_SETTLE``, ``REFILL_CHECK``, ``HASH``, ``ROUND``). With the cycle in ``FINISH`` and the done pulse, a timed-out command therefore shows STATUS cycles 3 to 9 above the count at firing. A clear is the exception. Its first STASH_DEPTH cycles in ``CLEAR`` clear the stash, one entry a cycle, and need no tile, so a clear that fires in ``CLEAR_START`` with nothing outstanding, or during those cycles, ends when they are done, up to STASH_DEPTH + 4 above the count at firing (16 at the depth of 12). A refill whose write is answered in the firing cycle runs its drain (9 cycles), the release and ``FINISH``, and ends as deleted 13 above it.

Time of deletes and clears
^^^^^^^^^^^^^^^^^^^^^^^^^^

The limit must let every command end under random searches. The insert is bounded above, and the two other commands that write the table are bounded here in the same way, with every tile in column 0 and no wait for a free SRAM cycle.

.. list-table:: Engine time of a delete from the table with a refill, column 0, no SRAM waits
   :header-rows: 1

   * - Part
     - Cycles
   * - acceptance
     - 1
   * - lookup round
     - 18
   * - slot write of zeros and its answer
     - 16
   * - decrement and its answer
     - 22
   * - refill check
     - 2
   * - refill lookup round
     - 18
   * - increment and slot write, with the write answered 26 cycles after the increment left, since it runs behind it in the same tile
     - 27
   * - drain, release of the stash entry and end of the command
     - 11
   * - total
     - 115

.. list-table:: Time of a clear, column 0
   :header-rows: 1

   * - Part
     - Cycles
   * - acceptance and start
     - 2
   * - first clear command sent (column 0 first)
     - 1
   * - command chain to column 0 and response chain back
     - 10
   * - clear in the tile: start, 256 counter words and the done flag
     - 258
   * - end of the command
     - 2
   * - total
     - 273

A clear runs with lookups disabled, so no search takes an SRAM cycle and random search traffic does not change its time. The bench measured 286 cycles. A clear that follows a timed-out insert or delete first waits for the earlier steps, at most four a tile of at most 11 cycles each in the tile, so it ends within about 330 cycles. A clear that follows a timed-out clear waits for the earlier clear's work in the tiles, up to 258 cycles, and then takes its own time, about 530 cycles in all. A delete waits for free SRAM cycles under random searches. The worst insert without moves took 59 cycles in the 200-seed runs (run record Insert time) against 48 of engine time (acceptance 1, lookup round 18, increment and write 27, end 2), and a delete whose waits grew in the same proportion would take about 140 cycles.

.. list-table:: Longest command against the limit
   :header-rows: 1

   * - Command
     - Engine time
     - Measured under random searches
     - Left for SRAM waits at 1,024
   * - insert of eight moves
     - 484, or 540 with the victim choice held back seven cycles in every round
     - 424
     - 484
   * - insert that ends as full (nine rounds)
     -
     - 179
     -
   * - delete with a refill
     - 115
     -
     - 909
   * - clear
     - 273, or about 530 after a timed-out clear
     - 286, not affected by searches
     - 494

The reset value of TIMEOUT is set to 1,024 cycles, twice the specification's insert time of 512 cycles. The time-out then fires only for a command that has waited at least 484 cycles for free SRAM cycles. The worst insert of the 200-seed distribution (424 cycles) and the worst under aimed searches (421) stay under half of the limit. Under random keys a bitmap copy is busy at most half the cycles, and an estimate from that share puts the chance of 540 waiting cycles in one command between about 1e-98 and 1e-74, so the time-out at 1,024 does not fire under random load.

Register port and clock crossing
--------------------------------

The register port is synchronous to ``clk_reg`` (250 MHz), asynchronous to ``clk_core``, and uses the four-phase handshake of the interface specification. Its input and output registers are in the register domain. The register side launches a request as a level, held together with address, write flag and data in its own registers. The level crosses into the core domain through a two-flop synchronizer, and address and data cross as qualified data. The core performs the access on the synchronized rising edge, holds the read data stable and raises its acknowledgement, which crosses back through a two-flop synchronizer. The register file is in the core domain.

The core reset is also synchronized into the register domain. While the core is in reset, the register side holds its request to the core low and ignores the acknowledgement. It launches a request only once the core is out of reset and the returned acknowledgement is low. A read that was interrupted by a core reset is launched again; a write that was interrupted is acknowledged without being executed, because the register file it wrote was cleared, and the reset flag in the status register tells the host.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode (func)
     - Scan shift mode (shift)
   * - core
     - ``clk_core``
     - 0.909 ns (0.833 ns in the 1.2 GHz grade), 30 ps setup and 8 ps hold uncertainty
     - 10 ns
   * - register port
     - ``clk_reg``
     - 4.0 ns, 100 ps uncertainty
     - 10 ns

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active-low inputs. Each is synchronized in its own domain with asynchronous assertion and synchronous release, and is then followed by two plain flops, so that the logic only ever sees a timed reset, in assertion as in release. Logic uses synchronous resets, because the kit's scan flops have no asynchronous reset; only the reset synchronizers use resettable flops, and they stay out of the scan chains. The top sends the tiles the core reset from the first plain flop and uses the second itself; each tile registers the reset and its ``tile_id`` once at the pin, so tiles leave reset at the same edge as the west strip.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` must stay low for at least 32 ``clk_core`` cycles and at least 4 ``clk_reg`` cycles. This covers the synchronizer and the two plain flops (4 cycles), the distribution into the tiles (1 cycle), the search pipeline (14 cycles) and, for the register-domain copy of the core reset, three register clock periods (12 ns, about 14 core cycles). ``rst_reg_n`` must stay low for at least 4 ``clk_reg`` cycles and 8 ``clk_core`` cycles, which covers its synchronizer, its plain flops and the core's view of the falling request.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every register outside the reset synchronizers is a scan flop. Each tile has four chains (``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``). The top has four chains: top chain k runs from ``scan_in[k]`` through chain k of tiles 0 to 7 and then through a quarter of the top's own flops to ``scan_out[k]``. Tile 7 stands beside the east strip, so its chain ends next to the top's flops. Each top chain takes half of its ``clk_core`` flops, a lockup latch that ``clk_core`` opens while low, its ``clk_reg`` flops, a lockup latch that ``clk_reg`` opens while low and the rest of its ``clk_core`` flops. So no register-domain flop drives a port or a tile pin, and no chain ends on a synchronizer's first stage. Clock gates are integrated clock-gating cells whose test enable is ``scan_en``, behind one wrapper, as are SRAMs and synchronizers.

Floorplan
---------

Tile. The synthesized tile has 1,619 um2 of standard cells beside 8,351 um2 of macros (four 64x256 SRAMs of 33.25 x 46.8 um, two 128x64 of 16.72 x 21.6 um and one 256x128 of 16.72 x 84 um). With 254 um2 for the scan flops, about 90 um2 of taps and end caps and 600 um2 kept for the clock tree, hold buffers and repair, 10,914 um2 at 53% utilization need a core of 20,590 um2. The die is 139.32 x 150.12 um (core 138.24 x 149.04 um, aspect 1.08:1). Its width makes the tile columns repeat every 151.2 um with 11.88 um channels, a multiple of the 10.8 um M9 pitch, so the top's M9 straps land on every tile's M9 pins; the height follows from the area. The key and result chains run west to east through a middle band, with their pins at mid-height on the west and east edges. Port 0's two bucket SRAMs sit in the north half and port 1's in the south half, in two columns whose pins face a central compare channel (the west column is mirrored so that its pins face east). The south SRAMs are also flipped top to bottom, so that both ports' read data leave their SRAMs next to the middle band. The bitmaps and the hash logic sit in the middle band on the key's path. The counter SRAM stands on the east side near the command chain, whose pins are on the east edge (command in, response out) and the west edge (command out, response in). Clock, reset, tile ID and scan pins are on the south edge. Signals route on M1 to M6. The grid has M1 and M2 rails, M5 and M6 straps over the SRAMs' M4 supply pins, and M8 and M9 straps with their pins on M9; M7 holds only the vias between M6 and M8, so that the top can route over the tiles on M7.

Top. A 2:1 rectangle, long west to east, 648 x 324 um: a 12.04 um west strip, four tile columns at a 151.2 um pitch (11.88 um channels) and a 43 um east strip; two rows of 150.12 um with an 11.88 um channel between them and 5.94 um margins north and south. The tiles form two rows of four with 12 um channels between columns and between rows. The north row is placed R0 and the south row MX, so that both rows' south-edge pins face the centre channel. The west strip holds the input registers; the east strip holds the stash, the merge and output registers, the move engine and, at its north end, the register block. The top routes signals on M1 to M7. Over a tile only M7 is free, and it runs north to south, so every west-to-east route uses the channels, strips or margins. The clock enters at the west edge, runs east along the centre channel and drops to the tiles' clock pins in the column channels. Port budgets count from the mean clock arrival at the top's own registers, so registers on port paths stay within 30 ps of that mean. The tree builder takes each tile's clock pin as a sink with the insertion delay of the tile's timing view, so the tiles' registers and the top's are balanced. The tiles' pins lie on the tile's own M4 and M5 tracks, which the top's stock tracks miss at the tiles' places, so the top's M4 and M5 tracks take their offsets from the tiles' pins. The mirrored row lands on the same tracks, because the 11.88 um channel plus twice the tile's 0.012 um track offset is a whole number of 0.048 um pitches.

Power. Bumps at a 50 um pitch for each rail feed the top's M8 and M9 mesh, which lands on the tiles' full-length M9 straps. Both rails share the bump columns, which start 10 um from the west edge, and their rows interleave 25 um apart, so that 91 VDD and 78 VSS bumps cover the die. Each bump is a 16 um pad and feeds every M9 strap of its net under the pad. Over the tiles M8 is closed, so a strip's grid can spread current sideways only within the strip, and every strip needs pads of both rails above it. The first column feeds both rails' straps in the 12 um west strip and the last one, at 610 um, both rails' first straps in the east strip. The 2.5% static IR limit is shared as 0.8% inside the tile and 1.7% in the top, at the SS corner.

Size
----

The first synthesis gives 11,898 cells a tile. The first routed tile holds 15,507 placed cells, of which 322 are clock tree and 1,535 hold buffers, far below the 7,500 to 8,200 of tree, hold and repair that the original estimate of 18,000 a tile allowed for. With eight such tiles the design lands near 124,000 cells before the top. The stash depth is the sizing parameter; each entry costs about 690 cells at the top. At the largest accepted depth, 12, the top places 18,540 cells before its tree and hold repair, and the whole design is expected near 144,500 placed cells, still about 9% under the requirements' 159,000. The depth is therefore 12. The first routed top held 24,241 placed cells (411 clock tree and 3,420 hold buffers), so the design had 148,297 placed cells in all, about 7% under 159,000. Three later changes took cells out without taking function out: each scan chain segment is ordered leaf by leaf after the clock tree, each hop between tiles has a 20 ps hold split (ECMP classifier constraints, section Tile port budgets), and the tiles' open outputs have no nets, so no repair buffer drives nothing. The move engine's overlapped moves added a few registers. The final tile holds 14,719 placed cells (322 clock tree and 819 hold buffers) and the final top 23,387 (409 clock tree and 2,533 hold buffers), so the design has 141,139 placed cells, about 11% under 159,000 with the stash at its largest accepted depth. This is the corrected planned size.

The command time-out of release 1.1 adds 25 registers to the top by the synthesis count, 7 in the engine (the step count, the expiry flag and the second copy flag) and 18 in the register file, most of them the 16 of the limit. Synthesis of the top gives 16,256 cells against 15,889 for release 1.0, 367 more: the move engine 6,734 against 6,385 and the register file 674 against 606, the rest at the top level. The PROGRESS read mux, the gating of its key, the refill's load of the write key, the idle checks, the forced transition and the COUNTS adjustments take most of it. The engine's state register has +2.1 ps of slack by ideal clocks before repair (-15.8 ps in release 1.0), and the expiry flag +1.9 ps. The layout estimate of the whole top falls from 12 to 1 ps of spare time. On the routed 1.0 top the ECO adds 993 cells and sweeps 537, so the ECO top holds 23,843 placed cells and release 1.1 has 141,595 in all. Its sign-off setup slack is +27.1 ps (run record Release 1.1).

RTL freeze
----------

The RTL is frozen from the first routed top on. Later changes need a reason from a report, a review or a failing test. The outlines are then fixed as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
   * - ``bank_tile``
     - 139.32 x 150.12
     - 20,914.7
     - 138.24 x 149.04
   * - ``ecmp_classifier``
     - 648.00 x 324.00
     - 209,952.0
     - 646.92 x 322.92

Speed grade 1.2 GHz
-------------------

Release 2.0 adds a grade of the same design at 1.2 GHz (833 ps), so that two lookups a cycle serve a 1.6 Tb/s pipe of 64-byte packets (2.38 G packets/s). The grade is a second implementation of release 1.1 (the 1.0 sources with the command time-out): the same pins as 1.0, the same 14-cycle latency and the same register map. Both levels are built again from synthesis at 833 ps in the outlines of release 1.0. Uncertainty stays at 30 ps for setup and 8 ps for hold, and the key and result budgets stay at 410 ps and 365 ps, so the whole cut of 76 ps falls inside the classifier. Inside the top the key inputs keep 393 ps of the cycle (469 ps at 1.1 GHz) and the results 438 ps (514 ps).

Where the cycle goes
~~~~~~~~~~~~~~~~~~~~

The routed layouts of release 1.1 were timed at 833 ps with the grade's constraints at the SS corner, each level on its own (the top with the tile's slow view) and both flat (``make path-classes-release_1_1_at_1200``, run record Speed grade 1.2 GHz). Each endpoint is sorted by the logic of its worst path. The timer is the layout tool's, on the flow's extracted parasitics, which read pessimistically against sign-off's: at 909 ps the 1.1 tile had +39.1 ps in the flow and +53.1 ps at sign-off, and the ECO top +15.3 ps and +27.1 ps.

.. list-table:: Release 1.1 layouts at 833 ps, SS, worst slack by class (ps)
   :header-rows: 1

   * - Level
     - Class
     - Worst slack
     - Failing endpoints
   * - tile
     - command queue and slot select (``update_positions`` to ``counter_old``)
     - -16.6
     - 2 of 1,363
   * - tile
     - hash tree into its clock-gate enable
     - -7.7
     - 2 of 511
   * - tile
     - held SRAM word to slot compare
     - -6.3
     - 2 of 201
   * - tile
     - result and response outputs, registered at the pin (263 ps side)
     - -1.0
     - 1 of 435
   * - tile
     - bitmap-to-bucket chain (``filter_pass`` to the bucket SRAM enable)
     - +2.8
     - 0 of 32
   * - tile
     - inputs (460 ps side)
     - +20.1
     - 0 of 488
   * - top
     - tile response into the move engine (``found_slot``)
     - -60.7 (flat -55.8)
     - 5
   * - top
     - move engine state into the issue registers
     - -35.4
     - 13
   * - top
     - stash compare
     - +19.6
     - 0
   * - top
     - key fan-out from the ports
     - +24.3
     - 0
   * - top
     - hops between tiles through the channels
     - +128.5
     - 0
   * - top
     - result merge to the ports
     - +223.8
     - 0

Flat, the three tile classes fail in several copies, with 16 failing endpoints in each class across the eight copies. The top's clock reaches its own registers at 713 ps at SS with the late derate, because they wait for the tiles' own insertion of about 270 ps behind their pins. A path between a tile and the top's registers shares only the root of the tree, so the 5% early and late derates on the unshared branches, about 680 ps each, cost it about 65 ps. The engine's response path pays them.

Means
~~~~~

The failing classes miss by 17 ps at most in the tile and 61 ps at the top. Both are within reach of implementation at the new clock, so the grade is first built without an RTL change.

* Synthesis at 833 ps. Each level is synthesized against the grade's constraints, which restructures and sizes the failing cones against the shorter clock. The synthesis estimate meets 833 ps with 5 ps to spare in the tile and 1 ps at the top (11,939 and 16,231 cells, against 11,905 and 16,256 at 909 ps). Expected gain: the whole miss of the tile classes and most of the engine's.
* Repair at 833 ps. The flow's setup repair after the tree and on global routes works against 833 ps. In the tile it must keep the buffer at every input port, so buffer removal is left out of its moves. Expected gain: the rest of the engine's miss, with the margin that the 1.1 flow left (sign-off came 14 ps better than the flow in the tile).
* Threshold voltage. Flops and clock buffers stay LVT, the logic LVT and RVT, and SLVT is allowed to synthesis and repair on any class. The classes that miss are a few cones of each level, so SLVT should stay under 5% of either level against the 32% cap. The cell-list report gives the share on the routed layouts.
* Tile port budgets. Each hop keeps 80 ps for the channel, and the tile sides split the rest of 803 ps as 460 and 263 (ECMP classifier constraints, section Tile port budgets at 1.2 GHz). On the 1.1 tile these budgets leave +20.1 ps at the inputs and -1.0 ps on one result output, whose path from the register at the pin is a buffer and a wire, which sizing recovers.
* Clock. The trees of release 1.1 are kept: the tile's SRAM clocks lead its registers, and the top's tree balances the tiles' pins against its own registers. The engine's response path pays the derate on the unshared tree, and is the class to watch. Held in reserve, with the gain expected: a top tree whose trunk is shared longer by the tiles' pins and the engine's registers (every 100 ps shared takes about 10 ps of derate off the path), and useful skew on the engine's capturing registers, which lie on no port path (up to about 30 ps, what the engine's own outgoing paths have to spare).
* Placement. Floorplans, pins and densities are those of 1.0. The engine stays in the east strip beside tile 7 and tile 3.
* RTL. A retiming patch is held back until a routed path shows that the layout can't close it. The failing paths lie in the engine and the command queue, outside the 14-cycle search pipeline, so a register there would lengthen every engine round trip (about 19 cycles on an eight-move insert, taking the worst-case engine budget from 484 toward 512 cycles) and would need its own review of the insert and time-out sections.

Hold is repaired at the fast corner with margins of 6 ps in the tile and 5 ps at the top, as in release 1.1, because flat timing sees 4 to 6 ps less inside a tile than the tile alone. The SRAM powers grow with the clock to 1.31, 0.55 and 1.75 mW, and the rest of the power by the same 9%. From 0.66% at 1.1 GHz the static drop should reach about 0.72%, against 0.8% in the tile, 1.7% at the top and 2.5% across both levels.

The tile's utilization follows from the grade's cells in the fixed outline (53.2% at release 1.1), and the floorplan check holds it to 53 +/- 2%, as at 1.1 GHz. The minimum reset lengths stay in cycles. The register-domain copy of the core reset needs 12 ns, which the rule of 4 ``clk_reg`` cycles (16 ns) covers at either core clock, and the sign-off testbench runs its reset tests at the grade's core period. The SRAMs' Liberty views allow a cycle down to 157 ps.

Spare cells (A0 base)
---------------------

Release 2.1 is the base that goes to masks: the 1.2 GHz grade of release 2.0, built again with spare cells at both levels, pin for pin with 2.0 and inside the same outlines. Its sign-off levels are ``bank_tile_a0`` and ``ecmp_classifier_a0``, with the grade's limits, sources, constraints and flow settings. Its metal-only revision will be A1. The spare cells come from the layout flow, not from the RTL, and never count toward the size target. The size row keeps counting the functional cells alone.

Expected fixes
~~~~~~~~~~~~~~

A fix after masks is most likely in the control logic, where a wrong condition or a missing register bit needs a few gates. We size the spares for four kinds of fix in logic that exists once: the move engine, the register file, the stash control and the result merge at the top, and the command queue, the Bloom filter control and the slot select in the tile.

.. list-table::
   :header-rows: 1

   * - Fix
     - Where
     - Cells
   * - a register bit that the host can read, with its write decode and next state
     - register file, engine state, command queue entry
     - 1 flop, NAND2 (write select), AOI22 and INV (hold mux), NOR2 (synchronous clear), 2 NAND2 and INV (read mux)
   * - a changed term of a next-state or select equation
     - move engine, stash control, result merge, Bloom filter control, slot select
     - up to two each of NAND2, NOR2, AOI22 and INV, and an OAI22
   * - a compare bit or a parity term
     - hash, one compare
     - XOR2 or XNOR2 with a NAND2 or NOR2
   * - timing repair on one net
     - any path
     - a buffer of drive 2 or 4, or an inverter of drive 2 or 4

A fix to logic that is repeated, such as one bit of the stash compare (24 comparators) or of the slot compare (four a port), needs one copy per instance and is beyond the spares of one region. Such a fix takes the base layers, as does any fix on the move engine's tightest paths (state to issue registers, and tile response to ``found_slot``) that adds a gate level: with 25 um of new wire and one more gate, about 40 ps at SS, more than these paths keep. The approved cell list has no 2:1 mux, so a mux is an AOI22 with an inverter. The spare flop is ``SDFHx1`` (LVT), the design's own register: a scan flop whose synchronous clear comes from a gate in front of it. The gates are LVT, since a threshold swap is a base-layer change, and the repair buffer and inverter of drive 4 are SLVT, for the paths with the least slack.

Cluster
~~~~~~~

One cluster holds a readable register bit, a changed term with up to two of each gate, a compare bit and a timing repair.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 0.729
   * - ``NAND2x1_ASAP7_75t_L``
     - 6
     - 0.525
   * - ``NOR2x1_ASAP7_75t_L``
     - 4
     - 0.350
   * - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 3, 1
     - 0.583
   * - ``INVx2_ASAP7_75t_L``
     - 4
     - 0.233
   * - ``INVx4_ASAP7_75t_SL``, ``BUFx2_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_SL``
     - 1 each
     - 0.262
   * - ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - 1 each
     - 0.350
   * - ``TIELOx1_ASAP7_75t_L``, one for each spare
     - 25
     - 1.094

A cluster is 25 spares and 25 tie cells, 4.13 um2, laid out in three rows of about 5.5 um.

Count and places
~~~~~~~~~~~~~~~~

A metal-only revision is expected to carry at most two independent fixes in one level, each placed near its own logic, because every 25 um of new wire costs a fix about 5 fF. So each region of control logic has a cluster within about 25 um of most of its cells, and the regions with the most control logic have more than one.

Tile, 8 clusters (200 spares, 400 cells with ties, 33.0 um2):

.. list-table::
   :header-rows: 1

   * - Cluster
     - Centre (um)
     - Logic served
   * - ``cmd_w``, ``cmd_e``, ``cmd_n``
     - (76, 60), (96, 60), (86, 92)
     - command queue, slot select, counter update
   * - ``bloom``
     - (47, 62)
     - Bloom filter control beside the bitmaps
   * - ``cmp_s``, ``cmp_n``
     - (55, 30), (55, 125)
     - slot compare of port 1 and port 0 in the compare channel
   * - ``west``
     - (14, 75)
     - key registers and hash
   * - ``east``
     - (126, 75)
     - result, response and command registers at the east pins

Top, 21 clusters (509 spares, 1,018 cells with ties, 80.1 um2):

.. list-table::
   :header-rows: 1

   * - Clusters
     - Centres (um)
     - Logic served
   * - ``east_0`` to ``east_11``
     - x 619 and 634, y 95, 125, 200, 230, 260 and 290
     - move engine, stash control, register file; ``east_10`` beside the register port, with its flops on ``clk_reg``
   * - ``merge``
     - (634, 165)
     - result merge
   * - ``west_0``, ``west_1``
     - (6.3, 30), (6.3, 292)
     - the west strip's reset and scan logic, without flops
   * - ``channel_1n`` to ``channel_3s``
     - x 157.3, 308.5 and 459.7, y 34 and 290
     - hops between tiles, one cluster at each of the six sites, without flops

The clusters in the west strip and the column channels hold no flops (23 spares), because flops there would be clock sinks far from the top's registers: with them, the tree left the registers on port paths 34.6 ps from the mean arrival, and without them 31.1 ps (run record Release 2.1). The eight tiles and the top hold 2,109 spares, and 4,218 placed cells with their ties, about 2.8% of the design's placed cells and 344 um2. The tile's utilization rises by about 0.16 points. The floorplan check judges the 53% target on the functional cells alone and reports the total beside it.

The pin rule below leaves the west strip only its two ends: the key ports (y 113 to 211 um) and the side pins of tiles 0 and 4 (y 46 to 116 and 208 to 278 um) lie within 12 um of every other place in it. The input registers, at y 151 to 173 um, are therefore about 120 um from the nearest cluster, and a fix there costs about 25 fF of wire. The column channels give the same reason for clusters 10 um beyond the tiles' side pins, so a fix on a hop is 15 to 50 um from its pins.

Placement
~~~~~~~~~

Clusters are placed by the placement stage after the tie cells of the design have been split and before global placement, on three rows around each centre, skipping taps, end caps, macros with their halos and placement blockages, and are then fixed. A cluster must lie at least 10 um from every port of its level and every pin of a tile, at least 1 um outside every macro's halo, and at least 20 um from the clock ports, where the trunks start. The stage stops if a cluster breaks one of these rules or if its rows have no room. The east strip's rows leave out the centre channel's line, where the clock trunk enters the strip, but for the ``merge`` cluster.

Tie-off, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~

Every spare logic input and every spare flop's D pin is tied low through a tie cell of its own beside the spare, and every gate output is left unconnected. No input is tied straight to a rail. A fix then cuts one tie net and joins the spare's pins, which is a change of metal and vias alone.

The spare flops' clock pins are on clock-tree leaves: ``clk_core`` in every cluster but ``east_10``, whose flops are on ``clk_reg``. A flop whose clock is tied would need a clock wire from the nearest leaf in the fix, and that clock would arrive late against the balanced tree, so a fix's setup and hold would depend on the detour. On the tree a spare flop adds about 0.5 fF to its leaf, 16 such pins in a tile and 26 at the top, and the tree builder balances them with the rest.

The spare flops are scan flops on the chains: SE on ``scan_en``, SI stitched like every other flop. A register added by a fix then keeps its scan access, and using a spare changes only its D pin and its output's functional loads, while its QN keeps driving the next scan input. The chains grow by 4 flops each in a tile and by 6 or 7 at the top.

Protection
~~~~~~~~~~

Spares are named ``spare_CLUSTER_NN_CELL`` and their tie cells ``spare_CLUSTER_NN_tie``, so that a query on ``spare_*`` finds them. Spare gates, buffers, inverters, tie cells and tie nets are set don't-touch, so that repair, resizing and buffer removal leave them alone. Spare flops are not don't-touch, because the tree builder stops on a don't-touch sink. They are fixed in place, and no repair step sizes a flop whose output drives only a scan input. The spare report checks every spare on the placed and the final layout.

Sign-off
~~~~~~~~

The spare gates' outputs have no nets, and the spare flops' outputs reach only the scan chains, which the functional comparison holds off. The netlist comparisons therefore see registers that drive no output. The sign-off command needs no exception for them: structure, equivalence, the RTL comparison, crossings and constrained endpoints pass with every spare in place and tied (run record Release 2.1). Had a check not served spare cells as a mask-ready block uses them, the item would have stayed open with its reason and the spares tied. Power counts the spares' leakage and the spare flops' clock pins.

Spare report
~~~~~~~~~~~~

A script of its own lists every spare by level, cluster, cell and location, and the count per cluster. It fails when a spare of the plan is missing, has moved from its placed location, is not fixed, has an input that is neither on its own tie cell nor, for a flop, on the clock tree, ``scan_en`` or a scan chain, or has an output or tie net that reaches functional logic. It runs on the A0 layouts in ``make signoff``, and its output is a hand-off view.

Metal-only revision A1
----------------------

Release 2.2 makes one change after masks on the A0 top, as a product would: STATUS bit 12, stash high (interface specification, section Stash high (A1)). The change is mapped onto the spares of one cluster by a scripted ECO stage on the routed A0 top, and only metal and via layers change. The A0 tile is not touched, and the A1 tile is the A0 tile. The level is ``ecmp_classifier_a1``.

Logic
~~~~~

The RTL change is a patch of the register file (``eco/a1_stash_high.patch``) on the grade's sources: one register with a synchronous clear from the core reset, a set term, a write-1-to-clear term and one term of the read data mux. With ``c`` the stash count, ``w`` the write of STATUS with data bit 12 at 1 and ``q`` the register:

* set = c[3] and (c[2] or c[1]), which is the count at 10 to 12, since the stash holds at most 12;
* next q = not reset and (set or (q and not w)), so that the set wins over a clear in the same cycle;
* read bit 12 = old read bit 12 or (address is STATUS and q). The old term is 0 for STATUS and unchanged for every other address.

The spare flop has no reset pin, so the reset is a gate in front of its D pin, as in the patched RTL, and the equivalence of the two is a plain register match.

Mapping
~~~~~~~

The register file's decode and read mux lie at x 614 to 623 um and y 217 to 228 um, its access registers and read data register at y 279 to 290 um, and the stash count registers of the move engine at (620, 176). Cluster ``east_6``, centred at (619, 230), is within 15 um of the decode and the read mux and 54 um of the stash count, so it takes the whole change. The routed A0 netlist already holds every input that the change needs, at the polarity listed (the flops' outputs are QN). The ECO stage finds each of them by query and checks that its driver is the one named here:

.. list-table::
   :header-rows: 1

   * - Signal
     - A0 net
     - Driver
   * - not c[3], not c[2], not c[1]
     - ``_2254_``, ``_2253_``, ``_2252_``
     - QN of ``u_move_engine.stash_count[3:1]``
   * - not (address is STATUS)
     - ``u_reg_file._0160_``
     - a gate of the register file's address decode
   * - write access (request pending and write)
     - ``u_reg_file._0097_``
     - a gate of the write decode
   * - not write data bit 12
     - ``u_reg_file._0013_``
     - QN of ``u_reg_file.access_wdata[12]``
   * - core reset
     - ``net6143``
     - a buffer of the ``core_reset`` register's tree
   * - old read bit 12
     - ``u_reg_file._0262_``
     - the read mux's bit 12, into ``rebuffer1854`` and on to ``u_reg_file.read_data[12]``

Cell by cell, in cluster ``east_6`` (new nets in italics are named ``a1_*``):

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Pins
   * - ``spare_east_6_12_aoi22x1``
     - set = AOI22(not c[2], not c[1], not c[3], not c[3])
     - A1 ``_2253_``, A2 ``_2252_``, B1 and B2 ``_2254_``, Y ``a1_stash_set``
   * - ``spare_east_6_08_nor2x1``
     - STATUS and data bit 12 = NOR2(not STATUS, not bit 12)
     - A ``u_reg_file._0160_``, B ``u_reg_file._0013_``, Y ``a1_clear_data``
   * - ``spare_east_6_13_aoi22x1``
     - hold = q and not w = AOI22(write access, STATUS and bit 12, not q, not q)
     - A1 ``u_reg_file._0097_``, A2 ``a1_clear_data``, B1 and B2 the flop's QN, Y ``a1_hold``
   * - ``spare_east_6_09_nor2x1``
     - not (set or hold)
     - A ``a1_stash_set``, B ``a1_hold``, Y ``a1_next_n``
   * - ``spare_east_6_10_nor2x1``
     - next q = NOR2(reset, not (set or hold))
     - A ``net6143``, B ``a1_next_n``, Y ``a1_next``
   * - ``spare_east_6_00_sdfhx1``
     - q, with QN = not q
     - D ``a1_next``; CLK, SE, SI and the QN net to the next scan input unchanged
   * - ``spare_east_6_16_invx2``
     - not old read bit 12
     - A ``u_reg_file._0262_``, Y ``a1_read_old_n``
   * - ``spare_east_6_15_oai22x1``
     - read bit 12 = OAI22(not STATUS, not q, not old, not old)
     - A1 ``u_reg_file._0160_``, A2 the flop's QN, B1 and B2 ``a1_read_old_n``, Y ``a1_read_bit12``
   * - ``rebuffer1854`` (not a spare)
     - its input moves from the old read bit to the new one
     - A ``a1_read_bit12``

Eight spares are used: 1 flop, 2 AOI22, 3 NOR2, 1 OAI22 and 1 INV. The cluster keeps its second flop, 6 NAND2, 1 NOR2, 1 AOI22, 3 INVx2, the drive-4 inverter and buffers and the XOR pair for a second fix. The used spares' tie cells stay in place, each on its own tie net with no load, since the sign-off's frozen figures count a cell left with no net at all as removed. No cell is added, removed, resized or moved. The flop keeps its clock leaf (``clknet_leaf_47_clk_core``), its scan enable and its place in the chain, and its QN goes on driving the next scan input.

Routing and masks
~~~~~~~~~~~~~~~~~

The stage cuts the used spares' tie nets, joins their pins to the nets above and routes the changed nets incrementally. The router goes on from the wires that are left: a net that gains a load keeps its wire and gets a branch, and only the nets that lost a pin are routed again, the old read bit and the cut ties, which keep no wire. The changed nets are held to M2 and M3, which reach every pin of the change, so the fix's new wire lies on M1 to M3 and vias V1 and V2. Every spare flop's tie wire of the A0 top climbs to M4 beside the flop, so cutting it removes an M4 segment and its V3 vias, and the branch to ``_2252_`` replaced a short M4 piece of that net. The masks that change are M1, V1, M2, V2 and M3, which gain and lose shapes, and V3 and M4, which only lose them. V4 and every layer above it are held, and so are the base layers, which the sign-off's frozen check holds to the A0 top with the outline, the pins and every cell in its place. The mask list, a layer-by-layer comparison of the A1 and A0 top GDS, gives the changed masks and is a hand-off view.

The per-net layer range has no OpenROAD command, so the stage takes it from the layout tool's hook file (tools/).

Timing
~~~~~~

The set path runs from the stash count registers over 54 um of M3 through three gates to the spare flop, and the read path from the address registers through the mux, the inverter and the OAI22 to ``u_reg_file.read_data[12]``. On the routed A1 top the worst setup path through the spares has 88.7 ps at SS, from ``u_reg_file.access_addr[4]`` through the OAI22 to ``u_reg_file.read_data[12]``, and the worst hold path 24.6 ps at FF, the flop's unchanged scan hop (run record Release 2.2). Neither is the worst path of the top, so no repair was needed. Repair would have used the cluster's spare buffers and inverters, joined the same way. No repair step runs on the routed database, since repair inserts new cells.

Limitations
-----------

* A search mix that reads one SRAM copy of a tile in every cycle with a changing address leaves no free cycle for that copy. A command for it waits until the command time-out ends it (with TIMEOUT at 0, until the traffic changes), and the commands that follow time out with nothing changed until the traffic changes or lookups are disabled. Searches keep their results. In release 1.0 there was no time-out, and such a command kept the engine busy until the traffic changed.
* A time-out can leave one key stored twice, which the host repairs with a delete of that key, and Bloom counters one high, which stay until the next clear and only let more keys past the filter (interface specification, section Command time-out).
* The insert time is held to 512 cycles under random searches only. Searches aimed at the buckets that a path reads and writes take the free cycles of exactly those SRAM copies, and each wait adds to the engine's own time. Under such traffic (the bench's moves run) the worst insert over 200 seeds took 421 cycles. The earlier engine, which waited for each acknowledgement before the next slot read, took 515 cycles once and 517 over the same 200 seeds.
* The SRAM contents are undefined after a core reset; the host must clear the table before enabling lookups.
