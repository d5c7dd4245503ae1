source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_engine/setup.tcl
source $::env(FLOW_DIR)/lbist_engine/corners.tcl
set ::clock_tree_built 1
load_stage 8_route

filler_placement $fill_cells
global_connect

check_placement
check_supplies
drt::check_drc -output_file [stage_file 9_final drc.rpt]
check_antennas -report_file [stage_file 9_final antenna.rpt]

# the database and DEF are written before extraction, which drops the router's patches
save_stage 9_final
write_verilog [stage_file 9_final v]

extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef [stage_file 9_final spef]
read_spef [stage_file 9_final spef]
report_stage 9_final
report_corners 9_final
