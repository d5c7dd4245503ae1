source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_engine/setup.tcl
load_stage 3_pdn

# a tie cell for each load before placement, so that no buffer tree grows on a constant
remove_buffers
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
global_placement -density $place_density -timing_driven

# chains follow the first placement
set scan_chains 4
source $::env(FLOW_DIR)/scan/stitch.tcl
global_connect

check_constrained
check_macros
check_supplies -floorplanning
save_stage 4_place_global
write_verilog [stage_file 4_place_global v]
