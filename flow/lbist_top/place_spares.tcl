source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_top/setup.tcl
load_top_stage 4_place_global

source $::env(FLOW_DIR)/common/spares.tcl

check_supplies -floorplanning
save_stage 4_spares
write_verilog [stage_file 4_spares v]
