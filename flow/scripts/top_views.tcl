# Top views for the chip

source $::env(FLOW_DIR)/scripts/checks.tcl
set build_dir $::env(BUILD_DIR)
read_db $::env(DATABASE)
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/settings.tcl

# one corner a session, in two steps
set corner [lindex $corners 0]
set step $::env(STEP)
set spef $build_dir/views_$corner.spef
set edges_file $build_dir/views_${corner}_edges.tcl

# Read the SDC on the built tree. The model step reads it without any
# driving cell, because write_timing_model would count the cell's delay
# into every arc while the chip times its own drivers into the top's pins.
set ::clock_tree_built 1
if {$step eq "model"} {
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {
    puts "views: driving cell left out on [llength [lindex $args end]] ports"
  }
}
read_constraints $::env(SDC_FILE)
if {$step eq "model"} {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}

# Extract the routed wires in the first step, or estimate them on a
# database that has none. The model step times the wires from the SPEF
# read back: timed straight from the extraction in the same session, the
# coupling capacitance is left out.
if {![[ord::get_db_block] designIsRouted 1]} {
  estimate_parasitics -placement
  puts "views: parasitics estimated from placement"
} elseif {$step eq "edges"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "views: parasitics extracted from the routed wires, read back from $spef"
} else {
  read_spef $spef
  puts "views: parasitics read from $spef"
}

# Measure the edge that the SDC's own driving cell gives each clock pin.
# Chip integration, Clocks has the chip's tree treat each clock pin as a
# sink with the insertion delays given there, which were timed with every
# input, the clock pins too, driven by the BUFx4_ASAP7_75t_R of
# Specification, Budgets and views. The model is scalar in its input
# transition, so its clock arcs are timed under that same edge.
if {$step eq "edges"} {
  set edges {}
  foreach clock [all_clocks] {
    set name [get_full_name [get_property $clock sources]]
    set port [get_ports $name]
    dict set edges $name [list [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    if {[tcl::mathfunc::min {*}[dict get $edges $name]] <= 0} {
      error "clock pin $name has no edge: the SDC gives it no driving cell"
    }
    puts [format "views: clock pin %s edge %.1f ps rise, %.1f ps fall at %s" $name {*}[dict get $edges $name] $corner]
  }
  set file [open $edges_file w]
  puts $file [list set clock_edges $edges]
  close $file
  puts "views: written $edges_file"
  exit
}

# clock pin edges
source $edges_file
dict for {name edge} $clock_edges {
  set_input_transition -rise [lindex $edge 0] [get_ports $name]
  set_input_transition -fall [lindex $edge 1] [get_ports $name]
  puts [format "views: clock pin %s edge %.1f ps rise, %.1f ps fall" $name {*}$edge]
}

write_timing_model -library_name tsu_top_$corner $build_dir/tsu_top_$corner.lib
puts "views: written $build_dir/tsu_top_$corner.lib"
