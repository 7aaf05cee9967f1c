# Routed ECO of the top, third session: the changes that need new wires

# From the threshold-swapped database (10_eco_swap.odb). The changes here
# move, add or reconnect cells, so their nets are routed again,
# incrementally: the global router's incremental mode takes up the wires
# of every net whose cells change and gives it new guides, and the
# detailed router, run on the routed database, routes those nets and
# mends the markers left around them, keeping the other wires.
#
# What is changed, each by a rule on this database and the detailed
# router's last markers (reports/route_drc.rpt):
# 1. registers that launch setup paths under 25 ps at SS from behind the
#    leaf trim buffers of the clock tree are clocked ahead of those trims,
#    with delay cells at scan inputs whose hold they take, and threshold
#    swaps are repaired again on the moved clocks;
# 2. every clock gate whose registers' clock pins reach 70 ps at SS is
#    split in two;
# 3. cells beside the west edge of the reserved sensor site are moved
#    away from it;
# 4. at the router's markers against the supply, the rail-to-M5 via
#    stacks of the M5 straps there are taken out over the rows of the
#    markers, and the pads of the M5-to-M8 stacks there are kept a track
#    clear while the router runs; the nets of every marker are routed
#    again;
# 5. data pins near the slew limit: nets of several loads are buffered at
#    their loads, and drivers of the others take their faster twin (5b,
#    which runs first).

source $::env(FLOW_DIR)/scripts/checks.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/10_eco_swap.odb
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/settings.tcl
source $::env(FLOW_DIR)/scripts/eco_common.tcl
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_route.spef
}
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build_dir/reports
file mkdir $reports
source $::env(FLOW_DIR)/scripts/top_trunk.tcl
eco_report "routed ECO, before its changes" $corners

# 5b. Slew at pins whose net has one load, on the extracted wires. In
# R80's trial the pins left over the 0.32 ns limit at SS were delay cells'
# outputs and their single loads (worst 340.2 ps, a HB4xp67 of the LVT
# set driving walk control's skid_refill[18]). The driver of each such
# pin over the limit less 20 ps takes its twin of the next faster
# threshold, then the next, while the hold slack from it keeps 15 ps at
# FF; a twin shares the footprint, so no wire moves. This runs before the
# global router's incremental mode, which would take up the wires of the
# swapped cells' nets.
set slew_limit 320.0
set slew_margin 20.0
set slew_hold_margin 15.0
proc pin_slew_ps {iterm} {
  set pin [sta::find_pin [$iterm getName /]]
  return [expr {1e12 * [sta::Vertex_slew [lindex [$pin vertices] 0] rise max]}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
# The cells' pins alone: the banks' pins carry no slew limit.
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set worst [expr {max($worst, [pin_slew_ps $iterm])}]
    }
  }
  return $worst
}
set slew_single {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads != 1} continue
  if {[net_worst_slew $net] > $slew_limit - $slew_margin} { lappend slew_single $net }
}
set slew_swaps 0
foreach net $slew_single {
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set before [net_worst_slew $net]
  set start_master [[$inst getMaster] getName]
  while {[net_worst_slew $net] > $slew_limit - $slew_margin} {
    set old [$inst getMaster]
    set twin [eco_faster_twin [$old getName]]
    if {$twin eq ""} break
    set master [$db findMaster $twin]
    if {$master eq "NULL" || [eco_footprint $master] ne [eco_footprint $old]} break
    replace_cell [sta::find_instance [$inst getName]] $twin
    set output [sta::find_pin [$driver getName /]]
    if {[get_property $output slack_min] < $slew_hold_margin} {
      replace_cell [sta::find_instance [$inst getName]] [$old getName]
      break
    }
  }
  if {[[$inst getMaster] getName] ne $start_master} {
    incr slew_swaps
    puts [format "eco: %s from %s to %s, slew of its net from %.1f to %.1f ps at SS" [$inst getName] $start_master \
      [[$inst getMaster] getName] $before [net_worst_slew $net]]
  } else {
    puts [format "eco: %s (%s) kept, slew of its net %.1f ps at SS" [$inst getName] $start_master $before]
  }
}
puts "eco: [llength $slew_single] nets of one load over [expr {$slew_limit - $slew_margin}] ps, $slew_swaps drivers made faster"

