# Top clock tree below the taps

# Every register of the top is reached through the same stages below its
# tap: a second-level buffer, a branch buffer beside its group, and a leaf
# driver, which is the group's clock gate or, for registers without one, a
# buffer. Left to the tree builder, the taps' nets got up to 26 stages, six
# of them delay buffers, the trunk was buffered again, and the registers
# were clocked from 511 to 701 ps at SS (R44).

set tree_leaf_size 20
set tree_branch_size 10
set tree_second_size 6
set tree_leaf_cell BUFx8_ASAP7_75t_L
set tree_branch_cell BUFx12f_ASAP7_75t_L

# Place one clock buffer at a point in um, on a new net, driven by
# $input_net.
proc tree_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  if {$input_net ne ""} {
    [$inst findITerm A] connect $input_net
  }
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

# The centre of an input pin in dbu.
proc tree_pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_centre {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 0]}]
    set sum_y [expr {$sum_y + [lindex $member 1]}]
  }
  set count [llength $members]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Move each clock gate to the centre of the registers that it drives, so
# that the gated net stays short.
proc tree_place_gates {} {
  set block [ord::get_db_block]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set members {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend members [tree_pin_point $iterm]
      }
    }
    if {![llength $members]} continue
    lassign [tree_centre $members] x y
    $gate setLocation $x $y
    incr moved
  }
  puts "tree: $moved clock gates moved beside their registers"
}

# Build the three stages below one root net, whose input pins are clock
# gates and registers. Returns the number of registers behind it.
proc build_tree {root_net prefix} {
  global tree_leaf_size tree_branch_size tree_second_size tree_leaf_cell tree_branch_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Sort the root's loads into clock gates and registers.
  set drivers {}
  set registers {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [tree_pin_point $iterm] x y
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend drivers [list $x $y $iterm]
    } else {
      lappend registers [list $x $y $iterm]
    }
    $iterm disconnect
  }

  # leaf buffers for registers without a gate
  set leaves 0
  foreach group [split_by_place $registers $tree_leaf_size [expr {40 * $dbu}]] {
    if {![llength $group]} continue
    lassign [tree_centre $group] x y
    set leaf [tree_buffer ${prefix}_leaf_$leaves $tree_leaf_cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] ""]
    set net [[$leaf findITerm Y] getNet]
    foreach member $group {
      [lindex $member 2] connect $net
    }
    lappend drivers [list $x $y [$leaf findITerm A]]
    incr leaves
  }

  # branch buffers beside each group of leaf drivers
  set branches {}
  set index 0
  foreach group [split_by_place $drivers $tree_branch_size [expr {50 * $dbu}]] {
    lassign [tree_centre $group] x y
    set branch [tree_buffer ${prefix}_branch_$index $tree_branch_cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] ""]
    set net [[$branch findITerm Y] getNet]
    foreach member $group {
      [lindex $member 2] connect $net
    }
    lappend branches [list $x $y [$branch findITerm A]]
    incr index
  }

  # second-level buffers, each driving a few branches
  set seconds {}
  set index_second 0
  foreach group [split_by_place $branches $tree_second_size [expr {120 * $dbu}]] {
    lassign [tree_centre $group] x y
    set second [tree_buffer ${prefix}_second_$index_second $tree_branch_cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] ""]
    set net [[$second findITerm Y] getNet]
    foreach member $group {
      [lindex $member 2] connect $net
    }
    lappend seconds [list $x $y [$second findITerm A]]
    incr index_second
  }

  # third-level buffers, each driving a few second-level ones, so that
  # the root drives a handful of loads however far its registers spread
  set thirds 0
  foreach group [split_by_place $seconds 4 [expr {150 * $dbu}]] {
    lassign [tree_centre $group] x y
    set third [tree_buffer ${prefix}_third_$thirds $tree_branch_cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $root_net]
    set net [[$third findITerm Y] getNet]
    foreach member $group {
      [lindex $member 2] connect $net
    }
    incr thirds
  }
  set seconds $index_second
  puts [format "tree: %s has %d third-level and %d second-level buffers, %d branches and %d leaf drivers (%d gates, %d buffers for %d registers)" \
    [$root_net getName] $thirds $seconds $index [llength $drivers] [expr {[llength $drivers] - $leaves}] $leaves [llength $registers]]
}

