# Global routing and timing repair on routed estimates

source $::env(FLOW_DIR)/scripts/checks.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/7_cts.odb
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/settings.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set reports $build_dir/reports
file mkdir $reports

# SRAM clock gates
# A gate drives its SRAM's clock pin from where its enable logic put it,
# and the kit's weakest gate then gives the pin a slow edge. Each one is
# made four times stronger and moved to its SRAM's clock pin.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  set gate [$driver getInst]
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  set box [$pin getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  puts "grt: [$gate getName] is ICGx4 at [$inst getName]'s clock pin"
}
detailed_placement -max_displacement $legal_reach

# Free scan_en, which the functional SDC holds at 0, so that repair buffers
# its net to every scan flop and clock gate, and buffer it on placement
# estimates ahead of the first route: at the top the unbuffered net reached
# 10,510 pins, and the router's first pass left overflow that fifty extra
# passes did not clear (R22).
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
detailed_placement -max_displacement $legal_reach

# Buffer the top's ports beside the cells that they serve, ahead of the
# first route, and again after setup repair for any buffer that it took
# out. Held by dont_touch, a port buffer stopped repair from buffering the
# long net in front of it (RSZ-3006). The bank buffers its ports in its
# routed ECO, which the top leaves out.
if {$level eq "tsu_top"} {
  source $::env(FLOW_DIR)/scripts/port_buffers.tcl
  buffer_port_nets
  detailed_placement -max_displacement $legal_reach
}

# route
# A quarter of each layer's tracks is held back for the detailed router in
# the bank. At the top, the spine carries every east-west bus on M2, M4 and
# M6, and over the banks M6 is the only horizontal layer, with the supply's
# via stacks from M5 to M8 closing it under each M8 strap. With a quarter
# held back on every layer, the first route left 8,797 gcell edges over
# capacity there, and the extra passes stalled (R22, R25); with 0.2 on M2
# and M3, 0.1 on M4 and M5 and none on M6 and M7, it cleared in ten passes.
if {$level eq "tsu_bank"} {
  set_global_routing_layer_adjustment M2-$max_layer 0.25
} else {
  foreach {layer adjustment} {M2 0.2 M3 0.2 M4 0.1 M5 0.1 M6 0.0 M7 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# Mend slew and capacitance, then setup and hold, on the routed estimate.
# The margins make repair see a slow edge at the far end of a long net,
# which it misses at the driver.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20

# Make the driver of each net that still breaks the slew limit a strong
# buffer. Repair leaves alone the tag write nets, which a small buffer
# drives to four SRAMs and the tag encoder across the bank.
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set drivers {}
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    puts "grt: $name is now BUFx12f for its slow load edges"
  } else {
    puts "grt: $name ([[$inst getMaster] getName]) drives a net over the slew limit"
  }
}
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# The top's tree is balanced on the placement estimate, and on the global
# route's it spread from 45.7 to 144.5 ps, the lookup port's tap 74 to 106
# ps before the others (R74). Its early leaf groups are delayed again
# against the median of all registers on the global route's estimate, and
# the new buffers routed incrementally, before setup repair: on R74's clock
# tree database this took the registers' spread from 89.3 to 48.7 ps and
# the stage's setup from -188.3 to -147.4 ps at SS (R74).
if {$level eq "tsu_top"} {
  source $::env(FLOW_DIR)/scripts/scan.tcl
  source $::env(FLOW_DIR)/scripts/top_trunk.tcl
  source $::env(FLOW_DIR)/scripts/top_tree.tcl
  global_route -start_incremental
  detailed_placement -max_displacement $legal_reach
  balance_leaves 22.0 all global_routing
  global_route -end_incremental -congestion_report_file $reports/congestion_trim.rpt
}

