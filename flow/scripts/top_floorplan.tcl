# Top floorplan

source $::env(FLOW_DIR)/scripts/checks.tcl

# netlist
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(BANK_DIR)/tsu_bank.lef
source $::env(FLOW_DIR)/scripts/setup.tcl
read_verilog $build_dir/1_synth.v
link_design tsu_top
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# banks in index order
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsu_bank"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "the top holds [llength $banks] banks, not 8"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# die
# North row: west margin, banks 0 to 3 with 12 um channels and the 36 um
# sensor gap between banks 2 and 3, east margin of 10 um. The gap's centre
# lies a quarter of the width from the east edge, so the die is
# 4 (bank + east margin) + 2 gap wide and the west margin is
# 3 east margin - 2 channel + gap. Down: two banks and the 40 um spine.
# The banks stand flush with the core's north and south edges, because a
# strip of a few microns there would hold M5 stubs that no M8 strap reaches.
set east_margin 10.0
set channel 12.0
set sensor_gap 36.0
set spine 40.0
set core_margin_x 0.432
set core_margin_y 0.54
set west_margin [expr {3 * $east_margin - 2 * $channel + $sensor_gap}]
set die_width [expr {0.432 * ceil((4 * ($bank_width + $east_margin) + 2 * $sensor_gap) / 0.432)}]
set die_height [expr {0.54 * ceil((2 * $bank_height + $spine + 2 * $core_margin_y) / 0.54)}]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), banks %.3f x %.3f um" $die_width $die_height [expr {$die_width / $die_height}] $bank_width $bank_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# banks
# North banks stand upright with their pins on the south edge, and south
# banks are mirrored about the x axis, so every bank faces the spine.
# Origins sit on 0.432 um across so that the banks' M3 and M5 pins land on
# the top's tracks.
set south_y $core_margin_y
set spine_y [expr {$south_y + $bank_height}]
set north_y [expr {$die_height - $core_margin_y - $bank_height}]
set spine [expr {$north_y - $spine_y}]
set bank_x {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_margin + $column * ($bank_width + $channel)}]
  if {$column == 3} {
    set north_x [expr {$x + $sensor_gap - $channel}]
  } else {
    set north_x $x
  }
  lappend bank_x [expr {0.432 * round($north_x / 0.432)}]
}
for {set column 0} {$column < 4} {incr column} {
  lappend bank_x [expr {0.432 * round(($west_margin + $column * ($bank_width + $channel)) / 0.432)}]
}
foreach name $banks x $bank_x index {0 1 2 3 4 5 6 7} {
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX
  }
  puts "floorplan: bank $index is $name"
}

# sensor site
# The thermal sensor and process monitor take no cells and no routing
# below M7, a quarter of the width from the east edge and a third of the
# height from the north edge.
set sensor_x [expr {0.75 * $die_width}]
set sensor_y [expr {$die_height - $die_height / 3}]
set sensor [lmap value [list [expr {$sensor_x - 15}] [expr {$sensor_y - 15}] [expr {$sensor_x + 15}] [expr {$sensor_y + 15}]] {
  expr {int(round($value * $dbu))}
}]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$sensor
}
puts [format "floorplan: sensor site centred at (%.1f, %.1f) um" $sensor_x $sensor_y]

# Cells keep 2 um from the site, as from a bank. With the ring port's
# registers placed against its west edge, a net coming down from M7 over
# the site met the site's M6 blockage there, and the router's last pass
# left that short in R48 and again in R55.
set sensor_keep 2.0
set keep [expr {int(round($sensor_keep * $dbu))}]
lassign $sensor sensor_x1 sensor_y1 sensor_x2 sensor_y2
set sensor_x1 [expr {$sensor_x1 - $keep}]
set sensor_y1 [expr {$sensor_y1 - $keep}]
set sensor_x2 [expr {$sensor_x2 + $keep}]
set sensor_y2 [expr {$sensor_y2 + $keep}]
odb::dbBlockage_create $block $sensor_x1 $sensor_y1 $sensor_x2 $sensor_y2

