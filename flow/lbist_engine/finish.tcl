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

# the database and DEF first, since the extraction reads that DEF
save_stage 9_final
write_verilog [stage_file 9_final v]

# The wires are extracted in OpenROAD, with the kit's rules and sign-off's cut resistances, as sign-off and the
# hand-off extract them. The layout tool's own extraction with the same rules and cuts gave this layout 3% more
# capacitance.
exec env FLOW_DIR=$::env(FLOW_DIR) EXTRACT_LEVEL=$design EXTRACT_DEF=[stage_file 9_final def] \
  EXTRACT_SPEF=[stage_file 9_final spef] openroad -no_splash -no_init -threads $::env(THREADS) \
  -exit $::env(FLOW_DIR)/common/extract_def.tcl >& [stage_file 9_final_extract log]
read_spef [stage_file 9_final spef]
report_stage 9_final
report_corners 9_final
