# Hold repair by delay cells

# The top's global-route stage sources this after setup repair. At the top
# about 6,000 endpoints miss hold by up to 145 ps: scan inputs between
# registers of different clock leaves, input ports whose minimum delay is
# taken at the clock's mean arrival, and bank input pins (R28, R34). The
# resizer's hold repair had not ended its first pass after 110 minutes
# (R28). This puts a short chain of delay cells right in front of each
# missing endpoint pin, as many as its worst hold slack over both corners
# asks for and no more than its setup slack at the slow corner pays for,
# and checks again. Each delay cell joins the fence of the register it
# feeds, or, in front of a bank pin, the fence of the station cell that
# drives the pin.

set hold_cell HB4xp67_ASAP7_75t_L
# Delay of one cell on a register pin: least at the fast corner (34 ps)
# and most at the slow corner on a falling edge (76 ps), R34's probe.
set hold_cell_min_delay 30.0
set hold_cell_max_delay 80.0
# Hold is repaired on the routed estimate to 15 ps at scan inputs and 25
# ps at every other endpoint. At 10 ps, two scan inputs in the walk
# controller missed by 1.9 ps at FF in sign-off after detailed routing
# (R48); at 15 ps the walk controller's response registers missed at the
# lookup port's entries by 9.7 ps at FF (R56), where the extracted clock
# reached the port's entries 62 ps later than the routed estimate had it
# at FF (318 against 380 ps), a 150 um branch from its tap down the
# channel between banks 5 and 6. At 25 ps for every endpoint, 9,555
# endpoints were below target against 1,412 at 15 ps, most of them scan
# inputs between neighbouring flops, and the stage put in 10,582 delay
# cells (R58's first global route, stopped).
set hold_target 25.0
set hold_scan_target 15.0
set hold_setup_keep 20.0
set hold_passes 4

set block [ord::get_db_block]
set hold_master [[ord::get_db] findMaster $hold_cell]
if {$hold_master eq "NULL"} {
  error "hold: no master $hold_cell"
}
set hold_count 0
set hold_cells {}

# Endpoints below the target, worst over both corners, with their slack in
# ps. The search takes its bound in ps and gives slacks in seconds.
proc hold_violators {target} {
  global hold_scan_target
  set ends [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $target]
  set items {}
  foreach end $ends {
    set pin [$end pin]
    set slack [expr {[$end slack] * 1e12}]
    set goal [hold_goal $pin $target]
    if {$slack >= $goal} continue
    # The path's other input pins, from the endpoint back to the
    # launching register, taken before any slack query frees the path.
    set legs {}
    foreach leg [lrange [[$end path] pins] 1 end] {
      if {[$leg is_top_level_port]} break
      set inst [sta::sta_to_db_inst [$leg instance]]
      if {[[$inst getMaster] isSequential]} break
      if {[sta::pin_direction $leg] eq "input"} { lappend legs $leg }
    }
    lappend items [list $pin $slack $goal $legs]
  }
  return $items
}

# The target of one endpoint: the scan target at a scan input (a flop's SI
# or a bank's scan_in), the given one elsewhere, never above the given one.
proc hold_goal {pin target} {
  global hold_scan_target
  if {[regexp {/(SI|scan_in(\[[0-9]+\])?)$} [get_full_name $pin]]} {
    return [expr {min($target, $hold_scan_target)}]
  }
  return $target
}

