ECMP classifier interface
=========================

This is what the classifier shows at its ports and registers. It is the reference for the testbench and the reference model. Organization and timing inside the block are in the ECMP classifier plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - core clock, 1.1 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``key0_valid``, ``key1_valid``
     - in
     - 1
     - core
     - west
     - a key is offered this cycle
   * - ``keyN_exact``
     - in
     - 24
     - core
     - west
     - exact part (VRF, DSCP, IP protocol)
   * - ``keyN_src_port``, ``keyN_dst_port``
     - in
     - 16
     - core
     - west
     - L4 source and destination ports
   * - ``keyN_tag``
     - in
     - 8
     - core
     - west
     - returned with the result
   * - ``res0_valid``, ``res1_valid``
     - out
     - 1
     - core
     - east
     - result of the key offered 14 cycles before on the same port
   * - ``resN_hit``
     - out
     - 1
     - core
     - east
     - a stored entry matched
   * - ``resN_group``
     - out
     - 10
     - core
     - east
     - ECMP group of the matching tail; zero on a miss
   * - ``resN_tag``
     - out
     - 8
     - core
     - east
     - the key's tag
   * - ``clk_reg``
     - in
     - 1
     -
     - north
     - register port clock, 250 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - north
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg
     - north
     - access request
   * - ``reg_write``
     - in
     - 1
     - reg
     - north
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 8
     - reg
     - north
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - north
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - north
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - core
     - south
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 4
     - core
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - core
     - south
     - scan chain outputs

Either clock may run at any frequency up to its rated one, with no relation between the two.

Lookups
-------

A key is offered by setting ``keyN_valid`` with the key fields for one ``clk_core`` cycle. Both ports take a key in every cycle; there is no ready signal and no back-pressure. The result of a key sampled at rising edge ``n`` is driven after rising edge ``n + 13`` and is sampled by the member selector at edge ``n + 14``. This latency of 14 cycles is exact and the same for hits and misses, on both ports. ``resN_valid`` follows ``keyN_valid`` exactly, and ``resN_tag`` returns ``keyN_tag``. With ``resN_valid`` low the other result outputs are zero.

