Speed grade 1.2 GHz
===================

Release 2.0 builds release 1.1 again at 833 ps (ECMP classifier plan, section Speed grade 1.2 GHz). Both levels are synthesized from the 1.1 sources against the grade's constraints and laid out by the 1.1 flow in the 1.0 outlines, in ``build/grade_1200`` (``make GRADE=1200 ...``). No RTL change was needed.

Release 1.1 at 833 ps
---------------------

``make path-classes-release_1_1_at_1200`` times the routed tile and ECO top of release 1.1 with the grade's constraints at SS, and both flat with stand-alone constraints written from the grade's on the ECO layout. The timer is the layout tool's, on the flow's parasitics. Endpoints under 0 ps::

   path classes of bank_tile at SS, clk_core period 833 ps, constraints constraints/bank_tile_1200.sdc
   command                    2      -16.6  u_command.update_positions[1][0]$_DFFE_PP_/QN -> u_command.counter_old[1]$_DFFE_PP_/D
   hash                       2       -7.7  u_search0.hash_source[5]$_DFF_P_/QN -> u_search0.u_gate_hash.u_cell/ENA
   sram_to_compare            2       -6.3  u_search1.word_b[101]$_DFF_P_/QN -> u_search1.compare_tail1_hit[2]$_DFF_P_/D
   port_out                   1       -1.0  u_search0.res_out_group[6]$_DFF_P_/QN -> res0_out_group[6]

   path classes of ecmp_classifier at SS, clk_core period 833 ps, constraints constraints/ecmp_classifier_1200.sdc
   move_engine_in             5      -60.7  gen_tile[7].u_tile/rsp_out_data[78] -> u_move_engine.found_slot[0]$_DFFE_PP_/D
   move_engine               13      -35.4  u_move_engine.state[5]$_SDFFE_PP0P_/QN -> u_move_engine.u_issue.row_bucket[1][0]$_SDFF_PP0_/D

   flat: 66 endpoints under 0.0 ps, worst move_engine_in -55.8, tile:command -16.6 in each class of 16

The plan's class table and the grade's means follow from these runs. The review of that plan is in the design review, section Speed grade 1.2 GHz.

First grade run
---------------

Synthesis at 833 ps met the clock by its layout estimate, with 5 ps to spare in the tile (11,932 cells, 1.4% SLVT) and 1 ps at the top (16,223 cells, 3.6% SLVT). The first layout stopped in the tile's clock tree stage: the bucket SRAMs' clocks led the registers' mean by 19 to 21 ps at the fast corner, outside the 40 +/- 16 ps that the stage allows, because the grade's tree has no tap within 8 ps of the arrival aimed at near those SRAMs. The grade's tile settings widen the tap window to 12 ps (leads of 19.2 to 44.4 ps). The SRAM inputs then took 57 hold buffers.

Both levels then routed with no router violation in under two minutes together. The tile's first whole sign-off passed slack (+14.7 ps) and failed ``electrical``: ``rsp_in_data[117]`` drove logic with no buffer. Setup repair after the tree had removed that port's buffer. The grade's tile settings leave buffer removal out of setup repair (``-skip_buffer_removal``), and the next run passed.

.. list-table:: Flow figures at the final stage (slow corner setup, fast corner hold, ps)
   :header-rows: 1

   * - Run
     - Tile setup
     - Tile hold
     - Top setup
     - Top hold
   * - first routed grade
     - +17.1
     - +7.3
     - +41.4
     - +10.4
   * - with port buffers kept
     - +20.0
     - +7.9
     - +19.6
     - +11.4

The top's figure moved because it reads the new tile's views. Sign-off reads the final top 10.6 ps better than the flow (+30.2 ps) and the final tile 7.1 ps worse (+12.9 ps).

Final layouts
-------------

``make GRADE=1200 path-classes-grade`` on the final layouts, endpoints under 50 ps::

   path classes of bank_tile at SS, clk_core period 833 ps, constraints constraints/bank_tile_1200.sdc
   port_out                 151       13.6  u_response.rsp_out_data[57]$_DFF_P_/QN -> rsp_out_data[57]
   port_in                    6       29.1  scan_in[3] -> u_search1.bucket_held_address[3]$_DFF_P_/SI
   sram_to_compare            3       36.4  u_search1.word_a[101]$_DFF_P_/QN -> u_search1.compare_tail1_hit[0]$_DFF_P_/D

   path classes of ecmp_classifier at SS, clk_core period 833 ps, constraints constraints/ecmp_classifier_1200.sdc
   move_engine_in             8       19.6  gen_tile[7].u_tile/rsp_out_data[68] -> u_move_engine.found_slot[1]$_DFFE_PP_/D
   stash                     12       48.0  u_stash_search1.src_port_6[2]$_DFF_P_/QN -> u_stash_search1.entry_group_7[7][5]$_DFF_P_/D

   flat, with the hand-off constraints of the grade's top
   move_engine_in             6       25.0  gen_tile[7].u_tile/u_response.rsp_out_data[68]$_DFF_P_/QN -> u_move_engine.found_slot[1]$_DFFE_PP_/D
   tile:sram_to_compare        24       36.4  gen_tile[0].u_tile/u_search1.word_a[101]$_DFF_P_/QN -> gen_tile[0].u_tile/u_search1.compare_tail1_hit[0]$_DFF_P_/D
   key_fanout                78       38.5  key1_src_port[15] -> u_key1_input.out_src_port[15]$_DFF_P_/D

