source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_engine/setup.tcl
set ::clock_tree_built 1
load_stage 7_global_route

detailed_route -output_drc [stage_file 8_route drc.rpt] -verbose 1

# antennas that the router's own cure left, with diodes and a new route, at most twice
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  global_connect
  detailed_route -output_drc [stage_file 8_route drc.rpt] -verbose 1
}
check_antennas -report_file [stage_file 8_route antenna.rpt]

save_stage 8_route
