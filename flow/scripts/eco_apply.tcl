# Routed ECO of the top, second session: the threshold swaps that eco.tcl
# chose, made on the routed database without the global router, which
# takes up the wires of every net whose cells change (R54's trial).

source $::env(FLOW_DIR)/scripts/checks.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/9_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

source $::env(FLOW_DIR)/scripts/eco_common.tcl

set wired [eco_wired_nets $block]
set cells [llength [$block getInsts]]
set swapped 0
set swaps [open $build_dir/eco_swaps.tsv]
while {[gets $swaps line] >= 0} {
  lassign [split $line \t] name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the routed database"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "eco: $name is [[$inst getMaster] getName], not $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "eco: $name could not become $new"
  }
  incr swapped
}
close $swaps

# Time the result afresh on the extracted wires. In the session that
# chose the swaps, the router's incremental mode estimates again the nets
# of every swapped cell, and R56's read -2,129.6 ps of setup there after
# its hold passes against +11.5 ps here.
source $::env(FLOW_DIR)/scripts/setup.tcl
set ::clock_tree_built 1
# The extraction first, then the constraints, as in eco.tcl.
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_route.spef
}
read_constraints $::env(SDC_FILE)
# Scan paths are timed for hold as in shift, as at global routing: the
# scan inputs from the minimum input delay of 0 against the mean clock
# arrival of each chain's clock, in place of the functional constraints'
# false path, and every scan input pin with scan_en free. The ECO timed
# the functional paths alone, and R58's sign-off read -2.9 ps at FF in
# shift from scan_in[112] to a context table scan input (flat timing
# -3.8 ps at SS and -7.7 ps at FF).
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]
set control_chain 127
set chain_inputs {}
for {set chain 0} {$chain < 128} {incr chain} {
  if {$chain != $control_chain} { lappend chain_inputs "scan_in\[$chain\]" }
}
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports $chain_inputs]
set_input_delay {*}[at_mean_arrival ctl_clk] -min 0 [get_ports "scan_in\[$control_chain\]"]
eco_report "timed afresh after $swapped setup swaps" $corners

# Hold misses at the fast corner: one cell of each failing path, the
# launching register first, becomes its twin of the next slower threshold
# where setup through its output keeps 25 ps, more than one such step
# adds. The wires' parasitics are the extraction's, which no swap
# changes, so each pass is judged on the routed database's own timing.
# In R48 the two hold misses in sign-off ran straight from a register's
# QN to the next register's scan input, -1.9 ps at FF; in R56 from the
# walk controller's response registers to the lookup port's entries,
# -9.7 ps.
# Both corners are searched (flat timing read a scan input's hold miss at
# SS too, R58), and paths from the input ports keep eco_port_hold: flat
# timing counts the port budgets from the mean clock arrival of the
# whole design, banks' registers included, which was 4.6 ps earlier at FF
# than the top's alone (R58), and four port inputs that the top met by
# under 5 ps missed hold in flat timing.
set eco_port_hold 6.0
set held_swaps [open $build_dir/eco_hold_swaps.tsv w]
set hold_swapped 0
for {set pass 1} {$pass <= 6} {incr pass} {
  # A path's pins run from its endpoint back through the launching
  # register into the clock tree, so the search ends at the register.
  # Each search's output pins are taken before the next search, and the
  # cells swapped last: a search, a slack query or a swap frees the paths
  # found (an assertion in the timer, R55; R60's first ECO, which joined
  # the paths of both searches and then read them).
  set candidates {}
  set count 0
  foreach search {all ports} {
    if {$search eq "all"} {
      set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
    } else {
      set ends [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_port_hold]
    }
    incr count [llength $ends]
    foreach end $ends {
      set outputs {}
      foreach pin [[$end path] pins] {
        if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} continue
        lappend outputs $pin
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isSequential]} break
      }
      lappend candidates $outputs
    }
    set ends {}
  }
  if {!$count} break
  set slower {}
  foreach outputs $candidates {
    foreach pin $outputs {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      set twin [eco_slower_twin $master]
      # Sizes kept out of repair (settings) are taken here too, since a
      # threshold twin keeps the function: in R58 the last hold miss, -1.5
      # ps at FF from walk_req_ready, had no other cell with a slower twin.
      if {$twin ne "" && ![string match ICG* $master]
          && [get_property $pin slack_max] >= 25.0} {
        dict set slower [$inst getName] [list $master $twin]
        break
      }
    }
  }
  dict for {name change} $slower {
    lassign $change master twin
    if {[eco_footprint [$db findMaster $master]] ne [eco_footprint [$db findMaster $twin]]} {
      error "eco: $master and $twin differ in pins or size"
    }
    replace_cell [sta::find_instance $name] $twin
    puts $held_swaps [join [list $name $master $twin] \t]
    incr hold_swapped
  }
  puts [format "eco: hold pass %d, %d endpoints below 0 ps (or %.0f ps from an input port), %d cells made slower" $pass $count $eco_port_hold [dict size $slower]]
  if {![dict size $slower]} break
  # A swap takes the extracted parasitics off the nets of the cell's pins
  # (R56's figures after its hold passes, -1,857.5 ps of setup with the
  # extraction read once, R58's trial), so it is read again before the
  # next pass judges setup.
  foreach corner $corners {
    read_spef -corner $corner $build_dir/9_route.spef
  }
}

