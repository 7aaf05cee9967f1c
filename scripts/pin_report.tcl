# Pin and supply strap report of the top, for the chip integration notes

# Reads one database and prints, for each side of the die, the signal pins,
# their layers and the span of their centres along the edge; the place and
# size of the clock and reset pins; and the M9 supply straps of each net.
# Every figure of the notes' Pins section comes from these lines.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] / $unit}]
set height [expr {[$die yMax] / $unit}]
puts [format "pins: %s, die %.3f x %.3f um" [file tail $::env(DATABASE)] $width $height]

set failed 0
set named {clk rst_n ctl_clk ctl_rst_n}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend boxes $box }
  }
  if {[llength $boxes] != 1} {
    puts "pins: FAIL: $name has [llength $boxes] shapes"
    set failed 1
    continue
  }
  set box [lindex $boxes 0]
  set x0 [expr {[$box xMin] / $unit}]
  set x1 [expr {[$box xMax] / $unit}]
  set y0 [expr {[$box yMin] / $unit}]
  set y1 [expr {[$box yMax] / $unit}]
  set layer [[$box getTechLayer] getName]
  if {$x0 <= 0.0} {
    set side West; set along [expr {($y0 + $y1) / 2}]
  } elseif {$x1 >= $width} {
    set side East; set along [expr {($y0 + $y1) / 2}]
  } elseif {$y0 <= 0.0} {
    set side South; set along [expr {($x0 + $x1) / 2}]
  } elseif {$y1 >= $height} {
    set side North; set along [expr {($x0 + $x1) / 2}]
  } else {
    puts "pins: FAIL: $name lies on no edge"
    set failed 1
    continue
  }
  regsub {\[.*$} $name {} bus
  regsub {_.*$} $bus {} prefix
  dict lappend sides $side [list $along $layer $prefix]
  if {$name in $named} {
    puts [format "pins: %-10s %-5s %s centre %.3f um, %.3f x %.3f um" $name $side $layer $along [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
}
foreach side {West North South East} {
  if {![dict exists $sides $side]} {
    puts "pins: FAIL: no signal pin on the $side side"
    set failed 1
    continue
  }
  set pins [dict get $sides $side]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set alongs [lsort -real [lmap pin $pins {lindex $pin 0}]]
  set groups {}
  foreach pin $pins { dict incr groups [lindex $pin 2] }
  set counts [lmap {prefix count} [lsort -stride 2 $groups] {format "%s %d" $prefix $count}]
  puts [format "pins: %-5s %4d signal pins on %s, centres %.3f to %.3f um; by prefix: %s" $side [llength $pins] \
    [join $layers ,] [lindex $alongs 0] [lindex $alongs end] [join $counts {, }]]
}

# M9 straps of each supply net
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $unit}] [expr {[$wire getDX] / $unit}] \
        [expr {[$wire yMin] / $unit}] [expr {[$wire yMax] / $unit}]]
    }
  }
  if {![llength $straps]} {
    puts "pins: FAIL: [$net getName] has no M9 strap"
    set failed 1
    continue
  }
  set straps [lsort -real -index 0 $straps]
  set pitches {}
  for {set i 1} {$i < [llength $straps]} {incr i} {
    lappend pitches [format %.3f [expr {[lindex $straps $i 0] - [lindex $straps [expr {$i - 1}] 0]}]]
  }
  set widths [lsort -unique [lmap strap $straps {format %.3f [lindex $strap 1]}]]
  set bottoms [lsort -unique [lmap strap $straps {format %.3f [lindex $strap 2]}]]
  set tops [lsort -unique [lmap strap $straps {format %.3f [lindex $strap 3]}]]
  puts [format "pins: %s %d M9 straps, centres %.3f to %.3f um, pitches %s, widths %s, y = %s to %s um" [$net getName] \
    [llength $straps] [lindex $straps 0 0] [lindex $straps end 0] [join [lsort -unique $pitches] ,] [join $widths ,] \
    [join $bottoms ,] [join $tops ,]]
}
if {$failed} {
  error "pins: parts of the report could not be read"
}
