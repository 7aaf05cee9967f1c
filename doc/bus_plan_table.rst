.. Generated file: do not edit.
.. Written by scripts/bus_plan.py from the facts of scripts/bus_plan.tcl, with: make bus-plan TOP_DB=build/tsu_top/final.odb

Generated from ``build/tsu_top/final.odb`` with routed wires, parasitics extracted from the routed wires
and propagated clocks. Setup slack is at the slow corner (SS) and hold slack at
the fast corner (FF).

.. list-table:: Buses from the hub to the banks
   :header-rows: 1

   * - bus
     - route
     - bits
     - stations
     - spine
     - rows
     - repeaters
     - nets over banks
     - feedthroughs
   * - command 0
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 0 to bank 0 (south edge)
     - 152
     - station 0
     - M2, M3, M4, M5, M6, M7
     - none
     - BUF 141
     - none
     - none
   * - command 1
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 1 to bank 1 (south edge)
     - 152
     - station 1
     - M2, M3, M4, M5, M6, M7
     - none
     - BUF 127
     - none
     - none
   * - command 2
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 2 to bank 2 (south edge)
     - 152
     - station 2
     - M2, M3, M4, M5, M6, M7
     - none
     - BUF 178
     - none
     - none
   * - command 3
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 3 to bank 3 (south edge)
     - 152
     - station 3
     - M2, M3, M4, M5, M6, M7
     - none
     - BUF 252
     - none
     - none
   * - command 4
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 4 to bank 4 (north edge)
     - 152
     - station 4
     - M2, M3, M4, M5, M6, M7
     - none
     - BUF 140
     - none
     - none
   * - command 5
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 5 to bank 5 (north edge)
     - 152
     - station 5
     - M2, M3, M4, M5, M6, M7
     - none
     - BUF 127
     - none
     - none
   * - command 6
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 6 to bank 6 (north edge)
     - 152
     - station 6
     - M2, M3, M4, M5, M6, M7
     - none
     - BUF 154
     - none
     - none
   * - command 7
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 7 to bank 7 (north edge)
     - 152
     - station 7
     - M2, M3, M4, M5, M6, M7
     - none
     - BUF 233
     - none
     - none
   * - lookup 0
     - stations 1 to 7, u_hub, u_lkp_port to station 0 to bank 0 (south edge)
     - 44
     - station 0
     - M2, M3, M4, M5, M6, M7
     - M2, M3
     - BUF 98
     - none
     - none
   * - lookup 1
     - stations 0, 2, 3, 4, 5, 6, 7, u_hub, u_lkp_port to station 1 to bank 1 (south edge)
     - 44
     - station 1
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4
     - BUF 73
     - none
     - none
   * - lookup 2
     - stations 0, 1, 3, 4, 5, 6, 7, u_hub, u_lkp_port to station 2 to bank 2 (south edge)
     - 44
     - station 2
     - M2, M3, M4, M5, M6, M7
     - M2, M3
     - BUF 57, HB 6
     - none
     - none
   * - lookup 3
     - stations 0, 1, 2, 4, 5, 6, 7, u_hub, u_lkp_port to station 3 to bank 3 (south edge)
     - 44
     - station 3
     - M2, M3, M4, M5, M6, M7
     - M2, M3
     - BUF 117
     - none
     - none
   * - lookup 4
     - stations 0, 1, 2, 3, 5, 6, 7, u_hub, u_lkp_port to station 4 to bank 4 (north edge)
     - 44
     - station 4
     - M2, M3, M4, M5, M6, M7
     - M2, M3
     - BUF 99
     - none
     - none
   * - lookup 5
     - stations 0, 1, 2, 3, 4, 6, 7, u_hub, u_lkp_port to station 5 to bank 5 (north edge)
     - 44
     - station 5
     - M2, M3, M4, M5, M6, M7
     - M2, M3
     - BUF 61
     - none
     - none
   * - lookup 6
     - stations 0, 1, 2, 3, 4, 5, 7, u_hub, u_lkp_port to station 6 to bank 6 (north edge)
     - 44
     - station 6
     - M2, M3, M4, M5, M6, M7
     - M2, M3
     - BUF 52, HB 9
     - none
     - none
   * - lookup 7
     - stations 0 to 6, u_hub, u_lkp_port to station 7 to bank 7 (north edge)
     - 44
     - station 7
     - M2, M3, M4, M5, M6, M7
     - M2, M3
     - BUF 117
     - none
     - none
   * - reset and settings 0
     - u_axi_regs to station 0 to bank 0 (south edge)
     - 4
     - station 0
     - M2, M3, M4, M5, M6
     - none
     - BUF 11, HB 1
     - none
     - none
   * - reset and settings 1
     - u_axi_regs to station 1 to bank 1 (south edge)
     - 4
     - station 1
     - M2, M3, M4, M5, M6
     - none
     - BUF 8, HB 1
     - none
     - none
   * - reset and settings 2
     - u_axi_regs to station 2 to bank 2 (south edge)
     - 4
     - station 2
     - M2, M3, M4, M5, M6
     - none
     - BUF 6, HB 3
     - none
     - none
   * - reset and settings 3
     - u_axi_regs to station 3 to bank 3 (south edge)
     - 4
     - station 3
     - M2, M3, M4, M5, M6
     - none
     - HB 4
     - none
     - none
   * - reset and settings 4
     - u_axi_regs to station 4 to bank 4 (north edge)
     - 4
     - station 4
     - M2, M3, M4, M5, M6
     - none
     - BUF 11
     - none
     - none
   * - reset and settings 5
     - u_axi_regs to station 5 to bank 5 (north edge)
     - 4
     - station 5
     - M2, M3, M4, M5, M6
     - none
     - BUF 10
     - none
     - none
   * - reset and settings 6
     - u_axi_regs to station 6 to bank 6 (north edge)
     - 4
     - station 6
     - M2, M3, M4, M5, M6
     - none
     - BUF 5, HB 2
     - none
     - none
   * - reset and settings 7
     - u_axi_regs to station 7 to bank 7 (north edge)
     - 4
     - station 7
     - M2, M3, M4, M5
     - none
     - HB 4
     - none
     - none

