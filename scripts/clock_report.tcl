# Top clock report

# Reads one corner of the top's layout, from the global route's estimate
# or from an extracted SPEF, and reports where the two clocks reach their
# registers and the banks' clock pins.

source $::env(FLOW_DIR)/scripts/checks.tcl
read_db $::env(DATABASE)
set corner $::env(CORNERS)
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/settings.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set source "SPEF $::env(SPEF)"
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
  set source "placement estimate, the database holds no global route"
} else {
  set source "global route estimate"
}
set block [ord::get_db_block]
set report [open $::env(REPORT) w]
proc say {line} {
  global report
  puts $report $line
  puts "clock-report: $line"
}
say "corner $corner, [file tail $::env(DATABASE)], $source, constraints [file tail $::env(SDC_FILE)]"

# the bank's own insertion in this corner's view
set view [read [open $::env(BANK_DIR)/tsu_bank_$corner.lib]]
set paths {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $type]
  if {![regexp $pattern $view -> value]} {
    error "clock-report: the bank's $corner view has no $type"
  }
  lappend paths $value
}
set insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
set assumed_edge [dict get {slow 22 typical 18 fast 16} $corner]

# The first tap, clock gate and leaf driver above a clock pin.
proc above {iterm} {
  set tap -
  set gate -
  set leaf -
  set net [$iterm getNet]
  for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
    if {$tap eq "-" && [regexp {^clk_tap_(\d)_net$} [$net getName] -> column]} {
      set tap $column
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {$leaf eq "-"} {
      set leaf [$inst getName]
    }
    if {$gate eq "-" && [string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list $tap $gate $leaf]
}

proc stats {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  return [format "%6d %8.1f %8.1f %8.1f %8.1f" $count [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# register arrivals
set all [::clock_arrival::latencies [::clock_arrival::macros]]
set failed 0
foreach clock {clk ctl_clk} {
  if {![dict exists $all $clock]} {
    say "FAIL: no register of $clock has a propagated arrival"
    set failed 1
    continue
  }
  set by_tap {}
  set by_gate {}
  set everything {}
  dict for {pin corners} [dict get $all $clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set time [expr {1e12 * [dict get $corners $corner]}]
    lassign [above [$inst findITerm [get_name [$pin port]]]] tap gate leaf
    dict lappend by_tap $tap $time
    dict lappend by_gate [expr {$gate eq "-" ? "leaf $leaf" : $gate}] $time
    lappend everything $time
  }
  set mean($clock) [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]
  say ""
  say "$clock register arrivals (ps)"
  say [format "%-12s %6s %8s %8s %8s %8s" tap registers min mean max spread]
  foreach tap [lsort [dict keys $by_tap]] {
    say [format "%-12s %s" $tap [stats [dict get $by_tap $tap]]]
  }
  say [format "%-12s %s" all [stats $everything]]

  # groups behind one clock gate or one leaf buffer, by their mean
  set groups {}
  dict for {gate times} $by_gate {
    lappend groups [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $gate [llength $times]]
  }
  set groups [lsort -real -index 0 $groups]
  set means [lmap group $groups {lindex $group 0}]
  say [format "%d groups behind a clock gate or leaf buffer, their means %s" [llength $groups] [stats $means]]
  foreach group [concat [lrange $groups 0 2] [lrange $groups end-2 end]] {
    lassign $group time gate count
    say [format "  %8.1f ps  %3d registers  %s" $time $count $gate]
  }
}

# bank clock pins
say ""
say [format "bank clock pins against the clk registers' mean of %.1f ps, with the view's insertion of %.1f ps; edge assumed by the views %d ps" $mean(clk) $insertion $assumed_edge]
say [format "%-22s %8s %8s %8s %8s" bank pin internal offset edge]
set worst_edge 0
set internal_sum 0.0
set banks 0
foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set pin [sta::find_pin "$inst/clk"]
  set vertex [lindex [$pin vertices] 0]
  set arrival [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]}]
  set edge [expr {1e12 * [$vertex slew rise max]}]
  set worst_edge [expr {max($worst_edge, $edge)}]
  set internal [expr {$arrival + $insertion}]
  set internal_sum [expr {$internal_sum + $internal}]
  incr banks
  say [format "%-22s %8.1f %8.1f %+8.1f %8.1f" $inst $arrival $internal [expr {$internal - $mean(clk)}] $edge]
}
say [format "banks' mean internal arrival %.1f ps, %+.1f ps from the clk registers' mean; worst edge %.1f ps against %d ps" \
  [expr {$internal_sum / $banks}] [expr {$internal_sum / $banks - $mean(clk)}] $worst_edge $assumed_edge]

# the crossings between the two clocks
say ""
say [format "ctl_clk registers' mean %.1f ps, %+.1f ps from clk's" $mean(ctl_clk) [expr {$mean(ctl_clk) - $mean(clk)}]]
foreach {from to} {clk ctl_clk ctl_clk clk} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -corner $corner] 0]
    if {$path eq ""} {
      say "FAIL: no path from $from to $to"
      set failed 1
      continue
    }
    say [format "worst %s slack from %s to %s: %.1f ps at %s" [expr {$delay eq "max" ? "setup" : "hold"}] $from $to \
      [expr {1e12 * [$path slack]}] [get_full_name [$path pin]]]
    set crossing($from,$to,$delay) [expr {1e12 * [$path slack]}]
  }
}
# An earlier ctl_clk edge takes from the hold of paths from ctl_clk to clk
# and from the setup of paths from clk to ctl_clk; a later one from the
# setup of the first and the hold of the second.
if {[array size crossing] == 4} {
  say [format "ctl_clk edge against the clk edge at the pins, kept by this corner's slacks: at most %.1f ps earlier and %.1f ps later" \
    [expr {min($crossing(ctl_clk,clk,min), $crossing(clk,ctl_clk,max))}] \
    [expr {min($crossing(ctl_clk,clk,max), $crossing(clk,ctl_clk,min))}]]
}

# clock pin slew
set slews {}
foreach pin [sta::all_registers -clock_pins] {
  lappend slews [expr {1e12 * [[lindex [$pin vertices] 0] slew rise max]}]
}
say [format "register clock pin slew, rising, worst %.1f ps over %d pins" [tcl::mathfunc::max {*}$slews] [llength $slews]]
close $report
if {$failed} {
  error "clock-report: parts of the report could not be measured"
}