# Hold misses from the control clock to the core clock that no cell of the
# path can mend: the control clock's delay chain, which match_control_clock
# sized on the placement estimate, takes slower twins one buffer at a
# time, until hold to the core clock keeps 2 ps, while setup to the core
# clock keeps 10 ps and hold from the core clock stays met. The core clock's tree grows from that
# estimate to the extracted wires by 33 ps at SS and the control clock's
# compact tree does not (R60), and R60's last hold miss, -4.8 ps at FF
# from the reset block's control leaf to the AXI block's core_state, ran
# through three cells of the slowest threshold already.
proc eco_cross_slack {from to delay} {
  set ends [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "eco: no path from $from to $to"
  }
  set slack [get_property [lindex $ends 0] slack]
  set ends {}
  return $slack
}
set control_chain {}
foreach inst [$block getInsts] {
  if {[string match ctl_clk_delay_* [$inst getName]]} {
    lappend control_chain $inst
  }
}
set control_swapped 0
foreach inst $control_chain {
  if {[eco_cross_slack ctl_clk clk min] >= 2.0} break
  set master [[$inst getMaster] getName]
  set twin [eco_slower_twin $master]
  if {$twin eq ""} continue
  if {[eco_footprint [$db findMaster $master]] ne [eco_footprint [$db findMaster $twin]]} {
    error "eco: $master and $twin differ in pins or size"
  }
  replace_cell [sta::find_instance [$inst getName]] $twin
  foreach corner $corners {
    read_spef -corner $corner $build_dir/9_route.spef
  }
  set setup [eco_cross_slack ctl_clk clk max]
  set back [eco_cross_slack clk ctl_clk min]
  if {$setup < 10.0 || $back < 0.0} {
    replace_cell [sta::find_instance [$inst getName]] $master
    foreach corner $corners {
      read_spef -corner $corner $build_dir/9_route.spef
    }
    puts [format "eco: control clock chain, %s turned back (setup to clk %.1f ps, hold from clk %.1f ps)" [$inst getName] $setup $back]
    break
  }
  puts $held_swaps [join [list [$inst getName] $master $twin] \t]
  incr control_swapped
  puts [format "eco: control clock chain, %s is %s: hold to clk %.1f ps, setup to clk %.1f ps, hold from clk %.1f ps" \
    [$inst getName] $twin [eco_cross_slack ctl_clk clk min] $setup $back]
}
incr hold_swapped $control_swapped
close $held_swaps
eco_report "after $hold_swapped hold swaps ($control_swapped of them in the control clock's chain)" $corners

# Setup misses left through hold delay cells, which the choosing session
# holds (its repair would turn a delay cell into a buffer): on each
# failing path the delay cell nearest the endpoint becomes its twin of
# the next faster threshold, and is turned back if hold through it then
# misses. In R58 three port inputs of the lookup port missed setup by up
# to 22.2 ps after the threshold swaps, each through four delay cells
# whose last drove the long wire to its register (12.4 fF, 179 ps slew).
set chain_swaps [open $build_dir/eco_chain_swaps.tsv w]
set chain_swapped 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
  if {![llength $ends]} break
  set count [llength $ends]
  set chosen {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isSequential]} break
      set master [[$inst getMaster] getName]
      if {[string match HB* $master] && [eco_faster_twin $master] ne ""} {
        dict set chosen [$inst getName] [list $master [eco_faster_twin $master]]
        break
      }
    }
  }
  set ends {}
  dict for {name change} $chosen {
    lassign $change master twin
    if {[eco_footprint [$db findMaster $master]] ne [eco_footprint [$db findMaster $twin]]} {
      error "eco: $master and $twin differ in pins or size"
    }
    replace_cell [sta::find_instance $name] $twin
  }
  foreach corner $corners {
    read_spef -corner $corner $build_dir/9_route.spef
  }
  set kept 0
  set reverted 0
  dict for {name change} $chosen {
    lassign $change master twin
    set output [get_pins -of_objects [get_cells [list $name]] -filter "direction == output"]
    if {[get_property $output slack_min] < 0.0} {
      replace_cell [sta::find_instance $name] $master
      incr reverted
    } else {
      puts $chain_swaps [join [list $name $master $twin] \t]
      incr kept
    }
  }
  if {$reverted} {
    foreach corner $corners {
      read_spef -corner $corner $build_dir/9_route.spef
    }
  }
  incr chain_swapped $kept
  puts [format "eco: delay chain pass %d, %d endpoints below 0 ps at SS, %d delay cells made faster, %d turned back for hold" $pass $count $kept $reverted]
  if {!$kept} break
}
close $chain_swaps
eco_report "after $chain_swapped delay cells made faster" $corners

# The swaps must leave every wire where it was.
if {[eco_wired_nets $block] != $wired || [llength [$block getInsts]] != $cells} {
  error "eco: $wired routed nets and $cells cells before the swaps, [eco_wired_nets $block] and [llength [$block getInsts]] after"
}
puts "eco: $swapped setup, $hold_swapped hold and $chain_swapped delay chain swaps made, $wired routed nets kept"
write_db $build_dir/10_eco_swap.odb
puts "eco: written $build_dir/10_eco_swap.odb"
