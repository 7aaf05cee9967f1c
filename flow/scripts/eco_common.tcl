# Routed ECO of the top: what both of its sessions share

# A cell's footprint: its size, its pins' shapes and its obstructions on
# metal and cut layers. The implant layers are what differs between a
# cell and its twin of another threshold, so twins share a footprint, and
# a swap between them leaves every routed wire where it was.
proc eco_footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins] [lsort $obstructions]]
}

# The twin of the next slower threshold (SLVT to LVT, LVT to RVT), or ""
proc eco_slower_twin {name} {
  if {[regexp {^(.+)_ASAP7_75t_SL$} $name -> base]} { return ${base}_ASAP7_75t_L }
  if {[regexp {^(.+)_ASAP7_75t_L$} $name -> base]} { return ${base}_ASAP7_75t_R }
  return ""
}

# The twin of the next faster threshold (RVT to LVT, LVT to SLVT), or ""
proc eco_faster_twin {name} {
  if {[regexp {^(.+)_ASAP7_75t_R$} $name -> base]} { return ${base}_ASAP7_75t_L }
  if {[regexp {^(.+)_ASAP7_75t_L$} $name -> base]} { return ${base}_ASAP7_75t_SL }
  return ""
}

proc eco_wired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr count }
  }
  return $count
}

proc eco_report {label corners} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}
