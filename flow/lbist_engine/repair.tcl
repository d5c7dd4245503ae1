source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_engine/setup.tcl
load_stage 4_spares
estimate_parasitics -placement

# a buffer at every port; dft_scan_en, held by case analysis, needs its own
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports dft_scan_en]] \
  -buffer_name scan_enable_port_buffer -net_name scan_enable
source $::env(FLOW_DIR)/common/spare_pins.tcl
attach_spare_pins SCE [scan_enable_trunk]

# buffer trees, the scan enable's too although case analysis holds it
repair_nets_with_held_ports
detach_spare_pins SCE [stage_file 5_place spare_scan_enables.rpt]
global_connect
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect

hold_spare_places
check_placement
check_constrained
check_supplies
report_stage 5_place
save_stage 5_place
