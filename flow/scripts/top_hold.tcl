# The top's hold repair on the global route

# From the global route stage's database after setup repair. The stage
# ends there at the top, so that hold repair, the longest part to tune,
# starts again from its own database.
source $::env(FLOW_DIR)/scripts/checks.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/8_grt_setup.odb
source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/settings.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/port_buffers.tcl

# scan_en is free, as in the global route stage, so that the scan inputs'
# hold checks, which hold only in shift, are timed here too.
unset_case_analysis [get_ports scan_en]

# Route the top in full, then repair its hold misses by delay cells in
# front of each endpoint and route only their nets, incrementally: after
# a full route of the delay cells the route needed about 27 extra
# iterations (R37), and the incremental form gave -125.0 ps setup and
# +9.7/-4.2 ps hold (SS/FF) on the same database (R37).
# At the top, 6,079 endpoints missed hold, most of them scan inputs between
# registers of different clock gates, and the resizer's first pass of hold
# repair had not ended after 110 minutes (R28). The delay cells took the
# misses from 6,016 to 56 in five minutes (R34); on the denser placement
# of R34 their global route did not clear.
buffer_port_nets
detailed_placement -max_displacement $legal_reach
source $::env(FLOW_DIR)/scripts/grt_layers.tcl
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_repair_timing.rpt -verbose

# The clock tree again on this route, which detailed routing follows. The
# global route stage trims the tree on its own route's estimate after
# incremental routes, and this full route put the registers of tap 2 about
# 60 ps before those of taps 0 and 1 (tap means 501, 507, 441, 478 and
# 486 ps at SS), where the stage had them together (registers 485 to 544
# ps), and its setup repair had counted on that (R78). Each tap that is
# early against the latest is delayed as a whole, banks included, by
# buffers in front of its tap buffer, then the early leaf groups are
# trimmed against the median of all registers, the new buffers routed
# incrementally, and setup repaired again on this estimate.
source $::env(FLOW_DIR)/scripts/scan.tcl
source $::env(FLOW_DIR)/scripts/top_trunk.tcl
source $::env(FLOW_DIR)/scripts/top_tree.tcl
proc balance_taps {step} {
  upvar #0 legal_reach legal_reach
  set block [ord::get_db_block]
  set registers {}
  dict for {leaf entry} [tree_leaf_groups global_routing] {
    lassign $entry tap arrivals
    if {$tap eq ""} continue
    dict lappend registers $tap {*}$arrivals
  }
  set means [dict map {tap arrivals} $registers {
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
  }]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {tap mean} $means {
    set count [expr {int(round(($latest - $mean) / $step))}]
    puts [format "hold: tap %s, registers at %.1f ps, %.1f ps before the latest tap, %d delay buffers" $tap $mean [expr {$latest - $mean}] $count]
    set inst [$block findInst clk_tap_$tap]
    for {set index 0} {$index < $count} {incr index} {
      set input [$inst findITerm A]
      insert_buffer -net [[$input getNet] getName] -load_pins [list [sta::find_pin clk_tap_$tap/A]] \
        -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clk_tap_delay_${tap}_$index
    }
  }
  detailed_placement -max_displacement $legal_reach
}
global_route -start_incremental
balance_taps 24.0
balance_leaves 22.0 all global_routing
global_route -end_incremental -congestion_report_file $reports/congestion_tap_balance.rpt
tree_report "after the taps' balance" [tree_leaf_groups global_routing]
# The tree's measures read the constraints again, which hold scan_en.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 40 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $reports/congestion_repair_setup_again.rpt
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "hold: %s corner after the taps' balance and setup repair, setup WNS %.1f ps, TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
}

# Mend slew once more on the full route: the nets that it and the hold
# cells changed had 78 slew misses at the end of this stage, among them
# the scan_en net to the scan_out gates, which read 0.401 ns against
# 0.32 ns in sign-off (R48, R54). Repair right after a full route, as the
# first slew repair of this stage does: after the hold cells' incremental
# route it stopped on an inconsistent parasitics state twice, once with
# the estimate taken again just before it (EST-0104, R55).
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design_last.rpt

# Scan inputs are timed for hold as in shift: from the minimum input
# delay of 0 against the mean clock arrival of each chain's clock (the
# shift constraints), in place of the functional constraints' false
# path. Without it no stage repaired them, and R56's sign-off read
# -16.2 ps at FF in shift from scan_in[97] to a lookup port scan input.
unset_path_exceptions -hold -from [get_ports scan_in*]
set control_chain 127
set chain_inputs {}
for {set chain 0} {$chain < 128} {incr chain} {
  if {$chain != $control_chain} { lappend chain_inputs "scan_in\[$chain\]" }
}
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports $chain_inputs]
set_input_delay {*}[at_mean_arrival ctl_clk] -min 0 [get_ports "scan_in\[$control_chain\]"]

estimate_parasitics -global_routing
global_route -start_incremental
source $::env(FLOW_DIR)/scripts/hold_insert.tcl
global_route -end_incremental -congestion_report_file $reports/congestion_repair_hold.rpt


# Give back delay cells where setup now fails, a few rounds.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set removed [hold_give_back]
  global_route -end_incremental -congestion_report_file $reports/congestion_hold_give_back.rpt
  if {!$removed} break
}

source $::env(FLOW_DIR)/scripts/grt_finish.tcl