``resN_hit`` is 1 when lookups are enabled and a stored entry matches: its key equals ``keyN_exact`` and at least one of its valid tails holds the selected port (source or destination, by the tail's port select) inside [low, high], bounds included. ``resN_group`` is then the group of the matching tail; if both tails match, the higher priority wins, and tail 0 wins a tie. While the enable bit is 0 every valid key returns ``resN_valid`` = 1 with ``resN_hit`` = 0 and its tag. Keys offered while a CTRL write is in flight see the old or the new enable bit, and every key offered after ``reg_ack`` rises sees the new one.

A lookup sees every entry that was stored before it and not deleted, including while other entries are relocated by an insert. Two keys that search one bucket in the same cycle, on the two ports or on one port in consecutive cycles, get independent and correct results. The lookup of an entry that is being inserted, updated or deleted in the same cycles may see the old or the new content; the order is free. Once the command's steps have completed, every later lookup sees the new content. A command that ends with any outcome but timed out has completed its steps when busy falls; a timed-out command may leave steps queued in a tile (see Command time-out).

Register port
-------------

The register port uses a four-phase handshake in the ``clk_reg`` domain. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high. The host then drops ``reg_req``, and ``reg_ack`` falls. The host must wait for ``reg_ack`` to fall before the next request. An access takes about 8 ``clk_reg`` cycles at the rated frequencies. The exact number is not specified, because it depends on the ratio of the clocks, on the synchronizers on both sides and on a core reset, so a host must wait for ``reg_ack`` and never count cycles. Reads of unmapped addresses return zero; writes to them and to read-only bits are ignored. Bits that the register table does not list read 0, and a later release may give them a meaning, so a host ignores them on read and writes them as 0. Registers and bits marked 1.1 were added in release 1.1, and release 1.0 reads them as zero. The bit marked A1 was added in release 2.2, the metal-only revision A1 of the A0 base, and A0 and every earlier release read it as zero.

.. list-table:: Registers
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - CTRL
     - RW
     - [0] lookup enable
     - 0
   * - 0x01
     - KEY
     - RW
     - [23:0] exact key operand
     - 0
   * - 0x02
     - TAIL0_RANGE
     - RW
     - [15:0] low, [31:16] high
     - 0
   * - 0x03
     - TAIL0_INFO
     - RW
     - [9:0] group, [13:10] priority, [14] port select (1 destination), [15] valid
     - 0
   * - 0x04
     - TAIL1_RANGE
     - RW
     - as TAIL0_RANGE
     - 0
   * - 0x05
     - TAIL1_INFO
     - RW
     - as TAIL0_INFO
     - 0
   * - 0x06
     - COMMAND
     - W, R
     - [1:0] operation: 0 insert, 1 delete, 2 find, 3 clear. A write starts it; a read returns the last accepted one
     - 0
   * - 0x07
     - STATUS
     - R, W1C
     - [0] busy, [4:1] outcome, [8:5] moves, [9] refused, [10] core reset seen, [11] second copy (1.1), [12] stash high (A1), [31:16] cycles
     - 0x400
   * - 0x08
     - COUNTS
     - R
     - [11:0] entries in the table, [19:16] entries in the stash
     - 0
   * - 0x09
     - LOCATION
     - R
     - [0] in stash, [3:1] tile, [9:4] bucket, [11:10] slot, [15:12] stash index
     - 0
   * - 0x0A
     - TIMEOUT (1.1)
     - RW
     - [15:0] command limit in core cycles, 0 for no limit
     - 0x400
   * - 0x0B
     - PROGRESS (1.1)
     - R
     - [4:0] steps of the last command, [31:8] key held twice
     - 0

Stash high (A1)
~~~~~~~~~~~~~~~

STATUS bit 12 tells a host that the stash came near full. It is set after every core cycle in which the stash holds 10 or more of its 12 entries, which is COUNTS bits [19:16] at 10, 11 or 12, and it then stays 1 until the host writes 1 to it or a core reset. A host that inserts in batches writes 1 to it before a batch and reads STATUS after it: a 1 says that the stash held 10 entries or more at some moment of the batch, even if a later delete's refill took it below the mark again. The mark is fixed at 10; it has no register.

* Set. The bit follows the stash count that COUNTS shows: if the count is 10 or more in core cycle n, the bit is 1 from cycle n + 1 on. The count rises by one two core cycles before STATUS shows busy at 0 at the end of an insert that put an entry into the stash, and falls when a delete or a refill releases a stash entry. Bit 12 is therefore 1 by the time STATUS first shows busy at 0 after the insert that took the count to 10. Until then the insert shows the old count, even where its stash write has already been made.
* Hold. The bit keeps its value in every other cycle, whatever the stash holds, lookups and commands included.
* Clear. A write to STATUS with bit 12 at 1 clears it in the core cycle in which the register file performs the write, which is before ``reg_ack`` rises. A write with bit 12 at 0 leaves it as it is, and no write sets it. The write's other bits act as before (bit 9 clears refused and bit 10 the core reset seen bit).
* Write of 1 while the stash is high. After a clearing write, the bit is 1 from the next cycle on if the count was 10 or more in the write's cycle, and 0 otherwise. It never reads 0 in between, and the next read returns 1. A host therefore clears the bit before a batch, reads STATUS, and starts the batch with bit 12 at 0. If the bit is still 1, COUNTS gives the present level.
* Read. A read returns the bit as it stands in the core cycle in which the register file takes the read. A stash that reaches 10 in that same cycle shows in the next read, not in this one. Reads never change the bit.
* Core reset. The bit is 0 from the clock edge at which the core reset takes effect (the third ``clk_core`` edge after ``rst_core_n`` falls, see Resets), in every cycle of the reset and in the first cycle after it, since the stash is empty then. Any reset that meets the minimum length clears it. Before the first core reset its value is undefined, as for every register. A register reset alone does not change it.

A0 and every earlier release read bit 12 as 0 and ignore a write to it, and the registers of A0 and A1 read alike until the stash is high. The block has no revision register, so a host learns that it runs on A1 from the chip's own revision, which the integration must make readable (integration notes, section Release 2.2: A1). A host written for A0 sees bit 12 at 1 once the stash reaches 10, until it writes 1 to the bit or the core is reset.

Commands
~~~~~~~~

A write to COMMAND while busy is 0 starts the command with the operands held in KEY and the tail registers at that moment, sets busy, and clears the refused bit. The engine copies the operands, so they may be rewritten while it is busy. When the command ends, busy falls and outcome, moves, the second copy bit, cycles, LOCATION and PROGRESS are updated together. Cycles counts core cycles from the acceptance to the end, saturating at 65,535. The number of cycles that a command takes is not specified beyond the insert time of 512 cycles (at 90% load under full random search load) and the time-out. It depends on the search traffic, the choice of victims and the order of the tiles' answers, and a host reads it from STATUS and must not rely on an exact count. Moves counts the entries relocated by an insert. After a time-out it gives the path rounds completed, which is the path length once the path search has ended. STATUS bit 11 is read-only and changes only when a command ends.

A write to COMMAND while busy is 1 is refused: the running command goes on unchanged, and the refused bit is set until the next accepted command or a write of 1 to it.

.. list-table:: Outcomes
   :header-rows: 1

   * - Code
     - Name
     - When
   * - 0
     - none
     - no command has ended since reset
   * - 1
     - inserted
     - an absent key was placed in the table; LOCATION gives its slot
   * - 2
     - updated
     - insert of a present key: its tails (and groups) were rewritten in place, in the table or the stash; LOCATION gives the copy that was rewritten, a table slot or a stash index
   * - 3
     - stashed
     - the insert completed with eight moves, and the last displaced entry went to the stash; LOCATION gives the new key's table slot
   * - 4
     - full
     - no path within eight moves and the stash is full; table and stash unchanged, LOCATION zero
   * - 5
     - deleted
     - the key was removed, or one copy of a key stored twice; LOCATION gives the slot that was cleared
   * - 6
     - not found
     - delete or find of an absent key; nothing changed, LOCATION zero
   * - 7
     - found
     - find of a present key; LOCATION gives where it is
   * - 8
     - cleared
     - clear finished: every SRAM is zero, the stash is empty and both counts are zero; LOCATION zero
   * - 9
     - refused
     - clear written while lookups are enabled, refused at once; nothing changed, LOCATION zero
   * - 10
     - timed out
     - the limit in TIMEOUT was reached while the command still needed a tile (release 1.1, see Command time-out)

A find, a delete and an insert of a present key use the copy that the lookup finds first: a table copy before a stash copy, and of two table copies the one in the lower way. Two copies of one key are never in one way. Insert of a present key rewrites its slot in place and keeps the entry count. A delete of an absent key returns not found and changes nothing. After a delete the engine may move one stash entry back into the table before busy falls; COUNTS then shows it. A find changes nothing.

The table is valid only after a clear. After a core reset the SRAM contents are undefined: the host clears the table with lookups disabled and then sets the enable bit. The enable bit must stay 0 until a clear has ended.

Command time-out
~~~~~~~~~~~~~~~~

Release 1.1 bounds the time of a command. A search mix that reads one SRAM copy of a tile in every cycle with changing addresses leaves no free cycle for that copy, and a command that needs it would wait without end (ECMP classifier plan, section Limitations). Such a command now ends with outcome timed out, busy falls and the next command is accepted. Searches never give way to commands and are not affected by the time-out. Both ports take a key in every cycle, the latency stays 14 cycles and every result is the one that the stored entries give, whether the time-out is off, counting or firing.

TIMEOUT holds the limit in core cycles, and 0 turns the time-out off as in release 1.0. The reset value, 1,024, is twice the specification's insert time of 512 cycles. A command needs at most 540 cycles of the engine's own time (a clear that follows a timed-out clear about 530), so 1,024 leaves at least 484 cycles of waiting for free SRAM cycles, which random searches do not come near (ECMP classifier plan, section Command time-out). With a limit below the time of a clear, about 290 cycles, every clear times out.

Firing
^^^^^^

The command's count starts at 0 in the core cycle after the COMMAND write is accepted and rises by one each core cycle, in step with STATUS cycles. The count of the previous command plays no part. The time-out fires in the first cycle in which the count has reached a limit other than zero, and once fired it holds until the command ends. A write to TIMEOUT while busy is 1 therefore changes only a command whose time-out has not fired. If it writes a limit at or below the count already reached, the time-out fires two core cycles after the write reaches the core.

From the firing cycle on, the engine sends no step to the tiles. It ends the command with outcome timed out in the first cycle in which it needs a tile to go on: a step to send, the answer of a step that was sent, a slot read or a round of key reads. Work that needs no tile goes on (a stash write, a clear's clearing of the stash, the evaluation of a finished lookup, the drain and stash release of a refill whose write has been answered). A command whose remaining work needs no tile ends with its normal outcome. This covers a find or a delete of an absent key whose lookup has ended, an update of a stash entry, and a delete whose refill write has been answered. A command that has sent every step but still waits for an answer ends timed out, and PROGRESS then shows the step count of a normal end.

Counted from the firing cycle's count, a timed-out command ends 3 to 9 cycles later, a clear up to the stash depth plus 4 cycles later (16 with 12 entries), and a command with its normal outcome at most 13 cycles later, as STATUS cycles shows. With the limit reached in the normal way this gives STATUS cycles from the limit plus 3 to the limit plus 9 for a time-out, and to the limit plus 16 for a clear. STATUS cycles saturates at 65,535, and a time-out whose end lies beyond that shows 65,535.

A step that was sent is never cut. Each tile completes the steps that it holds in its own order, writes each SRAM copy in a free cycle of that copy, and answers every step. A command accepted after a time-out first waits until every step of earlier commands has been answered, and only then sends its own, so an answer that arrives after its command has ended is never taken by a later command. This wait counts toward the later command's cycles and limit. While the traffic still holds the copy, later commands therefore time out with no step sent and nothing changed.

Until the steps sent have completed, lookups of the command's own key may see the old or the new content, and the two ports may differ. Every other key is found with its tails and group at every moment.

Registers after a time-out
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Register
     - Field
     - After a time-out
   * - STATUS
     - busy
     - 0
   * - STATUS
     - outcome
     - 10, timed out
   * - STATUS
     - moves
     - the path rounds completed, which is the path length m once the path search has ended
   * - STATUS
     - second copy
     - 1 when the steps sent leave one key stored twice, otherwise 0
   * - STATUS
     - cycles
     - as for every command, within the bounds given above
   * - COUNTS
     - both
     - the entries that the table and the stash hold once the steps sent have completed, where a key stored twice counts twice
   * - LOCATION
     -
     - the slot that the lookup found (insert of a present key, delete) or chose (insert into a free slot), zero if the lookup had not ended, for an insert with moves and for a clear
   * - PROGRESS
     - steps
     - the steps sent, as listed below
   * - PROGRESS
     - key
     - the key stored twice while the second copy bit is 1, otherwise zero

PROGRESS describes the last command, whatever its outcome. The host reads it while busy is 0 and before it writes the next command. A read while busy is 1 returns the steps sent so far, with a key field that is not yet valid.

A step is a counter increment, a slot write or a counter decrement sent to a tile, or a write of a stash entry. Lookups and slot reads are not steps, and a clear counts none.

.. list-table:: Steps of each command
   :header-rows: 1

   * - Command
     - Steps in order
     - Steps at a normal end
   * - insert of a key in the table
     - 1 slot write
     - 1
   * - insert of a key in the stash
     - 1 stash write
     - 1
   * - insert of an absent key with m moves (m = 0 for a free slot)
     - as given below
     - 3m + 2
   * - delete of a key in the table
     - 1 slot write of zeros, 2 decrement, then the refill: 3 increment, 4 slot write, 5 release of the stash entry
     - 2, or 5 with a refill
   * - delete of a key in the stash
     - 1 stash write, then the refill: 2 increment, 3 slot write, 4 release of the stash entry
     - 1, or 4 with a refill
   * - find, clear, refused clear, full insert, delete of an absent key
     - none
     - 0

The entries of an insert with m moves are numbered from the free end of the path (ECMP classifier plan, section Insert). Entry 1 moves into the free slot or the stash, entry j moves into the slot that entry j-1 left, and entry m+1 is the new key, written into the slot that entry m left. Steps 1 and 2 increment entry 1's counters and write entry 1 at its new place. A move into the stash has no increment, and its stash write counts as both steps. For j from 2 to m+1, step 3j-3 increments entry j's counters in the tile of its new slot, step 3j-2 writes entry j there, and step 3j-1 decrements the counters of entry j-1, which that write replaced, in the same tile.

The victim choice of a path search follows a free-running sequence that the host cannot follow, so a repeated insert may take another path. A path search sends no step, so an insert that times out during it has changed nothing. A reference model therefore checks the outcome, the counts, the candidate slot and every lookup, and not the path.

State left behind
^^^^^^^^^^^^^^^^^

The tables below give the table, the stash and the counters once the steps sent have completed, and every COUNTS change is taken against the value before the command. Both copies of every SRAM are then equal again, and every bitmap bit is 1 exactly when its counter is not zero. A counter that is one high only lets the Bloom filter pass keys that it would otherwise stop. It never causes a miss and needs no action. Such counters can add up over repeated time-outs until they saturate at 15, and they stay until the next clear.

A command that times out with 0 steps has changed nothing, with the exception of a clear (see below). An insert of a key in the table that times out has either the old content (0 steps) or the new content (1 step). An insert of a key in the stash and a find never time out once their lookup has ended, because nothing that follows needs a tile.

For an insert of an absent key with m moves, let n be the steps sent and w the writes sent, with w = 0 for n up to 1 and w = 1 + floor((n - 1) / 3) above. Entries 1 to w are at their new places and entries w+1 to m in their old slots. For w from 1 to m, entry w is also still in its old slot. The new key is stored only when w = m+1. COUNTS shows one entry more than before the command once w is at least 1, in the stash if entry 1 went there and in the table otherwise.

.. list-table:: Insert of an absent key after n steps
   :header-rows: 1

   * - n
     - Key stored twice
     - Counters one high
   * - 0
     - none
     - none
   * - 1
     - none
     - entry 1, in the tile of its new slot
   * - n mod 3 = 2
     - entry w, unless w = m+1
     - none
   * - n mod 3 = 0, n at least 3
     - entry w
     - entry w+1, in the tile of its new slot
   * - n mod 3 = 1, n at least 4
     - entry w, unless w = m+1
     - entry w-1, in the tile of the slot that write w took from it

The delete table describes one copy: the copy that the lookup found, which for a key stored twice is the one that the repair removes.

.. list-table:: Delete after n steps
   :header-rows: 1

   * - n, key in the table
     - n, key in the stash
     - Table and stash
     - Counters one high
     - COUNTS
   * - 0
     - 0
     - unchanged
     - none
     - unchanged
   * - 1
     -
     - the copy removed
     - the deleted key, in the tile of its slot
     - table one less
   * - 2
     - 1
     - the copy removed
     - none
     - one less where the copy was
   * - 3
     - 2
     - the copy removed
     - the stash entry being refilled, in the tile of its new slot
     - one less where the copy was
   * - 4
     - 3
     - the copy removed, and the stash entry being refilled is both in the stash and in its new slot
     - none
     - unchanged for a copy in the table, stash one less and table one more for a copy in the stash

A clear that times out leaves the SRAMs, the stash and the counters undefined, even with 0 steps, because its clear commands may already be running in the tiles. COUNTS is unchanged and LOCATION is zero. Lookups are disabled during a clear, so a clear times out only when the limit is below its own time. The host sets a limit of at least 600 cycles, or 0, and then writes the clear again. A clear that follows a timed-out clear first waits for the earlier clear's work in the tiles and takes up to about 530 cycles. A clear repeated under the same low limit times out again.

Second copy
^^^^^^^^^^^

When STATUS bit 11 is 1, the key in PROGRESS is stored twice with equal tails and groups, in two table slots of different ways or in a table slot and a stash entry. Both copies are counted in the Bloom counters and in COUNTS, and lookups of the key are exact. The host repairs it with one delete of that key. The delete removes the copy that the lookup finds first (the table copy if the other is in the stash, else the copy in the lower way) and ends as deleted. The key stays stored with its tails and group in the other copy, with exact counters and COUNTS. Until the repair the host must not insert that key, because an update would rewrite only one copy. A find of the key reports the copy that the delete would remove.

A repair delete that times out with 1 step or more has removed one copy. If STATUS bit 11 is then 1, the key in PROGRESS, which can be the same key, is stored twice and is repaired in the same way. Otherwise the repair is not repeated, since a second delete would remove the last copy. A repair that times out with 0 steps has changed nothing and is repeated.

Host procedure
^^^^^^^^^^^^^^

After a time-out the host:

* reads STATUS, COUNTS, LOCATION and PROGRESS;
* repairs a second copy as above;
* repeats the command if it still needs it, since an insert of a key that the time-out left stored rewrites it in place and a delete of a key that it removed reports not found, but never repeats a repair delete that sent a step unless STATUS bit 11 is 1 again, as above;
* after a clear that timed out, raises TIMEOUT as above and writes the clear again.

Time-outs of inserts, deletes and finds that repeat with 0 steps show that the search traffic still takes every cycle of one SRAM copy. The waiting steps complete as soon as the traffic changes or lookups are disabled.

Other cases
^^^^^^^^^^^

Busy stays 1 until the command has ended. A COMMAND write in the cycle in which the time-out fires, or later while busy is still 1, is refused as for any running command and sets the refused bit.

A core reset ends a running command without an outcome and stops its time-out. Every register returns to its reset value (TIMEOUT to 1,024), and the steps still held in the tiles are dropped with the SRAM contents. A command accepted in the first cycle after the reset counts its cycles from zero and has no earlier step to wait for.

A host written for release 1.0 receives outcome 10 and STATUS bit 11 from release 1.1, because the reset value turns the time-out on. Such a host writes 0 to TIMEOUT after each core reset to keep the behaviour of release 1.0.

Resets
------

``rst_core_n`` must stay low for at least 32 ``clk_core`` cycles and at least 4 ``clk_reg`` cycles; ``rst_reg_n`` for at least 4 ``clk_reg`` cycles and 8 ``clk_core`` cycles. Both may be asserted at any time, alone or together, and are released synchronously inside the block.

Core reset alone. The reset reaches the logic through a synchronizer and two timed flops, so it takes effect at the third ``clk_core`` edge after ``rst_core_n`` falls. From then on keys are dropped and results in flight are lost: ``resN_valid`` is 0 until 14 cycles after the first key that follows the release. The release also passes the synchronizer and the two timed flops, so keys sampled at the first four ``clk_core`` edges after ``rst_core_n`` rises are dropped, and the core leaves reset at the fifth. The key sampled at the fifth edge is searched and returns its result 14 cycles later (a miss, since the enable bit is 0). Every register returns to its reset value; STATUS shows the core reset seen bit. The SRAM contents become undefined. The register side sees the core reset up to four ``clk_reg`` cycles after ``rst_core_n`` falls. A read acknowledged before then returns the value read before the reset. Any other access that is waiting or in flight is held until the core is out of reset. A read that was in flight is then performed and returns the register's value after the reset. A write that was in flight is acknowledged without being performed; a write whose request rises within one ``clk_reg`` cycle of the fall of ``rst_core_n`` may be performed after the reset or acknowledged without being performed, and STATUS bit 10 tells the host to check. An access that starts in the first ``clk_reg`` cycle after the core leaves reset completes normally.

Register reset alone. ``reg_ack`` falls and stays low during the reset, and lookups and commands in the core go on. A write in flight may or may not have been performed. A request that is high in the first ``clk_reg`` cycle after the release is taken as a new access and completes normally.

Both together. Everything returns to reset; the first access after both releases completes normally.

Scan
----

In functional mode ``scan_en`` must be 0. In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz; the four chains shift one bit a clock from ``scan_in[k]`` to ``scan_out[k]``.
