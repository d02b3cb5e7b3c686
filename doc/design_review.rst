Design review of the ECMP classifier plan
=========================================

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. Each finding came with a failing case. A second reading of the plan and requirements added cases S1 to S6, and the insert run over 200 seeds added S7. The table keeps the result. Test names are runs of the top-level testbench (``+test=NAME``) unless a check or run is named.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Every valid key read its port's bitmap copy before the tile-select bit was tested, so with both keys valid in every cycle no bitmap copy was ever free and every insert hung.
     - The bitmap read is gated by the search flag and the tile-select bit, both in the hash register, so a copy is free about half the time under random keys. With lookups disabled no tile reads its SRAMs.
     - ``insert`` (insert cycles at 90% load under full search load); ``stash`` (clear under full key traffic)
   * - R2
     - With a free-cycle rule per SRAM, a bucket write could be acknowledged before a busy bitmap copy took the counter update of the same move, and a search could then miss a present key.
     - Each tile executes its commands strictly in order across all SRAMs.
     - ``moves`` (no present key missed while entries move, with searches aimed at the tiles being written)
   * - R3
     - The insert estimate left out the response width and one path round; it came to about 540 cycles.
     - A read-keys response returns four valid bits and keys in one word; the next move's counter update is issued during the drain. Estimate about 350 cycles.
     - ``insert`` and ``workload`` (insert cycles against 512)
   * - R4
     - Responses of commands in flight collided on the response chain and the OR merge corrupted both.
     - The response chain is slotted with a valid bit and each tile holds its response until an empty cycle passes.
     - tile assertion that a held response is never overwritten; ``insert``, ``moves`` and ``cycle``, whose path searches have reads to several tiles of one row in flight
   * - R5
     - Back-to-back commands overran a tile that was waiting for a free cycle.
     - A queue of four commands in each tile and four credits a tile in the engine.
     - tile assertion that the queue never overflows; engine assertions on credits; ``moves``
   * - R6
     - A path that revisited a slot stored one key twice and lost another.
     - The engine keeps the slots of the path and never chooses one again.
     - ``cycle`` (a full closed region in which paths are very likely to meet their own slots, then a lookup of every stored key; the bench cannot see the path itself)
   * - R7
     - A core reset alone let a stale acknowledgement answer the next register access.
     - The core reset is synchronized into the register domain; the register side holds its request low and ignores the acknowledgement during it and launches a request only once the returned acknowledgement is low.
     - ``reset_core`` (core reset at each phase of a register transfer, then an access in the first cycle after it) and ``reset_min``
   * - R8
     - The drive rule banned the kit's only one-site filler.
     - Physical cells stay on the approved list.
     - cell-list report on the placed layouts of both levels

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - R9
     - The top outline was 4 um too narrow for the tiles, channels and strips.
     - About 648 x 324 um.
     - floorplan check of the placed top (``make signoff``)
   * - R10
     - The tile estimate left out hold buffers on about 1,340 SRAM inputs and the four way hashes a port.
     - The first synthesis count sets the planned size.
     - first synthesis record in runs/
   * - R11
     - The status word needed 33 bits.
     - Status in STATUS and COUNTS.
     - ``registers``
   * - R12
     - "Three-input group" was looser than "three-input stack".
     - Every AO, OA, AOI and OAI cell with three transistors in series is removed.
     - cell-list report
   * - R13
     - ``core_reset`` and ``tile_id`` made every tile register a port register.
     - Each is registered once at the tile pin.
     - the tile's clock check in sign-off
   * - R14
     - A key in the first cycle after reset could lose its valid bit in a column that left reset late.
     - Tiles get the reset one stage early and register it, so they leave reset with the west strip.
     - ``reset_min`` and ``reset_core`` (keys in every cycle through the core reset)
   * - R15
     - A preload at time zero is overwritten by the gate-level random fill.
     - The SRAM models load the bench's image after reset.
     - every run, since every preload acts after reset; the sign-off gate simulation of the synthesized and final netlists of both levels
   * - R16
     - The top IR run could miss the drop along the tiles' M9 pins.
     - Tile supply pins are full-length M9 straps under the top's mesh.
     - the top's IR run with bump sources at a 50 um pitch (0.705%); the IR picture adds the top's drop at each tile to the tile's own map as one value, so the drop along a strap between two bumps is still not shown
   * - R17
     - Balancing the east output registers with the tiles seemed to break the 365 ps output budget.
     - No change: budgets count from the mean arrival at the top's registers, and port registers stay within 30 ps of it.
     - the top's port budget and clock checks in sign-off

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - S1
     - The west strip dropped key valid while lookups were disabled, so the member selector got no result at all instead of a miss.
     - Valid always travels to the result; a separate search flag gates the SRAM reads and the hits.
     - ``stash`` (keys while disabled return valid, hit 0 and their tag)
   * - S2
     - One exact key repeated on a port in every cycle kept its bitmap and bucket copies busy, so a delete of that key never got a free cycle and the engine hung.
     - Each port holds its last bitmap and bucket words and reuses them while the address repeats; writes clear the held flag. A mix of keys that changes address in every cycle can still hold off commands; the plan lists this.
     - ``moves`` (one key on port 0 in every cycle while it is deleted and inserted again)
   * - S3
     - An asynchronously asserted reset reached synchronous reset logic untimed, so part of a register write could be cleared and a partial write performed.
     - Each reset synchronizer is followed by two plain flops in its domain, so assertion is timed too.
     - ``reset_core``, ``reset_reg`` and ``reset_min``; the crossing check of the sign-off command at both levels
   * - S4
     - After a core reset the register side resent an interrupted command write, which then ran with operands the reset had cleared.
     - Only reads are resent; an interrupted write is acknowledged without being performed and the status reset flag is set.
     - ``reset_core``
   * - S5
     - Operands rewritten while an insert was running could be stored with the entry.
     - The engine copies the operands when it accepts the command; the interface specification allows rewriting them while busy.
     - ``moves`` (operands rewritten while an eight-move insert is busy)
   * - S6
     - A clear left stash entries active, so a cleared table still hit.
     - A clear also invalidates every stash entry and zeroes both counts.
     - ``stash`` (clear with a full stash)
   * - S7
     - Over 200 seeds of the insert and workload runs, two inserts of eight moves took 513 cycles. The engine sent each move's slot read only after the previous slot write was acknowledged, and that acknowledgement waited behind the write's own counter update in the tile.
     - The next slot read and counter updates leave while the acknowledgement is still due; only the next slot write waits for it and for the drain. The engine's own worst case for eight moves is 484 cycles (plan, section Insert time).
     - ``make insert-distribution`` (every insert of the insert and workload runs over 200 seeds within 512 cycles); engine assertion that no acknowledgement is still due when a command ends; ``moves``

