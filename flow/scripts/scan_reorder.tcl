# Scan chain reordering after the clock tree

# Not called by the flow on this pass: at the top it took the scan-input
# hold misses from 2,264 to 206, but its longer scan nets tripled the first
# global route (9 minutes against 3), and setup and hold repair on them ran
# for over an hour together (R31). Load it with 'source' after the tree
# and call reorder_scan_chains LEVEL.

source $::env(FLOW_DIR)/scripts/scan.tcl

# Reorder each of the level's own chains once the clock tree is built.
# Neighbours in a chain stitched by location often hang below different
# clock gates, which the tree clocks up to 150 ps apart, so that the shift
# path from one to the next misses hold. The chain keeps its flops; they
# are grouped by the net that clocks them, with each group's flops in their
# earlier order, and the groups follow one another from the latest mean
# clock arrival to the earliest, so that no flop shifts into one that is
# clocked later than itself by more than a group's own spread. Buffers
# left without a load are removed.

# The loads of a net, seen through buffers: repair may have buffered a
# chain's nets, and left dead buffer strings on its input ports.
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[loads_through_buffers $out] }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc chain_members {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    set next {}
    foreach iterm [loads_through_buffers $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend next $inst
      } elseif {[$inst getName] eq "scan_out_gate_$chain" && $pin eq "A"} {
        lappend next end
      }
    }
    if {[llength $next] != 1} {
      error "scan: chain $chain has [llength $next] successors on net [$net getName] after [llength $members] flops"
    }
    if {$next eq "end"} {
      return $members
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
}

proc reorder_scan_chains {level} {
  set block [ord::get_db_block]
  set moved 0
  set removed 0
  set untimed 0
  dict for {clock ports} [dict get $::scan_chains $level] {
    foreach chain $ports {
      set members [chain_members $block $chain]
      set groups [dict create]
      foreach inst $members {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
      }
      # A flop with no arrival of its clock (below a gate that the timer
      # takes as closed) counts at the clock's mean arrival.
      set keyed {}
      dict for {name flops} $groups {
        set sum 0.0
        foreach inst $flops {
          set pin [sta::find_pin "[$inst getName]/CLK"]
          set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
          if {[dict exists $arrival $clock slow]} {
            set sum [expr {$sum + [dict get $arrival $clock slow]}]
          } else {
            set sum [expr {$sum + 1e-12 * [mean_clock_arrival $clock slow]}]
            if {[incr untimed] <= 5} {
              puts "scan: [$inst getName] has no arrival of $clock"
            }
          }
        }
        lappend keyed [list [expr {$sum / [llength $flops]}] $flops]
      }
      set ordered {}
      foreach pair [lsort -real -decreasing -index 0 $keyed] {
        lappend ordered {*}[lindex $pair 1]
      }
      # Keep a synchronizer's first stage off the chain's end.
      set last [lindex $ordered end]
      foreach bterm [[[$last findITerm D] getNet] getBTerms] {
        set ordered [linsert [lrange $ordered 0 end-1] end-1 $last]
      }
      if {[llength $ordered] != [llength $members]} {
        error "scan: chain $chain lost flops in reordering"
      }
      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
      foreach inst $ordered old $members {
        if {$inst ne $old} { incr moved }
        join_net [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
      }
      join_net [[$block findInst "scan_out_gate_$chain"] findITerm A] $previous
    }
  }
  # Buffers whose output net has no load left, repeatedly.
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [$out getBTerms] ne ""} continue
      set loads 0
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads} continue
      set in [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      if {$in ne "NULL" && [llength [$in getITerms]] == 0 && [$in getBTerms] eq ""} {
        odb::dbNet_destroy $in
      }
      incr removed
      set again 1
    }
  }
  puts "scan: $moved flops moved within their chains by clock arrival, $untimed without an arrival, $removed unloaded buffers removed"
}
