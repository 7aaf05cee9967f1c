# Bus plan facts

source $::env(FLOW_DIR)/scripts/checks.tcl
set database $::env(DATABASE)
set facts_file $::env(FACTS)
if {![file exists $database]} {
  puts "bus-plan: $database does not exist"
  exit 1
}
read_db $database
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set started [clock seconds]
puts "bus-plan: $level from $database"

proc elapsed {} {
  set seconds [expr {[clock seconds] - $::started}]
  format "%d min %02d s" [expr {$seconds / 60}] [expr {$seconds % 60}]
}

set facts [open $facts_file w]
set faults {}
set left {}
proc fault {text} {
  lappend ::faults $text
  puts "bus-plan: $text"
}

proc plain {name} {
  string map {\\ {}} $name
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# The flow names the buffers it inserts at the top of the hierarchy, while
# every cell of the netlist lies inside a unit.
proc inserted_by_flow {inst} {
  expr {[string first / [$inst getName]] < 0}
}

# ------------------------------------------------------------ routing

# Take the routed wires, else the database's global routes, else route
# globally in this session, which never writes the database back.
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {[llength [$net getGuides]]} {
    set guided 1
  }
}
if {$routed} {
  set routing "routed wires"
} elseif {$guided} {
  set routing "the database's global routes"
} else {
  puts "bus-plan: no routed wires or global routes, so the top is routed globally in this session"
  set_global_routing_layer_adjustment M2-$max_layer 0.25
  global_route -allow_congestion
  set routing "global routes made by the generator"
}
puts "bus-plan: layers from $routing"

# Clocks are propagated once a tree has been built.
set ::clock_tree_built 0
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [is_repeater [$iterm getInst]]} {
    set ::clock_tree_built 1
  }
}
# parasitics
# The parasitics come before the constraints: the port budgets count from
# the register whose clock arrival is nearest the mean, which the
# constraints find when they are read, and on unannotated wires they took
# a register 21 ps before sign-off's at SS (R58).
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $facts_file].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
}
read_constraints $::env(SDC_FILE)
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
puts $facts [join [list source $database $routing $parasitics $clocks] \t]
puts "bus-plan: setup at the slow corner, hold at the fast corner, $parasitics, $clocks ([elapsed])"

# ------------------------------------------------------------ geometry

# banks and their outlines
# A net counts as over a bank when a wire reaches more than the margin into
# its outline, so that the hop onto a pin at the bank's edge does not count.
set over_margin [expr {int(2.0 * $dbu)}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsu_bank"} continue
  if {![regexp {^g_bank\[([0-9]+)\]\.u_bank$} [plain [$inst getName]] -> index]} {
    fault "bank instance [$inst getName] has no index in its name"
    continue
  }
  set box [$inst getBBox]
  dict set banks $index [list $inst [expr {[$box xMin] + $over_margin}] [expr {[$box yMin] + $over_margin}] \
    [expr {[$box xMax] - $over_margin}] [expr {[$box yMax] - $over_margin}]]
}
set bank_indices [lsort -integer [dict keys $banks]]
if {![llength $bank_indices]} {
  puts "bus-plan: $database holds no bank"
  exit 1
}
puts "bus-plan: [llength $bank_indices] banks"

# spine band between the rows' bank outlines
# The band reaches the margin into each bank, so that the hop onto a pin at
# the bank's spine edge counts as spine.
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_low [$die yMin]
set spine_high [$die yMax]
dict for {index outline} $banks {
  set box [[lindex $outline 0] getBBox]
  if {[$box yMax] <= $middle_y} {
    set spine_low [expr {max($spine_low, [$box yMax] - $over_margin)}]
  } elseif {[$box yMin] >= $middle_y} {
    set spine_high [expr {min($spine_high, [$box yMin] + $over_margin)}]
  } else {
    fault "bank $index stands across the middle of the die"
  }
}
puts [format "bus-plan: spine from y %.2f to %.2f um, with the %.1f um pin margin" \
  [expr {double($spine_low) / $dbu}] [expr {double($spine_high) / $dbu}] [expr {double($over_margin) / $dbu}]]