set moved {}

# 1. Launch registers behind leaf trims. The tree trims early leaf groups
# with buffers in front of the leaf buffer (clk_trim_*). A register whose
# outputs launch a path under 25 ps at SS is clocked from a net nearer
# the branch, through its leaf buffer and the trims in front of it, the
# nearest one that gains that back with 25 ps to spare, where the setup
# slack into the register, less the time it loses there, keeps 10 ps. In
# R78 the 40 setup misses (-24.0 ps) started at walk control's
# queue_valid[0], clocked at 580.7 ps at SS behind a trim and its leaf
# buffer, against 497.9 ps at their capture; the same paths started at
# -23.4 ps from queue_valid[1] and at -21.3 ps from walk control's reset
# register on the same leaf. R80's trial took only the first register
# of each failing endpoint, left the twin at -32.5 ps, and the rerouted
# leaf net clocked it 9.3 ps later than before, so the spare is 25 ps.
#
# Hold is then read on the moved clocks, at FF: a moved register whose
# hold slack falls under 15 ps keeps its move only where its worst hold
# path ends at a scan input, which takes a delay cell (the smallest of
# the kit's four that brings it to 15 ps); otherwise it goes back to its
# leaf. Scan inputs have about a cycle of setup slack. The paths between
# registers moved together keep their hold.
proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return $other }
  }
  return ""
}
# Pin properties read in the library's unit, picoseconds.
proc arrival_ps {iterm which} {
  return [get_property [sta::find_pin [$iterm getName /]] $which]
}
proc pin_of {iterm} {
  return [sta::find_pin [$iterm getName /]]
}
set launch_spare 25.0
set launch_into_spare 10.0
set launch_hold_margin 15.0
set starts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set setup 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set setup [expr {min($setup, [get_property [pin_of $iterm] slack_max])}]
    }
  }
  if {$setup >= $launch_spare} continue
  set into 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      set into [expr {min($into, [get_property [pin_of $iterm] slack_max])}]
    }
  }
  dict set starts [$inst getName] [list $setup $into]
}
set launch_moves {}
foreach name [dict keys $starts] {
  lassign [dict get $starts $name] setup into
  set inst [$block findInst $name]
  set clock [$inst findITerm CLK]
  set late_slow [arrival_ps $clock arrival_max_rise]
  set late_fast [arrival_ps $clock arrival_min_rise]
  set chosen ""
  set driver [clock_driver $clock]
  while {$driver ne "" && [regexp {^(clk_trim_|clk_tree_.*_leaf_)} [[$driver getInst] getName]]} {
    set input [[$driver getInst] findITerm A]
    set source [clock_driver $input]
    if {$source eq ""} break
    set gain_slow [expr {$late_slow - [arrival_ps $source arrival_max_rise]}]
    set gain_fast [expr {$late_fast - [arrival_ps $source arrival_min_rise]}]
    if {$into - $gain_slow < $launch_into_spare} break
    if {$setup + $gain_slow >= $launch_spare} {
      set chosen [$input getNet]
      break
    }
    set driver $source
  }
  if {$chosen eq ""} {
    puts [format "eco: launch register %s kept on its leaf (setup %.1f ps, into it %.1f ps)" $name $setup $into]
    continue
  }
  dict set launch_moves $name [list [$clock getNet] $chosen]
  puts [format "eco: launch register %s clocked from %s, %.1f ps earlier at SS and %.1f ps at FF (setup %.1f ps, into it %.1f ps before)" \
    $name [$chosen getName] $gain_slow $gain_fast $setup $into]
}
dict for {name nets} $launch_moves {
  set clock [[$block findInst $name] findITerm CLK]
  $clock disconnect
  $clock connect [lindex $nets 1]
}
set hold_masters {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set scan_delays {}
proc output_hold {inst} {
  set hold 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set hold [expr {min($hold, [get_property [pin_of $iterm] slack_min])}]
    }
  }
  return $hold
}
dict for {name nets} $launch_moves {
  set inst [$block findInst $name]
  for {set round 0} {$round < 8} {incr round} {
    set hold [output_hold $inst]
    if {$hold >= $launch_hold_margin} break
    set end ""
    set end_iterm "NULL"
    foreach path [find_timing_paths -path_delay min -from [sta::find_pin $name/CLK] -group_path_count 1] {
      set end_pin [get_property $path endpoint]
      set end [get_full_name $end_pin]
      if {![$end_pin is_top_level_port]} {
        set end_inst [sta::sta_to_db_inst [$end_pin instance]]
        set end_iterm [$end_inst findITerm [file tail $end]]
      }
    }
    if {$end_iterm eq "NULL" || [file tail $end] ne "SI"} {
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect [lindex $nets 0]
      dict unset launch_moves $name
      puts [format "eco: launch register %s back on its leaf, hold %.1f ps at %s" $name $hold $end]
      break
    }
    if {![dict exists $scan_delays $end]} {
      set cell [odb::dbInst_create $block [$db findMaster [lindex $hold_masters 0]] eco_scan_delay_[dict size $scan_delays]]
      set net [odb::dbNet_create $block eco_scan_delay_[dict size $scan_delays]_net]
      [$cell findITerm A] connect [$end_iterm getNet]
      $end_iterm disconnect
      $end_iterm connect $net
      [$cell findITerm Y] connect $net
      lassign [$end_inst getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      dict set moved [$cell getName] 1
      dict set scan_delays $end $cell
    } else {
      set cell [dict get $scan_delays $end]
      set next [expr {[lsearch $hold_masters [[$cell getMaster] getName]] + 1}]
      if {$next >= [llength $hold_masters]} {
        puts [format "eco: launch register %s keeps its move with hold %.1f ps at %s, behind the largest delay cell" $name $hold $end]
        break
      }
      $cell swapMaster [$db findMaster [lindex $hold_masters $next]]
    }
  }
}
dict for {end cell} $scan_delays {
  puts [format "eco: scan input %s behind %s (%s)" $end [$cell getName] [[$cell getMaster] getName]]
}
dict for {name nets} $launch_moves {
  puts [format "eco: launch register %s moved, hold %.1f ps at FF" $name [output_hold [$block findInst $name]]]
}
global_connect
puts "eco: [dict size $launch_moves] of [dict size $starts] launch registers under $launch_spare ps clocked ahead of their trims, [dict size $scan_delays] scan delay cells"

# Setup on the moved clocks. With the launch registers of the worst paths
# clocked earlier, other registers launch the same paths near the limit
# (in R78's database u_hub/g_slot[0].status[1], behind a clock gate, at
# -18.1 ps through the same pick), through cells that the routed ECO's
# threshold swaps passed over while those endpoints' worst paths had the
# fastest threshold throughout. So the threshold swaps are repaired again
# here, on the moved clocks, as in eco.tcl (a 15 ps margin, twins only,
# the kept-out sizes held), and a swap whose cell then launches under 5
# ps of hold at FF is turned back. The swaps keep every footprint.
set masters {}
set held_sizes {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
  if {[string match *xp* [[$inst getMaster] getName]]} {
    set_dont_touch [sta::find_instance [$inst getName]]
    lappend held_sizes $inst
  }
}
eco_report "launch registers moved" $corners
repair_timing -setup -setup_margin 15 -sequence "vt_swap" -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
set setup_swaps 0
set swaps_back 0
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
  if {[output_hold $inst] < 5.0} {
    replace_cell [sta::find_instance $name] [$old getName]
    incr swaps_back
    continue
  }
  incr setup_swaps
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "eco: repair changed the number of cells"
}
foreach inst $held_sizes {
  unset_dont_touch [sta::find_instance [$inst getName]]
}
puts "eco: $setup_swaps cells swapped for a faster twin on the moved clocks, $swaps_back turned back for hold"
eco_report "threshold swaps on the moved clocks" $corners

