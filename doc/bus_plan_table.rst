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
     - M6, M7
     - BUF 153
     - 1 on M6, M7
     - none
   * - command 1
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 1 to bank 1 (south edge)
     - 152
     - station 1
     - M2, M3, M4, M5, M6, M7
     - M6, M7
     - BUF 131
     - 1 on M6, M7
     - none
   * - command 2
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 2 to bank 2 (south edge)
     - 152
     - station 2
     - M2, M3, M4, M5, M6, M7
     - M6, M7
     - BUF 193
     - 2 on M6, M7
     - none
   * - command 3
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 3 to bank 3 (south edge)
     - 152
     - station 3
     - M2, M3, M4, M5, M6, M7
     - M6, M7
     - BUF 291
     - 2 on M6, M7
     - none
   * - command 4
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 4 to bank 4 (north edge)
     - 152
     - station 4
     - M2, M3, M4, M5, M6, M7
     - M6, M7
     - BUF 148
     - 1 on M6, M7
     - none
   * - command 5
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 5 to bank 5 (north edge)
     - 152
     - station 5
     - M2, M3, M4, M5, M6, M7
     - M6, M7
     - BUF 137
     - 1 on M6, M7
     - none
   * - command 6
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 6 to bank 6 (north edge)
     - 152
     - station 6
     - M2, M3, M4, M5, M6, M7
     - M6, M7
     - BUF 190
     - 2 on M6, M7
     - none
   * - command 7
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 7 to bank 7 (north edge)
     - 152
     - station 7
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M6, M7
     - BUF 287
     - 2 on M6, M7
     - none
   * - lookup 0
     - u_hub, u_lkp_port to station 0 to bank 0 (south edge)
     - 44
     - station 0
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 130
     - 6 on M6, M7
     - none
   * - lookup 1
     - u_hub, u_lkp_port to station 1 to bank 1 (south edge)
     - 44
     - station 1
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 95
     - 6 on M6, M7
     - none
   * - lookup 2
     - u_hub, u_lkp_port to station 2 to bank 2 (south edge)
     - 44
     - station 2
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 88, HB 4
     - 2 on M6, M7
     - none
   * - lookup 3
     - u_hub, u_lkp_port to station 3 to bank 3 (south edge)
     - 44
     - station 3
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 137
     - 1 on M6, M7
     - none
   * - lookup 4
     - u_hub, u_lkp_port to station 4 to bank 4 (north edge)
     - 44
     - station 4
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 131
     - 6 on M6, M7
     - none
   * - lookup 5
     - u_hub, u_lkp_port to station 5 to bank 5 (north edge)
     - 44
     - station 5
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 95
     - 7 on M6, M7
     - none
   * - lookup 6
     - u_hub, u_lkp_port to station 6 to bank 6 (north edge)
     - 44
     - station 6
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 70, HB 4
     - 2 on M6, M7
     - none
   * - lookup 7
     - u_hub, u_lkp_port to station 7 to bank 7 (north edge)
     - 44
     - station 7
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 133
     - 1 on M6, M7
     - none
   * - reset and settings 0
     - u_axi_regs to station 0 to bank 0 (south edge)
     - 4
     - station 0
     - M2, M3, M4, M5, M6, M7
     - none
     - BUF 12, HB 1
     - none
     - none
   * - reset and settings 1
     - u_axi_regs to station 1 to bank 1 (south edge)
     - 4
     - station 1
     - M2, M3, M4, M5, M6, M7
     - none
     - BUF 9
     - none
     - none
   * - reset and settings 2
     - u_axi_regs to station 2 to bank 2 (south edge)
     - 4
     - station 2
     - M2, M3, M4, M5, M6, M7
     - none
     - BUF 5
     - none
     - none
   * - reset and settings 3
     - u_axi_regs to station 3 to bank 3 (south edge)
     - 4
     - station 3
     - M2, M3, M4, M5, M6
     - none
     - HB 1
     - none
     - none
   * - reset and settings 4
     - u_axi_regs to station 4 to bank 4 (north edge)
     - 4
     - station 4
     - M2, M3, M4, M5, M6, M7
     - none
     - BUF 12, HB 1
     - none
     - none
   * - reset and settings 5
     - u_axi_regs to station 5 to bank 5 (north edge)
     - 4
     - station 5
     - M2, M3, M4, M5, M6, M7
     - none
     - BUF 9, HB 1
     - none
     - none
   * - reset and settings 6
     - u_axi_regs to station 6 to bank 6 (north edge)
     - 4
     - station 6
     - M2, M3, M4, M5, M6
     - none
     - BUF 4, HB 1
     - none
     - none
   * - reset and settings 7
     - u_axi_regs to station 7 to bank 7 (north edge)
     - 4
     - station 7
     - M2, M3, M4, M5, M6
     - none
     - none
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
     - bank 0 (south edge) to station 0 to u_hub
     - 80
     - station 0
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 27, HB 47
     - 6 on M6, M7
     - none
   * - response 1
     - bank 1 (south edge) to station 1 to u_hub
     - 80
     - station 1
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 8, HB 150
     - 9 on M6, M7
     - none
   * - response 2
     - bank 2 (south edge) to station 2 to u_hub
     - 80
     - station 2
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5
     - BUF 22, HB 25
     - none
     - none
   * - response 3
     - bank 3 (south edge) to station 3 to u_hub
     - 80
     - station 3
     - M2, M3, M4, M5, M6, M7
     - M2, M3
     - BUF 35, HB 31
     - none
     - none
   * - response 4
     - bank 4 (north edge) to station 4 to u_hub
     - 80
     - station 4
     - M2, M3, M4, M5, M6, M7
     - M6, M7
     - BUF 31, HB 37
     - 1 on M6, M7
     - none
   * - response 5
     - bank 5 (north edge) to station 5 to u_hub
     - 80
     - station 5
     - M2, M3, M4, M5, M6, M7
     - M5, M6, M7
     - BUF 2, HB 158
     - 7 on M6, M7
     - none
   * - response 6
     - bank 6 (north edge) to station 6 to u_hub
     - 80
     - station 6
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5
     - BUF 35, HB 23
     - none
     - none
   * - response 7
     - bank 7 (north edge) to station 7 to u_hub
     - 80
     - station 7
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4
     - BUF 37, HB 27
     - none
     - none
   * - acknowledgment 0
     - bank 0 (south edge) to station 0 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - station 0
     - M2, M3, M4, M5, M6, M7
     - none
     - HB 13
     - none
     - none
   * - acknowledgment 1
     - bank 1 (south edge) to station 1 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - station 1
     - M2, M3, M4, M5, M6, M7
     - none
     - HB 22
     - none
     - none
   * - acknowledgment 2
     - bank 2 (south edge) to station 2 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - station 2
     - M2, M3, M4, M5, M6, M7
     - none
     - HB 2
     - none
     - none
   * - acknowledgment 3
     - bank 3 (south edge) to station 3 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - station 3
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5
     - BUF 8, HB 12
     - none
     - none
   * - acknowledgment 4
     - bank 4 (north edge) to station 4 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - station 4
     - M2, M3, M4, M5, M6, M7
     - none
     - HB 11
     - none
     - none
   * - acknowledgment 5
     - bank 5 (north edge) to station 5 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - station 5
     - M2, M3, M4, M5, M6, M7
     - none
     - HB 17
     - none
     - none
   * - acknowledgment 6
     - bank 6 (north edge) to station 6 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - station 6
     - M2, M3, M4, M5, M6, M7
     - none
     - HB 1
     - none
     - none
   * - acknowledgment 7
     - bank 7 (north edge) to station 7 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - station 7
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - HB 11
     - 1 on M6, M7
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
     - BUF 105, HB 245
     - none
     - none
   * - fab_rsp
     - stations 0 to 7, u_hub, u_inv_ctrl, u_lkp_port, u_walk_ctrl to u_fab_port to West pins
     - 66
     - none
     - M2, M3, M4, M5, M6, M7
     - none
     - BUF 2
     - none
     - none
   * - ring_ack
     - North pins to u_ring_port to none
     - 34
     - none
     - none
     - M2, M3, M4, M5, M6, M7
     - BUF 39, HB 97
     - none
     - none
   * - ring_inv
     - u_inv_ctrl to u_ring_port to North pins
     - 130
     - none
     - none
     - M2, M3, M4, M5, M6, M7
     - BUF 113, HB 1
     - 10 on M6
     - none
   * - lkp_req
     - South pins to u_lkp_port to none
     - 98
     - none
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 113, HB 240
     - 49 on M6, M7
     - none
   * - lkp_rsp
     - u_hub, u_walk_ctrl to u_lkp_port to South pins
     - 98
     - none
     - none
     - M2, M3, M4, M5, M6, M7
     - BUF 56
     - 45 on M6, M7
     - none
   * - walk_fill
     - South pins to u_walk_ctrl to stations 0 to 7, u_axi_regs, u_hub
     - 130
     - none
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 101, HB 235
     - 35 on M6, M7
     - none
   * - walk_req
     - u_ctx_table to u_walk_ctrl to South pins
     - 66
     - none
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 51, HB 16
     - 14 on M6, M7
     - none
   * - axi_ar
     - East pins to u_axi_regs to u_ctx_table, u_ring_port
     - 14
     - none
     - M2, M3, M4, M5, M6
     - M2, M3, M4, M5, M6
     - BUF 25, HB 1
     - none
     - none
   * - axi_aw
     - East pins to u_axi_regs to u_ctx_table, u_ring_port
     - 14
     - none
     - M2, M3, M4, M5, M6
     - M2, M3, M4, M5, M6
     - BUF 28, HB 1
     - none
     - none
   * - axi_b
     - u_clk_rst to u_axi_regs to East pins
     - 4
     - none
     - M2, M3, M4, M5, M6
     - M2, M3, M4, M5
     - BUF 2
     - none
     - none
   * - axi_r
     - u_clk_rst to u_axi_regs to East pins
     - 36
     - none
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 3, HB 26
     - none
     - none
   * - axi_w
     - East pins to u_axi_regs to u_ctx_table, u_ring_port
     - 38
     - none
     - M2, M3, M4, M5, M6, M7
     - M2, M3, M4, M5, M6, M7
     - BUF 45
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
     - +107.0
     - +61.9
   * - command 0
     - station 0 to bank 0 (south edge)
     - +741.8
     - +68.8
   * - command 1
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 1
     - +136.2
     - +31.7
   * - command 1
     - station 1 to bank 1 (south edge)
     - +676.5
     - +83.2
   * - command 2
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 2
     - +75.3
     - +68.2
   * - command 2
     - station 2 to bank 2 (south edge)
     - +740.8
     - +60.1
   * - command 3
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 3
     - +15.4
     - +167.8
   * - command 3
     - station 3 to bank 3 (south edge)
     - +729.2
     - +66.9
   * - command 4
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 4
     - +115.4
     - +69.1
   * - command 4
     - station 4 to bank 4 (north edge)
     - +750.5
     - +68.0
   * - command 5
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 5
     - +151.9
     - +24.9
   * - command 5
     - station 5 to bank 5 (north edge)
     - +702.8
     - +78.4
   * - command 6
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 6
     - +91.2
     - +82.6
   * - command 6
     - station 6 to bank 6 (north edge)
     - +742.3
     - +58.8
   * - command 7
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 7
     - +18.8
     - +173.1
   * - command 7
     - station 7 to bank 7 (north edge)
     - +708.7
     - +60.1
   * - lookup 0
     - u_hub, u_lkp_port to station 0
     - +344.5
     - +140.1
   * - lookup 0
     - station 0 to bank 0 (south edge)
     - +769.0
     - +66.8
   * - lookup 1
     - u_hub, u_lkp_port to station 1
     - +449.8
     - +64.3
   * - lookup 1
     - station 1 to bank 1 (south edge)
     - +772.3
     - +82.8
   * - lookup 2
     - u_hub, u_lkp_port to station 2
     - +400.7
     - +30.5
   * - lookup 2
     - station 2 to bank 2 (south edge)
     - +823.1
     - +60.3
   * - lookup 3
     - u_hub, u_lkp_port to station 3
     - +251.0
     - +56.9
   * - lookup 3
     - station 3 to bank 3 (south edge)
     - +794.5
     - +72.8
   * - lookup 4
     - u_hub, u_lkp_port to station 4
     - +351.3
     - +137.7
   * - lookup 4
     - station 4 to bank 4 (north edge)
     - +740.3
     - +67.1
   * - lookup 5
     - u_hub, u_lkp_port to station 5
     - +482.0
     - +62.4
   * - lookup 5
     - station 5 to bank 5 (north edge)
     - +733.9
     - +77.8
   * - lookup 6
     - u_hub, u_lkp_port to station 6
     - +357.3
     - +32.6
   * - lookup 6
     - station 6 to bank 6 (north edge)
     - +822.6
     - +57.5
   * - lookup 7
     - u_hub, u_lkp_port to station 7
     - +268.9
     - +68.4
   * - lookup 7
     - station 7 to bank 7 (north edge)
     - +784.2
     - +55.4
   * - reset and settings 0
     - u_axi_regs to station 0
     - +476.5
     - +53.6
   * - reset and settings 0
     - station 0 to bank 0 (south edge)
     - +805.7
     - +80.1
   * - reset and settings 1
     - u_axi_regs to station 1
     - +577.9
     - +43.6
   * - reset and settings 1
     - station 1 to bank 1 (south edge)
     - +795.0
     - +80.0
   * - reset and settings 2
     - u_axi_regs to station 2
     - +719.0
     - +38.1
   * - reset and settings 2
     - station 2 to bank 2 (south edge)
     - +800.0
     - +61.6
   * - reset and settings 3
     - u_axi_regs to station 3
     - +895.4
     - +27.5
   * - reset and settings 3
     - station 3 to bank 3 (south edge)
     - +802.2
     - +70.9
   * - reset and settings 4
     - u_axi_regs to station 4
     - +485.0
     - +53.0
   * - reset and settings 4
     - station 4 to bank 4 (north edge)
     - +780.3
     - +76.6
   * - reset and settings 5
     - u_axi_regs to station 5
     - +601.3
     - +57.1
   * - reset and settings 5
     - station 5 to bank 5 (north edge)
     - +787.7
     - +96.6
   * - reset and settings 6
     - u_axi_regs to station 6
     - +723.0
     - +66.6
   * - reset and settings 6
     - station 6 to bank 6 (north edge)
     - +823.8
     - +62.1
   * - reset and settings 7
     - u_axi_regs to station 7
     - +920.8
     - +26.5
   * - reset and settings 7
     - station 7 to bank 7 (north edge)
     - +793.9
     - +68.1
   * - response 0
     - bank 0 (south edge) to station 0
     - +720.1
     - +36.7
   * - response 0
     - station 0 to u_hub
     - +101.8
     - +28.7
   * - response 1
     - bank 1 (south edge) to station 1
     - +656.6
     - +30.3
   * - response 1
     - station 1 to u_hub
     - +27.6
     - +24.2
   * - response 2
     - bank 2 (south edge) to station 2
     - +730.8
     - +25.1
   * - response 2
     - station 2 to u_hub
     - +15.3
     - +34.4
   * - response 3
     - bank 3 (south edge) to station 3
     - +706.9
     - +38.5
   * - response 3
     - station 3 to u_hub
     - +29.7
     - +53.3
   * - response 4
     - bank 4 (north edge) to station 4
     - +725.7
     - +38.9
   * - response 4
     - station 4 to u_hub
     - +87.4
     - +27.3
   * - response 5
     - bank 5 (north edge) to station 5
     - +722.6
     - +38.4
   * - response 5
     - station 5 to u_hub
     - +27.0
     - +22.2
   * - response 6
     - bank 6 (north edge) to station 6
     - +765.1
     - +28.1
   * - response 6
     - station 6 to u_hub
     - +115.8
     - +50.0
   * - response 7
     - bank 7 (north edge) to station 7
     - +761.2
     - +32.4
   * - response 7
     - station 7 to u_hub
     - +29.4
     - +31.5
   * - acknowledgment 0
     - bank 0 (south edge) to station 0
     - +797.3
     - +39.5
   * - acknowledgment 0
     - station 0 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - +103.2
     - +80.7
   * - acknowledgment 1
     - bank 1 (south edge) to station 1
     - +825.1
     - +25.3
   * - acknowledgment 1
     - station 1 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - +116.1
     - +85.9
   * - acknowledgment 2
     - bank 2 (south edge) to station 2
     - +699.2
     - +45.3
   * - acknowledgment 2
     - station 2 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - +177.5
     - +94.8
   * - acknowledgment 3
     - bank 3 (south edge) to station 3
     - +772.2
     - +33.9
   * - acknowledgment 3
     - station 3 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - +43.2
     - +39.1
   * - acknowledgment 4
     - bank 4 (north edge) to station 4
     - +790.3
     - +38.0
   * - acknowledgment 4
     - station 4 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - +90.5
     - +61.3
   * - acknowledgment 5
     - bank 5 (north edge) to station 5
     - +807.1
     - +37.4
   * - acknowledgment 5
     - station 5 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - +130.0
     - +95.7
   * - acknowledgment 6
     - bank 6 (north edge) to station 6
     - +716.6
     - +39.7
   * - acknowledgment 6
     - station 6 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - +157.2
     - +101.2
   * - acknowledgment 7
     - bank 7 (north edge) to station 7
     - +789.9
     - +28.9
   * - acknowledgment 7
     - station 7 to u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - +51.1
     - +52.4
   * - fab_cmd
     - West pins to u_fab_port
     - +131.9
     - +23.5
   * - fab_cmd
     - u_fab_port to u_axi_regs, u_inv_ctrl
     - +358.3
     - +21.7
   * - fab_rsp
     - stations 0 to 7, u_hub, u_inv_ctrl, u_lkp_port, u_walk_ctrl to u_fab_port
     - +35.3
     - +23.6
   * - fab_rsp
     - u_fab_port to West pins
     - +45.4
     - +23.6
   * - ring_ack
     - North pins to u_ring_port
     - +198.5
     - +46.3
   * - ring_ack
     - u_ring_port to none
     - +520.0
     - +48.9
   * - ring_inv
     - u_inv_ctrl to u_ring_port
     - +31.8
     - +25.8
   * - ring_inv
     - u_ring_port to North pins
     - +31.8
     - +25.7
   * - lkp_req
     - South pins to u_lkp_port
     - +15.8
     - +26.8
   * - lkp_req
     - u_lkp_port to none
     - +19.8
     - +17.4
   * - lkp_rsp
     - u_hub, u_walk_ctrl to u_lkp_port
     - +13.4
     - +25.4
   * - lkp_rsp
     - u_lkp_port to South pins
     - +69.6
     - +25.4
   * - walk_fill
     - South pins to u_walk_ctrl
     - +49.8
     - +17.9
   * - walk_fill
     - u_walk_ctrl to stations 0 to 7, u_axi_regs, u_hub
     - +15.4
     - +30.1
   * - walk_req
     - u_ctx_table to u_walk_ctrl
     - +17.6
     - +28.4
   * - walk_req
     - u_walk_ctrl to South pins
     - +6.4
     - +49.1
   * - axi_ar
     - East pins to u_axi_regs
     - +852.7
     - +29.3
   * - axi_ar
     - u_axi_regs to u_ctx_table, u_ring_port
     - +76.8
     - +6.4
   * - axi_aw
     - East pins to u_axi_regs
     - +807.8
     - +27.2
   * - axi_aw
     - u_axi_regs to u_ctx_table, u_ring_port
     - +76.8
     - +6.4
   * - axi_b
     - u_clk_rst to u_axi_regs
     - +527.6
     - +33.7
   * - axi_b
     - u_axi_regs to East pins
     - +874.4
     - +33.3
   * - axi_r
     - u_clk_rst to u_axi_regs
     - +388.8
     - +33.3
   * - axi_r
     - u_axi_regs to East pins
     - +859.9
     - +39.1
   * - axi_w
     - East pins to u_axi_regs
     - +871.8
     - +22.4
   * - axi_w
     - u_axi_regs to u_ctx_table, u_ring_port
     - +300.6
     - +2.0

Left out as clocks, resets and scan: ``clk``, ``ctl_clk``, ``ctl_rst_n``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``.
