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
     - 220
     - none
     - none
     - -71.6
     - +875.5
   * - command 1
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 1 to bank 1 (south edge)
     - 152
     - M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 143
     - none
     - none
     - -82.2
     - +743.8
   * - command 2
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 2 to bank 2 (south edge)
     - 152
     - M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 200
     - none
     - none
     - +15.5
     - +807.1
   * - command 3
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 3 to bank 3 (south edge)
     - 152
     - M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 256
     - none
     - none
     - -167.2
     - +721.6
   * - command 4
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 4 to bank 4 (north edge)
     - 152
     - M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 249
     - none
     - none
     - -85.1
     - +873.5
   * - command 5
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 5 to bank 5 (north edge)
     - 152
     - M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 132
     - none
     - none
     - -47.9
     - +692.8
   * - command 6
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 6 to bank 6 (north edge)
     - 152
     - M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 174
     - none
     - none
     - +15.2
     - +804.7
   * - command 7
     - u_hub, u_inv_ctrl, u_walk_ctrl to station 7 to bank 7 (north edge)
     - 152
     - M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 255
     - none
     - none
     - -161.6
     - +704.1
   * - lookup 0
     - stations 1 to 3, u_hub, u_lkp_port to station 0 to bank 0 (south edge)
     - 44
     - M2, M3, M4, M5, M6, M7
     - 1 (station 0)
     - 141
     - none
     - 1 net on M6, M7
     - +99.8
     - +883.9
   * - lookup 1
     - stations 0, 2, 3, u_hub, u_lkp_port to station 1 to bank 1 (south edge)
     - 44
     - M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 80
     - none
     - 1 net on M6, M7
     - +136.4
     - +785.5
   * - lookup 2
     - stations 0, 1, 3, u_hub, u_lkp_port to station 2 to bank 2 (south edge)
     - 44
     - M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 82
     - none
     - 4 nets on M6, M7
     - +161.9
     - +876.5
   * - lookup 3
     - stations 0 to 2, u_hub, u_lkp_port to station 3 to bank 3 (south edge)
     - 44
     - M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 122
     - none
     - 3 nets on M6, M7
     - +99.9
     - +786.7
   * - lookup 4
     - stations 5 to 7, u_hub, u_lkp_port to station 4 to bank 4 (north edge)
     - 44
     - M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 143
     - none
     - 1 net on M6, M7
     - +141.3
     - +864.1
   * - lookup 5
     - stations 4, 6, 7, u_hub, u_lkp_port to station 5 to bank 5 (north edge)
     - 44
     - M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 84
     - none
     - 1 net on M6, M7
     - +252.2
     - +782.0
   * - lookup 6
     - stations 4, 5, 7, u_hub, u_lkp_port to station 6 to bank 6 (north edge)
     - 44
     - M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 84
     - none
     - 4 nets on M6, M7
     - +256.8
     - +860.6
   * - lookup 7
     - stations 4 to 6, u_hub, u_lkp_port to station 7 to bank 7 (north edge)
     - 44
     - M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 122
     - none
     - 3 nets on M6, M7
     - +104.3
     - +790.3
   * - reset and settings 0
     - u_axi_regs to station 0 to bank 0 (south edge)
     - 4
     - M2, M3, M4, M5, M6, M7
     - 1 (station 0)
     - 22
     - none
     - none
     - +369.7
     - +896.5
   * - reset and settings 1
     - u_axi_regs to station 1 to bank 1 (south edge)
     - 4
     - M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 11
     - none
     - none
     - +449.0
     - +786.2
   * - reset and settings 2
     - u_axi_regs to station 2 to bank 2 (south edge)
     - 4
     - M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 9
     - none
     - none
     - +698.1
     - +874.1
   * - reset and settings 3
     - u_axi_regs to station 3 to bank 3 (south edge)
     - 4
     - M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 10
     - none
     - none
     - +502.9
     - +726.8
   * - reset and settings 4
     - u_axi_regs to station 4 to bank 4 (north edge)
     - 4
     - M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 21
     - none
     - none
     - +378.6
     - +893.2
   * - reset and settings 5
     - u_axi_regs to station 5 to bank 5 (north edge)
     - 4
     - M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 16
     - none
     - none
     - +347.1
     - +784.9
   * - reset and settings 6
     - u_axi_regs to station 6 to bank 6 (north edge)
     - 4
     - M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 9
     - none
     - none
     - +688.8
     - +862.9
   * - reset and settings 7
     - u_axi_regs to station 7 to bank 7 (north edge)
     - 4
     - M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 8
     - none
     - none
     - +649.8
     - +726.8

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
     - 40
     - none
     - 2 nets on M6, M7
     - +616.8
     - -28.7
   * - response 1
     - bank 1 (south edge) to station 1 to stations 0, 2, 3, top, u_hub, u_lkp_port
     - 80
     - M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 166
     - none
     - 13 nets on M6, M7
     - +602.7
     - +9.8
   * - response 2
     - bank 2 (south edge) to station 2 to stations 0, 1, 3, top, u_hub, u_lkp_port
     - 80
     - M2, M3, M4, M5, M6, M7
     - 1 (station 2)
     - 56
     - none
     - none
     - +641.9
     - -48.5
   * - response 3
     - bank 3 (south edge) to station 3 to stations 0 to 2, top, u_hub, u_lkp_port
     - 80
     - M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 92
     - none
     - none
     - +710.0
     - -54.4
   * - response 4
     - bank 4 (north edge) to station 4 to stations 5 to 7, top, u_hub, u_lkp_port
     - 80
     - M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 50
     - none
     - none
     - +614.6
     - -31.1
   * - response 5
     - bank 5 (north edge) to station 5 to stations 4, 6, 7, top, u_hub, u_lkp_port
     - 80
     - M2, M3, M4, M5, M6, M7
     - 1 (station 5)
     - 84
     - none
     - none
     - +716.6
     - +32.8
   * - response 6
     - bank 6 (north edge) to station 6 to stations 4, 5, 7, top, u_hub, u_lkp_port
     - 80
     - M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 39
     - none
     - none
     - +722.0
     - -53.0
   * - response 7
     - bank 7 (north edge) to station 7 to stations 4 to 6, top, u_hub, u_lkp_port
     - 80
     - M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 61
     - none
     - none
     - +738.8
     - -76.4
   * - acknowledgment 0
     - bank 0 (south edge) to station 0 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M2, M3, M4, M5, M6, M7
     - 1 (station 0)
     - 1
     - none
     - none
     - +626.0
     - -166.6
   * - acknowledgment 1
     - bank 1 (south edge) to station 1 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M2, M3, M4, M5, M6, M7
     - 1 (station 1)
     - 17
     - none
     - none
     - +699.2
     - -133.8
   * - acknowledgment 2
     - bank 2 (south edge) to station 2 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M2, M3, M4, M5, M6
     - 1 (station 2)
     - 1
     - none
     - 1 net on M6
     - +644.3
     - -11.7
   * - acknowledgment 3
     - bank 3 (south edge) to station 3 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M2, M3, M4, M5, M6, M7
     - 1 (station 3)
     - 16
     - none
     - 1 net on M6, M7
     - +669.2
     - +34.9
   * - acknowledgment 4
     - bank 4 (north edge) to station 4 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M2, M3, M4, M5, M6, M7
     - 1 (station 4)
     - 2
     - none
     - none
     - +627.3
     - -100.2
   * - acknowledgment 5
     - bank 5 (north edge) to station 5 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M2, M3, M4, M5, M6
     - 1 (station 5)
     - 15
     - none
     - none
     - +720.7
     - -114.4
   * - acknowledgment 6
     - bank 6 (north edge) to station 6 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M2, M3, M4, M5, M6, M7
     - 1 (station 6)
     - 4
     - none
     - none
     - +609.0
     - -5.2
   * - acknowledgment 7
     - bank 7 (north edge) to station 7 to top, u_axi_regs, u_fab_port, u_hub, u_inv_ctrl
     - 14
     - M2, M3, M4, M5, M6, M7
     - 1 (station 7)
     - 4
     - none
     - none
     - +658.7
     - +73.5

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
     - 489
     - none
     - none
     - -42.4
     - +277.7
   * - fab_rsp
     - stations 0 to 7, u_hub, u_inv_ctrl, u_lkp_port, u_walk_ctrl to u_fab_port to West pins
     - 66
     - M2, M3, M4, M5, M6, M7
     - none
     - 5
     - none
     - none
     - +63.3
     - -37.3
   * - ring_ack
     - North pins to u_ring_port to top
     - 34
     - M2, M3, M4, M5, M6, M7
     - none
     - 141
     - none
     - none
     - +167.6
     - +516.5
   * - ring_inv
     - u_inv_ctrl to u_ring_port to North pins
     - 130
     - M2, M3, M4, M5, M6, M7
     - none
     - 131
     - none
     - 20 nets on M6
     - -10.8
     - -10.8
   * - lkp_req
     - South pins to u_lkp_port to top
     - 98
     - M2, M3, M4, M5, M6, M7
     - none
     - 303
     - none
     - 37 nets on M6, M7
     - -88.6
     - -3.2
   * - lkp_rsp
     - u_hub, u_inv_ctrl, u_walk_ctrl to u_lkp_port to South pins
     - 98
     - M2, M3, M4, M5, M6, M7
     - none
     - 60
     - none
     - 43 nets on M6, M7
     - -173.2
     - -64.2
   * - walk_fill
     - South pins to u_walk_ctrl to stations 0 to 7, top, u_axi_regs, u_hub
     - 130
     - M2, M3, M4, M5, M6, M7
     - none
     - 409
     - none
     - 27 nets on M6, M7
     - +5.0
     - -167.2
   * - walk_req
     - u_ctx_table to u_walk_ctrl to South pins
     - 66
     - M2, M3, M4, M5, M6, M7
     - none
     - 76
     - none
     - 8 nets on M6, M7
     - -195.3
     - -72.5
   * - axi_ar
     - East pins to u_axi_regs to top, u_ctx_table, u_ring_port
     - 14
     - M2, M3, M4, M5, M6
     - none
     - 22
     - none
     - none
     - +803.3
     - -72.3
   * - axi_aw
     - East pins to u_axi_regs to top, u_ctx_table, u_ring_port
     - 14
     - M2, M3, M4, M5, M6
     - none
     - 22
     - none
     - none
     - +710.3
     - -72.3
   * - axi_b
     - u_axi_regs to East pins
     - 4
     - M2, M3, M4, M5, M6
     - none
     - 2
     - none
     - none
     - +536.6
     - +923.3
   * - axi_r
     - u_axi_regs to East pins
     - 36
     - M2, M3, M4, M5, M6
     - none
     - 63
     - none
     - none
     - +307.7
     - +915.8
   * - axi_w
     - East pins to u_axi_regs to top, u_ctx_table, u_ring_port
     - 38
     - M2, M3, M4, M5, M6, M7
     - none
     - 43
     - none
     - none
     - +893.6
     - +221.9

Left out as clocks, resets and scan: ``clk``, ``ctl_clk``, ``ctl_rst_n``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``.