# The global router's incremental mode takes up and routes again the nets
# whose pins change while it is open, so the moves and the scan delay
# cells are undone, the mode opened, and they are made again. The swaps
# stay: their nets keep their wires.
set delay_cells {}
dict for {end cell} $scan_delays {
  set input_net [[$cell findITerm A] getNet]
  set output_net [[$cell findITerm Y] getNet]
  set sink ""
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $cell} { set sink $iterm }
  }
  lappend delay_cells [list [$cell getName] [[$cell getMaster] getName] $sink $input_net [$output_net getName]]
  $sink disconnect
  $sink connect $input_net
  dict unset moved [$cell getName]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output_net
}
dict for {name nets} $launch_moves {
  set clock [[$block findInst $name] findITerm CLK]
  $clock disconnect
  $clock connect [lindex $nets 0]
}

source $::env(FLOW_DIR)/scripts/grt_layers.tcl
global_route -start_incremental

dict for {name nets} $launch_moves {
  set clock [[$block findInst $name] findITerm CLK]
  $clock disconnect
  $clock connect [lindex $nets 1]
}
foreach delay $delay_cells {
  lassign $delay cell_name master_name sink input_net output_name
  set cell [odb::dbInst_create $block [$db findMaster $master_name] $cell_name]
  set net [odb::dbNet_create $block $output_name]
  [$cell findITerm A] connect $input_net
  $sink disconnect
  $sink connect $net
  [$cell findITerm Y] connect $net
  lassign [[$sink getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  dict set moved $cell_name 1
}
global_connect

# 2. Clock gates with slow clock pins. Sign-off limits the clock pin slew
# to 60 ps at TT; the tree's copy of one gate, with 18 registers, reached
# 71.3 ps at TT on the hub's spare answer registers, 89.2 ps at SS (R78).
# Every gate whose registers' clock pins reach 70 ps at SS is split in
# two by place, the copy taking the second half.
set gate_slew_limit 70.0
set split 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set members {}
  set worst 0.0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set worst [expr {max($worst, [pin_slew_ps $iterm])}]
    lassign [[$iterm getInst] getLocation] x y
    lappend members [list $x $y $iterm]
  }
  if {$worst < $gate_slew_limit || [llength $members] < 2} continue
  set groups [split_by_place $members [expr {([llength $members] + 1) / 2}]]
  set copy [odb::dbInst_create $block [$gate getMaster] eco_gate_copy_$split]
  set net [odb::dbNet_create $block eco_gate_copy_${split}_net]
  $net setSigType CLOCK
  incr split
  set sum_x 0
  set sum_y 0
  foreach member [lindex $groups 1] {
    lassign $member x y iterm
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $net
  }
  set count [llength [lindex $groups 1]]
  $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $copy setPlacementStatus PLACED
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$copy findITerm GCLK] connect $net
  dict set moved [$copy getName] 1
  puts [format "eco: clock gate %s split, %d of its %d registers to %s (worst clock pin slew %.1f ps at SS)" \
    [$gate getName] $count [llength $members] [$copy getName] $worst]
}
global_connect
puts "eco: $split clock gates split"