# wire boxes of a net on routing layers, as {layer x1 y1 x2 y2}
proc net_boxes {net} {
  set boxes {}
  if {$::routed} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return ""
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  } else {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc level_of {layer} {
  [[ord::get_db_tech] findLayer $layer] getRoutingLevel
}

proc layer_list {layers} {
  lsort -command {apply {{a b} {expr {[level_of $a] - [level_of $b]}}}} [lsort -unique $layers]
}

# side of the die that a port's pins stand on
proc port_side {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend sides West
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend sides East
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend sides North
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend sides South
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

# edge of a bank that one of its pins stands on
proc bank_pin_edge {iterm} {
  set outline [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set distances [list \
    south [expr {[$pin yMin] - [$outline yMin]}] north [expr {[$outline yMax] - [$pin yMax]}] \
    west [expr {[$pin xMin] - [$outline xMin]}] east [expr {[$outline xMax] - [$pin xMax]}]]
  lindex [lsort -stride 2 -index 1 -integer $distances] 0
}

# ------------------------------------------------------------ netlist

# the unit an instance belongs to, with stations and banks by number
proc unit_of {name} {
  set name [plain $name]
  if {[regexp {^u_hub/g_station\[([0-9]+)\]\.u_station/} $name -> index]} {
    return "station $index"
  }
  if {[regexp {^g_bank\[([0-9]+)\]\.u_bank$} $name -> index]} {
    return "bank $index"
  }
  if {[string first / $name] < 0} {
    return "top"
  }
  return [lindex [split $name /] 0]
}

# unit of a clock gate at the top of the hierarchy, from the registers
# below it
# The clock tree step copies a unit's clock gates at the top, so such a
# gate takes the unit of the first register that it clocks.
proc copy_unit {name} {
  global copy_units
  if {[dict exists $copy_units $name]} {
    return [dict get $copy_units $name]
  }
  set unit top
  set nets [list [[[$::block findInst $name] findITerm GCLK] getNet]]
  set seen {}
  while {[llength $nets] && $unit eq "top"} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [string first / [$inst getName]] >= 0} {
        set unit [unit_of [$inst getName]]
        break
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  dict set copy_units $name $unit
  return $unit
}
set copy_units {}

# the unit of a timing start or end pin
proc pin_unit {pin} {
  if {[$pin is_top_level_port]} {
    return "[port_side [$::block findBTerm [get_full_name $pin]]] pins"
  }
  set name [get_full_name [$pin instance]]
  if {[string first / $name] < 0 && [string match ICG* [get_property [$pin instance] ref_name]]} {
    return [copy_unit $name]
  }
  unit_of $name
}

proc unit_list {pins} {
  lsort -unique [lmap pin $pins {pin_unit $pin}]
}

# Name the units of a set of pins, each station on its own. The reset
# synchronizer reaches every stage, so it is named only where it is the
# sole source, and units named in skip are left out.
proc units_of {pins {skip {}}} {
  set units {}
  foreach unit [unit_list $pins] {
    if {$unit ni $skip} {
      lappend units $unit
    }
  }
  if {[llength $units] > 1 && "u_clk_rst" in $units} {
    set units [lsearch -all -inline -not -exact $units u_clk_rst]
  }
  join [lsort -unique $units] ", "
}

# registers that launch into pins, and the register, bank and port pins
# that capture from pins, without the scan inputs of the next flop on a
# chain
proc launching {pins} {
  get_fanin -to $pins -startpoints_only -flat
}
proc capturing {pins} {
  set found {}
  foreach pin [get_fanout -from $pins -endpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      lappend found $pin
      continue
    }
    set cell [get_property [$pin instance] ref_name]
    if {[regexp {^(SDF|DFF|ICG)} $cell] && [get_property $pin lib_pin_name] ni {SI SE}} {
      lappend found $pin
    } elseif {$cell eq "tsu_bank"} {
      lappend found $pin
    }
  }
  return $found
}

# register instances among start or end pins, without clock gates
proc registers_of {pins} {
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {[regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
      dict set found [get_full_name $inst] $inst
    }
  }
  dict values $found
}

proc data_pins {registers} {
  lmap inst $registers {sta::find_pin "[get_full_name $inst]/D"}
}

proc output_pins {registers} {
  set found {}
  foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
      if {[sta::pin_direction $pin] eq "output"} {
        lappend found $pin
      }
    }
  }
  return $found
}

