Interface corrections after release 2.2
=======================================

Four statements of the interface specification did not match the design, and eight cases were left unstated. In each case the design's behaviour is acceptable to a host, so we changed the documents and kept the RTL. The plan and the integration notes changed where they repeat a statement. The RTL, the bench, the constraints, the layouts and every GDS are those of release 2.2.

Statements corrected
--------------------

.. list-table::
   :header-rows: 1

   * - Statement
     - What the design does
     - Now
   * - A timed-out command ends 3 to 9 cycles after the firing.
     - A clear clears its stash entries one a cycle in its first 12 cycles in ``CLEAR``. That work needs no tile, so it runs on after the firing, and the waiting decode marks ``CLEAR`` only once it is done. A clear at a limit of 1 ends at STATUS cycles 17.
     - 3 to 9 cycles, and for a clear up to the stash depth plus 4 (16). The plan's derivation and its table of end states say the same.
   * - A repair delete that times out with a step leaves the key stored once and is never repeated.
     - The repair of a key stored in the table and in the stash removes the table copy, and its refill can take the key's own stash copy, the lowest valid entry. Timed out in ``REFILL_WAIT`` it leaves the same key twice, with STATUS bit 11 at 1 and the key in PROGRESS, as the delete table's 4-step row says.
     - The repair is repeated while bit 11 names a key, which can be the same one. The host procedure says the same.
   * - The stash count rises in the cycle in which busy falls.
     - The engine raises the count as it leaves ``MOVE_FINISH``, its busy falls a cycle later, and STATUS busy falls on the done pulse one more cycle later.
     - The count rises two core cycles before STATUS shows busy at 0.
   * - Outcome stashed: the last displaced entry or the new key went to the stash.
     - Only the eighth victim of a path goes to the stash, and the new key always takes a table slot.
     - The new key is gone from the row, which now names the eight moves.

One more sentence was wrong. It said that for limits above 65,526 a timed-out command shows STATUS cycles 65,535, but an end 3 cycles after a limit of 65,527 shows 65,530. It now says that a time-out whose end lies beyond 65,535 shows 65,535.

Gaps filled
-----------

* Release of the core reset, by edges: keys sampled at the first four ``clk_core`` edges after ``rst_core_n`` rises are dropped, and the core leaves reset at the fifth (reset synchronizer, then ``tile_reset`` and ``core_reset``).
* A CTRL write of the enable bit and keys in flight: keys offered while the write is in flight see either value, and keys offered after ``reg_ack`` rises see the new one. The register file performs the write before the acknowledgement starts back, and the key input registers the enable twice more.
* LOCATION after updated (the copy rewritten, table slot or stash index), stashed (the new key's table slot), and zero after full, not found, refused and cleared.
* The slot that a path's last entry and a refilled stash entry take: the first free one by way and then by slot, among the buckets of the path's last round or the refilled entry's four candidate buckets (plan, sections Insert and Delete, find and clear).
* A write at a core reset: the window of one ``clk_reg`` cycle is counted from the fall of ``rst_core_n``.
* The enable bit must stay 0 until a clear has ended (interface specification, section Commands, and the integration notes' bring-up).
* A clear written with lookups enabled is refused at once, without the wait for earlier steps.
* Either clock may run at any frequency up to its rated one, with no relation between the two. The access time of about 8 ``clk_reg`` cycles holds at the rated frequencies.

What was run and read
---------------------

Every item was traced in the RTL of release 2.2 (the 1.0 sources with the time-out and A1 patches), in the move engine, the register file, the register port, the key input and the reset synchronizers.

The clear's bound was also simulated. By the RTL the worst case is a clear that fires in ``CLEAR_START`` with nothing outstanding, which goes on into ``CLEAR`` and ends 16 cycles after the firing count, while one that fires in ``CLEAR`` ends sooner. A clear at a limit of 1 is that case, because the command start reaches the engine a cycle after the register file accepts the write, and a clear at a limit of 2 fires in ``CLEAR`` and ends 15 cycles after it. The runs used the bench's ``cycle`` run on the RTL in a copy outside the repository, with a phase that writes clears under low limits and with the bench's end check widened, at stash depth 12 and the rated clocks:

.. list-table::
   :header-rows: 1

   * - Case
     - Clears
     - STATUS cycles, all timed out
   * - one clear, nothing outstanding, limits 1 to 16
     - 16
     - 17 for limits 1 to 13, the limit plus 3 for 14 to 16
   * - a clear right after a timed-out clear, both under limits 20 to 140, those from 60 to 70 in two runs
     - 132
     - the limit plus 3 to plus 16
   * - the same with 0 to 9 core cycles between the two, limits 52 to 68
     - 170
     - the limit plus 3 to plus 16

The clock range was run with the bench's own runs on the same RTL, the core clock at 8 ns (``+period_ns=8.0``) and, in a copy with the register clock's period set to 20 ns, the register clock at 20 ns. At 20 ns the bench's core reset of 32 core cycles (29 ns) is shorter than the four register cycles that the specification asks for, and the first runs read X from the registers after it. The copy therefore also holds the core reset for 100 core cycles, and only those runs count:

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_core`` 8 ns
     - ``clk_reg`` 20 ns
   * - ``workload``
     - passes
     - passes
   * - ``reset_reg``
     - passes
     - passes
   * - ``reset_core``
     - fails on a KEY write across a core reset
     - passes
   * - ``registers``
     - fails in the ``stash_high`` race
     - fails in the check of a command written while busy and in the ``stash_high`` race
   * - ``cycle``
     - fails in the phase of writes around the firing cycle, then on the 1 ms watchdog
     - as at 8 ns

We read each failure. Each is a check timed for the rated clocks, and the phases after it did not run:

* In ``reset_core`` the write's request rose 2.8 ns before ``rst_core_n`` fell, within one ``clk_reg`` cycle of the fall, and the write was performed after the reset. The specification allows either end there, while the bench expects the write to be lost, as it always is at the rated clocks.
* The ``stash_high`` race moves a stash write against a register access in steps set for the rated clocks, and it starts outside the cycle that it looks for.
* The busy check writes a clear and expects it to be running two accesses later, which at 20 ns take about 350 core cycles, longer than the clear.
* The ``cycle`` run places its writes around the firing cycle by a fixed time, and its watchdog of 1 ms of simulated time is too short for the slower runs.

Not checked
-----------

* The repair case and the timing of the stash count were traced in the RTL and not simulated here, and the write window at a core reset was checked only by reasoning on the register port.
* The bench is unchanged. Its end check holds every timed-out command to the limit plus 9, a clear included, which is stricter than the specification now is. No phase times out a clear during its stash clearing, no phase repeats a repair whose refill takes the key's own stash copy, and no phase reads COUNTS in the last two busy cycles of a stashed insert.
* The bench's timed checks assume the rated clocks, as shown above, so the runs at slower clocks cover only part of the specification. No run covers a clock between the rated one and the ones run here, or a slower one.
