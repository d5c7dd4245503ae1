source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_top/setup.tcl
source $::env(FLOW_DIR)/lbist_top/clock_report.tcl
source $::env(FLOW_DIR)/lbist_top/scan_enable.tcl
set ::clock_tree_built 1
load_top_stage 8_route

# fill cells only: the kit's decap cells break its Metal1 rules
filler_placement $fill_cells
global_connect
check_placement
check_supplies
check_power_grid -net VDDA

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage 9_final
write_verilog [stage_file 9_final v]

# timing on extracted wires, each corner and then the shift mode
price_as_signoff
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file 9_final spef]
read_spef [stage_file 9_final spef]

set report [stage_file 9_final rpt]
report_design_area > $report
report_cell_usage >> $report
proc report_corners {report mode} {
  set channel [open $report a]
  puts $channel "\n$mode"
  close $channel
  report_tns -max -digits 3 >> $report
  report_tns -min -digits 3 >> $report
  foreach corner {slow typ fast} {
    set channel [open $report a]
    puts $channel "\n$mode $corner"
    close $channel
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 3 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 3 >> $report
  }
}
report_corners $report func
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_clock_arrivals [stage_file 9_final_clock rpt]

# The shift constraints redefine every clock, delay and case of the functional ones.
read_sdc $shift_sdc
report_corners $report shift
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_scan_enable [stage_file 9_final_scan_enable rpt]
puts [read [set channel [open $report]]][close $channel]
