Release 1.1
===========

Release 1.1 adds the command time-out (interface specification, section Command time-out) as a functional ECO on the routed top of release 1.0. The tile is that of 1.0.

Commit ``0191bed`` was cloned into a new folder with an empty build, and ``make signoff SIGNOFF_FLAGS=--release`` was run. It rebuilt both 1.0 levels, signed them off, ran the 1.0 checks and hand-off, applied the ECO, signed off the ECO level under the same bars and ran the checks on the ECO layout. It took 57 minutes on 15 cores and ended with:

.. code-block:: text

   SIGNOFF PASS bank_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_classifier: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ecmp_classifier_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: GDS of the run (sha256)
   :header-rows: 1

   * - Level
     - GDS
   * - ``bank_tile``, 1.0 and 1.1
     - ``1da6f2d194bd246f9f3a352c0075e4ad05c0d24ae64d233f3745c93e33f09651``, as in release 1.0
   * - ``ecmp_classifier``, 1.0
     - ``734603d314936f9f5c3e958106b91f95436af0e781ea84b234cced9dae2c2c63``, as in release 1.0
   * - ``ecmp_classifier``, 1.1 (ECO)
     - ``003c4fcfcb51137a011e3f040f95373920d625276fdbaac4135452b2bf87d52a``, as in the two working builds before

Second rebuild
--------------

A second fresh clone, of ``dbcaef0``, ran the same ``make signoff SIGNOFF_FLAGS=--release`` with the sign-off runs at 10 cores while mutant draws shared the machine. It took 63 minutes and exited 0 with the same three SIGNOFF PASS lines, the same three GDS checksums and the same figures in every sign-off report and project check. Its ``make signoff`` also ran the 200-seed insert distribution of the patched bench, with the result given below. The README's figures name this run.

ECO figures
-----------

The sign-off of the ECO level compares its layout with the routed 1.0 top. Its frozen items (ports, pins, pin order, outline and the placement of every kept cell) show no change.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   cells_added 993 (at most 1100), cells_removed 537 (at most 600), cells_moved 0 (at most 0),
   nets_rerouted 2662 (at most 4000), cells_resized 0

.. list-table:: The top before and after the ECO
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup slack, sign-off (func SS)
     - +76.5 ps
     - +27.1 ps, at ``u_move_engine.found_slot[0]``
   * - Hold slack, sign-off (func FF)
     - +9.5 ps
     - +9.5 ps, the same path
   * - Flat setup, func SS
     - +59.4 ps
     - +20.2 ps
   * - Flat hold, SS and FF
     - +31.6 and +10.1 ps
     - +30.6 and +10.1 ps
   * - Synthesized cells
     - 15,881
     - 16,248
   * - Placed standard cells
     - 23,387
     - 23,843 (864 from the edit, 129 from repair, 537 swept)
   * - Wire length
     - 252,254 um
     - 264,623 um
   * - Power (sign-off workload)
     - 272.13 mW
     - 272.19 mW
   * - Static IR drop across both levels
     - 0.66%
     - 0.66%
   * - Port registers from the mean clock arrival, SS
     - 28.6 ps
     - 27.8 ps
   * - Mutants, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20 (survivors 6, 11, 13 and 21)
   * - Coverage, lines and branches
     - 98.9% and 97.0%
     - 99.0% and 98.3%

The setup margin is set by the lookup order of the time-out change, which now feeds the engine's ``found_slot`` register from the tiles' responses through a priority choice of the lowest way.

Checks on the ECO layout
------------------------

