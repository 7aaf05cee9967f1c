# Top clock trunk

# Place one buffer, driving a new net, and return that net.
proc trunk_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Build the trunk from the clk pin to the hub, then east and west along
# the spine, with one tap for each bank pair. Every sink of clk moves to
# the tap nearest to it along the spine, and top_tree.tcl builds the rest
# below the taps.
proc build_trunk {} {
  set ::bank_clock_pins {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm clk] getNet]

  # tap positions
  # Each tap sits on the spine's centre line, midway between the clock pins
  # of the two banks of its pair.
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks $inst
    }
  }
  set spine_low 0
  set spine_high [$block getDieArea]
  set spine_high [$spine_high yMax]
  set pair_x {}
  foreach inst $banks {
    set pin [[$inst findITerm clk] getBBox]
    set column [expr {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index] ? $index % 4 : -1}]
    dict lappend pair_x $column [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    if {[$inst getOrient] eq "MX"} {
      set spine_low [expr {max($spine_low, [[$inst getBBox] yMax])}]
    } else {
      set spine_high [expr {min($spine_high, [[$inst getBBox] yMin])}]
    }
  }
  set spine_y [expr {($spine_low + $spine_high) / 2.0 / $dbu}]
  set taps {}
  foreach column {0 1 2 3} {
    lappend taps [expr {[tcl::mathop::+ {*}[dict get $pair_x $column]] / 2.0}]
  }

  # Move every sink of clk off the port's net, to be joined to its tap.
  # The banks' clock pins wait until the tree below the taps is built.
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend ::bank_clock_pins $iterm
    } else {
      lappend sinks $iterm
    }
    $iterm disconnect
  }

  # root, riser and hub
  # The clk pin is on the south edge, in the channel between banks 5 and 6,
  # and the riser climbs that channel to the hub at the spine's centre.
  set pin [lindex [[$block findBTerm clk] getBPins] 0]
  set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0 / $dbu}]
  set net [trunk_buffer clk_trunk_root BUFx12f_ASAP7_75t_L $pin_x 2.0 $clock_net]
  set net [trunk_buffer clk_trunk_riser BUFx12f_ASAP7_75t_L $pin_x [expr {$spine_y / 2.0}] $net]
  set hub [trunk_buffer clk_trunk_hub BUFx12f_ASAP7_75t_L $pin_x $spine_y $net]

  # branches and taps
  set west_x [expr {([lindex $taps 0] + [lindex $taps 1]) / 2.0}]
  set east_x [expr {([lindex $taps 2] + [lindex $taps 3]) / 2.0}]
  set west [trunk_buffer clk_trunk_west BUFx12f_ASAP7_75t_L $west_x $spine_y $hub]
  set east [trunk_buffer clk_trunk_east BUFx12f_ASAP7_75t_L $east_x $spine_y $hub]
  set tap_nets {}
  foreach column {0 1 2 3} {
    set branch [expr {$column < 2 ? $west : $east}]
    lappend tap_nets [trunk_buffer clk_tap_$column BUFx12f_ASAP7_75t_L [lindex $taps $column] $spine_y $branch]
  }

  # the channel tap
  # The clk pin, the riser and the hub are in the channel between banks 5
  # and 6, and so are the lookup port's registers, beside their South pins
  # and up to 150 um below the spine. Clocked from tap 2 or tap 1, 53 um
  # along the spine and then down the channel, they were the latest
  # registers of every layout: in R58 the branch from tap 2's balance
  # buffer reached them after 108 ps of wire and slew at SS, and sign-off
  # read them 75.2 ps after the port registers' mean against 58.8 ps.
  # Repeaters on that branch made it later, not earlier (R60's trial:
  # three BUFx12f, the lookup port's groups 70 ps after the registers'
  # mean on the routed estimate against R58's 43 ps). A fifth tap on the
  # hub's net, half way down the channel, clocks the channel's sinks
  # below the spine; hang_banks delays them to the banks' insertion like
  # the other taps, and the hub stays their last common point with tap 1.
  lappend tap_nets [trunk_buffer clk_tap_4 BUFx12f_ASAP7_75t_L $pin_x [expr {$spine_y / 2.0}] $hub]
  set ::tap_nets $tap_nets
  set ::tap_positions $taps
  set ::channel_x $pin_x
  set ::spine_y $spine_y

  # Join each sink to its tap.
  set counts {0 0 0 0 0}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set column [trunk_tap_index [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    $iterm connect [lindex $tap_nets $column]
    lset counts $column [expr {[lindex $counts $column] + 1}]
  }
  foreach column {0 1 2 3} {
    puts [format "trunk: tap %d at (%.1f, %.1f) um drives %d sinks" $column [lindex $taps $column] $spine_y [lindex $counts $column]]
  }
  puts [format "trunk: channel tap 4 at (%.1f, %.1f) um drives %d sinks" $pin_x [expr {$spine_y / 2.0}] [lindex $counts 4]]
  strengthen_clock_gates
  clone_clock_gates 24 [expr {40 * $dbu}]
  return [lmap net $tap_nets {$net getName}]
}