# 3. The reserved sensor site. Its obstructions cover M1 to M6, and in
# R78 the router left five shorts of one net on M2 to M6 just inside the
# site's west edge, routing from the west to a repair buffer placed over
# the site's west column, 5 um above it. A cell on a net with a marker
# against an obstruction, above or below the site and within 2 um of its
# west edge, moves west until it keeps 6 um from that edge.
set site_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M2"} continue
  lappend site_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked_nets {}
set rpt [open $reports/route_drc.rpt]
while {[gets $rpt line] >= 0} {
  if {[regexp {^\s*srcs:} $line] && [string match *obstruction:* $line]} {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] { dict set blocked_nets $name 1 }
  }
}
close $rpt
set site_moves 0
foreach site $site_boxes {
  lassign $site sx1 sy1 sx2 sy2
  foreach name [dict keys $blocked_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $moved [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
      set box [$inst getBBox]
      if {[$box xMax] < $sx1 - 2000 || [$box xMin] > $sx1 + 2000} continue
      if {[$box yMin] > $sy2 + 12000 || [$box yMax] < $sy1 - 12000} continue
      if {[$box yMax] > $sy1 && [$box yMin] < $sy2} continue
      lassign [$inst getLocation] x y
      set shift [expr {[$box xMax] - ($sx1 - 6000)}]
      $inst setLocation [expr {$x - $shift}] $y
      dict set moved [$inst getName] 1
      incr site_moves
      puts [format "eco: %s moved %.3f um west, off the sensor site's edge" [$inst getName] [expr {$shift / 1000.0}]]
    }
  }
}
puts "eco: $site_moves cells moved off the sensor site's edge"