# Follow nets back to their driving cells, through repeaters, and forward
# to their loads, collecting the nets and the repeaters on the way.
proc trace_back {nets} {
  global traced_nets traced_repeaters
  foreach net $nets {
    while {$net ne "NULL" && ![dict exists $traced_nets [$net getName]]} {
      dict set traced_nets [$net getName] $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
      set inst [$driver getInst]
      dict set traced_repeaters [$inst getName] $inst
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
}

proc trace_forward {nets} {
  global traced_nets traced_repeaters
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $traced_nets [$net getName]]} continue
    dict set traced_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
      set inst [$iterm getInst]
      dict set traced_repeaters [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

proc nets_of_pins {pins} {
  set nets {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      lappend nets [[$::block findBTerm [get_full_name $pin]] getNet]
    } else {
      lappend nets [[sta::sta_to_db_pin $pin] getNet]
    }
  }
  return $nets
}

# worst path of a group, as {slack start end}: setup at the slow corner,
# hold at the fast one
proc worst {check args} {
  set delay [dict get {setup max hold min} $check]
  set corner [dict get {setup slow hold fast} $check]
  set worst_end ""
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst_end eq "" || [$path_end slack] < [$worst_end slack]} {
      set worst_end $path_end
    }
  }
  if {$worst_end eq ""} {
    return ""
  }
  set start [[[$worst_end path] start_path] pin]
  list [format %+.1f [expr {1e12 * [$worst_end slack]}]] [get_full_name $start] [get_full_name [$worst_end pin]]
}

proc lesser {a b} {
  if {$a eq ""} { return $b }
  if {$b eq ""} { return $a }
  expr {[lindex $a 0] <= [lindex $b 0] ? $a : $b}
}

# worst setup and hold of a segment given as path options
proc segment_slack {args} {
  list [worst setup {*}$args] [worst hold {*}$args]
}

# ------------------------------------------------------------ buses

# Count the register stages in stations from a set of registers outward:
# back toward the hub for buses to a bank, on toward it for buses from one.
proc station_stages {registers direction} {
  set stages {}
  while {[llength $registers] && [llength $stages] < 4} {
    set units [lsort -unique [lmap inst $registers {unit_of [get_full_name $inst]}]]
    if {[llength $units] != 1 || ![string match "station *" [lindex $units 0]]} break
    lappend stages [lindex $units 0]
    if {$direction eq "out"} {
      set registers [registers_of [launching [data_pins $registers]]]
    } else {
      set registers [registers_of [capturing [output_pins $registers]]]
    }
  }
  return $stages
}

