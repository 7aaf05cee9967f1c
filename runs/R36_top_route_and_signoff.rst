R36 Top routed with its violations, to GDS and a whole sign-off run
====================================================================

Level ``tsu_top``, ``make top-route`` and ``make top-final`` at commit
91349e0 from R34's global route (made in a scratch session, see R34),
twelve threads for detailed routing and eight for the other stages.

Detailed routing
----------------

Pin access passed (no pin without an access point). The first pass took
1 h 01 min on twelve threads, up to 22 GB, and left 56,069 violations,
more than R32's 45,304 on R31's placement without padding::

    [INFO DRT-0199]   Number of violations = 56069.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1188      0    949      0    110      0    111      0
    EOL                  0   2067      0   1065      0    982      0    150      0     83      0      2
    Metal Spacing      243   1514      0   4375      0   2745      0    605      0    719      0     34
    Recheck             14   3356      0   2305      0    997      0    230      0    152      0     70
    Short                0   5261    332   2354     49   2966     72    492     24    649    119    195
    eolKeepOut           0   9123      0   3530      0   5106      0    775      0    608      0    348
    Total wire length = 758140 um.

The padding did not lower the count, so crowding of cells alone is not
its cause.

The second pass took 1 h 24 min and left 26,121 violations; the router
then stopped, as the route stage asks (2 h 26 min in all, 757,907 um of
wire, 740,209 vias, no antenna violation)::

    [INFO DRT-0199]   Number of violations = 26121.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    863      0    570      0     46      0     55      0
    EOL                  0    835      0    600      0    691      0    114      0     68      0      1
    Metal Spacing      170    749      0   2814      0   1463      0    223      0    436      0      5
    Recheck              6    424      0    272      0     31      0      4      0      0      0      0
    Short                0   2004    140   1287     34   1736     32    154      3    164     10     63
    eolKeepOut           0   3372      0   1978      0   3874      0    627      0    176      0     27
    [INFO ANT-0002] Found 0 net violations.

The stage then stopped with an error after writing its database and
printing its last line (``Error: detail_route.tcl, 154 invalid command name
"route: written build/tsu_top/9_route.odb"``); the same lines in a fresh
session on the written database run clean, and the cause is not found.
The database was taken on as written.

Where the markers are
---------------------

The router's marker report, counted in 10 um squares (a scratch count,
not committed), puts nearly all of them in the spine between 130 and 180
um up and 170 to 380 um across, the hub and the stations: up to 1,239 in
one square, against almost none over the banks, in the channels or in the
margins. The spine is 40 um high and carries the hub's logic together with
every east-west bus on M2, M4 and M6, above the M5 straps' via stacks
every 5.4 um. The next pass gives the hub more room along the spine or
moves buses off it.

ECO, finish and GDS
-------------------

The top's ECO stage wrote the routed database unchanged, as it does on
this pass; its first form ended in ``invoked "return" outside of a proc``
after writing, and now ends with ``exit``. The finish stage placed
1,175,599 fillers, found both supplies connected and wrote the final
database; the GDS streamed with the bank's GDS and no orphan cell::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    Design area 108394 um^2 73% utilization.
    [INFO] No orphan cells in the final layout

The routed picture is ``images/tsu_top_route.png`` (``make images-routed``);
the supply straps on M8 and M9 cover most of it.

Project checks on the final database
------------------------------------

Scan shift on the final netlist, ``make scan-sim-top``::

    shift: 128 of 128 chains passed, 44040 flops on chains of 98 to 353, 0 on no chain
    scan_sim: tsu_top passed

SLVT share, ``make slvt-share``::

    slvt-share: tsu_top has 1569 SLVT cells of 45000, 3.5% against 28%

Bus plan: ``make bus-plan`` wrote the table of ``doc/bus_plan.rst`` from
the final database with parasitics extracted from the routed wires; ``make
bus-plan-check`` showed its altered copy failing, then failed the table on
21 segments of negative slack, all of them timing, none a difference of
route, layer, station or repeater::

    bus-plan: lkp_rsp                 98 bits, layers M2 M3 M4 M5 M6 M7, stations none, 85 repeaters, 53 nets over banks, slack -181.1 / +6.3 ps
    bus-plan-check: 21 differences, FAILED

Whole sign-off run
------------------

