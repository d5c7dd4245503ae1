source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_top/setup.tcl
set ::clock_tree_built 1
load_top_stage 7_groute
set_dont_use $dont_use_cells

# along the guides of the global route, which the database keeps; nothing above TopMetal1
set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_route -output_drc [stage_file 8_route_drc rpt] -top_routing_layer TopMetal1 -verbose 1

set antennas [check_antennas -report_file [stage_file 8_route_antenna rpt]]
global_connect
check_placement
report_wire_length -summary -detailed_route
save_stage 8_route

# the stage fails on any violation or antenna fault that the router leaves; its DEF stays for a look
if {[file size [stage_file 8_route_drc rpt]] > 0 || $antennas > 0} {
  error "route: violations left in [stage_file 8_route_drc rpt], $antennas antenna faults"
}
