source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_top/setup.tcl
load_top_stage 4_place_global
estimate_parasitics -placement

# a buffer at every port; dft_scan_en is held by case analysis, so the one that carries it to every scan enable goes in by hand
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports dft_scan_en]] \
  -buffer_name scan_enable_port_buffer -net_name scan_enable

# ties by their loads, and trees for the scan enable and the reset
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
repair_nets_with_held_ports
global_connect
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect

check_placement
check_constrained
check_supplies
report_stage 5_place
save_stage 5_place