``signoff run signoff/tsu_top.toml -j 13`` in both modes at every corner,
started at 08:10 on the final database, GDS and synthesized netlist, with
the flat timing below beside it. The tool's lines as they came::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
    FAIL  structure    4 of 6 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  bench        15 of 15 items passed, 76 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 106 s
    PASS  placement    4 of 4 items passed, 111 s
    FAIL  crossings    2 of 3 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 116 s
    FAIL  gatesim      0 of 22 items passed, 219 s
    PASS  mutants      2 of 2 items passed, 630 s
    FAIL  lvs          6 of 7 items passed, 792 s
    PASS  rtl          6 of 6 items passed, 847 s
    PASS  grid         7 of 7 items passed, 900 s
    PASS  power        4 of 4 items passed, 902 s
    FAIL  macros       6 of 7 items passed, 907 s
    FAIL  electrical   6 of 13 items passed, 1040 s
    PASS  parasitics   3 of 3 items passed, 1043 s
    FAIL  slack        23 of 30 items passed, 1044 s
    PASS  corners      11 of 11 items passed, 1044 s
    PASS  exceptions   3 of 3 items passed, 1680 s
    FAIL  clocks       13 of 16 items passed, 1681 s
    PASS  constrained  19 of 19 items passed, 1681 s
    PASS  sdc          21 of 21 items passed, 1681 s
    FAIL  drc          3 of 24 items passed, 1797 s
    FAIL  ir           0 of 2 items passed, 1824 s

