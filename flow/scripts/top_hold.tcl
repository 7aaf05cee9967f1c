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
