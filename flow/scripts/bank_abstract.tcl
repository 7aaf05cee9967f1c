# Bank abstract for the top's floorplan and placement

# The bank's outline is fixed at its floorplan and its pins at global
# placement, and its abstract blocks every occupied layer whole, so the
# abstract written from the global placement serves the top's floorplan while the bank is still being laid
# out. The views stage compares it with the abstract of the final layout.
source $::env(FLOW_DIR)/scripts/checks.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_gplace.odb
# Each port's pin goes onto a track of its layer and inside the die, as
# the detailed-route stage puts it (detail_route.tcl, whose copy of these
# lines stays as the routed layouts were built): the clock pin is placed
# half outside the die at the floorplan, and the views stage's check of
# this abstract against the final one failed on that pin alone in a clean
# clone's make -j2 signoff (R61).
set block [ord::get_db_block]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} continue
    set box [lindex $boxes 0]
    set layer [$box getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} continue
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set width [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
    if {[$layer getDirection] eq "VERTICAL"} {
      set tracks [$grid getGridX]
      set centre [expr {($x1 + $x2) / 2}]
    } else {
      set tracks [$grid getGridY]
      set centre [expr {($y1 + $y2) / 2}]
    }
    set nearest [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $centre) < abs($nearest - $centre)} { set nearest $track }
    }
    set shift [expr {$nearest - $centre}]
    if {[$layer getDirection] eq "VERTICAL"} {
      set x1 [expr {$x1 + $shift}]
      set x2 [expr {$x2 + $shift}]
    } else {
      set y1 [expr {$y1 + $shift}]
      set y2 [expr {$y2 + $shift}]
    }
    # inside the die, keeping the pin's length
    if {$x1 < [$die xMin]} { set x2 [expr {[$die xMin] + ($x2 - $x1)}]; set x1 [$die xMin] }
    if {$y1 < [$die yMin]} { set y2 [expr {[$die yMin] + ($y2 - $y1)}]; set y1 [$die yMin] }
    if {$x2 > [$die xMax]} { set x1 [expr {[$die xMax] - ($x2 - $x1)}]; set x2 [$die xMax] }
    if {$y2 > [$die yMax]} { set y1 [expr {[$die yMax] - ($y2 - $y1)}]; set y2 [$die yMax] }
    if {$x1 == [$box xMin] && $y1 == [$box yMin] && $x2 == [$box xMax] && $y2 == [$box yMax]} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set new [odb::dbBPin_create $bterm]
    odb::dbBox_create $new $layer $x1 $y1 $x2 $y2
    $new setPlacementStatus $status
    puts [format "abstract: pin %s moved onto its %s track and into the die, at %.3f %.3f" [$bterm getName] [$layer getName] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
  }
}

# The abstract blocks each occupied layer whole, pins included; the
# makefile then cuts the signal pins out (scripts/abstract_cutouts.py), or
# the top's detailed router finds no access point on them (DRT-0073).
write_abstract_lef -bloat_occupied_layers $build_dir/tsu_bank_abstract_raw.lef
puts "abstract: written $build_dir/tsu_bank_abstract_raw.lef"
