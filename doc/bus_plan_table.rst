.. Generated file: do not edit.
.. Written by scripts/bus_plan.py from the facts of scripts/bus_plan.tcl, with: make bus-plan TOP_DB=build/tsu_top/8_grt.odb

Generated from ``build/tsu_top/8_grt.odb`` with the database's global routes, parasitics estimated from global routes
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
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 0)
     - 182
     - none
     - none
     - +124.9
     - +938.4
   * - command 1
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 1 to bank 1 (south edge)
     - 152
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 156
     - none
     - none
     - +163.5
     - +747.4
   * - command 2
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 2 to bank 2 (south edge)
     - 152
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 210
     - none
     - 1 net on M6, M7
     - +21.8
     - +866.7
   * - command 3
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 3 to bank 3 (south edge)
     - 152
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 214
     - none
     - 1 net on M6, M7
     - +37.1
     - +694.7
   * - command 4
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 4 to bank 4 (north edge)
     - 152
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 181
     - none
     - none
     - +140.5
     - +948.1
   * - command 5
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 5 to bank 5 (north edge)
     - 152
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 159
     - none
     - none
     - +182.2
     - +752.1
   * - command 6
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 6 to bank 6 (north edge)
     - 152
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 178
     - none
     - 1 net on M6, M7
     - +42.1
     - +850.3
   * - command 7
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 7 to bank 7 (north edge)
     - 152
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 204
     - none
     - 1 net on M6, M7
     - +8.9
     - +744.3
   * - lookup 0
     - stations 1 to 3, u_hub, u_lkp_port to station 0 to bank 0 (south edge)
     - 44
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 0)
     - 113
     - none
     - none
     - +235.0
     - +987.5
   * - lookup 1
     - stations 0, 2, 3, u_hub, u_lkp_port to station 1 to bank 1 (south edge)
     - 44
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 78
     - none
     - none
     - +325.0
     - +769.2
   * - lookup 2
     - stations 0, 1, 3, u_hub, u_lkp_port to station 2 to bank 2 (south edge)
     - 44
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 62
     - none
     - none
     - +282.8
     - +894.3
   * - lookup 3
     - stations 0 to 2, u_hub, u_lkp_port to station 3 to bank 3 (south edge)
     - 44
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 117
     - none
     - none
     - +190.2
     - +754.3
   * - lookup 4
     - stations 5 to 7, u_hub, u_lkp_port to station 4 to bank 4 (north edge)
     - 44
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 113
     - none
     - none
     - +271.6
     - +973.9
   * - lookup 5
     - stations 4, 6, 7, u_hub, u_lkp_port to station 5 to bank 5 (north edge)
     - 44
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 82
     - none
     - none
     - +335.2
     - +783.3
   * - lookup 6
     - stations 4, 5, 7, u_hub, u_lkp_port to station 6 to bank 6 (north edge)
     - 44
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 55
     - none
     - none
     - +306.8
     - +889.8
   * - lookup 7
     - stations 4 to 6, u_hub, u_lkp_port to station 7 to bank 7 (north edge)
     - 44
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 115
     - none
     - none
     - +147.5
     - +783.7
   * - reset and settings 0
     - u_axi_regs to station 0 to bank 0 (south edge)
     - 4
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 0)
     - 14
     - none
     - none
     - +581.6
     - +1000.0
   * - reset and settings 1
     - u_axi_regs to station 1 to bank 1 (south edge)
     - 4
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 9
     - none
     - none
     - +673.7
     - +811.5
   * - reset and settings 2
     - u_axi_regs to station 2 to bank 2 (south edge)
     - 4
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 7
     - none
     - none
     - +768.4
     - +923.8
   * - reset and settings 3
     - u_axi_regs to station 3 to bank 3 (south edge)
     - 4
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 7
     - none
     - none
     - +496.3
     - +767.6
   * - reset and settings 4
     - u_axi_regs to station 4 to bank 4 (north edge)
     - 4
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 13
     - none
     - none
     - +585.3
     - +997.3
   * - reset and settings 5
     - u_axi_regs to station 5 to bank 5 (north edge)
     - 4
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 11
     - none
     - none
     - +585.0
     - +816.7
   * - reset and settings 6
     - u_axi_regs to station 6 to bank 6 (north edge)
     - 4
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 8
     - none
     - none
     - +740.5
     - +934.1
   * - reset and settings 7
     - u_axi_regs to station 7 to bank 7 (north edge)
     - 4
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 7
     - none
     - none
     - +478.9
     - +753.6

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
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 0)
     - 29
     - none
     - none
     - +612.1
     - +16.4
   * - response 1
     - bank 1 (south edge) to station 1 to stations 0, 2, 3, top, u_hub, u_lkp_port
     - 80
     - M1, M2, M3, M4, M5, M6
     - 1 (station 1)
     - 0
     - none
     - none
     - +770.1
     - +86.9
   * - response 2
     - bank 2 (south edge) to station 2 to stations 0, 1, 3, top, u_hub, u_lkp_port
     - 80
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 28
     - none
     - none
     - +675.9
     - +22.3
   * - response 3
     - bank 3 (south edge) to station 3 to stations 0 to 2, top, u_hub, u_lkp_port
     - 80
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 54
     - none
     - none
     - +756.6
     - +49.5
   * - response 4
     - bank 4 (north edge) to station 4 to stations 5 to 7, top, u_hub, u_lkp_port
     - 80
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 30
     - none
     - none
     - +631.3
     - +19.5
   * - response 5
     - bank 5 (north edge) to station 5 to stations 4, 6, 7, top, u_hub, u_lkp_port
     - 80
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 0
     - none
     - none
     - +732.7
     - +50.2
   * - response 6
     - bank 6 (north edge) to station 6 to stations 4, 5, 7, top, u_hub, u_lkp_port
     - 80
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 28
     - none
     - 1 net on M6, M7
     - +735.6
     - +17.4
   * - response 7
     - bank 7 (north edge) to station 7 to stations 4 to 6, top, u_hub, u_lkp_port
     - 80
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 31
     - none
     - none
     - +753.4
     - +14.3
   * - acknowledgment 0
     - bank 0 (south edge) to station 0 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 0)
     - 0
     - none
     - none
     - +654.7
     - +128.4
   * - acknowledgment 1
     - bank 1 (south edge) to station 1 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 0
     - none
     - none
     - +818.4
     - +171.0
   * - acknowledgment 2
     - bank 2 (south edge) to station 2 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 0
     - none
     - 1 net on M6, M7
     - +647.9
     - +225.0
   * - acknowledgment 3
     - bank 3 (south edge) to station 3 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 0
     - none
     - none
     - +765.0
     - +130.0
   * - acknowledgment 4
     - bank 4 (north edge) to station 4 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 0
     - none
     - 1 net on M6, M7
     - +673.3
     - +180.4
   * - acknowledgment 5
     - bank 5 (north edge) to station 5 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 0
     - none
     - none
     - +794.5
     - +250.5
   * - acknowledgment 6
     - bank 6 (north edge) to station 6 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M1, M2, M3, M4, M5, M6
     - 1 (station 6)
     - 0
     - none
     - none
     - +757.5
     - +222.9
   * - acknowledgment 7
     - bank 7 (north edge) to station 7 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 2
     - none
     - none
     - +727.6
     - +211.0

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
     - M1, M2, M3, M4, M5, M6, M7
     - none
     - 30
     - none
     - none
     - +47.3
     - +254.5
   * - fab_rsp
     - stations 0 to 7, u_hub, u_inv_ctrl, u_lkp_port, u_walk_ctrl to u_fab_port to West pins
     - 66
     - M1, M2, M3, M4, M5, M6, M7
     - none
     - 4
     - none
     - none
     - +71.9
     - +23.2
   * - ring_ack
     - North pins to u_ring_port to top
     - 34
     - M1, M2, M3, M4, M5, M6, M7
     - none
     - 7
     - none
     - none
     - +243.3
     - +525.0
   * - ring_inv
     - u_inv_ctrl to u_ring_port to North pins
     - 130
     - M1, M2, M3, M4, M5, M6, M7
     - none
     - 77
     - none
     - 26 nets on M6
     - -103.8
     - -103.8
   * - lkp_req
     - South pins to u_lkp_port to top
     - 98
     - M1, M2, M3, M4, M5, M6, M7
     - none
     - 9
     - none
     - 37 nets on M6, M7
     - +42.2
     - -1.1
   * - lkp_rsp
     - u_hub, u_inv_ctrl, u_walk_ctrl to u_lkp_port to South pins
     - 98
     - M1, M2, M3, M4, M5, M6, M7
     - none
     - 85
     - none
     - 51 nets on M6, M7
     - -7.3
     - +8.0
   * - walk_fill
     - South pins to u_walk_ctrl to stations 0 to 7, top, u_axi_regs, u_hub
     - 130
     - M1, M2, M3, M4, M5, M6, M7
     - none
     - 44
     - none
     - 29 nets on M6, M7
     - +10.3
     - -0.8
   * - walk_req
     - u_ctx_table to u_walk_ctrl to South pins
     - 66
     - M1, M2, M3, M4, M5, M6, M7
     - none
     - 79
     - none
     - 16 nets on M6, M7
     - +67.2
     - -0.8
   * - axi_ar
     - East pins to u_axi_regs to top, u_ctx_table, u_ring_port
     - 14
     - M1, M2, M3, M4, M5, M6
     - none
     - 8
     - none
     - none
     - +902.5
     - +5.4
   * - axi_aw
     - East pins to u_axi_regs to top, u_ctx_table, u_ring_port
     - 14
     - M1, M2, M3, M4, M5, M6, M7
     - none
     - 8
     - none
     - none
     - +867.5
     - +5.4
   * - axi_b
     - u_axi_regs to East pins
     - 4
     - M1, M2, M3, M4, M5, M6
     - none
     - 0
     - none
     - none
     - +569.8
     - +963.8
   * - axi_r
     - u_axi_regs to East pins
     - 36
     - M1, M2, M3, M4, M5, M6
     - none
     - 0
     - none
     - none
     - +545.8
     - +950.3
   * - axi_w
     - East pins to u_axi_regs to top, u_ctx_table, u_ring_port
     - 38
     - M1, M2, M3, M4, M5, M6, M7
     - none
     - 22
     - none
     - none
     - +925.6
     - +278.2

Left out as clocks, resets and scan: ``clk``, ``ctl_clk``, ``ctl_rst_n``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``.
