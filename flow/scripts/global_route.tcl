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

# route, with tracks held back for the detailed router
source $::env(FLOW_DIR)/scripts/grt_layers.tcl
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
# incrementally, in a stage of its own from the database written here
# (``top_hold.tcl``): its incremental route after setup repair once ended
# with congestion (GRT-0116, R37).
if {$level eq "tsu_bank"} {
  global_route -start_incremental
  detailed_placement -max_displacement $legal_reach
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
  source $::env(FLOW_DIR)/scripts/grt_finish.tcl
} else {
  detailed_placement -max_displacement $legal_reach
  write_db $build_dir/8_grt_setup.odb
  puts "grt: written $build_dir/8_grt_setup.odb"
}
