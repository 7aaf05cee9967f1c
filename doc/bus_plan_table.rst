.. Generated file: do not edit.
.. Written by scripts/bus_plan.py from the facts of scripts/bus_plan.tcl, with: make bus-plan TOP_DB=build/tsu_top/final.odb

Generated from ``build/tsu_top/final.odb`` with routed wires, parasitics extracted from the routed wires
and propagated clocks, at the slow corner.

.. list-table:: Buses from the hub to the banks
   :header-rows: 1

   * - bus
     - route
     - bits
     - layers
     - stations
     - repeaters
     - feedthroughs
     - nets over banks
     - slack in (ps)
     - slack out (ps)
   * - command 0
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 0 to bank 0 (south edge)
     - 152
     - M2, M3, M4, M5, M6, M7
     - 1 (station 0)
     - 174
     - none
     - none
     - -9.2
     - +947.2
   * - command 1
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 1 to bank 1 (south edge)
     - 152
     - M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 155
     - none
     - 1 net on M6, M7
     - +13.8
     - +744.6
   * - command 2
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 2 to bank 2 (south edge)
     - 152
     - M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 223
     - none
     - 4 nets on M6, M7
     - -57.6
     - +846.0
   * - command 3
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 3 to bank 3 (south edge)
     - 152
     - M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 241
     - none
     - 4 nets on M6, M7
     - -90.2
     - +679.3
   * - command 4
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 4 to bank 4 (north edge)
     - 152
     - M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 174
     - none
     - none
     - -12.3
     - +957.6
   * - command 5
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 5 to bank 5 (north edge)
     - 152
     - M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 156
     - none
     - 1 net on M6, M7
     - +39.7
     - +753.8
   * - command 6
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 6 to bank 6 (north edge)
     - 152
     - M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 186
     - none
     - 4 nets on M6, M7
     - -76.1
     - +795.5
   * - command 7
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 7 to bank 7 (north edge)
     - 152
     - M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 230
     - none
     - 4 nets on M6, M7
     - -79.6
     - +671.9
   * - lookup 0
     - stations 1 to 3, u_hub, u_lkp_port to station 0 to bank 0 (south edge)
     - 44
     - M2, M3, M4, M5, M6, M7
     - 1 (station 0)
     - 127
     - none
     - 1 net on M6, M7
     - +256.2
     - +992.1
   * - lookup 1
     - stations 0, 2, 3, u_hub, u_lkp_port to station 1 to bank 1 (south edge)
     - 44
     - M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 82
     - none
     - 1 net on M6, M7
     - +390.1
     - +785.5
   * - lookup 2
     - stations 0, 1, 3, u_hub, u_lkp_port to station 2 to bank 2 (south edge)
     - 44
     - M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 73
     - none
     - 1 net on M6, M7
     - +376.1
     - +880.8
   * - lookup 3
     - stations 0 to 2, u_hub, u_lkp_port to station 3 to bank 3 (south edge)
     - 44
     - M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 134
     - none
     - 1 net on M6, M7
     - +247.1
     - +728.8
   * - lookup 4
     - stations 5 to 7, u_hub, u_lkp_port to station 4 to bank 4 (north edge)
     - 44
     - M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 125
     - none
     - 1 net on M6, M7
     - +218.8
     - +973.8
   * - lookup 5
     - stations 4, 6, 7, u_hub, u_lkp_port to station 5 to bank 5 (north edge)
     - 44
     - M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 88
     - none
     - 1 net on M6, M7
     - +349.3
     - +791.2
   * - lookup 6
     - stations 4, 5, 7, u_hub, u_lkp_port to station 6 to bank 6 (north edge)
     - 44
     - M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 66
     - none
     - 1 net on M6, M7
     - +377.6
     - +892.8
   * - lookup 7
     - stations 4 to 6, u_hub, u_lkp_port to station 7 to bank 7 (north edge)
     - 44
     - M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 133
     - none
     - 1 net on M6, M7
     - +112.7
     - +750.1
   * - reset and settings 0
     - u_axi_regs to station 0 to bank 0 (south edge)
     - 4
     - M2, M3, M4, M5, M6, M7
     - 1 (station 0)
     - 14
     - none
     - none
     - +539.8
     - +1013.1
   * - reset and settings 1
     - u_axi_regs to station 1 to bank 1 (south edge)
     - 4
     - M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 10
     - none
     - none
     - +623.7
     - +818.8
   * - reset and settings 2
     - u_axi_regs to station 2 to bank 2 (south edge)
     - 4
     - M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 7
     - none
     - none
     - +732.2
     - +910.4
   * - reset and settings 3
     - u_axi_regs to station 3 to bank 3 (south edge)
     - 4
     - M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 7
     - none
     - none
     - +524.7
     - +734.7
   * - reset and settings 4
     - u_axi_regs to station 4 to bank 4 (north edge)
     - 4
     - M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 14
     - none
     - none
     - +543.7
     - +1000.7
   * - reset and settings 5
     - u_axi_regs to station 5 to bank 5 (north edge)
     - 4
     - M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 12
     - none
     - none
     - +521.6
     - +821.4
   * - reset and settings 6
     - u_axi_regs to station 6 to bank 6 (north edge)
     - 4
     - M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 8
     - none
     - none
     - +616.0
     - +940.6
   * - reset and settings 7
     - u_axi_regs to station 7 to bank 7 (north edge)
     - 4
     - M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 7
     - none
     - none
     - +505.1
     - +721.7

