# Top power grid

source $::env(FLOW_DIR)/scripts/checks.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/2_floorplan.odb

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M1 and M2 rails and M5 straps serve the top's own cells, as in the bank.
# M8 and M9 straps cover the whole die and carry the supply from the bumps
# on M9, which stand on a 40 um grid. The M8 straps stand on a 10.196 um
# pitch from 4.044 um, so that they meet the banks' rows at their
# midlines, and M9 on a 5 um pitch: the drop read 3.76% and 3.49% on the
# 10 um grid, and 1.57% and 1.91% on this one in the same model (R38).
# Each M8 strap of 1.6 um is drawn as two of 0.7 um, 0.5 um apart (the
# M8 spacing for wide straps), so that each crossing with an M5 strap
# takes two via stacks of eight rows of cuts (below); the pair of a net
# spans the same 4 um as before, centred where the single strap was.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.7 -spacing 0.5 -pitch 10.196 -offset 3.444 -nets {VDD VDD VSS VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 5.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The V6 cuts of a stacked via stand too close for the deck at pdngen's
# default pitch, and so do the V8 cuts between the wide M8 and M9 straps.
# A stack from an M5 strap to a 1.6 um M8 strap took twenty rows of cuts,
# and its M6 pad, 1.536 um tall, broke M6's maximum width of 640 nm on
# 1,225 markers; its V7 cuts at the ends had no M7 beyond them, since the
# kit's M7-M8 rule encloses V7 by nothing, on 161 (R48). Eight rows give
# a 600 nm M6 pad, and the M6-M7 via's M7 then reaches 11 nm past the V7
# cuts at both ends: both rules pass (R55), but the stacks' resistance
# took the VSS drop to 2.587% against 2.5% (R55). Single V6 and V7 cuts,
# sixteen a stack, stood at different heights, and their M7 pads broke M7
# spacing on 34,125 markers (R56). So each stack keeps eight rows, and
# each crossing has two stacks, one on each strap of the pair: 0.6 um M6
# and M7 pads 0.6 um apart. In the project's own drop model the VSS drop
# fell from 2.73% to 1.68% and VDD from 2.60% to 2.50% with the second
# stack (R58's trial; the model read R55's grid 0.1 to 0.3 points above
# sign-off's 2.59% and 2.28%).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks
# Each bank's supply pins are its M5 straps, which the M8 straps cross.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells tsu_bank -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen

# Outside the banks, one stack a crossing: the top's own cells draw a
# small share of the current, and each stack's M6 pad closes the M6
# tracks beside it, which carry the spine's east-west buses. Of each pair
# of M8 straps of a net, the upper one keeps no stack from M5 there.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsu_bank"} { lappend banks [$inst getBBox] }
}
set removed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  set straps [lsort -unique -integer -index 0 $straps]
  set upper {}
  foreach lower [lrange $straps 0 end-1] next [lrange $straps 1 end] {
    if {[lindex $next 0] - [lindex $lower 1] <= 500} { lappend upper $next }
  }
  set doomed {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # The stack: its three vias and the M6 and M7 pads drawn with them.
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![regexp {^(VIA56|via6_7|via7_8)} [$via getName]]} continue
      } elseif {[[$box getTechLayer] getName] ni {M6 M7}} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set in_bank 0
      foreach bbox $banks {
        if {$x >= [$bbox xMin] && $x <= [$bbox xMax] && $y >= [$bbox yMin] && $y <= [$bbox yMax]} { set in_bank 1 }
      }
      if {$in_bank} continue
      foreach strap $upper {
        if {$y >= [lindex $strap 0] && $y <= [lindex $strap 1]} {
          lappend doomed $box
          break
        }
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "pdn: $removed vias and pads of the second stack at each crossing outside the banks removed"

check_supplies
write_db $build_dir/3_pdn.odb
puts "pdn: written $build_dir/3_pdn.odb"