.. list-table:: Buses from the banks to the hub
   :header-rows: 1

   * - bus
     - route
     - bits
     - stations
     - spine
     - rows
     - repeaters
     - nets over banks
     - feedthroughs
   * - response 0
     - bank 0 (south edge) to station 0 to stations 1 to 7, u_hub, u_lkp_port
     - 80
     - station 0
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5
     - BUF 32, HB 26
     - none
     - none
   * - response 1
     - bank 1 (south edge) to station 1 to stations 0, 2, 3, 4, 5, 6, 7, u_hub, u_lkp_port
     - 80
     - station 1
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5
     - BUF 6, HB 44
     - none
     - none
   * - response 2
     - bank 2 (south edge) to station 2 to stations 0, 1, 3, 4, 5, 6, 7, u_hub, u_lkp_port
     - 80
     - station 2
     - M2, M3, M4, M5, M6
     - none
     - BUF 27, HB 33
     - none
     - none
   * - response 3
     - bank 3 (south edge) to station 3 to stations 0, 1, 2, 4, 5, 6, 7, u_hub, u_lkp_port
     - 80
     - station 3
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5
     - BUF 36, HB 23
     - none
     - none
   * - response 4
     - bank 4 (north edge) to station 4 to stations 0, 1, 2, 3, 5, 6, 7, u_hub, u_lkp_port
     - 80
     - station 4
     - M2, M3, M4, M5, M6, M7
     - none
     - BUF 29, HB 23
     - none
     - none
   * - response 5
     - bank 5 (north edge) to station 5 to stations 0, 1, 2, 3, 4, 6, 7, u_hub, u_lkp_port
     - 80
     - station 5
     - M2, M3, M4, M5, M6, M7
     - none
     - BUF 7, HB 28
     - none
     - none
   * - response 6
     - bank 6 (north edge) to station 6 to stations 0, 1, 2, 3, 4, 5, 7, u_hub, u_lkp_port
     - 80
     - station 6
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 21, HB 40
     - 1 on M6, M7
     - none
   * - response 7
     - bank 7 (north edge) to station 7 to stations 0 to 6, u_hub, u_lkp_port
     - 80
     - station 7
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 31, HB 25
     - none
     - none
   * - acknowledgment 0
     - bank 0 (south edge) to station 0 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - station 0
     - M2, M3, M4, M5, M6, M7
     - none
     - HB 10
     - none
     - none
   * - acknowledgment 1
     - bank 1 (south edge) to station 1 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - station 1
     - M2, M3, M4, M5, M6
     - none
     - HB 11
     - none
     - none
   * - acknowledgment 2
     - bank 2 (south edge) to station 2 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - station 2
     - M2, M3, M4, M5, M6, M7
     - none
     - HB 1
     - none
     - none
   * - acknowledgment 3
     - bank 3 (south edge) to station 3 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - station 3
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5
     - HB 8
     - none
     - none
   * - acknowledgment 4
     - bank 4 (north edge) to station 4 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - station 4
     - M2, M3, M4, M5, M6
     - M2, M3
     - none
     - none
     - none
   * - acknowledgment 5
     - bank 5 (north edge) to station 5 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - station 5
     - M2, M3, M4, M5, M6, M7
     - M2, M3
     - HB 11
     - none
     - none
   * - acknowledgment 6
     - bank 6 (north edge) to station 6 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - station 6
     - M2, M3, M4, M5, M6
     - M2, M3
     - HB 11
     - none
     - none
   * - acknowledgment 7
     - bank 7 (north edge) to station 7 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - station 7
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4
     - HB 8
     - none
     - none