# Join every load of the taps to its tap (trunk_tap_index), now that the
# clock gates sit beside their registers.
# The copies of a clock gate start on their original's tap, wherever they
# were placed.
proc tree_nearest_taps {} {
  set loads {}
  foreach net $::tap_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm $loads {
    lassign [tree_pin_point $iterm] x y
    set column [trunk_tap_index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $iterm disconnect
    $iterm connect [lindex $::tap_nets $column]
  }
}

# Build the tree below every tap and below the control clock's port.
proc build_top_tree {} {
  upvar #0 legal_reach legal_reach
  set block [ord::get_db_block]
  tree_place_gates
  tree_nearest_taps
  foreach net $::tap_nets column {0 1 2 3 4} {
    build_tree $net clk_tree_$column
  }
  build_tree [[$block findBTerm ctl_clk] getNet] ctl_clk_tree
  global_connect
  detailed_placement -max_displacement $legal_reach
}

# The tap column above an instance of the tree, or "" if none.
proc tree_tap_of {inst} {
  for {set level 0} {$level < 40} {incr level} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    if {[regexp {^clk_tap_(\d)_net$} [$net getName] -> column]} {
      return $column
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}

# {leaf {tap arrivals}}: the slow-corner arrivals in ps of the registers
# behind each leaf driver of clk, on the wires estimated from placement or
# from the global route (estimate "placement" or "global_routing"). The
# constraints are read again first, because the timer keeps the clock
# network from before the tree was built.
proc tree_leaf_groups {{estimate placement}} {
  read_constraints $::env(SDC_FILE)
  estimate_parasitics -$estimate
  set groups {}
  set taps {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $all clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set driver [[[$inst findITerm [get_name [$pin port]]] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [[$driver getInst] getName]
    if {![dict exists $taps $leaf]} {
      dict set taps $leaf [tree_tap_of [$driver getInst]]
    }
    dict lappend groups $leaf [expr {1e12 * [dict get $corners slow]}]
  }
  set result {}
  dict for {leaf arrivals} $groups {
    dict set result $leaf [list [dict get $taps $leaf] $arrivals]
  }
  return $result
}

proc tree_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc tree_report {tag groups} {
  set all {}
  dict for {leaf entry} $groups {
    lappend all {*}[lindex $entry 1]
  }
  set sorted [lsort -real $all]
  set count [llength $sorted]
  puts [format "tree: %s, %d registers from %.1f to %.1f ps, 10th percentile %.1f, median %.1f, 90th percentile %.1f (%s)" \
    $tag $count [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {$count / 10}]] \
    [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {9 * $count / 10}]] [clock format [clock seconds] -format %T]]
}

# Delay each leaf group that is early against the median of its tap, or of
# the whole clock, by buffers in front of its leaf driver, on the wires
# estimated from placement or from the global route.
proc balance_leaves {step scope {estimate placement}} {
  upvar #0 legal_reach legal_reach
  set block [ord::get_db_block]
  set groups [tree_leaf_groups $estimate]
  tree_report "before trimming" $groups

  # medians by tap, or of the whole clock
  set by_tap {}
  dict for {leaf entry} $groups {
    lassign $entry tap arrivals
    if {$tap eq ""} continue
    dict lappend by_tap [expr {$scope eq "tap" ? $tap : "all"}] {*}$arrivals
  }
  set medians [dict map {tap arrivals} $by_tap {tree_median $arrivals}]

  set lifted 0
  set added 0
  dict for {leaf entry} $groups {
    lassign $entry tap arrivals
    if {$tap eq ""} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set gap [expr {[dict get $medians [expr {$scope eq "tap" ? $tap : "all"}]] - $mean}]
    set inst [$block findInst $leaf]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$gap > 0.5 * $step} {
      set count [expr {int(round($gap / $step))}]
      for {set index 0} {$index < $count} {incr index} {
        set pin [sta::find_pin "$leaf/[[$input getMTerm] getName]"]
        insert_buffer -net [[$input getNet] getName] -load_pins [list $pin] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clk_trim_${scope}_$added
        incr added
      }
      incr lifted
    }
  }
  detailed_placement -max_displacement $legal_reach
  puts "tree: $lifted early groups delayed by $added buffers against the median of each $scope"
  tree_report "after trimming" [tree_leaf_groups $estimate]
}

# Order flops for the scan chains group by group: the groups behind one
# leaf driver in a serpentine of their centres over 40 um bands, and the
# flops of each group in a serpentine of their own. Stitched by location
# alone, a chain passed from one leaf group to another every few flops,
# and 2,730 scan inputs then needed delay cells for hold.
proc leaf_scan_order {flops} {
  set groups {}
  foreach inst $flops {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set leaf [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
    dict lappend groups $leaf $inst
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set band [expr {$y / 40000}]
    lappend keyed [list [format "%06d %+012d" $band [expr {$band % 2 ? -$x : $x}]] [scan_order $members]]
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $keyed] {
    lappend ordered {*}[lindex $pair 1]
  }
  return $ordered
}

# Stitch the top's chains again in leaf order.
proc restitch_scan_chains {} {
  upvar #0 legal_reach legal_reach
  set longest [stitch_scan_chains tsu_top leaf_scan_order]
  if {$longest > 400} {
    error "scan: a chain of $longest flops is longer than 400"
  }
  detailed_placement -max_displacement $legal_reach
}
