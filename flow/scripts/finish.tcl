# Final database

source $::env(FLOW_DIR)/scripts/checks.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/10_eco.odb
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/settings.tcl

# Fill the top's rows with fillers, which carry no metal but their rails.
if {$level eq "tsu_top"} {
  set fill_cells {}
  foreach flavor {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  filler_placement $fill_cells
}

# Take out the bank's routing obstructions, which closed the gaps between
# stacked SRAMs to the router and draw nothing. The router counts them as
# wide metal, so it marked the wire on each upper SRAM's first read data
# pin, 0.048 um above the gap, against them (six markers in R26); that wire
# stands 0.192 um from the lower SRAM, beyond the 0.072 um that wide metal
# needs.
if {$level eq "tsu_bank"} {
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
  puts "finish: $removed routing obstructions taken out"
}

# Connect every supply pin and check the result.
global_connect
check_placement -verbose
check_supplies
check_macros

report_design_area
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "finish: written $build_dir/final.odb, final.def and final.v"