# The tap of a sink at a point in um: the channel tap for the channel of
# the clk pin more than trunk_channel_depth below the spine, else the
# bank pair's tap nearest along the spine.
set trunk_channel_half 8.0
set trunk_channel_depth 40.0
proc trunk_tap_index {x y} {
  if {abs($x - $::channel_x) <= $::trunk_channel_half && $y < $::spine_y - $::trunk_channel_depth} {
    return 4
  }
  set nearest 0
  foreach column {1 2 3} {
    if {abs($x - [lindex $::tap_positions $column]) < abs($x - [lindex $::tap_positions $nearest])} {
      set nearest $column
    }
  }
  return $nearest
}

# Split the registers of each clock gate into groups of at most $size by
# halving them along their longer spread, and give every group after the
# first a copy of the gate at its centre, on the same enable and test
# enable. The tree builder then hangs a small subtree below each copy, and
# clocks it ahead of its registers by little more than the gate's own
# delay. A gate that drives anything but registers is left alone.
proc split_by_place {members size {span 0}} {
  if {[llength $members] <= 1} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $size && ($span == 0 || $spread_x + $spread_y <= $span)} {
    return [list $members]
  }
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 0 : 1}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_by_place [lrange $sorted $half end] $size $span]]
}

proc clone_clock_gates {size span} {
  set block [ord::get_db_block]
  set gates 0
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set members {}
    set clean 1
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} {
        set clean 0
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend members [list $x $y $iterm]
    }
    if {!$clean} continue
    set groups [split_by_place $members $size $span]
    if {[llength $groups] == 1} continue
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set clock [[$gate findITerm CLK] getNet]
    foreach group [lrange $groups 1 end] {
      set copy [odb::dbInst_create $block [$gate getMaster] clock_gate_copy_$copies]
      set net [odb::dbNet_create $block clock_gate_copy_${copies}_net]
      $net setSigType CLOCK
      incr copies
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member x y iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      [$copy findITerm CLK] connect $clock
      [$copy findITerm GCLK] connect $net
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test
    }
    # The gate itself moves to the centre of the first group.
    set sum_x 0
    set sum_y 0
    foreach member [lindex $groups 0] {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    $gate setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
    incr gates
  }
  global_connect
  puts "trunk: $gates clock gates split into groups of $size registers or fewer, $copies copies added ([clock format [clock seconds] -format %T])"
}

# Make every clock gate the kit's strongest plain ICG. The tree builder
# clocks a gate ahead of its registers by the delay below it, and an ICGx1
# driving its subtree's first buffer across its unit took up to 163 ps of
# that, 50 to 330 ps in all; the enable registers are clocked with the
# other registers, so each gate's enable path lost the same, and 43 of 268
# gates missed setup by up to 191 ps (R21).
proc strengthen_clock_gates {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^ICGx1_ASAP7_75t_(\w+)$} $name -> flavor]} continue
    $inst swapMaster [$db findMaster ICGx5_ASAP7_75t_$flavor]
    incr count
  }
  puts "trunk: $count clock gates are now ICGx5 ([clock format [clock seconds] -format %T])"
}

