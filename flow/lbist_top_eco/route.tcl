source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_top/setup.tcl
source $::env(FLOW_DIR)/lbist_top_eco/setup.tcl
set ::clock_tree_built 1
load_top_stage 11_eco_cells
set block [ord::get_db_block]

# the new nets along their guides; every other wire stays as release 1.0 routed it
set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_route -output_drc [stage_file 12_eco_final_drc rpt] -top_routing_layer TopMetal1 -verbose 1
set antennas [check_antennas -report_file [stage_file 12_eco_final_antenna rpt]]

filler_placement $fill_cells
global_connect
check_placement
check_supplies
check_power_grid -net VDDA
save_stage 12_eco_final
write_verilog [stage_file 12_eco_final v]

# figures of the routed ECO in both modes, and the new paths on their own
read_scaled_parasitics 12_eco_final
set report [stage_file 12_eco_final rpt]
report_design_area > $report
report_cell_usage >> $report
set violations 0
file delete [stage_file 12_eco_final_new_paths rpt]
foreach {mode sdc} [list func $::env(FLOW_SDC) shift $shift_sdc] {
  read_sdc $sdc
  set channel [open $report a]
  puts $channel "\n$mode"
  close $channel
  foreach corner {slow typ fast} {
    set channel [open $report a]
    set slacks {}
    foreach side {max min} {
      lappend slacks [format %.3f [get_property [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0] slack]]
    }
    puts $channel "$mode $corner setup [lindex $slacks 0] hold [lindex $slacks 1]"
    close $channel
  }
  set limits [limit_report]
  incr violations [count_violations $limits]
  set channel [open $report a]
  puts $channel $limits
  close $channel
  report_eco_paths [stage_file 12_eco_final_paths_$mode rpt] [eco_cell_names]
  report_new_paths [stage_file 12_eco_final_new_paths rpt] $mode
}
puts [read [set channel [open [stage_file 12_eco_final_new_paths rpt]]]][close $channel]
puts [read [set channel [open $report]]][close $channel]

# the stage fails on a router violation, an antenna fault or a limit broken at any corner in either mode
if {[file size [stage_file 12_eco_final_drc rpt]] > 0 || $antennas > 0 || $violations} {
  error "eco: violations left in [stage_file 12_eco_final_drc rpt], $antennas antenna faults, $violations pins over a limit"
}
