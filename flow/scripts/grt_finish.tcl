# The end of the global route stage: antenna diodes, reports, database

# Add diodes where the routed estimate breaks an antenna rule.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# reports
estimate_parasitics -global_routing
report_design_area
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  puts [format "grt: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $total $hold]
}
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $reports/grt_slow_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 > $reports/grt_fast_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt

write_db $build_dir/8_grt.odb
puts "grt: written $build_dir/8_grt.odb"
