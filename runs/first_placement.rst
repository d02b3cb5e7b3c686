First placement
===============

Both levels were taken through floorplan, grid, scan-flop swap and timing-driven global and detailed placement, and timed at the slow corner with ideal clocks and estimated parasitics, with 5% OCV, 10% on the SRAMs and the clock uncertainty.

The tile met timing at once (WNS +47.3 ps). Its worst path is the result merge, from ``res0_in_hit`` through the slot select into ``res_out_group``, which has a 379 ps input budget. The counter update select follows at +75.4 ps.

The top missed by 129.2 ps on two endpoints::

    startpoint  u_reg_file.lookup_enable
    endpoint    u_key0_input.enable_local, u_key1_input.enable_local
    logic       one inverter and five buffers across 600 um; two buffers drive 50 fF each (330 ps)

The enable bit leaves the register block at the north end of the east strip and is needed in the west strip. It changes only on a register write, so one register was added halfway (``lookup_enable_halfway``) and the design was placed again. The enable now takes effect one cycle later, which no port can see, since a register write takes several cycles.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before
     - WNS after
     - TNS after
     - Hold before repair
   * - bank_tile
     - +47.3 ps
     - +47.3 ps
     - 0
     - -6.4 ps (input ports straight into registers)
   * - ecmp_classifier
     - -129.2 ps
     - +92.3 ps
     - 0
     - -49.8 ps (register port inputs, 100 ps hold uncertainty)

Placed cells: tile 13,167 (1,365 of them buffers added by placement), top 15,848, 121,184 for the whole design before the clock tree and hold repair. The floorplan check passed on both levels, the early sign-off gave PARTIAL with all its checks passing, and the placed tile netlist was proved equal to the RTL.

Not run: clock tree, hold repair, routing, extraction, IR drop and DRC. The top is timed through a tile view written from the placed tile without a clock tree, so its slack is an estimate.