.. list-table:: Port buses
   :header-rows: 1

   * - bus
     - route
     - bits
     - stations
     - spine
     - rows
     - repeaters
     - nets over banks
     - feedthroughs
   * - fab_cmd
     - West pins to u_fab_port to u_axi_regs, u_inv_ctrl
     - 130
     - none
     - M2, M3, M4, M5, M6, M7
     - none
     - BUF 110, HB 224
     - none
     - none
   * - fab_rsp
     - stations 0 to 7, u_hub, u_inv_ctrl, u_lkp_port, u_walk_ctrl to u_fab_port to West pins
     - 66
     - none
     - M2, M3, M4, M5, M6
     - none
     - BUF 16
     - none
     - none
   * - ring_ack
     - North pins to u_ring_port to none
     - 34
     - none
     - none
     - M2, M3, M4, M5, M6, M7
     - BUF 37, HB 125
     - none
     - none
   * - ring_inv
     - u_inv_ctrl to u_ring_port to North pins
     - 130
     - none
     - M2, M3
     - M2, M3, M4, M5, M6, M7
     - BUF 148, HB 4
     - 37 on M6, M7
     - none
   * - lkp_req
     - South pins to u_lkp_port to none
     - 98
     - none
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 111, HB 271
     - 26 on M6, M7
     - none
   * - lkp_rsp
     - u_hub, u_inv_ctrl, u_walk_ctrl to u_lkp_port to South pins
     - 98
     - none
     - M2, M3, M4, M5, M6
     - M2, M3, M4, M5, M6, M7
     - BUF 57, HB 1
     - 45 on M6, M7
     - none
   * - walk_fill
     - South pins to u_walk_ctrl to stations 0 to 7, u_axi_regs, u_hub
     - 130
     - none
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 100, HB 220
     - 14 on M6, M7
     - none
   * - walk_req
     - u_ctx_table to u_walk_ctrl to South pins
     - 66
     - none
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 83, HB 44
     - 15 on M6, M7
     - none
   * - axi_ar
     - East pins to u_axi_regs to u_ctx_table, u_ring_port
     - 14
     - none
     - M2, M3, M4, M5, M6
     - M2, M3, M4, M5, M6
     - BUF 26, HB 2
     - none
     - none
   * - axi_aw
     - East pins to u_axi_regs to u_ctx_table, u_ring_port
     - 14
     - none
     - M2, M3, M4, M5, M6
     - M2, M3, M4, M5, M6
     - BUF 29, HB 2
     - none
     - none
   * - axi_b
     - u_clk_rst to u_axi_regs to East pins
     - 4
     - none
     - M2, M3, M4, M5, M6
     - M2, M3
     - BUF 2, HB 1
     - none
     - none
   * - axi_r
     - u_clk_rst to u_axi_regs to East pins
     - 36
     - none
     - M2, M3, M4, M5, M6
     - M2, M3, M4, M5, M6
     - BUF 2, HB 33
     - none
     - none
   * - axi_w
     - East pins to u_axi_regs to u_ctx_table, u_ring_port
     - 38
     - none
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 50, HB 2
     - none
     - none

