# Routed ECO of the top, last session: threshold swaps on the extracted
# wires of the ECO's own route

# The changes of eco_route.tcl (10_eco_route.odb) move paths too: in R82
# the buffer that it put at the centre of a hub net's 26 loads for slew
# stood on a path from a slot's status through the hub's pick into walk
# control's queue, which its extraction read at -18.5 ps at SS (TNS -65.7
# ps). Setup is repaired again on that extraction (10_eco_route.spef) by
# threshold swaps alone, as in eco.tcl: a 15 ps margin, twins of the same
# footprint, the kept-out sizes held, so that every wire stays. A swap
# whose cell then launches under 5 ps of hold at FF is turned back. As
# in eco.tcl and eco_apply.tcl, two sessions: the first (STEP=choose)
# repairs inside the global router's incremental mode, since a swap
# outside it crashes in the router's callback (R82, as R54 had found),
# and writes the swaps; the second (STEP=apply) makes them on the routed
# database in a session without the router, which would take up the
# swapped cells' wires.
set step $::env(STEP)

source $::env(FLOW_DIR)/scripts/checks.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/10_eco_route.odb
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/settings.tcl
source $::env(FLOW_DIR)/scripts/eco_common.tcl
set ::clock_tree_built 1
# The extraction first, then the constraints, as in eco.tcl.
foreach corner $corners {
  read_spef -corner $corner $build_dir/10_eco_route.spef
}
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FLOW_DIR)/scripts/top_trunk.tcl
eco_report "wired ECO, extracted" $corners

set wired [eco_wired_nets $block]
proc output_hold {inst} {
  set hold 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set hold [expr {min($hold, [get_property [sta::find_pin [$iterm getName /]] slack_min])}]
    }
  }
  return $hold
}

if {$step eq "apply"} {
  set swapped 0
  set back 0
  set swaps [open $build_dir/eco_final_swaps.tsv]
  set made {}
  while {[gets $swaps line] >= 0} {
    lassign [split $line \t] name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      error "eco: no cell $name of $old in the routed database"
    }
    set master [$db findMaster $new]
    if {$master eq "NULL" || [eco_footprint $master] ne [eco_footprint [$inst getMaster]] || ![$inst swapMaster $master]} {
      error "eco: $name could not become $new"
    }
    lappend made [list $inst [$db findMaster $old]]
  }
  close $swaps
  # Timed afresh on the extracted wires; the swaps leave them as they were.
  foreach corner $corners {
    read_spef -corner $corner $build_dir/10_eco_route.spef
  }
  foreach pair $made {
    lassign $pair inst old
    if {[output_hold $inst] < 5.0} {
      $inst swapMaster $old
      incr back
    } else {
      incr swapped
    }
  }
  if {$back} {
    foreach corner $corners {
      read_spef -corner $corner $build_dir/10_eco_route.spef
    }
  }
  if {[eco_wired_nets $block] != $wired} {
    error "eco: $wired routed nets before the swaps, [eco_wired_nets $block] after"
  }
  puts "eco: $swapped cells swapped for a faster twin, $back turned back for hold, $wired routed nets kept"
  eco_report "after the swaps" $corners
  set reports $build_dir/reports
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $reports/eco_final_slow_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 3 > $reports/eco_final_fast_hold.rpt
  write_db $build_dir/10_eco.odb
  puts "eco: written $build_dir/10_eco.odb"
  exit 0
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
  if {[string match *xp* [[$inst getMaster] getName]]} {
    set_dont_touch [sta::find_instance [$inst getName]]
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin 15 -sequence "vt_swap" -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
global_route -end_incremental
set swapped 0
set swaps [open $build_dir/eco_final_swaps.tsv w]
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
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "eco: repair changed the number of cells"
}
puts "eco: $swapped cells chosen for a faster twin, written to $build_dir/eco_final_swaps.tsv"