.. code-block:: text

   flat timing: func SS +20.2 / +30.6, func FF +283.8 / +10.1, shift SS +479.2 / +30.6, shift FF +695.6 / +10.1 (setup / hold, ps): PASS
   scan shift: PASS ecmp_classifier: 4 chains of 7920 7921 7921 7921 flops, 512 burst bits each, 3523 top scan flops and 8 tiles of 3520
   xcheck: PASS ecmp_classifier: results and register port known after both releases, 400 idle core cycles and 11 reads
   gate workload: PASS 2.000 lookups per cycle, latency 14 cycles, worst of 48 inserts 401 cycles
   gate starvation: PASS command 1 key d54af1: timed out, 0 moves, 1027 cycles, counts 3/0, tile 1 bucket 0 slot 1, 1 steps
   ir picture: VDD both levels: 4.13 mV, 0.66 % of 0.63 V; VSS both levels: 4.18 mV, 0.66 % of 0.63 V
   layout reports at SS, TT and FF, hold classes, cell list (SLVT 2.8%, no banned cell): PASS
   pin map: the ECO abstract gives the committed pin map of release 1.0 unchanged

The gate-level workload check runs the bench's workload and insert runs on the ECO netlist with the tile's final netlist, so both gate-level runs of the whole design passed on the ECO netlists, as did the starvation run.

Hand-off
--------

``make handoff`` delivered build/handoff/1.1/ with the tile's 1.0 folder and the top's views written on the ECO layout. The top's abstract is byte for byte that of 1.0. The hand-off constraints of the ECO top agree with sign-off's slack within 0.001 ps in both modes at SS, TT and FF, and each was read from the folder alone:

.. code-block:: text

   PASS ecmp_classifier_eco func SS: 518 figures (16 untimed in both), largest difference 0.001 ps, sign-off / hand-off worst setup 15.3 / 15.3, ports 105.2 / 105.2 | hold 30.6 / 30.6, ports 78.0 / 78.0
   PASS ecmp_classifier_eco func FF: 518 figures (16 untimed in both), largest difference 0.001 ps, sign-off / hand-off worst setup 283.8 / 283.8, ports 283.8 / 283.8 | hold 10.1 / 10.1, ports 14.0 / 14.0
   handoff read: PASS ecmp_classifier_fast.sdc

Insert time
-----------

In the first rebuild ``make insert-distribution-eco`` ran the 200-seed insert and workload runs on the patched RTL and bench in the same build after the run, because that commit named the target but left it out of ``make signoff``. The second rebuild ran it inside ``make signoff`` and gave the same table. No insert timed out (outcomes: 6,005 inserted, 2,403 stashed, 1,380 updated, 476 full), and the eight-move inserts have the median, 99th percentile and worst of release 1.0 (389, 413 and 424 cycles, over 2,409 inserts against 2,407):

.. code-block:: text

    moves   count  median   p99  worst  worst run
        8    2409   389.0   413    424  insert-69
     full     476   163.0   174    179  insert-180
      all   10264    49.0   406    424
   insert time: PASS, every insert within 512 cycles

Not run or open
---------------

* The DRC deck ran on the default draw of 429 of the ECO top's 2,145 windows, all clean. ``make drc-draws-ecmp_classifier_eco`` at ``a0155b0`` added seeds 1 and 2 on the same GDS (sha256 ``003c4fcf...d52a``), both clean, and the three draws covered 950 windows (44.3%). The other windows have not been checked:

  .. code-block:: text

     ecmp_classifier_eco_drc_seed1/report.json: drc pass, 429 windows, 279 of them new, 0 markers beyond a stock block's rules
     ecmp_classifier_eco_drc_seed2/report.json: drc pass, 429 windows, 242 of them new, 0 markers beyond a stock block's rules
     drc draws: 3 draws covered 950 of 2145 windows (44.3%)
* The project's own equivalence job on the routed ECO netlist gives no answer (run record Time-out ECO). The routed ECO netlist is proved by sign-off's equiv and rtl checks alone.
* The review cases of a firing in the stash release cycle, and of the drain of a refill after the delete of a stash entry, have no test (Design review of the ECMP classifier plan, section Command time-out, T3).
* The four mutant survivors are those of release 1.0 at the same draw, with the arguments and proofs of the run record Mutant survivors. Draws of seeds 1 and 2 on the patched RTL after the run left only tile mutants that the 1.0 draws of the same seeds had left (run record Mutant survivors, section Release 1.1).
