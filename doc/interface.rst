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

Lookups
-------

A key is offered by setting ``keyN_valid`` with the key fields for one ``clk_core`` cycle. Both ports take a key in every cycle; there is no ready signal and no back-pressure. The result of a key sampled at rising edge ``n`` is driven after rising edge ``n + 13`` and is sampled by the member selector at edge ``n + 14``. This latency of 14 cycles is exact and the same for hits and misses, on both ports. ``resN_valid`` follows ``keyN_valid`` exactly, and ``resN_tag`` returns ``keyN_tag``. With ``resN_valid`` low the other result outputs are zero.

``resN_hit`` is 1 when lookups are enabled and a stored entry matches: its key equals ``keyN_exact`` and at least one of its valid tails holds the selected port (source or destination, by the tail's port select) inside [low, high], bounds included. ``resN_group`` is then the group of the matching tail; if both tails match, the higher priority wins, and tail 0 wins a tie. While the enable bit is 0 every valid key returns ``resN_valid`` = 1 with ``resN_hit`` = 0 and its tag.

A lookup sees every entry that was stored before it and not deleted, including while other entries are relocated by an insert. Two keys that search one bucket in the same cycle, on the two ports or on one port in consecutive cycles, get independent and correct results. The lookup of an entry that is being inserted, updated or deleted in the same cycles may see the old or the new content; the order is free, and after the command completes every later lookup sees the new content.

Register port
-------------

The register port uses a four-phase handshake in the ``clk_reg`` domain. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high. The host then drops ``reg_req``, and ``reg_ack`` falls. The host must wait for ``reg_ack`` to fall before the next request. An access takes about 8 ``clk_reg`` cycles. Reads of unmapped addresses return zero; writes to them and to read-only bits are ignored.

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
     - [0] busy, [4:1] outcome, [8:5] moves, [9] refused, [10] core reset seen, [31:16] cycles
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

Commands
~~~~~~~~

A write to COMMAND while busy is 0 starts the command with the operands held in KEY and the tail registers at that moment, sets busy, and clears the refused bit. The engine copies the operands, so they may be rewritten while it is busy. When the command ends, busy falls and outcome, moves, cycles and LOCATION are updated together. Cycles counts core cycles from the acceptance to the end, saturating at 65,535. Moves counts the entries relocated by an insert.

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
     - insert of a present key: its tails (and groups) were rewritten in place, in the table or the stash
   * - 3
     - stashed
     - the insert completed, and the last displaced entry (or the new key) went to the stash
   * - 4
     - full
     - no path within eight moves and the stash is full; table and stash unchanged
   * - 5
     - deleted
     - the key was removed; LOCATION gives where it was
   * - 6
     - not found
     - delete or find of an absent key; nothing changed
   * - 7
     - found
     - find of a present key; LOCATION gives where it is
   * - 8
     - cleared
     - clear finished: every SRAM is zero, the stash is empty and both counts are zero
   * - 9
     - refused
     - clear written while lookups are enabled; nothing changed

Insert of a present key rewrites its slot in place and keeps the entry count. A delete of an absent key returns not found and changes nothing. After a delete the engine may move one stash entry back into the table before busy falls; COUNTS then shows it. A find changes nothing.

The table is valid only after a clear. After a core reset the SRAM contents are undefined: the host clears the table with lookups disabled and then sets the enable bit.

Resets
------

``rst_core_n`` must stay low for at least 32 ``clk_core`` cycles and at least 4 ``clk_reg`` cycles; ``rst_reg_n`` for at least 4 ``clk_reg`` cycles and 8 ``clk_core`` cycles. Both may be asserted at any time, alone or together, and are released synchronously inside the block.

Core reset alone. The reset reaches the logic through a synchronizer and two timed flops, so it takes effect at the third ``clk_core`` edge after ``rst_core_n`` falls. From then on keys are dropped and results in flight are lost: ``resN_valid`` is 0 until 14 cycles after the first key that follows the release. The release also passes the synchronizer and the two timed flops, so the core leaves reset three ``clk_core`` cycles after ``rst_core_n`` rises. Keys offered in those three cycles are dropped. A key offered in the first cycle after them is searched and returns its result 14 cycles later (a miss, since the enable bit is 0). Every register returns to its reset value; STATUS shows the core reset seen bit. The SRAM contents become undefined. The register side sees the core reset up to four ``clk_reg`` cycles after ``rst_core_n`` falls. A read acknowledged before then returns the value read before the reset. Any other access that is waiting or in flight is held until the core is out of reset. A read that was in flight is then performed and returns the register's value after the reset. A write that was in flight is acknowledged without being performed; a write whose request rises within one ``clk_reg`` cycle of the reset may be performed after the reset or acknowledged without being performed, and STATUS bit 10 tells the host to check. An access that starts in the first ``clk_reg`` cycle after the core leaves reset completes normally.

Register reset alone. ``reg_ack`` falls and stays low during the reset, and lookups and commands in the core go on. A write in flight may or may not have been performed. A request that is high in the first ``clk_reg`` cycle after the release is taken as a new access and completes normally.

Both together. Everything returns to reset; the first access after both releases completes normally.

Scan
----

In functional mode ``scan_en`` must be 0. In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz; the four chains shift one bit a clock from ``scan_in[k]`` to ``scan_out[k]``.
