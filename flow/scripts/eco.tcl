# Routed ECO: port buffers and the last timing misses

source $::env(FLOW_DIR)/scripts/checks.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/9_route.odb

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/settings.tcl
set ::clock_tree_built 1
# The extraction is read before the constraints: the port budgets count
# from the register whose clock arrival is nearest the mean, which the
# constraints find when they are read. Read first, they found it on
# unannotated wires, 21 ps before sign-off's at SS, and R58's ECO read
# +2.9 ps of setup where sign-off read -18.0 ps on 23 port inputs;
# read after the extraction, the same database reads -18.0 ps here too.
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_route.spef
}
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set db [ord::get_db]

# The top's ECO changes no wire: the router's passes over the whole top
# are too long to repeat for a few nets, and routing again the nets of
# R48's last 4 markers met a pin without an access point on an untouched
# net twice (DRT-1231) and ended with 20 markers (R51). Setup is repaired
# on the extracted wires by threshold swaps alone, each cell swapped for
# its twin of another threshold, whose layout differs only in its implant
# layers, so the routed wires stay as they are. On R48's routed database
# the extracted wires read -88.1 ps at SS against -19.1 ps on the routed
# estimate (coupling capacitance and via resistance on the spine's long
# nets); 234 threshold swaps took it to +3.6 ps (R54's trial).
if {$level eq "tsu_top"} {
  source $::env(FLOW_DIR)/scripts/eco_common.tcl
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  set nets_before [llength [$block getNets]]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "eco: before, %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  # Cells whose twins are kept out of repair (settings) are held, since
  # repair would swap them for another cell of the same function: a
  # HB4xp67 delay cell became a BUFx4 (R54's trial).
  set held 0
  foreach inst [$block getInsts] {
    if {[string match *xp* [[$inst getMaster] getName]]} {
      set_dont_touch [sta::find_instance [$inst getName]]
      incr held
    }
  }
  puts "eco: $held cells of kept-out sizes held"
  # The global router's incremental mode is open around the repair: a
  # swap outside it crashed in the router's callback. Inside it, the
  # router took up the wires of the swapped cells' nets (731 nets, R54's
  # trial), so this session writes the swaps alone, and eco_apply.tcl
  # makes them on the routed database in a session without the router.
  global_route -start_incremental
  repair_timing -setup -setup_margin 15 -sequence "vt_swap" -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

  # Hold is repaired in eco_apply.tcl, on the swapped database timed
  # afresh: here the router's incremental mode estimates again the nets of
  # every cell that a hold pass swaps, and R56's hold passes, judged on
  # those estimates, left -9.7 ps at FF in sign-off.
  global_route -end_incremental
  # Every cell must still be the one that the wires were routed to.
  set swapped 0
  set swaps [open $build_dir/eco_swaps.tsv w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "eco: repair added $name"
    }
    set old [dict get $masters $name]
    if {$old eq [$inst getMaster]} continue
    if {[eco_footprint $old] ne [eco_footprint [$inst getMaster]]} {
      error "eco: $name changed from [$old getName] to [[$inst getMaster] getName], whose pins or size differ"
    }
    puts $swaps [join [list $name [$old getName] [[$inst getMaster] getName]] \t]
    incr swapped
  }
  close $swaps
  if {[llength [$block getInsts]] != [dict size $masters] || [llength [$block getNets]] != $nets_before} {
    error "eco: repair changed the number of cells or nets"
  }
  puts "eco: $swapped cells swapped for a twin of another threshold"
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "eco: after, %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  set reports $build_dir/reports
  file mkdir $reports
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $reports/eco_slow_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 3 > $reports/eco_fast_hold.rpt
  puts "eco: written $build_dir/eco_swaps.tsv"
  exit 0
}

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

source $::env(FLOW_DIR)/scripts/port_buffers.tcl
set touched [buffer_port_nets]

# Repair the last setup and hold misses on the extracted wires.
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