# Keep the legalizer from putting them back, by a placement blockage over
# the site's column above and below it, while it runs.
set site_blockages {}
foreach site $site_boxes {
  lassign $site sx1 sy1 sx2 sy2
  lappend site_blockages [odb::dbBlockage_create $block [expr {$sx1 - 6000}] [expr {$sy1 - 12000}] [expr {$sx1 + 2000}] $sy1]
  lappend site_blockages [odb::dbBlockage_create $block [expr {$sx1 - 6000}] $sy2 [expr {$sx1 + 2000}] [expr {$sy2 + 12000}]]
}

# 4. The nets of the detailed router's last markers, other than the
# supplies, lose their wires and are routed again from their guides.
set marker_nets {}
set rpt [open $reports/route_drc.rpt]
while {[gets $rpt line] >= 0} {
  if {[regexp {^\s*srcs:} $line]} {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} { dict set marker_nets $name 1 }
    }
  }
}
close $rpt

# The markers against the supply lie at the two M5 straps of a pair,
# 0.072 um apart, where each strap's via stacks from the M2 rails put an
# M3 pad and an M4 pad in every row, closing the M3 tracks beside the
# straps and part of the M4 tracks across them, and where the stacks from
# M5 to M8 put 0.6 um M6 pads across M6's direction. In R78 the router
# left four markers at the pair at x = 222.1 um in the hub, after 21
# passes (y = 143.1 to 159.6 um, M3 and M6), and R80's trial, with the M6
# pads kept clear, five at the M4 and M3 pads of the rail stacks there. So
# at every M5 strap within 1 um of a marker against the supply, the rail
# stacks (the M2-M3, M3-M4 and M4-M5 vias and the M3 pad) are taken out
# from 5 um below its lowest marker to 5 um above its highest: the rails
# there are fed by the straps 5.4 um to each side. The stacks from M5 to
# M8, which carry the strap's own supply, stay, and their M6 pads in that
# band are covered by a routing obstruction one track pitch larger on
# every side while the router runs, so that the nets routed again keep a
# track away from them. The obstructions are taken out before the
# database is written.
set supply_markers {}
set rpt [open $reports/route_drc.rpt]
set srcs ""
while {[gets $rpt line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> srcs]} continue
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer_name]} continue
  foreach {-> name} [regexp -all -inline {net:(\S+)} $srcs] {
    if {$name in {VDD VSS}} {
      lappend supply_markers [list [expr {round(($x1 + $x2) * 500)}] [expr {round(($y1 + $y2) * 500)}]]
      break
    }
  }
}
close $rpt
set strap_reach 1000
set band_reach 5000
set bands {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < 2000} continue
      set low ""
      set high ""
      foreach marker $supply_markers {
        lassign $marker x y
        if {$x < [$box xMin] - $strap_reach || $x > [$box xMax] + $strap_reach || $y < [$box yMin] || $y > [$box yMax]} continue
        if {$low eq "" || $y < $low} { set low $y }
        if {$high eq "" || $y > $high} { set high $y }
      }
      if {$low eq ""} continue
      lappend bands [list $supply [$box xMin] [$box xMax] [expr {$low - $band_reach}] [expr {$high + $band_reach}]]
    }
  }
}
set stack_boxes 0
set pad_obstructions {}
set m6 [[$db getTech] findLayer M6]
set m6_pitch [$m6 getPitch]
foreach band $bands {
  lassign $band supply bx1 bx2 by1 by2
  set doomed {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < $bx1 || $x > $bx2 || $y < $by1 || $y > $by2} continue
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![regexp {^(VIA23|VIA34|VIA45)} [$via getName]]} continue
        lappend doomed $box
      } elseif {[[$box getTechLayer] getName] eq "M3"} {
        lappend doomed $box
      } elseif {[[$box getTechLayer] getName] eq "M6"} {
        lappend pad_obstructions [odb::dbObstruction_create $block $m6 [expr {[$box xMin] - $m6_pitch}] [expr {[$box yMin] - $m6_pitch}] \
          [expr {[$box xMax] + $m6_pitch}] [expr {[$box yMax] + $m6_pitch}]]
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
  }
  incr stack_boxes [llength $doomed]
  puts [format "eco: %s strap at x = %.3f um: %d vias and pads of its rail stacks taken out from y = %.3f to %.3f um" \
    $supply [expr {$bx1 / 1000.0}] [llength $doomed] [expr {$by1 / 1000.0}] [expr {$by2 / 1000.0}]]
}
puts "eco: [llength $supply_markers] markers against the supply, [llength $bands] straps, $stack_boxes vias and pads taken out, [llength $pad_obstructions] M6 pads covered for routing"