Its misses, with the tool's own lines::

    FAIL  structure    4 of 6 items passed, 51 s
    fail constant_output: 98 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0], fab_rsp_data[30], fab_rsp_data[31], fab_rsp_data[32] and 93 more
    fail unread_input: 137 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1], fab_cmd_data[100] and 132 more
    FAIL  crossings    2 of 3 items passed, 111 s
    fail unlisted/func: 96 crossings with no [[crossing]] entry: scan_in[95] (asynchronous) to g_bank[7].u_bank.scan_in[11] (clk). Mend the design, or list them (drafts in build/signoff/tsu_top/crossings/unlisted.toml)
    scheme = "?"; from = ["scan_in"]; to = ["g_bank[*].u_bank.scan_in"]
    FAIL  gatesim      0 of 22 items passed, 219 s
    fail synth/test=workload: fails from seed1, seed2, seed3: %Error: tsu_bank_ctrl.sv:468: Assertion failed in tsu_tb.dut.u_g_bank[2].u_bank.u_ctrl: 'assert' failed.; see build/signoff/tsu_top/gatesim/synth/run.test=workload.seed1.log
    FAIL  lvs          6 of 7 items passed, 792 s
    fail shorts: 982 shorts: VDD to VSS to bank_ack_ecc_info[46] to bank_cmd_data[181], scan_out[100]11379 to u_hub/_12006_, net1600 to net1621 to scan_out[15], net11774 to u_hub/_03467_ to u_inv_ctrl/_0951_, net12260 to u_walk_ctrl/net8736 and 977 more
    FAIL  macros       6 of 7 items passed, 907 s
    fail lef/tsu_bank: 2 differences from the LEF that the layout was made with: the obstructions on SLVTN, the obstructions on SLVTP
    FAIL  electrical   6 of 13 items passed, 1040 s
    fail slew/func/SS: 21 pins over; worst place7484/A 0.3991 ns (at most 0.32), _052_/B 0.3586 ns (at most 0.32)
    fail slew/func/TT: 13 pins over; worst place7484/A 0.3886 ns (at most 0.32), place7514/A 0.3341 ns (at most 0.32)
    fail slew/func/FF: 17 pins over; worst place7484/A 0.3841 ns (at most 0.32), u_hub/_16101_/A1 0.342 ns (at most 0.32)
    fail slew/shift/SS: 21 pins over; worst place7484/A 0.3991 ns (at most 0.32), _052_/B 0.3586 ns (at most 0.32)
    fail slew/shift/TT: 13 pins over; worst place7484/A 0.3886 ns (at most 0.32), place7514/A 0.3341 ns (at most 0.32)
    fail slew/shift/FF: 17 pins over; worst place7484/A 0.3841 ns (at most 0.32), u_hub/_16101_/A1 0.342 ns (at most 0.32)
    fail port_buffers: 458 ports meet logic with no buffer or pad between: axi_araddr[10], axi_araddr[11], axi_araddr[2], axi_araddr[3], axi_araddr[4] and 453 more
    FAIL  slack        23 of 30 items passed, 1044 s
    fail setup/func/SS: -0.18112 ns (at least 0), u_clk_rst/core_reset[0]$_DFF_P_/QN to u_lkp_port/out_entry[52]$_SDFF_PP0_/D; 837 of 22761 endpoints miss, by 45.69 ns in all
    fail hold/func/SS: -0.13648 ns (at least 0), ring_ack_valid to u_ring_port/ack_valid$_SDFF_PP0_/D; 2110 of 22600 endpoints miss, by 81.54 ns in all
    fail hold/func/TT: -0.1173 ns (at least 0), ring_ack_valid to u_ring_port/ack_valid$_SDFF_PP0_/D; 2674 of 22600 endpoints miss, by 74.45 ns in all
    fail hold/func/FF: -0.10548 ns (at least 0), ring_ack_valid to u_ring_port/ack_valid$_SDFF_PP0_/D; 3592 of 22600 endpoints miss, by 80.87 ns in all
    fail hold/shift/SS: -0.13648 ns (at least 0), ring_ack_valid to u_ring_port/ack_valid$_SDFF_PP0_/D; 2118 of 22728 endpoints miss, by 81.77 ns in all
    fail hold/shift/TT: -0.1173 ns (at least 0), ring_ack_valid to u_ring_port/ack_valid$_SDFF_PP0_/D; 2681 of 22728 endpoints miss, by 74.59 ns in all
    fail hold/shift/FF: -0.10548 ns (at least 0), ring_ack_valid to u_ring_port/ack_valid$_SDFF_PP0_/D; 3598 of 22728 endpoints miss, by 80.96 ns in all
    FAIL  clocks       13 of 16 items passed, 1681 s
    fail port_skew/func/SS/clk: 0.076599 ns (at most 0.0588), u_ring_port/out_entry[70]$_SDFF_PP0_/CLK at 0.6185, mean 0.6951; 56 of 949 port registers over
    fail slew/func/TT: 143.28 ps (at most 60), u_inv_ctrl/ring_lpid[0]$_DFF_P_/CLK; 35 of 10192 pins over
    fail slew/shift/TT: 143.28 ps (at most 60), u_inv_ctrl/ring_lpid[0]$_DFF_P_/CLK; 35 of 10192 pins over
    FAIL  drc          3 of 24 items passed, 1797 s
    fail rule/M3.W.1: 10 of 'Min. width of M3 : 18nm' at (303.28, 152.00) in tsu_top, (303.28, 152.00) in tsu_top, (287.08, 162.80) in tsu_top and 7 more; stock blocks have none
    fail rule/M4.AUX.3: 1420 of 'M4 may not bend' at (351.87, 136.34) in tsu_top, (351.98, 136.34) in tsu_top, (351.68, 137.16) in tsu_top and 1417 more; stock blocks have none
    fail rule/M4.S.1: 1162 of 'Min. vertical spacing between M4 : 24nm' at (357.32, 139.04) in tsu_top, (357.32, 139.03) in tsu_top, (351.88, 137.98) in tsu_top and 1159 more; stock blocks have none
    fail rule/M4.S.2: 1364 of 'Min. horizontal spacing between M4 : 40nm' at (358.15, 142.76) in tsu_top, (358.19, 142.67) in tsu_top, (358.15, 142.67) in tsu_top and 1361 more; stock blocks have none
    fail rule/M5.AUX.3: 16 of 'M5 may not bend' at (308.59, 162.81) in tsu_top, (308.59, 162.92) in tsu_top, (168.26, 162.28) in tsu_top and 13 more; stock blocks have none
    fail rule/M5.S.2: 226 of 'Min. vertical spacing between M5 : 40nm' at (357.52, 143.16) in tsu_top, (357.52, 143.12) in tsu_top, (357.95, 140.46) in tsu_top and 223 more; stock blocks have none
    FAIL  ir           0 of 2 items passed, 1824 s
    fail drop/VDD: 3.7546 % (at most 2.5), 26.3 mV at g_bank[2].u_bank (301.272, 240.3)
    fail drop/VSS: 3.488 % (at most 2.5), 24.4 mV at g_bank[5].u_bank (194.808, 66.963)

The LVS shorts include one between VDD and VSS, which the routing
violations in the spine make; the drop check reads its figures without
them.

