# Top Liberty read back

set corner $::env(CORNER)
set folder $::env(HANDOFF)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS typical TT fast FF} $corner]
set faults {}

proc say {text} {
  puts "handoff-check tsu_top liberty $::corner: $text"
  flush stdout
}

# Run a command and return the lines in which it warns or fails.
proc complaints {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  set lines [regexp -all -line -inline {^.*(?:Warning|Error|not found).*$} $log]
  if {$failed} {
    lappend lines "[lindex $args 0] stopped: $message"
  }
  return $lines
}

set liberty $folder/tsu_top_$corner.lib
set netlist $folder/tsu_top.v
set abstract $folder/tsu_top.lef
set sdc $folder/tsu_top_func.sdc
foreach file [list $liberty $netlist $abstract $sdc $folder/tsu_bank_$corner.lib] {
  if {![file readable $file]} {
    say "cannot run: $file does not exist"
    exit 1
  }
}

# kit Liberty of the corner and the bank's view, for the netlist
suppress_msg 1212
foreach flavor {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$date.lib*] 0]
  }
}
read_liberty $folder/tsu_bank_$corner.lib

# Link the netlist before the top's own Liberty is read, so that its cell
# of the same name cannot stand in for the module.
lappend faults {*}[complaints read_verilog $netlist]
lappend faults {*}[complaints link_design tsu_top]
if {[catch {get_ports *} ports]} {
  say "cannot run: tsu_top is not linked ($ports)"
  exit 1
}
set signals {}
foreach port $ports {
  if {![$port is_bus]} {
    dict set signals [get_full_name $port] netlist [get_property $port direction]
  }
}
say "linked tsu_top from $netlist, [dict size $signals] signal ports"

# abstract pins
set power {}
set file [open $abstract]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set use SIGNAL
    set direction ""
  } elseif {![info exists pin]} {
    continue
  } elseif {[regexp {^\s*DIRECTION\s+(\w+)} $line -> word]} {
    set direction [dict get {INPUT input OUTPUT output INOUT bidirect} $word]
  } elseif {[regexp {^\s*USE\s+(\w+)} $line -> word]} {
    set use $word
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    if {$use in {POWER GROUND}} {
      lappend power $pin
    } else {
      dict set signals $pin abstract $direction
    }
    unset pin
  }
}
close $file
foreach name $power {
  dict unset signals $name
}
say "read $abstract, [llength $power] supply pins"

# library and cell
lappend faults {*}[complaints read_liberty $liberty]
if {[sta::find_liberty tsu_top_$corner] eq "NULL"} {
  lappend faults "$liberty holds no library tsu_top_$corner"
}
set cells [get_lib_cells -quiet tsu_top_$corner/*]
set names [lmap cell $cells { get_name $cell }]
if {$names ne "tsu_top"} {
  lappend faults "library tsu_top_$corner holds the cells {$names}, not tsu_top alone"
  foreach fault $faults {
    say "fault: $fault"
  }
  say "cannot run: $liberty holds no cell tsu_top"
  exit 1
}
set cell [lindex $cells 0]
say "read $liberty, library tsu_top_$corner with cell tsu_top"

# Hold every signal port to a pin of the same direction. The model also
# has the supply pins as inputs, which the abstract names.
set pins {}
foreach pin [get_lib_pins tsu_top_$corner/tsu_top/*] {
  if {![$pin has_members]} {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
}
dict for {name found} $signals {
  if {![dict exists $pins $name]} {
    lappend faults "port $name has no pin in the Liberty cell"
    continue
  }
  dict for {source direction} $found {
    if {[dict get $pins $name] ne $direction} {
      lappend faults "pin $name is [dict get $pins $name] in the Liberty cell and $direction in the $source"
    }
  }
  foreach source {netlist abstract} {
    if {![dict exists $found $source]} {
      lappend faults "pin $name is in the Liberty cell and in the [join [dict keys $found]], not in the $source"
    }
  }
}
dict for {name direction} $pins {
  if {![dict exists $signals $name] && $name ni $power} {
    lappend faults "pin $name of the Liberty cell is no port of the netlist or the abstract"
  }
}
say "[dict size $pins] pins against [dict size $signals] signal ports"

# Find the clock pins from the hand-off's SDC, and count each one's arcs.
lappend faults {*}[complaints source $sdc]
set arcs {}
foreach set [$cell timing_arc_sets] {
  set from [$set from]
  set owner [expr {$from eq "NULL" ? [[$set to] name] : [$from name]}]
  dict incr arcs "$owner [$set role]"
}
foreach clock [all_clocks] {
  set name [get_full_name [get_property $clock sources]]
  set counts {}
  foreach role {setup hold "Reg Clk to Q" "min clock tree path" "max clock tree path"} {
    set count [expr {[dict exists $arcs "$name $role"] ? [dict get $arcs "$name $role"] : 0}]
    if {!$count} {
      lappend faults "clock pin $name has no $role arc"
    }
    lappend counts "$count $role"
  }
  say "clock pin $name arcs: [join $counts {, }]"
}
if {![llength [all_clocks]]} {
  lappend faults "$sdc defines no clock"
}

foreach fault [lrange $faults 0 19] {
  say "fault: $fault"
}
if {[llength $faults]} {
  say "FAILED, [llength $faults] faults"
  exit 1
}
say "PASS"
