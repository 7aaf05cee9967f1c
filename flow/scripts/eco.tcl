# Routed ECO: port buffers and the last timing misses

source $::env(FLOW_DIR)/scripts/checks.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/9_route.odb

# The top's ECO is left out on this pass. Its router stopped after the
# second pass with its violations standing (see the route stage), and a
# routed ECO starts the router's passes over the whole top again, another
# hour; the top's ports stay without buffers, as the pending list says.
if {$::env(LEVEL) eq "tsu_top"} {
  write_db $build_dir/10_eco.odb
  puts "eco: left out at the top on this pass, $build_dir/10_eco.odb is the routed database"
  exit 0
}
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/settings.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_route.spef
}
set block [ord::get_db_block]
set db [ord::get_db]

# Take out fill and decaps, which filled the bank's rows before routing.
set fill 0
foreach inst [$block getInsts] {
  if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco: $fill fill cells taken out"

# Hold every placed cell, so that legalization moves only new and resized
# ones, and note each cell's master.
set held {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental

# Buffer each port whose net reaches anything but buffers and inverters,
# next to the cell that it served. Clock and supply ports are left alone.
proc is_buffer {iterm} {
  return [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
}
set touched {}
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![is_buffer $iterm]} { set direct 1 }
  }
  if {!$direct} continue
  set anchor [lindex [$net getITerms] 0]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] port_buffer_$count]
  set inner [odb::dbNet_create $block port_net_$count]
  incr count
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  if {$anchor ne ""} {
    lassign [[$anchor getInst] getLocation] x y
  } else {
    set box [$bterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched $net $inner
  puts "eco: [$bterm getName] buffered"
}
global_connect

# Repair the last setup and hold misses on the extracted wires, in the
# bank. The top's repair at global routing took over an hour for its hold
# misses alone (R28), so its ECO buffers the ports only.
if {$level eq "tsu_bank"} {
  repair_timing -setup -setup_margin 5 -sequence "sizeup,swap,buffer"
  repair_timing -hold -hold_margin 5
}

# Free the new and resized cells alone, legalize them, then free the rest,
# and reroute every net whose pins moved or changed.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  lappend changed $inst
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
    }
  }
}
puts "eco: [llength $changed] cells new or resized"
detailed_placement -max_displacement $legal_reach
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental
check_placement -verbose

# Fill again where the bank's rows had it, and route.
if {$level eq "tsu_bank"} {
  set fill_cells {}
  foreach flavor {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
  }
  filler_placement $fill_cells
  global_connect
}
# In the bank, route every signal net again from its global route: with
# the decaps placed back among the old wires, destroying only the touched
# nets' wires left the router without an access point on a pin of an
# untouched net, ten minutes in (DRT-1231, R23). The guides keep each
# net's course. The top has no decaps to put back, and its touched nets
# alone are routed again.
if {$level eq "tsu_bank"} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: wires of $rerouted nets taken up for routing again"
}
set reports $build_dir/reports
detailed_route -verbose 1 -output_drc $reports/eco_drc.rpt -droute_end_iter 30
if {![design_is_routed]} {
  error "eco: some nets are left unrouted"
}
write_db $build_dir/10_eco.odb
puts "eco: written $build_dir/10_eco.odb"
