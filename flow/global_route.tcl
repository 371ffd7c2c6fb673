source flow/setup.tcl
open_stage both built

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTES
set reports $build/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt

# REPAIR ON ROUTED ESTIMATES
# The routes of the nets that the repair touches are redone at the end of the incremental session.
estimate_parasitics -global_routing
global_route -start_incremental
if {[info exists port_clock_tolerance]} {
  source flow/port_clocks.tcl
  # The port delays count from a register's arrival, which the new stages may have moved.
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}
repair_design_switching margin
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/grt_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/grt_hold.txt
report_worst_slack -max > $reports/grt_summary.txt
report_worst_slack -min >> $reports/grt_summary.txt
report_tns >> $reports/grt_summary.txt

save_stage
