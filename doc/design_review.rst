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
     - ``cycle`` sweep (over seeds 1 to 3, time-outs with the normal step count in ``INSERT_WAIT`` and ``MOVE_FINISH``); ``cycle`` update wait phase (an update whose slot write waits for a starved bucket copy ends timed out in ``UPDATE_WAIT`` with 1 step, the LOCATION of its slot and COUNTS unchanged, and the key then holds the new tails); ``cycle`` refill drain phase (the limit of a delete that starts a refill rises a cycle at a time through ``REFILL_WAIT``, where each delete ends timed out with 4 steps and the refilled entry twice, and the first limit past the refill's answer ends as deleted with 5 steps 13 cycles above the limit, with the entry in its new slot, the stash empty and no copy left after one more delete); the PROGRESS check on every normal end. ``cycle`` release cycle phase (a second stash entry with room, and a delete whose refill write is timed with a probe insert so that the limit falls in the stash release cycle itself, which must end as deleted with 5 steps 3 cycles above the limit, with its LOCATION, the stash empty and the refilled entry alone in its slot); ``cycle`` stash delete phase (a stash entry with room and a second stash entry left by an eight-move path, whose delete's limit rises through ``REFILL_WAIT``, where each delete ends timed out with 3 steps, the second copy bit and PROGRESS naming the refilled entry, and the first limit past the refill's answer ends as deleted with 4 steps 13 cycles above the limit, LOCATION at the deleted stash entry, COUNTS of table +1 and stash -2, the entry in its new slot and no copy left after one more delete). A copy of the RTL that ends the drain as timed out fails the refill drain phase, one without ``UPDATE_WAIT`` in the waiting decode fails the update wait phase, one that waits in the release cycle on a fresh expiry fails the release cycle phase, and one that cuts the drain of a refill after a stash delete fails the stash delete phase (``make check-bench-cases``). The built-table phases also run on the final netlists of the ECO top and the grade top (``make gate-built-eco``, ``make GRADE=1200 gate-built-top``)
   * - T4
     - medium
     - With a key stored twice, the lookup kept the last response with a match, so which copy a find, delete or update used depended on response timing.
     - A lookup round keeps the lowest way's match, the table before the stash. The interface specification states this order.
     - ``cycle``: every second copy is found, repaired and found again, and the copy left must lie in a higher way or the stash; ``cycle`` freed slot phase (a path of one move held after its first write leaves the moved entry in two ways, the repair removes the lower copy, a new key whose other three buckets are full goes without a move into exactly that slot, and the copy left is still found in the higher way, with COUNTS checked against the model); ``cycle`` refill drain phase (an entry both in the stash and in the table is found in the table)
   * - T5
     - medium
     - A repair delete that timed out after a step, repeated by the general rule, removed the last copy.
     - The specification says that such a repair removed one copy and is repeated only when STATUS bit 11 flags a key stored twice again.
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

Speed grade 1.2 GHz
-------------------

The grade's section of the plan (Speed grade 1.2 GHz) and the grade's tile budgets (ECMP classifier constraints, section Tile port budgets at 1.2 GHz) were reviewed by a reviewer who had only the requirements, the plan and that section, before the grade's results were read against them. Each finding came with a failing case worked in numbers. The checks named below are the sign-off runs of the levels ``bank_tile_1200`` and ``ecmp_classifier_1200`` and the project's own reports on the grade's layouts (run record Speed grade 1.2 GHz).

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 27 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - The tile response into the move engine (``found_slot``) misses by 60.7 ps on the 1.1 top at 833 ps. It shares only the root of the tree, and the derates on about 680 ps of unshared branches cost it about 65 ps. Synthesis estimates with ideal clocks, so its 1 ps of spare time says nothing about the derate, and the reserve measures would gain at most about 38 ps (trunk) plus an unsupported 30 ps (skew).
     - The class is judged on the grade's routed top, alone and flat, before any reserve measure is taken. Synthesis and repair at 833 ps restructure the engine's cone, so the path no longer needs the derate back. The reserve measures stay unused unless that run fails.
     - sign-off slack of ``ecmp_classifier_1200``; flat timing at SS; ``move_engine_in`` class of ``make path-classes-grade``
   * - G2
     - medium
     - The budgets give the top 540 ps on every path between a tile register and a top register without an allowance for derate or tile pin skew. The command outputs to column 3, the reset to the tiles, the keys into the stash and the scan hop from tile 3 to tile 4 are not in the class table.
     - The class run sorts every top endpoint, so tile-to-top, top-to-tile (reset and commands) and tile-to-tile paths each have a class. The scan hops are timed in the shift mode and in the functional mode on their SI pins.
     - ``from_tile``, ``to_tile``, ``tile_to_tile`` and ``stash`` classes of ``make path-classes-grade``, flat and alone; flat timing in both modes at SS and FF
   * - G3
     - medium
     - The class table reads -60.7 ps for a path that the 1.1 sign-off gives +27.1 ps at 909 ps, which would be +15.3 ps at 909 ps by the table's own timer. The table's timer is not named.
     - The plan names the timer (the layout tool's, on the flow's parasitics) and the flow-to-sign-off gap of each level at release 1.1 (14 ps tile, 12 ps top).
     - document change; the run record gives the gap of each grade level
   * - G4
     - medium
     - SLVT is allowed to synthesis on every cone, and the estimate of under 5% has no measurement behind it.
     - The share is measured at synthesis and on the routed layouts of each level. Synthesis at 833 ps chose SLVT for 1.4% of the tile's cells and 3.6% of the top's.
     - synthesis cell-list reports of the grade (fail over 32%); ``cell-report-final`` of each grade level; sign-off ``design`` check
   * - G5
     - medium
     - A retiming register in the engine or the command queue lies outside the 14-cycle search pipeline and adds about 19 cycles to an eight-move insert.
     - The plan states the cost, and a retiming patch would need its own review of the insert and time-out sections. No patch was needed.
     - document change
   * - G6
     - medium
     - The plan gives one drop figure against three limits, and scales it by the clock alone.
     - Each level's static drop is taken from its own sign-off run with the grade's SRAM powers and workload at 833 ps, and the drop across both levels from the IR picture.
     - sign-off ``ir`` of both grade levels; ``make ir-picture`` in the grade's build
   * - G7
     - low
     - The 6 ps hold margin of the tile leaves 0 to 2 ps after the 4 to 6 ps that flat timing takes inside a tile, measured on the 1.1 trees.
     - Flat hold at FF is measured on the grade's build, and the margins are raised only if it misses.
     - flat timing at FF, both modes
   * - G8
     - low
     - The plan's clock table gave 0.909 ns alone, and the minimum core reset counted the register-domain copy in core cycles of 1.1 GHz.
     - The clock table names the grade's period. The register-domain copy is covered by the rule of 4 ``clk_reg`` cycles at either clock, and the sign-off testbench runs its reset tests at 833 ps.
     - ``reset_min`` and ``reset_core`` in the sign-off bench of both grade levels
   * - G9
     - low
     - The flat failing-endpoint counts did not follow from the tile counts.
     - The counts are taken from the flat report as they stand.
     - document change
   * - G10
     - low
     - The tile's utilization had no limit for the grade.
     - The floorplan check holds the grade's tile to 53 +/- 2%, as at 1.1 GHz.
     - floorplan check of the grade's placed tile

The top's key and result shares (393 ps and 438 ps inside the top), the tile budgets (460 + 80 + 263 = 803 ps) and the scan budgets (250 + 353 + 200 ps) add up, and the setup uncertainty is counted once per hop. Keeping the 1.1 tile tree was found sound, because the tile's misses lie in its logic. The cycle counts of the insert bound, the time-out and the register port don't depend on the clock. The SRAMs' minimum cycle (157 ps in their Liberty views) was not in the reviewed documents and is stated in the plan.

Spare cells (A0 base)
---------------------

The plan's section Spare cells (A0 base) was reviewed before the A0 layouts were built, by a reviewer who had only the requirements and the plan, with the tile's macro places and the top's logic regions. Each finding came with a failing case worked in numbers. The checks named below run on the layouts of the levels ``bank_tile_a0`` and ``ecmp_classifier_a0``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 27 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - high
     - A fix in repeated logic needs one copy per instance. One more stash compare bit needs 24 XOR-type cells, every one in the east strip, and a slot compare bit four a port, against two in a compare cluster.
     - The plan limits the spares to logic that exists once and states that a fix to repeated logic, such as the stash or slot compare, takes the base layers.
     - document change
   * - A2
     - medium
     - The first cluster of 15 spares could not hold a register-file bit that the host reads back (3 NAND2 against 2) together with a changed select term, since a register bit took the only AOI22.
     - The cluster holds 25 spares derived from worked fixes: 2 flops, 6 NAND2, 4 NOR2, 3 AOI22, an OAI22, 4 INVx2, INVx4, BUFx2, BUFx4, XOR2 and XNOR2 (4.13 um2 with ties).
     - spare report of both A0 levels, count per cluster and cell
   * - A3
     - high
     - The move engine's state-to-issue and ``found_slot`` paths keep no room for a fix that adds a gate level and 25 um of wire each way, about 40 ps at SS, and LVT spares are slower than the SLVT cells on those cones.
     - The plan states that such a fix takes the base layers. The repair buffer and inverter of drive 4 are SLVT. No extra setup margin is built into the A0 flow for these paths; the margins on them are recorded against release 2.0.
     - sign-off slack of ``ecmp_classifier_a0``; margin table of the run record Release 2.1
   * - A4
     - medium
     - The west-strip clusters at (6.3, 60) and (6.3, 270) lie about 95 um from the input registers, and the 10 um pin rule leaves no place in the strip beside them.
     - Not fixed. The tile pins beside the strip leave only its ends, so the clusters stand at (6.3, 30) and (6.3, 292), and the plan states that a fix at the input registers costs about 25 fF of wire. Clusters in the centre channel would stand on the clock trunk and next to the tiles' south pins.
     - spare report of ``ecmp_classifier_a0``; plan, section Spare cells
   * - A5
     - medium
     - No tile cluster lay within 25 um of the result, response and command registers at the east pins.
     - The ``east`` cluster moved to (126, 75), 11 um from the east pins and clear of the counter SRAM's halo.
     - spare report of ``bank_tile_a0``; placement stage keep-out check
   * - A6
     - medium
     - Three column-channel clusters served three of the six hops between tiles, so a hold fix on the tile 4 to tile 5 hop would need over 300 um of wire.
     - One cluster stands at each of the six sites, 10 um beyond the tiles' side pins. These clusters and the west strip's hold no flops, which kept the top's clock tree near the grade's (run record Release 2.1).
     - spare report of ``ecmp_classifier_a0``
   * - A7
     - low
     - The result merge had no cluster, because the east strip's rows left out the centre channel.
     - A ``merge`` cluster stands at (634, 165), 12 um from the result ports.
     - spare report of ``ecmp_classifier_a0``
   * - A8
     - medium
     - A register added by a fix was not on a scan chain, against the plan's rule that every register outside the reset synchronizers is a scan flop.
     - The spare flops are stitched into the chains with SE on ``scan_en``; only their D pins are tied.
     - spare report (scan path of each spare flop); scan shift of every A0 chain
   * - A9
     - low
     - The 10 um pin rule did not say whether tile pins count, and the east strip's column at x 614 stood 7 um from the side pins of tiles 3 and 7.
     - Tile pins count and SRAM pins don't. The column moved to x 619, and the placement stage checks both kinds of pin.
     - placement stage keep-out check (it stopped the first A0 top on a west-strip cluster 8 um from a pin of tile 4)
   * - A10
     - low
     - The plan gave the spares' share as 1.5% of the placed cells, where its own figures give 1.7%.
     - The share is recomputed for the final plan (4,250 cells, about 2.9%).
     - document change

The cell areas, the cluster and level totals, the utilization rise and the clock pin counts were recomputed and agree. Every spare is on the approved cell list, every cluster clears the macro halos by at least 1 um and the clock ports by 20 um, tie cells stand in for rails, and don't-touch is kept off the flops.

Metal-only revision A1
----------------------

The plan's section Metal-only revision A1 and the interface specification's section Stash high (A1) were reviewed against the register file change (the time-out patch and the stash high patch applied in turn) and against the netlist and placement of the routed A0 top, before the ECO stage was written. Each finding comes with a failing case. The Fix column says what was done, and the checks named run on the level ``ecmp_classifier_a1``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 27 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The new register is ``u_reg_file.stash_high`` in the RTL and ``spare_east_6_00_sdfhx1`` in the A1 netlist, at the top level under another name, and it shows only QN. The project's equivalence job pairs the registers of a routed netlist through the synthesis stages given as hints, and without them it paired no register and gave no answer (Functional ECO, section Steps). No synthesis made this flop, so it stays unpaired. In A0 it drove only a scan input, which the comparison holds off, but in A1 it drives ``u_reg_file.read_data[12]``, so the job can't prove bit 12 of the read data and fails. The sign-off's RTL comparison has the same gap.
     - Not needed in the sign-off. The sign-off's equivalence and RTL comparison of ``ecmp_classifier_a1`` pair the spare flop with ``u_reg_file.stash_high`` by its behaviour and pass with no setting (run record Release 2.2). The project's own job proves the routed A1 netlist against the patched RTL with the stages of the A0 synthesis as hints, since the A1 netlist keeps the A0 netlist's registers and their polarities. With the stages of the A1 synthesis it paired no register and gave no answer after 30 minutes. A second job of A1 against A0 was not written.
     - sign-off equivalence and RTL comparison of ``ecmp_classifier_a1``; the project's equivalence job of the routed A1 netlist, with its bad copy
   * - E2
     - medium
     - This is a fault in the specification. Its Set bullet says that the stash count changes only by the engine's stash writes, so the bit is set one core cycle after the write that takes the stash to 10. In the RTL the count rises in ``MOVE_FINISH`` (or at a time-out with the stash write sent), at the end of the insert, while entry 1 was written into the stash by the first write of the path. With 9 entries and an insert that stashes through a path of several moves, a testbench written from the specification expects bit 12 one cycle after that stash write, up to hundreds of cycles before the RTL sets it, and a STATUS read while busy shows 0 with 10 entries held. The RTL hunk and the mapping follow the count, and the count is what a host can see in COUNTS, so the sentence is wrong and not the logic.
     - The Set bullet of the specification now defines the bit by the count that COUNTS shows, which rises when the insert that stashed an entry ends, and says that bit 12 is 1 by the time busy falls. The RTL and the mapping are unchanged.
     - bench run ``stash_high`` (reads at 9, 10 and 11 entries after each insert has ended)
   * - E3
     - medium
     - The stash high patch changes the RTL alone. The reference model has no bit 12, so a run that brings the stash to 10 and compares a whole STATUS word fails on correct RTL, and a run that masks the bit tests nothing. No run sets the bit at 10 and not at 9, holds it, clears it, lets the set win over a clearing write or clears it by a core reset, so every mutant of the new lines survives. The ``registers`` run writes 0xFFFF_F9FF to STATUS to show that read-only bits ignore writes, and on A1 that write clears bit 12, so it no longer says anything about the bit.
     - The patch changes the model (bit 12, set by the count, cleared by a core reset and by a write of 1, the set winning) and adds the phase ``stash_high``: 9 to 11 entries and back by deletes, writes of 1 at 9 and in the last cycle at 10, a write of every bit but 12, a register reset, a clear and a core reset under traffic. It runs alone with ``+test=stash_high`` and at the end of the ``registers`` run, after a core reset, since a level takes at most 12 runs. The read-only check of the ``registers`` run is unchanged, and the phase checks that a write of 0 to bit 12 leaves it.
     - runs ``registers`` and ``stash_high`` on the patched RTL; six bad copies (``make check-a1-bench-cases``); ``stash_high`` on the final A1 netlist; sign-off mutants of ``ecmp_classifier_a1``
   * - E4
     - medium
     - The cluster is 15 um from the decode, but three of its eight inputs come from far away. The reset tap ``net6143`` is driven by ``load_slew6243`` at (619.4, 276.2) um and ``u_reg_file._0013_`` by ``u_reg_file.access_wdata[12]`` at (622.4, 279.2) um, about 46 and 49 um above the cluster, besides the 54 um to the stash count. That is about 200 um of new M2 and M3 wire, about 40 fF by the plan's own 5 fF for 25 um, and the plan's Timing section names only the set and read paths. ``_2252_`` is the QN of the SDFHx1 ``u_move_engine.stash_count[1]``, which also drives three gates of the engine directly, so its branch slows the engine's stash paths. ``u_reg_file._0160_`` is the output of an OR4x1 that synthesis buffered for its 30 loads (``rebuffer1746``).
     - Not taken. The taps stay as planned, because their wires lie on M1 to M3 (``_2252_`` has one short M4 piece), so a branch to them needs no held layer. ``net5536`` runs up to M6 and ``net5291`` up to M5, and a branch to them could move wire on held layers. The new wire costs no slack that matters: the worst setup path through the spares has 88.7 ps at SS (``u_reg_file.access_addr[4]`` to ``u_reg_file.read_data[12]`` through the OAI22), and the worst slacks of the top at both corners are those of A0.
     - report of the paths through the used spares at SS and FF; flat timing and sign-off timing of ``ecmp_classifier_a1``
   * - E5
     - low
     - The plan gives no hold figure for the new paths and no repair that fits them. The shortest are the flop's own loop (QN, AOI22 and two NOR2) and the reset branch. The set path runs from flops on ``clknet_leaf_42_clk_core`` and ``clknet_leaf_44_clk_core`` to the spare on ``clknet_leaf_47_clk_core``, and ``u_reg_file.read_data[12]`` takes its clock through the read clock gate while its new start point sits on an ungated leaf. If hold fails, the cluster keeps one BUFx2 and three INVx2 of LVT, and the SLVT BUFx4 and INVx4 add little delay at FF and are the setup reserve of a second fix.
     - Measured, and no repair was needed. The worst hold slack through the spares at FF is 24.6 ps, on the flop's scan hop to ``spare_east_6_01_sdfhx1``, and 45.9 ps on its own loop. The cluster's buffers and inverters stay unused.
     - report of the paths through the used spares at FF; flat timing at FF; hold classes of the A1 top
   * - E6
     - medium
     - The plan says that M4 and V3 change by removal only and that the frozen check holds M5 to M9 and V4 to V8. The tapped net ``_2252_`` already runs on M4 beside the stash count flops (M1 to M4), and every changed net is routed again with M2 and M3 only, so M4 and V3 can change by more than the tie wire of the flop. The section also does not say that the base layers, the fill and the decaps must stay as in A0, which is the point of a metal-only revision.
     - The plan states the changed masks as the mask list gives them: M1, V1, M2, V2 and M3 gain and lose shapes, and V3 and M4 only lose them (the cut tie wire of the flop and a short piece of ``_2252_``). The frozen check holds the base layers (every cell, fill and decap in its place) and V4 upward, and the tile is the A0 tile.
     - frozen check of the sign-off of ``ecmp_classifier_a1``; the mask list; the stage's own cell check
   * - E7
     - medium
     - By its own rules the spare report fails on A1: eight spares have inputs on functional nets, a flop output reaches functional logic, and eight tie cells have lost their loads. The integration notes expect it to fail on exactly the used spares. A report that fails can't gate the release, so nothing then checks that only the eight planned spares were used and that every other spare of the top is still tied and fixed.
     - The spare report takes the used list that the stage writes and passes when exactly those spares changed and every other spare passes the A0 rules. Bad copies with a spare joined outside the list, a used spare left off the list, a listed spare left tied and a moved spare each fail.
     - spare report of ``ecmp_classifier_a1`` with the used list; ``make check-spare-report-a1``
   * - E8
     - low
     - Cutting a tie leaves the tie cell and its net (``spare_east_6_NN_lo``) with a driver and no load, eight such nets, while A0 leaves every spare output without a net. The don't-touch of these nets is lifted for the cut and not set again. A structure or LVS check can report one-pin nets. The functional ECO's sweep of cells without a load, if the A1 stage reused it, would delete the tie cells, which is a change of the base layers.
     - The stage runs no sweep, so the tie cells stay. A first A1 layout deleted each emptied tie net, so that the tie cell stood with an open output, and the sign-off's frozen figures then counted the eight tie cells as removed (``cells_removed: 8``), since a cell with no net at all drops out of its netlist. The tie nets therefore stay, each with its tie cell alone and no wire, as in the first prototype. The used spares, the tie nets and the new ``a1_*`` nets are set don't-touch again after the route.
     - structure and LVS checks of the sign-off of ``ecmp_classifier_a1``; spare report with the used list
   * - E9
     - medium
     - A host written for A1 reads bit 12 as 0 on an A0 part after every batch and concludes that the stash never reached 10. Every register reads the same on A0 and A1 until the stash is high, so the host can't tell that the bit is missing.
     - Not taken as a new bit, because the revision adds STATUS bit 12 alone and every other register bit stays as in A0. The specification states that the block has no revision register and that a host learns the revision from the chip's own, which the integration notes ask the integration to make readable.
     - document change
   * - E10
     - low
     - A host written for A0 that compares whole STATUS words, or checks that unlisted bits read 0, sees bit 12 at 1 after any command sequence that took the stash to 10, and it stays 1 until a write of 1 or a core reset. The interface specification never told hosts to ignore unlisted bits, and the project's own bench compares whole STATUS words.
     - The specification now states that unlisted bits read 0, are written as 0 and are ignored on read, and tells A0 drivers that bit 12 can read 1 on A1 until a write of 1 or a core reset.
     - document change; the ``stash_high`` phase compares STATUS with bit 12 from the model
   * - E11
     - low
     - With the count at 10 in the cycle of the clearing write, the bit stays 1. A host that clears before a batch and reads after it then reads 1 although the batch never took the stash to 10, and the re-check that the section suggests reads 1 for a stash that may already be at 9. The words "or is 1 again in the next cycle" and "clears it in the core cycle in which the register file performs the write" allow a dip, or a clear within the write cycle. The RTL never dips and changes the bit from the next cycle on, so a cycle-exact checker would have two answers.
     - The bullet now says that after a clearing write the bit is 1 from the next cycle on if the count was 10 or more in the write's cycle, and 0 otherwise, and that the host reads STATUS after the clearing write and starts a batch with bit 12 at 0.
     - bench run ``stash_high`` (writes of 1 at 9 entries and in the last cycle at 10)

We worked the mapping through the gate functions and the taps' drivers in the routed A0 netlist, and it agrees with the RTL. The first AOI22 gives c[3] and (c[2] or c[1]). ``u_reg_file._0160_`` is an OR4 of the access address bits that is 0 for address 0x07 alone, so the first NOR2 gives STATUS and data bit 12. ``u_reg_file._0097_`` is ``access_pending`` and ``access_write``, so the second AOI22 gives q and not w, and the two NOR2 give not reset and (set or hold). The OAI22 gives (STATUS and q) or the old bit. The old bit 12 cone reads KEY, the tail registers, LOCATION, TIMEOUT and PROGRESS only, so it is 0 for STATUS. ``net6143`` is ``core_reset`` itself (its QN through an INVx8 and buffers), so the bit clears at the third ``clk_core`` edge after ``rst_core_n`` falls, and every reset of the minimum length clears it. Apart from E2, the RTL hunk and the specification agree, including the read in the cycle of a change. The four-state run reads STATUS after reset and expects 0x400, and a flop left without its reset keeps bit 12 unknown through the hold term, so that run covers the missing reset pin. The read path ends at the read data register in the core domain, which loads only in the read cycle and holds while the acknowledgement is high, so the crossing into ``clk_reg`` gets no new path and no glitch. The flop stays on a ``clk_core`` leaf with its scan enable and its place in the chain, and ``spare_east_6_01_sdfhx1`` still takes its QN, so the chains and the scan shift are unchanged.
