# Bank floorplan

source $::env(FLOW_DIR)/scripts/checks.tcl

# netlist
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
source $::env(FLOW_DIR)/scripts/setup.tcl
read_verilog $build_dir/1_synth.v
link_design tsu_bank
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized cell area and count the cells of each unit.
set srams {}
set measured_area 0.0
set unit_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  set measured_area [expr {$measured_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set path [split [string map {\\ {}} [$inst getName]] /]
  dict incr unit_cells [expr {[llength $path] > 1 ? [lindex $path 0] : "tsu_bank"}]
}
puts [format "floorplan: %d SRAMs, %d cells of %.0f um2" [llength $srams] [tcl::mathop::+ {*}[dict values $unit_cells]] $measured_area]
dict for {unit count} $unit_cells {
  puts "floorplan: $unit holds $count cells"
}
if {[llength $srams] != 8} {
  error "the bank holds [llength $srams] SRAMs, not 8"
}

# bank outline
# The core holds the SRAMs (2,889 um2) and 1.3 times the cells of the
# synthesis with 24 segment cache entries (2,633 um2 of 18,056 cells) at
# 52%, since scan, the tree and repair add about a quarter: 12,139 um2.
# The figure stays fixed, so the outline does not move with later netlists.
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set cell_area 2633.0
set core_area [expr {(8 * $sram_width * $sram_height + 1.3 * $cell_area) / 0.52}]

# Margins of 0.432 um across and two rows down keep the edge rails and
# their vias inside the die.
set margin_x 0.432
set margin_y 0.54

# Choose the width that gives the top's die 1.6:1. Across, it holds four
# banks and 112 um of margins and gaps, and down, two banks, the 40 um spine
# and the top's core margins of 0.54 um. With the banks' own margins,
# 4w + across = 1.6 (2a/w + down), a quadratic in the core width w.
set across [expr {112 + 8 * $margin_x}]
set down [expr {40 + 4 * $margin_y + 2 * 0.54}]
set linear [expr {$across - 1.6 * $down}]
set width [expr {(-$linear + sqrt($linear * $linear + 51.2 * $core_area)) / 8}]
set height [expr {$core_area / $width}]

# Round up to 0.432 um across (sites and M3 to M5 tracks) and 2.16 um
# down (rows and M4 tracks), so that the copies in the top line up with its
# grids.
set width [expr {0.432 * ceil($width / 0.432)}]
set height [expr {2.16 * ceil($height / 2.16)}]
puts [format "floorplan: bank core %.3f x %.3f um, %.0f um2 for %.0f um2 planned" $width $height [expr {$width * $height}] $core_area]

set die [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
set core [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

# SRAM columns
# Ways 0 and 1 stand in the west column, mirrored so that their pins face
# the centre, and ways 2 and 3 in the east column. Each column hangs from
# the north edge, away from the pins on the south edge, with its top on the
# 0.048 um M4 pitch so that every SRAM pin lands on a track. The SRAMs of
# a column stand 0.144 um apart: their M4 obstruction is wide metal, which
# needs 0.072 um to any wire, and the first read data pin lies 0.048 um from
# the lower edge, so abutted SRAMs left six spacing markers at those pins
# (R20). The gaps are closed to routing on the SRAMs' layers, since a wire
# there would stand as close to both.
set column_top [expr {0.048 * floor(($margin_y + $height) / 0.048)}]
set sram_gap 0.144
set ordered [lsort -dictionary [lmap inst $srams {$inst getName}]]
foreach name $ordered {
  set index [lsearch -exact $ordered $name]
  set column [expr {$index / 4}]
  set row [expr {$index % 4}]
  set y [expr {$column_top - ($row + 1) * $sram_height - $row * $sram_gap}]
  if {$column == 0} {
    place_macro -macro_name $name -location [list $margin_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$margin_x + $width - $sram_width}] $y] -orientation R0
  }
  puts "floorplan: $name in the [lindex {west east} $column] column, row $row"
  if {$row > 0} {
    set x0 [expr {$column == 0 ? $margin_x : $margin_x + $width - $sram_width}]
    set gap_box [lmap value [list $x0 [expr {$y + $sram_height}] [expr {$x0 + $sram_width}] [expr {$y + $sram_height + $sram_gap}]] {
      expr {int(round($value * $dbu))}
    }]
    foreach layer {M1 M2 M3 M4} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$gap_box
    }
  }
}

# rows, keep-outs and taps
# A 3 um keep-out beside the SRAM pins leaves their M4 escapes free, and
# 2.16 um below the columns keeps cells off their lower edge. Rows are cut
# there, and a placement blockage keeps global placement out as well.
set halo_x 3.0
set halo_y 2.16
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y
set outline [$block getCoreArea]
foreach inst $srams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - int($halo_x * $dbu), [$outline xMin])}] [expr {max([$box yMin] - int($halo_y * $dbu), [$outline yMin])}] \
    [expr {min([$box xMax] + int($halo_x * $dbu), [$outline xMax])}] [expr {min([$box yMax] + int($halo_y * $dbu), [$outline yMax])}]
}

# signal pins
# Every signal pin is on the south edge, which faces the spine in both rows
# of the top, on M3 at every fourth track, with the clock in the middle.
# The clock pin stands on an M3 track (offset 0.009 um, pitch 0.036 um),
# with no other pin within four tracks: off the track, it stood 0.009 um
# from scan_in[9] (R20).
set clk_x [expr {0.009 + 0.036 * round(($margin_x + $width / 2 - 0.009) / 0.036)}]
place_pin -pin_name clk -layer M3 -location [list $clk_x 0] -pin_size {0.018 0.144}
place_pins -hor_layers M4 -ver_layers M3 -min_distance 4 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude bottom:[format %.3f [expr {$clk_x - 0.144}]]-[format %.3f [expr {$clk_x + 0.144}]]

check_macros
write_db $build_dir/2_floorplan.odb
puts "floorplan: written $build_dir/2_floorplan.odb"