.. list-table:: Buses from the banks to the hub
   :header-rows: 1

   * - bus
     - route
     - bits
     - layers
     - stations
     - repeaters
     - feedthroughs
     - nets over banks
     - slack in (ps)
     - slack out (ps)
   * - response 0
     - bank 0 (south edge) to station 0 to stations 1 to 3, top, u_hub, u_lkp_port
     - 80
     - M2, M3, M4, M5, M6, M7
     - 1 (station 0)
     - 30
     - none
     - 1 net on M6, M7
     - +623.1
     - -32.3
   * - response 1
     - bank 1 (south edge) to station 1 to stations 0, 2, 3, top, u_hub, u_lkp_port
     - 80
     - M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 0
     - none
     - none
     - +731.6
     - +17.5
   * - response 2
     - bank 2 (south edge) to station 2 to stations 0, 1, 3, top, u_hub, u_lkp_port
     - 80
     - M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 30
     - none
     - none
     - +678.7
     - -35.1
   * - response 3
     - bank 3 (south edge) to station 3 to stations 0 to 2, top, u_hub, u_lkp_port
     - 80
     - M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 57
     - none
     - 1 net on M6, M7
     - +807.2
     - -33.8
   * - response 4
     - bank 4 (north edge) to station 4 to stations 5 to 7, top, u_hub, u_lkp_port
     - 80
     - M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 34
     - none
     - none
     - +663.0
     - +57.1
   * - response 5
     - bank 5 (north edge) to station 5 to stations 4, 6, 7, top, u_hub, u_lkp_port
     - 80
     - M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 0
     - none
     - none
     - +742.3
     - +96.9
   * - response 6
     - bank 6 (north edge) to station 6 to stations 4, 5, 7, top, u_hub, u_lkp_port
     - 80
     - M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 28
     - none
     - 2 nets on M6, M7
     - +725.5
     - -31.4
   * - response 7
     - bank 7 (north edge) to station 7 to stations 4 to 6, top, u_hub, u_lkp_port
     - 80
     - M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 33
     - none
     - none
     - +806.8
     - -47.7
   * - acknowledgment 0
     - bank 0 (south edge) to station 0 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M2, M3, M4, M5, M6, M7
     - 1 (station 0)
     - 0
     - none
     - 1 net on M6, M7
     - +660.3
     - +16.2
   * - acknowledgment 1
     - bank 1 (south edge) to station 1 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 0
     - none
     - none
     - +810.3
     - +55.1
   * - acknowledgment 2
     - bank 2 (south edge) to station 2 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 2
     - none
     - none
     - +753.2
     - +39.2
   * - acknowledgment 3
     - bank 3 (south edge) to station 3 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 0
     - none
     - none
     - +760.7
     - -30.6
   * - acknowledgment 4
     - bank 4 (north edge) to station 4 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 0
     - none
     - 1 net on M6, M7
     - +683.5
     - +99.6
   * - acknowledgment 5
     - bank 5 (north edge) to station 5 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 0
     - none
     - none
     - +785.4
     - +89.4
   * - acknowledgment 6
     - bank 6 (north edge) to station 6 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 0
     - none
     - none
     - +757.4
     - +27.3
   * - acknowledgment 7
     - bank 7 (north edge) to station 7 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 0
     - none
     - none
     - +746.3
     - +3.0

