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
     - 176
     - none
     - 2 nets on M6, M7
     - +77.0
     - +957.5
   * - command 1
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 1 to bank 1 (south edge)
     - 152
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 154
     - none
     - 2 nets on M6, M7
     - +74.3
     - +777.0
   * - command 2
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 2 to bank 2 (south edge)
     - 152
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 221
     - none
     - 3 nets on M6, M7
     - -1.6
     - +851.0
   * - command 3
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 3 to bank 3 (south edge)
     - 152
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 243
     - none
     - 3 nets on M6, M7
     - -12.3
     - +663.5
   * - command 4
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 4 to bank 4 (north edge)
     - 152
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 176
     - none
     - 2 nets on M6, M7
     - +76.3
     - +968.0
   * - command 5
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 5 to bank 5 (north edge)
     - 152
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 155
     - none
     - 2 nets on M6, M7
     - +74.3
     - +785.6
   * - command 6
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 6 to bank 6 (north edge)
     - 152
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 188
     - none
     - 3 nets on M6, M7
     - -6.5
     - +828.4
   * - command 7
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 7 to bank 7 (north edge)
     - 152
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 232
     - none
     - 3 nets on M6, M7
     - -45.2
     - +698.1
   * - lookup 0
     - stations 1 to 3, u_hub, u_lkp_port to station 0 to bank 0 (south edge)
     - 44
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 0)
     - 126
     - none
     - 2 nets on M6, M7
     - +175.0
     - +1005.8
   * - lookup 1
     - stations 0, 2, 3, u_hub, u_lkp_port to station 1 to bank 1 (south edge)
     - 44
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 82
     - none
     - 2 nets on M6, M7
     - +296.9
     - +815.5
   * - lookup 2
     - stations 0, 1, 3, u_hub, u_lkp_port to station 2 to bank 2 (south edge)
     - 44
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 67
     - none
     - 2 nets on M6, M7
     - +280.7
     - +885.9
   * - lookup 3
     - stations 0 to 2, u_hub, u_lkp_port to station 3 to bank 3 (south edge)
     - 44
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 126
     - none
     - 2 nets on M6, M7
     - +201.2
     - +722.5
   * - lookup 4
     - stations 5 to 7, u_hub, u_lkp_port to station 4 to bank 4 (north edge)
     - 44
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 124
     - none
     - 2 nets on M6, M7
     - +264.2
     - +998.8
   * - lookup 5
     - stations 4, 6, 7, u_hub, u_lkp_port to station 5 to bank 5 (north edge)
     - 44
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 88
     - none
     - 2 nets on M6, M7
     - +348.6
     - +772.8
   * - lookup 6
     - stations 4, 5, 7, u_hub, u_lkp_port to station 6 to bank 6 (north edge)
     - 44
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 60
     - none
     - 2 nets on M6, M7
     - +365.1
     - +898.7
   * - lookup 7
     - stations 4 to 6, u_hub, u_lkp_port to station 7 to bank 7 (north edge)
     - 44
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 125
     - none
     - 2 nets on M6, M7
     - +211.2
     - +747.5
   * - reset and settings 0
     - u_axi_regs to station 0 to bank 0 (south edge)
     - 4
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 0)
     - 14
     - none
     - none
     - +603.4
     - +1019.3
   * - reset and settings 1
     - u_axi_regs to station 1 to bank 1 (south edge)
     - 4
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 10
     - none
     - none
     - +648.1
     - +850.3
   * - reset and settings 2
     - u_axi_regs to station 2 to bank 2 (south edge)
     - 4
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 7
     - none
     - none
     - +747.7
     - +917.1
   * - reset and settings 3
     - u_axi_regs to station 3 to bank 3 (south edge)
     - 4
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 7
     - none
     - none
     - +537.4
     - +741.4
   * - reset and settings 4
     - u_axi_regs to station 4 to bank 4 (north edge)
     - 4
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 14
     - none
     - none
     - +607.9
     - +1017.1
   * - reset and settings 5
     - u_axi_regs to station 5 to bank 5 (north edge)
     - 4
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 12
     - none
     - none
     - +545.0
     - +853.3
   * - reset and settings 6
     - u_axi_regs to station 6 to bank 6 (north edge)
     - 4
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 8
     - none
     - none
     - +667.7
     - +940.8
   * - reset and settings 7
     - u_axi_regs to station 7 to bank 7 (north edge)
     - 4
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 7
     - none
     - none
     - +515.3
     - +720.5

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
     - +587.1
     - +2.7
   * - response 1
     - bank 1 (south edge) to station 1 to stations 0, 2, 3, top, u_hub, u_lkp_port
     - 80
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 0
     - none
     - none
     - +772.2
     - +10.8
   * - response 2
     - bank 2 (south edge) to station 2 to stations 0, 1, 3, top, u_hub, u_lkp_port
     - 80
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 30
     - none
     - 1 net on M6, M7
     - +671.9
     - +25.7
   * - response 3
     - bank 3 (south edge) to station 3 to stations 0 to 2, top, u_hub, u_lkp_port
     - 80
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 56
     - none
     - none
     - +784.3
     - -5.9
   * - response 4
     - bank 4 (north edge) to station 4 to stations 5 to 7, top, u_hub, u_lkp_port
     - 80
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 30
     - none
     - none
     - +605.8
     - +23.6
   * - response 5
     - bank 5 (north edge) to station 5 to stations 4, 6, 7, top, u_hub, u_lkp_port
     - 80
     - M1, M2, M3, M4, M5, M6
     - 1 (station 5)
     - 0
     - none
     - none
     - +745.5
     - +27.7
   * - response 6
     - bank 6 (north edge) to station 6 to stations 4, 5, 7, top, u_hub, u_lkp_port
     - 80
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 28
     - none
     - none
     - +702.4
     - +35.9
   * - response 7
     - bank 7 (north edge) to station 7 to stations 4 to 6, top, u_hub, u_lkp_port
     - 80
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 33
     - none
     - none
     - +777.8
     - +40.3
   * - acknowledgment 0
     - bank 0 (south edge) to station 0 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 0)
     - 0
     - none
     - none
     - +630.5
     - +113.0
   * - acknowledgment 1
     - bank 1 (south edge) to station 1 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 0
     - none
     - 1 net on M6, M7
     - +788.8
     - +185.2
   * - acknowledgment 2
     - bank 2 (south edge) to station 2 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M1, M2, M3, M4, M5, M6
     - 1 (station 2)
     - 0
     - none
     - none
     - +650.1
     - +171.0
   * - acknowledgment 3
     - bank 3 (south edge) to station 3 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 0
     - none
     - none
     - +794.2
     - +34.4
   * - acknowledgment 4
     - bank 4 (north edge) to station 4 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 0
     - none
     - 1 net on M6, M7
     - +629.8
     - +132.6
   * - acknowledgment 5
     - bank 5 (north edge) to station 5 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 0
     - none
     - 1 net on M6, M7
     - +796.8
     - +211.8
   * - acknowledgment 6
     - bank 6 (north edge) to station 6 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M1, M2, M3, M4, M5, M6
     - 1 (station 6)
     - 0
     - none
     - none
     - +726.9
     - +139.1
   * - acknowledgment 7
     - bank 7 (north edge) to station 7 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M1, M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 0
     - none
     - none
     - +749.9
     - +104.4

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
     - M1, M2, M3, M4, M5, M6
     - none
     - 30
     - none
     - none
     - -21.8
     - +197.5
   * - fab_rsp
     - stations 0 to 7, u_hub, u_inv_ctrl, u_lkp_port, u_walk_ctrl to u_fab_port to West pins
     - 66
     - M1, M2, M3, M4, M5, M6
     - none
     - 4
     - none
     - none
     - +95.1
     - -3.9
   * - ring_ack
     - North pins to u_ring_port to top
     - 34
     - M1, M2, M3, M4, M5, M6, M7
     - none
     - 7
     - none
     - none
     - +189.9
     - +455.4
   * - ring_inv
     - u_inv_ctrl to u_ring_port to North pins
     - 130
     - M1, M2, M3, M4, M5, M6, M7
     - none
     - 95
     - none
     - 17 nets on M6, M7
     - -61.8
     - -61.8
   * - lkp_req
     - South pins to u_lkp_port to top
     - 98
     - M1, M2, M3, M4, M5, M6, M7
     - none
     - 10
     - none
     - 33 nets on M6, M7
     - +58.4
     - +25.5
   * - lkp_rsp
     - u_hub, u_inv_ctrl, u_walk_ctrl to u_lkp_port to South pins
     - 98
     - M1, M2, M3, M4, M5, M6, M7
     - none
     - 85
     - none
     - 53 nets on M6, M7
     - -14.9
     - -2.3
   * - walk_fill
     - South pins to u_walk_ctrl to stations 0 to 7, top, u_axi_regs, u_hub
     - 130
     - M1, M2, M3, M4, M5, M6, M7
     - none
     - 42
     - none
     - 25 nets on M6, M7
     - +23.9
     - -45.2
   * - walk_req
     - u_ctx_table to u_walk_ctrl to South pins
     - 66
     - M1, M2, M3, M4, M5, M6, M7
     - none
     - 84
     - none
     - 12 nets on M6, M7
     - -9.7
     - +40.6
   * - axi_ar
     - East pins to u_axi_regs to top, u_ctx_table, u_ring_port
     - 14
     - M1, M2, M3, M4, M5, M6
     - none
     - 8
     - none
     - none
     - +898.8
     - +25.0
   * - axi_aw
     - East pins to u_axi_regs to top, u_ctx_table, u_ring_port
     - 14
     - M1, M2, M3, M4, M5, M6
     - none
     - 8
     - none
     - none
     - +861.9
     - +25.0
   * - axi_b
     - u_axi_regs to East pins
     - 4
     - M1, M2, M3, M4, M5, M6
     - none
     - 0
     - none
     - none
     - +529.8
     - +952.9
   * - axi_r
     - u_axi_regs to East pins
     - 36
     - M1, M2, M3, M4, M5, M6
     - none
     - 1
     - none
     - none
     - +484.1
     - +939.1
   * - axi_w
     - East pins to u_axi_regs to top, u_ctx_table, u_ring_port
     - 38
     - M1, M2, M3, M4, M5, M6, M7
     - none
     - 23
     - none
     - none
     - +908.2
     - +221.5

Left out as clocks, resets and scan: ``clk``, ``ctl_clk``, ``ctl_rst_n``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``.