The run's last checks and its verdict, after 43 min 28 s::

    FAIL  routing      4 of 39 items passed, 2597 s
    fail rules/Cut_Short/V2: 140 in build/signoff/tsu_top/routing/violations.txt: bank_rsp_data[143] and u_hub/g_station[2].u_station/_131_ at 346.149 170.415 um, clknet_0_clock_gate_copy_138_net and u_hub/net7127 at 280.881 161.919 um, clknet_0_clock_gate_copy_172_net and u_hub/net
    fail rules/Cut_Short/V3: 34 in build/signoff/tsu_top/routing/violations.txt: VDD and net6948 at 346.548 147.141 um, VDD and net8964 at 238.548 155.781 um, VDD and u_ctx_table/_0535_ at 351.947 140.661 um and 31 more
    fail rules/Cut_Short/V4: 32 in build/signoff/tsu_top/routing/violations.txt: clknet_0_clk_tap_2_net_regs and u_hub/_04292_ at 282.012 151.068 um, clknet_0_clk_tap_2_net_regs and u_hub/_05053_ at 282.108 151.068 um, clknet_0_u_hub/g_record[14].record_clk and clknet_0_u_hub/g_reco
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    error run: runs/signoff.csv has no row for tsu_top: run once with --record, and commit it
    figures: bench_lookup_latency_cycles=12 bench_inv_latency_cycles=12 bench_sweep_cycles=140 bench_inv_interval_cycles=1.395 synth_cells=39126 die_area_um2=1.5026e+05 core_area_um2=1.4946e+05 cell_area_um2=7939.6 wire_length_um=7.5791e+05 power_mw=204.83 period_ns=1.176 setup_slack_ns=-0.18112 hold_slack_ns=-0.13648 timed_endpoints=46225 exceptions=8 excepted_endpoints=326 max_delays_ns=11.176
    SIGNOFF FAIL tsu_top (not signed off): 18 passed; failed: gatesim, structure, crossings, macros, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults
    real	43m27.780s

The router's own check of the layout (``routing``) fails on the same
markers as the detailed route, shorts and cut spacing among them. The
``record`` check asks for the top's row in ``runs/signoff.csv``, which a
whole run with ``--record`` writes. The figures give the top's power as
204.83 mW with every bank at its own 23.81 mW; the power check passed.

Flat timing and budgets
-----------------------

``make flat-timing budgets flat-timing-broken budgets-broken`` read the
sign-off run's netlists and SPEF of both levels, every bank instance with
its own parasitics, four threads a session. Flat timing fails in all four
sessions, on the top's setup at SS and on hold everywhere; inside one bank
setup is +3.9 ps and hold +3.7 ps::

    | session | setup WNS (ps) | setup TNS (ps) | failing setup ends | hold WNS (ps) | hold TNS (ps) | failing hold ends | failed checks |
    |---|---|---|---|---|---|---|---|
    | func_slow | -181.1 | -56138.8 | 983 | -123.7 | -70484.8 | 2071 | setup (983), hold (2071) |
    | func_fast | 99.7 | 0.0 | 0 | -96.2 | -76631.2 | 3412 | hold (3412) |
    | shift_slow | 5953.2 | 0.0 | 0 | -123.7 | -70549.4 | 2072 | hold (2072) |
    | shift_fast | 6099.1 | 0.0 | 0 | -96.2 | -76664.3 | 3413 | hold (3413) |
    
    Worst slack in ps of each class, each endpoint's worst path sorted by where it starts and ends:
    
    | session | side | within the top | into a bank | out of a bank | within one bank | from one bank to another |
    |---|---|---|---|---|---|---|
    | func_slow | setup | -181.1 | 660.8 | 598.4 | 3.9 | no path |
    | func_slow | hold | -123.7 | -84.9 | -4.1 | 24.6 | no path |
    | func_fast | setup | 99.7 | 880.5 | 847.2 | 456.9 | no path |
    | func_fast | hold | -96.2 | -69.0 | -28.5 | 3.7 | no path |
    | shift_slow | setup | 6145.7 | 5953.2 | 6068.3 | 8827.9 | no path |
    | shift_slow | hold | -123.7 | -84.9 | -4.1 | 24.6 | no path |
    | shift_fast | setup | 6441.9 | 6099.1 | 6289.5 | 9280.9 | no path |
    | shift_fast | hold | -96.2 | -69.0 | -28.5 | 3.7 | no path |

    flat-timing: FAILED, 5 faults

The budgets at the eight instances find no late input or output (0 at
50% of the period) but early arrivals at banks 0 to 6 (bank 3 on its
outputs only, bank 7 none), from the top's unrepaired hold::

    budgets: FAIL g_bank[4].u_bank input cmd_psize[1] early at -109.8 ps, earlier than 0.0 ps, measured at u_hub/g_station[4].u_station/_643_/Y; 200 of 200 inputs so
    budgets: FAILED, 13 faults

Both failing cases failed as they must::

    flat-timing-broken: the parasitics check names 22074 drivers of g_bank[5].u_bank without parasitics, against 0 in the clean session, as it should
    flat-timing-broken: setup WNS falls from -181.1 ps to -581.1 ps and the check fails, as it should
    budgets-broken: the tighter budgets fail on 1344 more late ports, as they should

Recording run
-------------

The same whole run again with ``--record`` (``--out`` a folder of its
own), 50 min 46 s, wrote the top's row in ``signoff.csv``; with every miss
now on the pending list it ends open::

    SIGNOFF OPEN tsu_top (not signed off): 18 passed; open: gatesim, structure, crossings, macros, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