Command time-out
----------------

The specification change for release 1.1 (interface specification, section Command time-out, and plan, section Command time-out) was reviewed against the RTL of release 1.0 before the change was built. Each finding came with a failing case. The bench runs named below hold the time-out tests as phases: ``cycle`` holds the starvation, sweep, repair and clear phases after its own, followed by the update wait, freed slot and refill drain phases on a freshly preloaded table whose places the bench keeps, and ``reset_core`` holds the core reset phase. Every timed-out command in every run is checked for STATUS cycles from the limit plus 3 to the limit plus 9, every normal end for at most the limit plus 13 and for the PROGRESS step count of a normal end, and every result against the model.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 27 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - medium
     - A TIMEOUT write after firing lowered the expiry level again, so a command could send steps after the limit or end far before it. Cycles saturate at 65,535, so limits from 65,527 up broke the stated bound.
     - The engine latches an expiry flag in the cycle in which the count reaches the limit, cleared only at the next acceptance and by a core reset. A TIMEOUT write changes only a command whose flag has not latched. The bound is counted from the count at firing, and saturation is stated.
     - ``cycle``: a starved delete with a TIMEOUT write of 0 as the limit moves past the write a cycle at a time, a limit written below the running count, and the limit 65,535
   * - T2
     - medium
     - The expiry level was not gated by busy and compared STATUS cycles, which keeps the last command's value, so a command after a long one timed out at once.
     - The running count is cleared at acceptance and the compare is gated by busy.
     - ``cycle``: commands right after timed-out ones, a find after TIMEOUT was lowered below the last command's cycles while idle, and the cycles check on every timed-out command
   * - T3
     - medium
     - The outcome was ambiguous where every step was sent and only answers or the drain were due, and cutting a refill in its drain left an avoidable second copy.
     - A normal outcome needs no answer still due. The refill's drain and stash release run on after firing and end as deleted.
     - ``cycle`` sweep (over seeds 1 to 3, time-outs with the normal step count in ``INSERT_WAIT`` and ``MOVE_FINISH``); ``cycle`` update wait phase (an update whose slot write waits for a starved bucket copy ends timed out in ``UPDATE_WAIT`` with 1 step, the LOCATION of its slot and COUNTS unchanged, and the key then holds the new tails); ``cycle`` refill drain phase (the limit of a delete that starts a refill rises a cycle at a time through ``REFILL_WAIT``, where each delete ends timed out with 4 steps and the refilled entry twice, and the first limit past the refill's answer ends as deleted with 5 steps 13 cycles above the limit, with the entry in its new slot, the stash empty and no copy left after one more delete); the PROGRESS check on every normal end. A copy of the RTL that ends the drain as timed out fails the refill drain phase, and one without ``UPDATE_WAIT`` in the waiting decode fails the update wait phase. Not covered: a firing in the stash release cycle, and the drain of a refill after a delete of a stash entry
   * - T4
     - medium
     - With a key stored twice, the lookup kept the last response with a match, so which copy a find, delete or update used depended on response timing.
     - A lookup round keeps the lowest way's match, the table before the stash. The interface specification states this order.
     - ``cycle``: every second copy is found, repaired and found again, and the copy left must lie in a higher way or the stash; ``cycle`` freed slot phase (a path of one move held after its first write leaves the moved entry in two ways, the repair removes the lower copy, a new key whose other three buckets are full goes without a move into exactly that slot, and the copy left is still found in the higher way, with COUNTS checked against the model); ``cycle`` refill drain phase (an entry both in the stash and in the table is found in the table)
   * - T5
     - medium
     - A repair delete that timed out after a step, repeated by the general rule, removed the last copy.
     - The specification says that such a repair removed one copy and must not be repeated.
     - ``cycle``: the first two second copies are repaired under starvation of the copy's tile, timing out at 1 step (bucket and bitmap copies held) and at 2 steps (bitmap copy held); the key is then found and COUNTS is exact
   * - T6
     - medium
     - The victim choice after a time-out in a path round could not be followed by the host or a model.
     - The choice is left out of the interface, as the model of release 1.0 already did, and a path search sends no step. The model checks outcome, counts, candidate slot and lookups.
     - ``cycle`` sweep: time-outs during the path search with moves 0 to 7 and after it with 1 to 8, followed by inserts of up to eight moves checked against the model
   * - T7
     - low
     - The compare, the wire from the register file, the credit mask and a test of the next state against the current one made about 10 to 12 levels on the state register's path.
     - The compare is made one cycle early and registered beside the engine, and a per-state waiting decode drives the forced transition.
     - top synthesis before and after: state register +2.1 ps by ideal clocks (release 1.0 -15.8 ps), expiry flag +1.9 ps, 367 cells more (plan, section Size)
   * - T8
     - low
     - The clear was worded inconsistently: 0 steps said nothing changed, time-outs with 0 steps were said to show search traffic, the clear time and the longer clear after a timed-out clear were missing, and a clear repeated under the same low limit loops.
     - Reworded, with the clear times and the rule to raise TIMEOUT before the clear is written again.
     - ``cycle``: two clears time out under a limit of 100 and the third, at 1,024, ends cleared
   * - T9
     - low
     - The plan's COUNTS column mixed two conventions.
     - Every row is taken against the value before the command.
     - document change
   * - T10
     - low
     - The margin ignored the victim choice held back in every round and the clear after a timed-out clear.
     - The engine's worst case is 540 cycles, which leaves 484 cycles for SRAM waits at 1,024, and the random-load estimate is given.
     - document change
   * - T11
     - low
     - Several sentences contradicted the time-out: lookups after a command, outcome 5 for a repair, the single-copy rule, PROGRESS missing from the updated fields, reads of PROGRESS while busy, STATUS bit 11 access, counters one high adding up, LOCATION after a timed-out clear, moves on a time-out and the limitation with TIMEOUT at 0.
     - Each sentence is corrected. STATUS bit 11 is read-only, and moves on a time-out gives the path rounds completed.
     - ``registers`` (TIMEOUT and PROGRESS reset values and access, STATUS bits); ``cycle``
   * - T12
     - low
     - A driver of release 1.0 could receive outcome 10 and an unflagged second copy, and the integration notes still said that no time-out was built.
     - The integration notes and the interface specification tell such a driver to write 0 to TIMEOUT after each core reset or to handle release 1.1.
     - document change