# Hang each bank pair's clock pins on its tap, ahead of the tree below it,
# and delay the top's registers below every tap, or the banks, until the
# registers on both sides of a bank's pins are clocked together. The bank's
# own insertion delay is the mean of the shortest and longest clock paths
# of its slow timing view.
proc hang_banks {} {
  upvar #0 legal_reach legal_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach iterm $::bank_clock_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set nearest 0
    foreach column {1 2 3} {
      if {abs($x - [lindex $::tap_positions $column]) < abs($x - [lindex $::tap_positions $nearest])} {
        set nearest $column
      }
    }

    # Drive each bank's clock pin from a BUFx12f of its own just off the
    # pin, so that the pin sees the sharp edge that the bank's views assume;
    # a buffer that drove both pins of a pair gave them 41 to 61 ps at SS
    # (R44).
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set bank_box [[$iterm getInst] getBBox]
    set y [expr {[$bank_box yMin] / double($dbu) > $pin_y - 1.0 ? $pin_y - 3.0 : $pin_y + 3.0}]
    set name clk_bank_[regsub -all {\W+} [[$iterm getInst] getName] _]
    set net [trunk_buffer $name BUFx12f_ASAP7_75t_L $x $y [lindex $::tap_nets $nearest]]
    $iterm connect $net
    lappend bank_pins($nearest) $iterm
  }

  # the bank's insertion delay
  set view [read [open $::env(BANK_DIR)/tsu_bank_slow.lib]]
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $type]
    if {![regexp $pattern $view -> value]} {
      error "trunk: the bank's slow view has no $type"
    }
    lappend paths $value
  }
  set insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]

  # Give each tap's registers a BUFx12f of their own, so that the tap
  # drives its bank pins and one buffer alone, then measure each tap and
  # delay one side of it by whole buffers. A second round mends the count
  # once the first buffers are in.
  estimate_parasitics -placement
  foreach net $::tap_nets column {0 1 2 3 4} {
    set load_pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match clk_bank_* [[$iterm getInst] getName]]} {
        lappend load_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    insert_buffer -net [$net getName] -load_pins $load_pins -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name clk_balance_${column}_0
  }
  set step 24.0
  set added 0
  for {set round 1} {$round <= 2} {incr round} {
    set groups [tree_leaf_groups]
    set registers {}
    dict for {leaf entry} $groups {
      lassign $entry column arrivals
      dict lappend registers $column {*}$arrivals
    }
    # the banks' internal arrival at each bank pair's tap, and their mean,
    # which the channel tap's registers are delayed to
    set internal {}
    foreach column {0 1 2 3} {
      set pins {}
      foreach iterm $bank_pins($column) {
        set pin [sta::find_pin "[[$iterm getInst] getName]/clk"]
        lappend pins [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]}]
      }
      lappend internal [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $insertion}]
    }
    lappend internal [expr {[tcl::mathop::+ {*}$internal] / 4.0}]
    foreach net $::tap_nets column {0 1 2 3 4} {
      set arrivals [dict get $registers $column]
      set pin_mean [expr {[lindex $internal $column] - $insertion}]
      set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set missing [expr {$pin_mean + $insertion - $register_mean}]
      # The second round mends the first only from three quarters of a
      # step: on the routed estimate each tap moves by 20 to 30 ps against
      # placement's, and a bank-side buffer for 13.6 ps left banks 0 and 4
      # clocked 32 ps after the registers (R48). Counting from three
      # quarters in both rounds moved the registers' buffers too and
      # widened their spread (R53).
      if {$round == 1} {
        set count [expr {int(round(abs($missing) / $step))}]
      } else {
        set count [expr {int(floor(abs($missing) / $step + 0.25))}]
      }
      # The channel tap has no bank side: registers late against the
      # banks are left as they are.
      if {$column == 4 && $missing < 0} {
        set count 0
      }
      puts [format "trunk: round %d, tap %d, bank pins at %.1f ps%s, bank insertion %.1f ps, registers at %.1f ps, %.1f ps apart, %d delay buffers on the %s side" \
        $round $column $pin_mean [expr {$column == 4 ? " (the four pairs' mean)" : ""}] $insertion $register_mean $missing $count [expr {$missing > 0 ? "register" : "bank"}]]

      # Each new buffer goes between the tap's net and its side's loads.
      for {set index 0} {$index < $count} {incr index} {
        set load_pins {}
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set bank_side [string match clk_bank_* [[$iterm getInst] getName]]
          if {$bank_side == ($missing < 0)} {
            lappend load_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          }
        }
        incr added
        if {$missing < 0} {
          insert_buffer -net [$net getName] -load_pins $load_pins -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clk_bank_delay_${column}_$added
        } else {
          insert_buffer -net [$net getName] -load_pins $load_pins -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clk_balance_${column}_$added
        }
      }
    }
    detailed_placement -max_displacement $legal_reach
  }
  detailed_placement -max_displacement $legal_reach
  estimate_parasitics -placement
  tree_report "after the banks' balance" [tree_leaf_groups]
}

