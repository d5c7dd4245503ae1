source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_engine/setup.tcl
source $::env(FLOW_DIR)/lbist_engine/corners.tcl
set ::clock_tree_built 1
load_stage 6_cts

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [stage_file 7_global_route congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage 7_global_route.before_repair

# repair on the routes, then the routes of the cells that moved
unset_case_analysis [get_ports dft_scan_en]
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [stage_file 7_global_route congestion.rpt]
set_case_analysis 0 [get_ports dft_scan_en]

# diodes where the routes break the antenna ratio with margin; bridges are left to the detailed route
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file [stage_file 7_global_route antenna.rpt]
global_connect

estimate_parasitics -global_routing
check_placement
check_supplies
report_stage 7_global_route
report_corners 7_global_route
save_stage 7_global_route