# Write one bus: its nets, its layers in the spine and in the rows, its
# repeaters by kind, what crosses the banks and what runs through them.
proc write_bus {name group bits from stage to stages own_bank slack_in slack_out} {
  global traced_nets traced_repeaters banks facts spine_low spine_high
  set spine_layers {}
  set row_layers {}
  set over_nets 0
  set over_layers {}
  set feedthroughs {}
  set unrouted 0
  dict for {net_name net} $traced_nets {
    set boxes [net_boxes $net]
    set routes [expr {$::routed ? [$net getWire] ne "NULL" : [llength [$net getGuides]] > 0}]
    if {!$routes && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
    set over 0
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {$y1 < $spine_high && $y2 > $spine_low} {
        lappend spine_layers $layer
      }
      if {$y1 < $spine_low || $y2 > $spine_high} {
        lappend row_layers $layer
      }
      dict for {index outline} $banks {
        lassign $outline inst bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
          set over 1
          lappend over_layers $layer
        }
      }
    }
    incr over_nets $over
    # A net that reaches the pins of a bank other than the bus's own would
    # run through that bank.
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set unit [unit_of [$inst getName]]
      if {[[$inst getMaster] getName] eq "tsu_bank" && $unit ne $own_bank} {
        lappend feedthroughs "$unit [plain $net_name]"
        break
      }
    }
  }
  if {$unrouted} {
    fault "$name has $unrouted nets without wires"
  }
  set kinds {}
  dict for {inst_name inst} $traced_repeaters {
    if {[inserted_by_flow $inst]} {
      regexp {^[A-Z]+} [[$inst getMaster] getName] kind
      dict incr kinds $kind
    }
  }
  set repeaters [join [lmap kind [lsort [dict keys $kinds]] {list $kind [dict get $kinds $kind]}] ", "]
  if {$repeaters eq ""} {
    set repeaters none
  }
  set spine_layers [join [layer_list $spine_layers] " "]
  set row_layers [join [layer_list $row_layers] " "]
  set over_layers [join [layer_list $over_layers] " "]
  set stations [expr {[llength $stages] ? [join $stages ", "] : "none"}]
  set feedthroughs [expr {[llength $feedthroughs] ? [join $feedthroughs ", "] : "none"}]
  puts $facts [join [list bus $name $group $bits $from $stage $to $stations $spine_layers $row_layers \
    $repeaters $feedthroughs $over_nets $over_layers] \t]
  puts [format "bus-plan: %-22s %3d bits, spine %s, rows %s, stations %s, repeaters %s, %d nets over banks, feedthroughs %s" \
    $name $bits $spine_layers [expr {$row_layers eq "" ? "none" : $row_layers}] $stations $repeaters $over_nets $feedthroughs]
  puts "bus-plan:   $from to $stage to $to"

  # segments into and out of the register stage
  foreach {segment slack} [list in $slack_in out $slack_out] {
    set fields {}
    foreach check {setup hold} worst $slack {
      if {$worst eq ""} {
        fault "$name has no timed $check path $segment of its register stage"
        set worst {none - -}
      }
      lappend fields {*}$worst
    }
    puts $facts [join [list segment $name $segment {*}$fields] \t]
    puts [format "bus-plan:   %-3s setup %s ps, %s -> %s" $segment {*}[lrange $fields 0 2]]
    puts [format "bus-plan:   %-3s hold  %s ps, %s -> %s" $segment {*}[lrange $fields 3 5]]
  }
}

# bank pins by bus
set bank_buses {cmd command req lookup rsp response ack acknowledgment cfg {reset and settings} rst {reset and settings}}
set bank_pins {}
set first_bank [lindex [dict get $banks [lindex $bank_indices 0]] 0]
foreach iterm [$first_bank getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  if {[regexp {^(clk|scan_)} $pin]} {
    dict set left "bank [regsub {\[.*} $pin {}]" "clock and scan, not buses"
    continue
  }
  if {![regexp {^([a-z]+)_} $pin -> prefix] || ![dict exists $bank_buses $prefix]} {
    fault "bank pin $pin belongs to no bus of the plan"
    continue
  }
  dict lappend bank_pins [dict get $bank_buses $prefix] $pin
}

# buses between the hub and each bank
foreach bus [dict keys $bank_pins] {
  foreach index $bank_indices {
    set name "$bus $index"
    set inst [lindex [dict get $banks $index] 0]
    set sta_inst [plain [$inst getName]]
    set pins [lmap pin [dict get $bank_pins $bus] {sta::find_pin "$sta_inst/$pin"}]
    set edges [lsort -unique [lmap pin [dict get $bank_pins $bus] {bank_pin_edge [$inst findITerm $pin]}]]
    set bank_end "bank $index ([join $edges /] edge)"
    set traced_nets {}
    set traced_repeaters {}
    if {![[$inst findITerm [lindex [dict get $bank_pins $bus] 0]] isOutputSignal]} {
      set registers [registers_of [launching $pins]]
      set stages [station_stages $registers out]
      set feeding $registers
      for {set stage 1} {$stage < [llength $stages]} {incr stage} {
        set feeding [registers_of [launching [data_pins $feeding]]]
      }
      set from [units_of [launching [data_pins $feeding]] $stages]
      set stage_units [join [lreverse $stages] ", "]
      set to $bank_end
      trace_back [nets_of_pins $pins]
      trace_back [nets_of_pins [data_pins $registers]]
      set slack_in [segment_slack -to [data_pins $registers]]
      set slack_out [segment_slack -to $pins]
      set group "hub to bank"
    } else {
      set registers [registers_of [capturing $pins]]
      set stages [station_stages $registers in]
      set fed $registers
      for {set stage 1} {$stage < [llength $stages]} {incr stage} {
        set fed [registers_of [capturing [output_pins $fed]]]
      }
      set from $bank_end
      set stage_units [join $stages ", "]
      set to [units_of [capturing [output_pins $fed]] $stages]
      trace_forward [nets_of_pins $pins]
      trace_forward [nets_of_pins [output_pins $registers]]
      set slack_in [segment_slack -through $pins]
      set slack_out [segment_slack -from $registers -to [capturing [output_pins $registers]]]
      set group "bank to hub"
    }
    # A bus without its station is a difference from the plan, which the
    # check reports, so the stage is named by its unit instead.
    if {![llength $stages]} {
      set stage_units [units_of [data_pins $registers]]
      puts "bus-plan: $name has no register stage in a station"
    }
    write_bus $name $group [llength $pins] $from $stage_units $to $stages "bank $index" $slack_in $slack_out
  }
}