# 5a. Slew on the data nets of several loads, on the extracted wires. In
# R78 sign-off read 48 pins over the 0.32 ns limit at SS, all on one net
# of walk control: a BUFx5 driving 32 loads 40 um away. Each data net of
# several loads with one of them over the limit less 20 ps at SS gets a
# buffer at the centre of its loads, which then drives them all.
set slew_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [dict exists $slew_nets [$net getName]]} continue
    if {[pin_slew_ps $iterm] > $slew_limit - $slew_margin} {
      dict set slew_nets [$net getName] 1
    }
  }
}
set slew_buffers 0
foreach name [dict keys $slew_nets] {
  set net [$block findNet $name]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend loads $iterm
  }
  if {[llength $loads] < 2 || [llength [$net getBTerms]]} continue
  set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] eco_slew_buffer_$slew_buffers]
  set out [odb::dbNet_create $block eco_slew_buffer_${slew_buffers}_net]
  incr slew_buffers
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  dict set moved [$buffer getName] 1
  puts "eco: net $name buffered at the centre of its [llength $loads] loads"
}
global_connect
puts "eco: $slew_buffers slew buffers"

# Legalize what moved or came in, every other cell held.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement $legal_reach
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach blockage $site_blockages {
  odb::dbBlockage_destroy $blockage
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_route.rpt

set ripped 0
foreach name [dict keys $marker_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
puts "eco: [dict size $marker_nets] nets of the last markers, $ripped of them taken up for routing again"

eco_report "after the changes, changed nets without wires" $corners

# Route until no marker is left, up to 25 passes. R80's trial of this ECO
# left 6 markers after 11 passes (41 minutes on twelve threads) and 5
# after 21 more.
detailed_route -verbose 1 -output_drc $reports/eco_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 25
check_antennas -report_file $reports/eco_route_antennas.rpt
if {![design_is_routed]} {
  error "eco: some nets are left unrouted"
}
foreach obstruction $pad_obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "eco: [llength $pad_obstructions] routing obstructions over the M6 pads taken out"
set markers [llength [lsearch -all -inline [split [read [set rpt [open $reports/eco_route_drc.rpt]]] \n] "violation type:*"]]
close $rpt
puts "eco: $markers markers after the ECO's route"
write_db $build_dir/10_eco.odb
puts "eco: written $build_dir/10_eco.odb"