# The top keeps 40 ps: its detailed route read 69 ps worse than the
# routed estimate on the worst path, 72 ps of it on the long nets of the
# spine (R48), and its routed ECO can only swap thresholds, which took
# R55 from -58.4 to -12.1 ps after a repair to 25 ps here.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin [expr {$level eq "tsu_top" ? 40 : 10}] -sequence "unbuffer,sizeup,swap,buffer"
if {$level eq "tsu_bank"} {
  repair_timing -hold -hold_margin 10 -allow_setup_violations
  repair_timing -setup -setup_margin 5 -sequence "sizeup,swap,buffer"

  # Repair hold once more, since the threshold swaps of the last setup
  # pass speed up hold buffers too.
  repair_timing -hold -hold_margin 10
}
# The top is routed in full after setup repair, and its hold cells then
# incrementally: its incremental route after setup repair once ended with
# congestion (GRT-0116, R37).
if {$level eq "tsu_bank"} {
  global_route -start_incremental
  detailed_placement -max_displacement $legal_reach
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
} else {
  detailed_placement -max_displacement $legal_reach
  write_db $build_dir/8_grt_setup.odb
}

# Route the top in full, then repair its hold misses by delay cells in
# front of each endpoint and route only their nets, incrementally: after
# a full route of the delay cells the route needed about 27 extra
# iterations (R37), and the incremental form gave -125.0 ps setup and
# +9.7/-4.2 ps hold (SS/FF) on the same database (R37).
# At the top, 6,079 endpoints missed hold, most of them scan inputs between
# registers of different clock gates, and the resizer's first pass of hold
# repair had not ended after 110 minutes (R28). The delay cells took the
# misses from 6,016 to 56 in five minutes (R34); on the denser placement
# of R34 their global route did not clear.
if {$level eq "tsu_top"} {
  buffer_port_nets
  detailed_placement -max_displacement $legal_reach
  global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_repair_timing.rpt -verbose

  # Mend slew once more on the full route: the nets that it and the hold
  # cells changed had 78 slew misses at the end of this stage, among them
  # the scan_en net to the scan_out gates, which read 0.401 ns against
  # 0.32 ns in sign-off (R48, R54). Repair right after a full route, as the
  # first slew repair of this stage does: after the hold cells' incremental
  # route it stopped on an inconsistent parasitics state twice, once with
  # the estimate taken again just before it (EST-0104, R55).
  estimate_parasitics -global_routing
  repair_design -slew_margin 30 -cap_margin 20
  global_route -start_incremental
  detailed_placement -max_displacement $legal_reach
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_design_last.rpt

  # Scan inputs are timed for hold as in shift: from the minimum input
  # delay of 0 against the mean clock arrival of each chain's clock (the
  # shift constraints), in place of the functional constraints' false
  # path. Without it no stage repaired them, and R56's sign-off read
  # -16.2 ps at FF in shift from scan_in[97] to a lookup port scan input.
  unset_path_exceptions -hold -from [get_ports scan_in*]
  set control_chain 127
  set chain_inputs {}
  for {set chain 0} {$chain < 128} {incr chain} {
    if {$chain != $control_chain} { lappend chain_inputs "scan_in\[$chain\]" }
  }
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports $chain_inputs]
  set_input_delay {*}[at_mean_arrival ctl_clk] -min 0 [get_ports "scan_in\[$control_chain\]"]

  estimate_parasitics -global_routing
  global_route -start_incremental
  source $::env(FLOW_DIR)/scripts/hold_insert.tcl
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_hold.rpt


  # Give back delay cells where setup now fails, a few rounds.
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    set removed [hold_give_back]
    global_route -end_incremental -congestion_report_file $reports/congestion_hold_give_back.rpt
    if {!$removed} break
  }
}

# Add diodes where the routed estimate breaks an antenna rule.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# reports
estimate_parasitics -global_routing
report_design_area
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  puts [format "grt: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $total $hold]
}
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $reports/grt_slow_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 > $reports/grt_fast_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt

write_db $build_dir/8_grt.odb
puts "grt: written $build_dir/8_grt.odb"