# port channels: a valid, its data and the ready that answers it
set channels {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(clk|ctl_clk|rst_n|ctl_rst_n|scan_.*)$} [plain $port]]} {
    dict set left [regsub {\[.*} $port {}] "clocks, resets and scan, not buses"
    continue
  }
  if {[regexp {^(axi_(?:aw|ar|w|b|r))} $port -> channel] || [regexp {^((?:fab|ring|lkp|walk)_[a-z]+)_} $port -> channel]} {
    dict lappend channels $channel [sta::find_pin $port]
  } else {
    fault "port $port belongs to no bus of the plan"
  }
}

foreach channel [lsort [dict keys $channels]] {
  set ports [dict get $channels $channel]
  set inputs {}
  set outputs {}
  set forward ""
  foreach port $ports {
    if {[sta::pin_direction $port] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
    if {[string match *valid [get_full_name $port]]} {
      set forward [expr {[sta::pin_direction $port] eq "input"}]
    }
  }
  if {$forward eq ""} {
    fault "port channel $channel has no valid"
    continue
  }
  set data_ports [expr {$forward ? $inputs : $outputs}]
  set answer_ports [expr {$forward ? $outputs : $inputs}]
  set side [join [lsort -unique [concat {*}[lmap port $ports {port_side [$block findBTerm [get_full_name $port]]}]]] /]
  set traced_nets {}
  set traced_repeaters {}
  set pin_slack [list [lesser [worst setup -from $inputs] [worst setup -to $outputs]] \
    [lesser [worst hold -from $inputs] [worst hold -to $outputs]]]
  if {$forward} {
    set registers [registers_of [capturing $data_ports]]
    set middle [units_of [data_pins $registers]]
    set far [units_of [capturing [output_pins $registers]] [concat [unit_list [data_pins $registers]] [list "$side pins"]]]
    set from "$side pins"
    set to [expr {$far eq "" ? "none" : $far}]
    trace_forward [nets_of_pins $data_ports]
    trace_back [nets_of_pins $answer_ports]
    trace_forward [nets_of_pins [output_pins $registers]]
    set slack_in $pin_slack
    set slack_out [segment_slack -from $registers -to [capturing [output_pins $registers]]]
  } else {
    set registers [registers_of [launching $data_ports]]
    set middle [units_of [data_pins $registers]]
    set far [units_of [launching [data_pins $registers]] [concat [unit_list [data_pins $registers]] [list "$side pins"]]]
    set from [expr {$far eq "" ? "none" : $far}]
    set to "$side pins"
    trace_back [nets_of_pins $data_ports]
    trace_forward [nets_of_pins $answer_ports]
    trace_back [nets_of_pins [data_pins $registers]]
    set slack_in [segment_slack -to [data_pins $registers]]
    set slack_out $pin_slack
  }
  if {![llength $registers]} {
    fault "port channel $channel has no port register"
  }
  set stages [station_stages $registers [expr {$forward ? "in" : "out"}]]
  set stage [expr {$middle eq "" ? "none" : $middle}]
  write_bus $channel ports [llength [concat $data_ports $answer_ports]] $from $stage $to $stages "" $slack_in $slack_out
}

# what is not a bus
dict for {what reason} $left {
  puts $facts [join [list left $what $reason] \t]
}
puts "bus-plan: left out [join [dict keys $left] {, }]"
foreach text $faults {
  puts $facts [join [list fault $text] \t]
}
puts $facts end
close $facts
puts "bus-plan: facts written to $facts_file, [llength $faults] faults in the database ([elapsed])"