.. list-table:: Port buses
   :header-rows: 1

   * - bus
     - route
     - bits
     - layers
     - stations
     - repeaters
     - feedthroughs
     - nets over banks
     - slack in (ps)
     - slack out (ps)
   * - fab_cmd
     - West pins to u_fab_port to top, u_axi_regs, u_inv_ctrl
     - 130
     - M2, M3, M4, M5, M6, M7
     - none
     - 30
     - none
     - none
     - -9.5
     - +289.0
   * - fab_rsp
     - stations 0 to 7, u_hub, u_inv_ctrl, u_lkp_port, u_walk_ctrl to u_fab_port to West pins
     - 66
     - M2, M3, M4, M5, M6, M7
     - none
     - 4
     - none
     - none
     - +55.7
     - -16.6
   * - ring_ack
     - North pins to u_ring_port to top
     - 34
     - M2, M3, M4, M5, M6, M7
     - none
     - 7
     - none
     - none
     - +220.1
     - +408.1
   * - ring_inv
     - u_inv_ctrl to u_ring_port to North pins
     - 130
     - M2, M3, M4, M5, M6, M7
     - none
     - 97
     - none
     - 14 nets on M6
     - -100.3
     - -100.3
   * - lkp_req
     - South pins to u_lkp_port to top
     - 98
     - M2, M3, M4, M5, M6, M7
     - none
     - 10
     - none
     - 32 nets on M6, M7
     - +31.8
     - +23.6
   * - lkp_rsp
     - u_hub, u_inv_ctrl, u_walk_ctrl to u_lkp_port to South pins
     - 98
     - M2, M3, M4, M5, M6, M7
     - none
     - 85
     - none
     - 53 nets on M6, M7
     - -181.1
     - +6.3
   * - walk_fill
     - South pins to u_walk_ctrl to stations 0 to 7, top, u_axi_regs, u_hub
     - 130
     - M2, M3, M4, M5, M6, M7
     - none
     - 42
     - none
     - 20 nets on M6, M7
     - -34.1
     - -90.2
   * - walk_req
     - u_ctx_table to u_walk_ctrl to South pins
     - 66
     - M2, M3, M4, M5, M6, M7
     - none
     - 84
     - none
     - 14 nets on M6, M7
     - -172.2
     - -96.8
   * - axi_ar
     - East pins to u_axi_regs to top, u_ctx_table, u_ring_port
     - 14
     - M2, M3, M4, M5, M6
     - none
     - 8
     - none
     - none
     - +912.5
     - +81.3
   * - axi_aw
     - East pins to u_axi_regs to top, u_ctx_table, u_ring_port
     - 14
     - M2, M3, M4, M5, M6
     - none
     - 8
     - none
     - none
     - +877.4
     - +81.3
   * - axi_b
     - u_axi_regs to East pins
     - 4
     - M2, M3, M4, M5, M6
     - none
     - 0
     - none
     - none
     - +455.1
     - +961.6
   * - axi_r
     - u_axi_regs to East pins
     - 36
     - M2, M3, M4, M5, M6
     - none
     - 1
     - none
     - none
     - +414.1
     - +951.1
   * - axi_w
     - East pins to u_axi_regs to top, u_ctx_table, u_ring_port
     - 38
     - M2, M3, M4, M5, M6, M7
     - none
     - 23
     - none
     - none
     - +932.8
     - +291.1

Left out as clocks, resets and scan: ``clk``, ``ctl_clk``, ``ctl_rst_n``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``.