Every class that failed at 833 ps on the 1.1 layouts now has room: the engine's response path +19.6 ps (from -60.7 ps), the engine's state +50 ps or more (from -35.4 ps), and the tile's command, hash and compare classes +36.4 ps or more (from -16.6 ps). The tile's thinnest class is now its result and response outputs, whose register sits at the pin with 263 ps of budget. The reserve measures of the plan (a shared clock trunk, useful skew, a retiming patch) were not used.

.. list-table:: Sign-off, release 1.1 at 909 ps against the grade at 833 ps (sign-off runs with ``--record``)
   :header-rows: 1

   * - Figure
     - ``bank_tile``
     - ``bank_tile_1200``
     - ``ecmp_classifier_eco``
     - ``ecmp_classifier_1200``
   * - verdict
     - PASS
     - PASS (28 checks)
     - PASS
     - PASS (29 checks)
   * - setup slack (ps)
     - +53.1
     - +12.9
     - +27.1
     - +30.2
   * - hold slack (ps)
     - +10.0
     - +8.8
     - +9.5
     - +11.2
   * - power at SS (mW)
     - 33.2
     - 36.3
     - 272.2
     - 297.3
   * - synthesis cells
     - 11,898
     - 11,932
     - 16,248
     - 16,223
   * - mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20

The tile's sign-off slack (+12.9 ps) is 7 ps below the flow's last figure (+20.0 ps), against 14 ps above it at 1.1 GHz. Its worst path is the functional-mode check on the first flop of scan chain 3 (``scan_in[3]`` to the SI pin of ``u_search1.bucket_held_address[3]``), which has the 200 ps of the tile's scan budget. The flow's timer gives that path +29.1 ps, and the difference lies in the port's driver and the extraction. Coverage: tile 97.3% of lines and 98.1% of branches, top 99.0% and 98.3%. The mutant survivors are those of release 1.1's default draws: tile 6 and 24, top 6, 11, 13 and 21, with the arguments of run record Mutant survivors.

Project checks
--------------

Run in the grade's build on the final layouts (``make GRADE=1200 grade-signoff`` runs them after both sign-offs).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, SS and FF, both modes
     - func SS setup +25.0 ps, hold +31.2 ps; FF hold +9.2 ps; shift SS +515.4 ps; all PASS
   * - layout reports, SS, TT and FF
     - tile 53.0% (1.1: 53.2%); insertion to the top's registers 603.6 / 432.7 / 335.5 ps (1.1: 580 / 421 / 330); port registers at most 15.8 ps from the mean of all the top's registers at SS (1.1: 27.8 ps), the tile's 19.1 ps (1.1: 9.5 ps); all PASS
   * - scan shift
     - tile 4 x 880 flops; top 7,920 to 7,921 flops a chain through all eight tiles; 512-bit bursts intact; PASS
   * - four-state reset runs
     - tile and top PASS
   * - gate-level workload and insert runs of the whole grade at 833 ps
     - 2.000 lookups a cycle, latency 14, worst of 50 inserts 404 cycles; PASS
   * - gate-level starvation run
     - the starved delete ends timed out at 1,027 cycles with one step; PASS
   * - hold buffers by class
     - tile 941 (1.1: 819), top 2,202 (1.1: 2,586); PASS
   * - cell-list reports, final layouts
     - no banned cell; SLVT tile 0.3%, top 3.8%
   * - static IR drop across both levels
     - tile 0.71% of 0.8%, top 0.71% of 1.7%, both levels 0.71% of 2.5%
   * - pin map against release 1.0
     - equal; PASS
   * - floorplan check of the top
     - PASS
   * - hand-off constraints against sign-off's slack, read from the folder alone
     - both levels, both modes, SS, TT and FF: largest difference 0.001 ps; every SDC read from its folder alone; PASS
   * - 200-seed insert distribution at 833 ps
     - eight moves: median 389, p99 411, worst 429 cycles over 2,413 inserts (1.1: 389, 413, 424 over 2,409); every insert within 512 cycles, none timed out; PASS
   * - equivalence of the synthesized netlists with the RTL (``make GRADE=1200 equiv-tile equiv-top``)
     - tile and top EQUIVALENT, the top against the patched sources with the tile as a black box; a top copy with one gate changed is NOT-EQUIVALENT (``check-equiv-top``)
   * - DRC draws of the tile, seeds 1 and 2
     - both clean; with the sign-off draw, 86 of 224 windows (38.4%)

The insert distribution runs the bench with its core clock at 833 ps, as sign-off does, so the register clock's ratio to it differs from 1.1's and the random command streams land on other cycles. The DRC draws of the grade's top are recorded in the run record Release 2.0.