.. list-table:: Segment slack
   :header-rows: 1

   * - bus
     - segment
     - setup at SS (ps)
     - hold at FF (ps)
   * - command 0
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 0
     - +46.8
     - +88.3
   * - command 0
     - station 0 to bank 0 (south edge)
     - +743.9
     - +55.1
   * - command 1
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 1
     - +48.9
     - +40.5
   * - command 1
     - station 1 to bank 1 (south edge)
     - +732.1
     - +59.3
   * - command 2
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 2
     - +104.7
     - +64.7
   * - command 2
     - station 2 to bank 2 (south edge)
     - +773.6
     - +45.0
   * - command 3
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 3
     - +17.1
     - +132.9
   * - command 3
     - station 3 to bank 3 (south edge)
     - +740.0
     - +58.6
   * - command 4
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 4
     - +53.6
     - +88.2
   * - command 4
     - station 4 to bank 4 (north edge)
     - +743.5
     - +56.2
   * - command 5
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 5
     - +34.6
     - +45.2
   * - command 5
     - station 5 to bank 5 (north edge)
     - +750.4
     - +61.9
   * - command 6
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 6
     - +91.3
     - +67.2
   * - command 6
     - station 6 to bank 6 (north edge)
     - +765.4
     - +42.1
   * - command 7
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 7
     - +19.5
     - +130.8
   * - command 7
     - station 7 to bank 7 (north edge)
     - +732.3
     - +56.3
   * - lookup 0
     - stations 1 to 7, u_hub, u_lkp_port to station 0
     - +163.0
     - +122.1
   * - lookup 0
     - station 0 to bank 0 (south edge)
     - +812.5
     - +60.2
   * - lookup 1
     - stations 0, 2, 3, 4, 5, 6, 7, u_hub, u_lkp_port to station 1
     - +283.7
     - +71.5
   * - lookup 1
     - station 1 to bank 1 (south edge)
     - +801.5
     - +59.9
   * - lookup 2
     - stations 0, 1, 3, 4, 5, 6, 7, u_hub, u_lkp_port to station 2
     - +266.5
     - +19.5
   * - lookup 2
     - station 2 to bank 2 (south edge)
     - +764.7
     - +57.5
   * - lookup 3
     - stations 0, 1, 2, 4, 5, 6, 7, u_hub, u_lkp_port to station 3
     - +195.9
     - +111.9
   * - lookup 3
     - station 3 to bank 3 (south edge)
     - +807.0
     - +58.2
   * - lookup 4
     - stations 0, 1, 2, 3, 5, 6, 7, u_hub, u_lkp_port to station 4
     - +186.8
     - +118.8
   * - lookup 4
     - station 4 to bank 4 (north edge)
     - +809.4
     - +61.3
   * - lookup 5
     - stations 0, 1, 2, 3, 4, 6, 7, u_hub, u_lkp_port to station 5
     - +256.2
     - +62.3
   * - lookup 5
     - station 5 to bank 5 (north edge)
     - +781.5
     - +63.6
   * - lookup 6
     - stations 0, 1, 2, 3, 4, 5, 7, u_hub, u_lkp_port to station 6
     - +278.8
     - +33.2
   * - lookup 6
     - station 6 to bank 6 (north edge)
     - +745.6
     - +42.3
   * - lookup 7
     - stations 0 to 6, u_hub, u_lkp_port to station 7
     - +215.0
     - +119.5
   * - lookup 7
     - station 7 to bank 7 (north edge)
     - +822.5
     - +53.7
   * - reset and settings 0
     - u_axi_regs to station 0
     - +537.2
     - +57.3
   * - reset and settings 0
     - station 0 to bank 0 (south edge)
     - +804.9
     - +74.1
   * - reset and settings 1
     - u_axi_regs to station 1
     - +671.8
     - +43.0
   * - reset and settings 1
     - station 1 to bank 1 (south edge)
     - +798.0
     - +74.9
   * - reset and settings 2
     - u_axi_regs to station 2
     - +698.1
     - +56.4
   * - reset and settings 2
     - station 2 to bank 2 (south edge)
     - +780.8
     - +73.3
   * - reset and settings 3
     - u_axi_regs to station 3
     - +831.5
     - +31.4
   * - reset and settings 3
     - station 3 to bank 3 (south edge)
     - +777.4
     - +73.7
   * - reset and settings 4
     - u_axi_regs to station 4
     - +543.7
     - +23.0
   * - reset and settings 4
     - station 4 to bank 4 (north edge)
     - +790.2
     - +78.4
   * - reset and settings 5
     - u_axi_regs to station 5
     - +584.9
     - +33.2
   * - reset and settings 5
     - station 5 to bank 5 (north edge)
     - +799.9
     - +60.5
   * - reset and settings 6
     - u_axi_regs to station 6
     - +715.9
     - +37.9
   * - reset and settings 6
     - station 6 to bank 6 (north edge)
     - +822.5
     - +66.3
   * - reset and settings 7
     - u_axi_regs to station 7
     - +914.9
     - +49.5
   * - reset and settings 7
     - station 7 to bank 7 (north edge)
     - +831.4
     - +70.7
   * - response 0
     - bank 0 (south edge) to station 0
     - +737.6
     - +30.5
   * - response 0
     - station 0 to stations 1 to 7, u_hub, u_lkp_port
     - +28.5
     - +35.3
   * - response 1
     - bank 1 (south edge) to station 1
     - +705.4
     - +28.9
   * - response 1
     - station 1 to stations 0, 2, 3, 4, 5, 6, 7, u_hub, u_lkp_port
     - +23.0
     - +8.7
   * - response 2
     - bank 2 (south edge) to station 2
     - +704.0
     - +32.3
   * - response 2
     - station 2 to stations 0, 1, 3, 4, 5, 6, 7, u_hub, u_lkp_port
     - +15.4
     - +33.1
   * - response 3
     - bank 3 (south edge) to station 3
     - +741.4
     - +28.7
   * - response 3
     - station 3 to stations 0, 1, 2, 4, 5, 6, 7, u_hub, u_lkp_port
     - +26.8
     - +24.6
   * - response 4
     - bank 4 (north edge) to station 4
     - +742.9
     - +32.5
   * - response 4
     - station 4 to stations 0, 1, 2, 3, 5, 6, 7, u_hub, u_lkp_port
     - +45.2
     - +50.5
   * - response 5
     - bank 5 (north edge) to station 5
     - +697.4
     - +26.1
   * - response 5
     - station 5 to stations 0, 1, 2, 3, 4, 6, 7, u_hub, u_lkp_port
     - +60.9
     - +11.8
   * - response 6
     - bank 6 (north edge) to station 6
     - +760.7
     - +29.1
   * - response 6
     - station 6 to stations 0, 1, 2, 3, 4, 5, 7, u_hub, u_lkp_port
     - +21.6
     - +35.3
   * - response 7
     - bank 7 (north edge) to station 7
     - +772.0
     - +31.3
   * - response 7
     - station 7 to stations 0 to 6, u_hub, u_lkp_port
     - +16.4
     - +50.0
   * - acknowledgment 0
     - bank 0 (south edge) to station 0
     - +794.7
     - +35.6
   * - acknowledgment 0
     - station 0 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - +36.4
     - +92.5
   * - acknowledgment 1
     - bank 1 (south edge) to station 1
     - +805.9
     - +30.5
   * - acknowledgment 1
     - station 1 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - +128.5
     - +86.5
   * - acknowledgment 2
     - bank 2 (south edge) to station 2
     - +683.0
     - +34.8
   * - acknowledgment 2
     - station 2 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - +117.1
     - +81.9
   * - acknowledgment 3
     - bank 3 (south edge) to station 3
     - +750.8
     - +32.6
   * - acknowledgment 3
     - station 3 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - +66.8
     - +84.0
   * - acknowledgment 4
     - bank 4 (north edge) to station 4
     - +689.2
     - +32.6
   * - acknowledgment 4
     - station 4 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - +65.9
     - +76.4
   * - acknowledgment 5
     - bank 5 (north edge) to station 5
     - +811.6
     - +32.2
   * - acknowledgment 5
     - station 5 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - +145.6
     - +96.5
   * - acknowledgment 6
     - bank 6 (north edge) to station 6
     - +775.8
     - +28.5
   * - acknowledgment 6
     - station 6 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - +27.1
     - +103.4
   * - acknowledgment 7
     - bank 7 (north edge) to station 7
     - +766.9
     - +33.6
   * - acknowledgment 7
     - station 7 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - +40.4
     - +91.6
   * - fab_cmd
     - West pins to u_fab_port
     - +80.9
     - +27.2
   * - fab_cmd
     - u_fab_port to u_axi_regs, u_inv_ctrl
     - +294.4
     - +20.4
   * - fab_rsp
     - stations 0 to 7, u_hub, u_inv_ctrl, u_lkp_port, u_walk_ctrl to u_fab_port
     - +89.8
     - +32.0
   * - fab_rsp
     - u_fab_port to West pins
     - +57.2
     - +30.1
   * - ring_ack
     - North pins to u_ring_port
     - +138.2
     - +47.9
   * - ring_ack
     - u_ring_port to none
     - +499.3
     - +39.7
   * - ring_inv
     - u_inv_ctrl to u_ring_port
     - +52.8
     - +17.8
   * - ring_inv
     - u_ring_port to North pins
     - +52.8
     - +27.7
   * - lkp_req
     - South pins to u_lkp_port
     - +2.8
     - -0.0
   * - lkp_req
     - u_lkp_port to none
     - +16.5
     - +35.9
   * - lkp_rsp
     - u_hub, u_inv_ctrl, u_walk_ctrl to u_lkp_port
     - +15.7
     - +33.5
   * - lkp_rsp
     - u_lkp_port to South pins
     - +55.3
     - +40.9
   * - walk_fill
     - South pins to u_walk_ctrl
     - +194.0
     - +19.4
   * - walk_fill
     - u_walk_ctrl to stations 0 to 7, u_axi_regs, u_hub
     - +18.5
     - +29.4
   * - walk_req
     - u_ctx_table to u_walk_ctrl
     - +27.9
     - +25.5
   * - walk_req
     - u_walk_ctrl to South pins
     - +21.5
     - +3.0
   * - axi_ar
     - East pins to u_axi_regs
     - +854.4
     - +31.0
   * - axi_ar
     - u_axi_regs to u_ctx_table, u_ring_port
     - +16.5
     - +3.9
   * - axi_aw
     - East pins to u_axi_regs
     - +849.1
     - +29.1
   * - axi_aw
     - u_axi_regs to u_ctx_table, u_ring_port
     - +16.5
     - +3.9
   * - axi_b
     - u_clk_rst to u_axi_regs
     - +592.7
     - +33.9
   * - axi_b
     - u_axi_regs to East pins
     - +882.7
     - +33.9
   * - axi_r
     - u_clk_rst to u_axi_regs
     - +471.8
     - +34.3
   * - axi_r
     - u_axi_regs to East pins
     - +873.6
     - +37.5
   * - axi_w
     - East pins to u_axi_regs
     - +871.4
     - +25.3
   * - axi_w
     - u_axi_regs to u_ctx_table, u_ring_port
     - +264.2
     - +2.7

Left out as clocks, resets and scan: ``clk``, ``ctl_clk``, ``ctl_rst_n``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``.
