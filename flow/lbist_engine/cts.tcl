source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_engine/setup.tcl
source $::env(FLOW_DIR)/lbist_engine/corners.tcl
load_stage 5_place
estimate_parasitics -placement

# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stop at 8 sinks. The skew is bounded so that
# the edge registers stay at the mean arrival, which the port budgets count from.
source $::env(FLOW_DIR)/common/spare_pins.tcl
attach_spare_pins CLK [[[ord::get_db_block] findBTerm clk] getNet]
build_clock_tree [list skew $clock_max_skew slew $clock_max_slew] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_leaf_fanout
detach_spare_pins CLK [stage_file 6_cts spare_clocks.rpt]
set_propagated_clock [all_clocks]
detailed_placement
report_cts -out_file [stage_file 6_cts cts.rpt]

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# The scan enable is left free while repairing, so that shift paths (scan output to the next scan input)
# get hold repair as well. The functional paths are the same either way.
unset_case_analysis [get_ports dft_scan_en]

estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_connect

set_case_analysis 0 [get_ports dft_scan_en]
estimate_parasitics -placement
check_placement
check_constrained
check_supplies
report_stage 6_cts
report_corners 6_cts
save_stage 6_cts
