# Bank views for the top

source $::env(FLOW_DIR)/scripts/checks.tcl
set build_dir $::env(BUILD_DIR)
read_db $::env(DATABASE)
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/settings.tcl

# Read the bank's SDC with the tree built and without a driving cell on
# the clock port, which the timing model would otherwise count into every
# arc.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Extract the routed wires, or estimate them on a database that has none.
if {[[ord::get_db_block] designIsRouted 1]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts "views: parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "views: parasitics estimated from placement"
}

# one corner a session
set corner [lindex $corners 0]
write_timing_model -library_name tsu_bank_$corner $build_dir/tsu_bank_$corner.lib
puts "views: written $build_dir/tsu_bank_$corner.lib"

# abstract
# Occupied layers are blocked whole, so the top routes over the bank on M6
# and M7 only; the makefile cuts the signal pins out of the obstructions.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/tsu_bank_raw.lef
  puts "views: written $build_dir/tsu_bank_raw.lef"
}