# Delay the control clock at its root until its registers are clocked with
# the core clock's, since the two are related and every path between them
# is timed in one clk cycle. One buffer measures the step, the computed
# count goes in, and the chain is then trimmed or extended by the average
# step that the count gave.
proc match_control_clock {} {
  upvar #0 legal_reach legal_reach
  set block [ord::get_db_block]
  read_constraints $::env(SDC_FILE)
  estimate_parasitics -placement
  set core [mean_clock_arrival clk slow]
  set control [mean_clock_arrival ctl_clk slow]
  puts [format "trunk: mean arrival clk %.1f ps, ctl_clk %.1f ps (%s)" $core $control [clock format [clock seconds] -format %T]]
  if {$control >= $core - 5} return
  set added 0
  insert_buffer -net ctl_clk -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ctl_clk_delay_[incr added]
  estimate_parasitics -placement
  set before $control
  set control [mean_clock_arrival ctl_clk slow]
  set count [expr {int(round(($core - $control) / ($control - $before)))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net ctl_clk -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ctl_clk_delay_[incr added]
  }
  estimate_parasitics -placement
  set step [expr {([mean_clock_arrival ctl_clk slow] - $before) / $added}]
  set control [mean_clock_arrival ctl_clk slow]
  set extra [expr {int(round(($control - $core) / $step))}]
  puts [format "trunk: %d delay buffers give ctl_clk %.1f ps, %.1f ps each; %+d to go" $added $control $step [expr {-$extra}]]

  # Take out the newest buffers, each the one load of the port's net, or
  # add more.
  set port_net [[$block findBTerm ctl_clk] getNet]
  for {set index 0} {$index < $extra && $added > 1} {incr index} {
    set loads [$port_net getITerms]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match ctl_clk_delay* [$buffer getName]]} {
      error "trunk: the control clock's port does not drive one delay buffer alone"
    }
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $port_net
      }
    }
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr added -1
  }
  for {set index 0} {$index < -$extra} {incr index} {
    insert_buffer -net ctl_clk -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ctl_clk_delay_[incr added]
  }
  detailed_placement -max_displacement $legal_reach
  estimate_parasitics -placement
  puts [format "trunk: mean arrival clk %.1f ps, ctl_clk %.1f ps with %d delay buffers (%s)" \
    [mean_clock_arrival clk slow] [mean_clock_arrival ctl_clk slow] $added [clock format [clock seconds] -format %T]]
}