proc hold_insert_cell {iterm} {
  global block hold_master hold_count hold_cells
  set load [$iterm getInst]
  set old [$iterm getNet]
  set name "hold_$hold_count"
  set inst [odb::dbInst_create $block $hold_master $name]
  set new [odb::dbNet_create $block "${name}_net"]
  $iterm disconnect
  $iterm connect $new
  [$inst findITerm A] connect $old
  [$inst findITerm Y] connect $new
  set box [$iterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  # fence
  set group [$load getGroup]
  if {$group eq "NULL"} {
    set driver [$old getFirstOutput]
    if {$driver ne "NULL"} {
      set group [[$driver getInst] getGroup]
    }
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr hold_count
  lappend hold_cells $inst
}

for {set pass 1} {$pass <= $hold_passes} {incr pass} {
  set items [hold_violators $hold_target]
  if {![llength $items]} break
  set inserted 0
  set fixed_pins 0
  set blocked 0
  set legs_used 0
  set worst 0.0
  foreach item $items {
    lassign $item pin slack goal legs
    set worst [expr {min($worst, $slack)}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts "hold: [get_full_name $pin] is a port, left as it is ($slack ps)"
      incr blocked
      continue
    }
    set setup [get_property $pin slack_max]
    set need [expr {int(ceil(($goal - $slack) / $hold_cell_min_delay))}]
    set room [expr {int(floor(($setup - $hold_setup_keep) / $hold_cell_max_delay))}]
    set count [expr {min($need, $room)}]
    # Without setup room at the endpoint, the delay goes in front of the
    # first input pin back along the failing path whose own setup slack
    # pays for all of it: an endpoint shared with a setup-critical path
    # keeps its time, and only the failing leg is slowed. In R58's first
    # global route the walk controller's response registers missed hold
    # at the lookup port's entries by 8.0 ps on 34 such endpoints.
    if {$count < $need} {
      foreach leg $legs {
        set leg_room [expr {int(floor(([get_property $leg slack_max] - $hold_setup_keep) / $hold_cell_max_delay))}]
        if {$leg_room >= $need} {
          set iterm [sta::sta_to_db_pin $leg]
          set count $need
          incr legs_used
          break
        }
      }
    }
    if {$count <= 0} {
      incr blocked
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      hold_insert_cell $iterm
    }
    incr inserted $count
    incr fixed_pins
  }
  puts [format "hold: pass %d, %d endpoints below %.0f ps (%.0f ps at scan inputs; worst %.1f ps), %d delay cells in front of %d (%d of them on the failing leg), %d without setup room" \
    $pass [llength $items] $hold_target $hold_scan_target $worst $inserted $fixed_pins $legs_used $blocked]
  if {$inserted == 0} break
}

# Legalize the delay cells alone, each to the nearest free sites around its
# endpoint. With every cell free, the legalizer moved all 47,148 cells to
# make room for the 9,093 stacked on their pins, by 2 um on average and up
# to 91 um, and the placement's wire grew by 22% (R34).
set new {}
foreach inst $hold_cells {
  dict set new [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# Where the delay cells alone find no free sites, the cells around them
# are freed too, within a few microns of any delay cell, and all of them
# legalized again: in R78's first global route, 127 delay cells, in
# chains of five, found no sites within the legalizer's reach.
if {[catch {detailed_placement -max_displacement $legal_reach} message]} {
  set window 5000
  set near {}
  foreach inst $hold_cells {
    lassign [$inst getLocation] x y
    set col [expr {$x / $window}]
    set row [expr {$y / $window}]
    foreach dc {-1 0 1} {
      foreach dr {-1 0 1} {
        dict set near [expr {$col + $dc}],[expr {$row + $dr}] 1
      }
    }
  }
  set freed 0
  foreach inst $held {
    lassign [$inst getLocation] x y
    if {[dict exists $near [expr {$x / $window}],[expr {$y / $window}]]} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  puts "hold: the delay cells alone did not legalize ($message); $freed cells near them freed and all legalized again"
  detailed_placement -max_displacement $legal_reach
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set items [hold_violators 0.0]
puts "hold: $hold_count delay cells in all, [llength $items] endpoints still miss hold"

# Take out the delay cell nearest to the endpoint of each path that misses
# setup on the routed estimate. Legalized away from their endpoints, the
# cells of one chain took up to 150 ps each at SS against the 80 ps that
# the count allows, and five of them in front of a lookup port register
# cost 160 ps of setup.
proc hold_give_back {} {
  global block
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set removed 0
  foreach end $ends {
    set last ""
    foreach pin [[$end path] pins] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[string match hold_* $name]} {
        set last $name
      }
    }
    if {$last eq ""} continue
    set inst [$block findInst $last]
    if {$inst eq "NULL"} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "hold: [llength $ends] endpoints miss setup, $removed delay cells taken out"
  return $removed
}
