# Early clock groups lifted toward the tree's median

# Not called by the flow yet: a trial of it in the top's global-route
# stage, after the first route and before setup repair, is R46, and the
# next layout of the top is the one to take it.
#
# Built on placement estimates, the top's tree reaches its registers
# between 511 and 701 ps at SS on the routed estimate of R44 (10th
# percentile 550 ps, median 597 ps, 90th percentile 637 ps), and its hold
# misses at global routing run from the earliest groups to the latest
# ones. Each group of registers behind one clock gate, or on one leaf net
# where no gate stands above it, that arrives more than half a step before
# the median gets a chain of buffers in front of its gate's clock pin, or
# in front of its registers, as many as the gap asks for. The buffers'
# nets are then routed with all others, and the arrivals measured again.
# A second pass, with an incremental route, ended with congestion
# (GRT-0116, R46).

set lift_cell BUFx4_ASAP7_75t_L
set lift_passes 1
set lift_clock clk
set lift_corner slow

set block [ord::get_db_block]
set lift_count 0

# The number of input pins on a net.
proc lift_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# The group of a register's clock pin: the clock pin of the first clock
# gate above it through buffers that feed no more than two loads each, or
# else the leaf net that drives the pin.
proc lift_group {iterm} {
  set net [$iterm getNet]
  set leaf $net
  for {set level 0} {$level < 6} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$inst findITerm CLK]]
    }
    if {![string match BUF* $master]} break
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [lift_sinks $net] > 2} break
  }
  return [list leaf $leaf]
}

# A buffer between a net and the given input pins, by the resizer, so
# that its parasitics stay in step (a cell made in the database alone left
# setup repair with EST-0104); the pins move to the buffer's output.
proc lift_insert {pins} {
  global lift_cell lift_count
  set net [[lindex $pins 0] getNet]
  set load_pins {}
  foreach iterm $pins {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "lift: no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend load_pins $pin
  }
  insert_buffer -net [$net getName] -load_pins $load_pins -buffer_cell $lift_cell -buffer_name clk_lift_$lift_count
  incr lift_count
  return [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
}

# {group {kind object arrivals}} and the sorted arrivals of every register,
# in ps at the lift corner
proc lift_measure {} {
  global block lift_clock lift_corner
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set groups {}
  set times {}
  dict for {pin corners} [dict get $all $lift_clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_name [$pin port]]]
    set time [expr {1e12 * [dict get $corners $lift_corner]}]
    lappend times $time
    lassign [lift_group $iterm] kind object
    set key "$kind [$object getId]"
    if {![dict exists $groups $key]} {
      dict set groups $key [list $kind $object {}]
    }
    set entry [dict get $groups $key]
    dict set groups $key [list $kind $object [concat [lindex $entry 2] $time]]
  }
  return [list $groups [lsort -real $times]]
}

proc lift_percentile {sorted share} {
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]]
}

proc lift_report {tag sorted} {
  puts [format "lift: %s, %d registers from %.1f to %.1f ps, 10th percentile %.1f, median %.1f, 90th percentile %.1f (%s)" \
    $tag [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [lift_percentile $sorted 0.1] \
    [lift_percentile $sorted 0.5] [lift_percentile $sorted 0.9] [clock format [clock seconds] -format %T]]
}

# One BUFx4 in front of a clock gate pin at SS, an estimate from the
# tree's own delay buffers (17 to 18 ps a stage, R44).
set lift_step 18.0
set lift_target ""
for {set pass 1} {$pass <= $lift_passes} {incr pass} {
  estimate_parasitics -global_routing
  lassign [lift_measure] groups sorted
  lift_report "pass $pass" $sorted
  if {$lift_target eq ""} {
    set lift_target [lift_percentile $sorted 0.5]
  }
  set inserted 0
  set lifted 0
  dict for {key entry} $groups {
    lassign $entry kind object arrivals
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set count [expr {int(round(($lift_target - $mean) / $lift_step))}]
    if {$count < 1} continue
    for {set added 0} {$added < $count} {incr added} {
      if {$kind eq "gate"} {
        lift_insert [list $object]
      } elseif {$added == 0} {
        set loads {}
        foreach iterm [$object getITerms] {
          if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        set first [lift_insert $loads]
        set object [$first findITerm A]
        set kind gate
      }
      incr inserted
    }
    incr lifted
  }
  detailed_placement -max_displacement $legal_reach
  puts "lift: pass $pass, $inserted buffers in front of $lifted groups, target [format %.1f $lift_target] ps"
  if {!$inserted} break
}

# The buffers' nets are routed with the rest: an incremental route of
# them ended with congestion (GRT-0116).
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_clock_lift.rpt -verbose
estimate_parasitics -global_routing
lassign [lift_measure] groups sorted
lift_report "after $lift_count buffers" $sorted
