source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_top/setup.tcl
load_top_stage 4_spares
estimate_parasitics -placement

# a buffer at every port; dft_scan_en is held by case analysis, so its port buffer goes in by hand
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_ports dft_scan_en]] \
  -buffer_name scan_enable_port_buffer -net_name scan_enable

# Scan enable: trunks from the port buffer to the north strip, the central units, the south strip and each engine pin,
# and a tree of at most eight loads a net in each region. Left to the design repair, the one net became a chain of
# buffers 21 levels deep.
source $::env(FLOW_DIR)/lbist_top/scan_enable.tcl
source $::env(FLOW_DIR)/common/spare_pins.tcl
attach_spare_pins SCE [scan_enable_trunk]
build_scan_enable
detach_spare_pins SCE [stage_file 5_place spare_scan_enables.rpt]
global_connect
detailed_placement

# ties by their loads, and the reset tree
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
repair_nets_with_held_ports
hold_scan_enable
global_connect
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect

hold_spare_places

# the SRAM capture registers keep their legalized places as well, so that later legalizations leave them in reach of
# the SRAM pins
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_*_capture*.data_q* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  incr held
}
puts "place: $held SRAM capture registers held in place"
check_placement
check_constrained
check_supplies
read_sdc $shift_sdc
report_scan_enable [stage_file 5_place_scan_enable rpt]
read_sdc $::env(FLOW_SDC)
report_stage 5_place
save_stage 5_place
