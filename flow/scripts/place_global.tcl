# Global placement

source $::env(FLOW_DIR)/scripts/checks.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/4_scan.odb
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/settings.tcl
read_constraints $::env(SDC_FILE)

# Stop before placing a design that is not fully timed or supplied.
check_constraints
check_macros
check_supplies

# Lift the fences for global placement, which diverges on strips this
# narrow beside the fixed banks (GPL-0304), and keep their members.
set block [ord::get_db_block]
set fences {}
foreach group [$block getGroups] {
  dict set fences [$group getName] [list [$group getRegion] [$group getInsts]]
  odb::dbGroup_destroy $group
}

# Place the cells once without the pins.
# The top's cells take a sixth of its free area, and at a target of 60%
# the placer packed the hub into the spine at up to 80% of a 10 um square,
# where detailed routing left its violations. At 45% the densest square
# holds 62% (R37). The bank keeps 60%.
if {$level eq "tsu_bank"} {
  set density 0.60
} else {
  set density 0.45
}
# A level may add options to each pass in flow/LEVEL/place_global.tcl,
# which sets gpl_first_options and gpl_second_options.
set gpl_first_options {}
set gpl_second_options {}
set level_options $::env(FLOW_DIR)/$level/place_global.tcl
if {[file exists $level_options]} {
  source $level_options
}
global_placement -skip_io -density $density {*}$gpl_first_options

# Put the bank's pins where its cells want them along the south edge,
# four tracks or more from the clock pin, which the floorplan fixed.
if {$level eq "tsu_bank"} {
  set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  place_pins -hor_layers M4 -ver_layers M3 -min_distance 4 -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude top:* \
    -exclude bottom:[format %.3f [expr {$clk_x - 0.144}]]-[format %.3f [expr {$clk_x + 0.144}]]
}

# Move each fenced cell to the nearest point of its fence, and hold it
# there while the other cells are placed again.
dict for {name fence} $fences {
  lassign $fence region members
  set box [lindex [$region getBoundaries] 0]
  foreach inst $members {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  puts "place: [llength $members] cells moved into fence $name"
}
global_placement -timing_driven -routability_driven -density $density {*}$gpl_second_options

# Restore the fences, which legalization keeps.
dict for {name fence} $fences {
  lassign $fence region members
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $inst setPlacementStatus PLACED
    $group addInst $inst
  }
}

# Stitch the chains again by location.
set longest [stitch_scan_chains $level]
if {$longest > 400} {
  error "scan: a chain of $longest flops is longer than 400"
}

# Buffer long nets and mend slew, capacitance and fanout, then legalize,
# so that the keep-outs hold for the new buffers too.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legal_reach

report_design_area
write_db $build_dir/5_gplace.odb
puts "place: written $build_dir/5_gplace.odb"