# Split every row that crosses a box, so that no tap or cell lands in it.
proc split_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2} continue
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {($x1 - [$box xMin]) / $site_width}]
    set east_x [expr {[$box xMin] + $site_width * int(ceil(double($x2 - [$box xMin]) / $site_width))}]
    set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_width
    odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $site_width
  }
}

# The site and its margin
split_rows $sensor_x1 $sensor_y1 $sensor_x2 $sensor_y2

# The router's last markers in every layout stood at one crossing of the
# supply: the M5 strap pair at x = 238.3 um (the power grid's strap 44
# from the core's west edge) with the M8 straps at y = 136 to 140 um, on
# the spine's south edge beside station 5 and the hub's centre, with M4
# and M6 wires against the stacks' pads (R48: 4 markers, R55: 3, R56:
# 13). Cells keep off that crossing, 0.8 um round the M5 straps, so that
# no pin there needs access beside the stacks.
set hot [lmap value {237.47 135.60 239.38 141.00} {expr {int(round($value * $dbu))}}]
odb::dbBlockage_create $block {*}$hot
split_rows {*}$hot
puts [format "floorplan: cells kept off the supply crossing at (%.2f, %.2f) to (%.2f, %.2f) um" {*}[lmap value $hot {expr {$value / double($dbu)}}]]

# rows, keep-outs and taps
# A 2 um keep-out around each bank leaves its pins and edge straps free.
# Rows are cut there, and a placement blockage keeps global placement out
# as well.
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  set reach [expr {int($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
}

# stations
# Each bank's station cells are fenced into a strip of the spine along that
# bank's pin edge, 16 rows deep and just outside the bank's keep-out, so the
# hop is the same in all eight contexts. The placers keep a fence only
# through a group of its cells, and no other cell may enter it.
set row_height 0.27
set station_depth [expr {16 * $row_height}]
set station_gap [expr {$row_height * ceil($halo / $row_height)}]
foreach name $banks x $bank_x index {0 1 2 3 4 5 6 7} {
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp "station\\\[$index\\\]" [string map {\\ {}} [$inst getName]]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "no station cells found for bank $index"
  }
  if {$index < 4} {
    set y1 [expr {$north_y - $station_gap - $station_depth}]
  } else {
    set y1 [expr {$spine_y + $station_gap}]
  }
  set region [odb::dbRegion_create $block "station_$index"]
  odb::dbBox_create $region {*}[lmap value [list $x $y1 [expr {$x + $bank_width}] [expr {$y1 + $station_depth}]] {expr {int(round($value * $dbu))}}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region "station_$index"]
  foreach inst $members {
    $group addInst $inst
  }
  puts "floorplan: [llength $members] station cells of bank $index fenced beside it"
}

# pins
# West: fabric, beside the port registers at the spine's height. North: the
# core ring, centred on the sensor gap, reaching the spine on M7 over the
# site. South: lookups, walks, clock and reset, centred on the channel
# between banks 5 and 6. East: AXI, scan and the control clock, on the
# south-east region. Every pin is two tracks from the next.
set spine_middle [expr {$spine_y + $spine / 2}]
set south_middle [expr {[lindex $bank_x 5] + $bank_width + $channel / 2}]
set_io_pin_constraint -pin_names [get_ports {fab_*}] -region [format "left:%.3f-%.3f" [expr {$spine_middle - 30}] [expr {$spine_middle + 30}]]
set_io_pin_constraint -pin_names [get_ports {ring_*}] -region [format "top:%.3f-%.3f" [expr {$sensor_x - 12}] [expr {$sensor_x + 12}]]
set_io_pin_constraint -pin_names [get_ports {lkp_* walk_* rst_n}] -region [format "bottom:%.3f-%.3f" [expr {$south_middle - 27}] [expr {$south_middle + 27}]]
set_io_pin_constraint -pin_names [get_ports {axi_* scan_* ctl_clk ctl_rst_n}] -region [format "right:%.3f-%.3f" $south_y [expr {$south_y + $bank_height}]]
place_pin -pin_name clk -layer M7 -location [list $south_middle 0] -pin_size {0.032 0.256}
place_pins -hor_layers M6 -ver_layers M7 -min_distance 2 -min_distance_in_tracks

check_macros
write_db $build_dir/2_floorplan.odb
puts "floorplan: written $build_dir/2_floorplan.odb"
