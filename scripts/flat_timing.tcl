# flat timing of one mode at one corner
source [file join [file dirname [info script]] flat_load.tcl]
set out [flat_env FLAT_OUT]
file mkdir $out

set ::clock_tree_built 1
read_sdc [flat_env FLAT_SDC]
set_propagated_clock [all_clocks]

proc result {key args} { puts "flat: RESULT $key [join $args \t]" }

# worst path of a search as slack, startpoint and endpoint, or "none" where nothing is constrained
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} { return none }
  set end [lindex $ends 0]
  list [format %.3f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

proc pins_of {instance direction} {
  get_pins -of_objects [get_cells $instance] -filter "direction == $direction"
}

# whole design
foreach side {max min} {
  result $side.all {*}[worst $side]
}
report_checks -path_delay max -group_path_count 20 -format end > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold.rpt
report_checks -path_delay max -fields {slew cap input_pins} -digits 3 > $out/setup_worst.rpt
report_checks -path_delay min -fields {slew cap input_pins} -digits 3 > $out/hold_worst.rpt

# paths across each block's edge, in and out
set crossing [open $out/crossing.rpt w]
foreach block $flat_blocks {
  foreach {direction label} {input in output out} {
    set pins [pins_of $block $direction]
    foreach {side check} {max setup min hold} {
      result $side.$block.$label {*}[worst $side -through $pins]
      with_output_to_variable paths [list report_checks -path_delay $side -through $pins -group_path_count 5 -format end]
      puts $crossing "$block $label, $check\n$paths"
    }
  }
}
close $crossing

# monitor pins, first with the corner's own view
set monitor [flat_env FLAT_MONITOR]
set monitor_outputs [pins_of $monitor output]
set monitor_inputs [get_pins -of_objects [get_cells $monitor] -filter "direction == input && is_clock == 0"]
if {![llength $monitor_outputs] || ![llength $monitor_inputs]} { flat_fail "the monitor $monitor has no data pins" }
foreach side {max min} {
  result $side.monitor_out.own {*}[worst $side -through $monitor_outputs]
  result $side.monitor_in.own {*}[worst $side -to $monitor_inputs]
}

# then with the other corner's view, so that the outputs are held to both ends of the datasheet's range here
set libraries [lmap lib [get_libs *] { get_name $lib }]
read_liberty [flat_env FLAT_MONITOR_OTHER]
set added [lmap lib [get_libs *] { set name [get_name $lib]; if {$name in $libraries} continue; set name }]
if {[llength $added] != 1} { flat_fail "the monitor's other view added [llength $added] libraries" }
set master [get_property [get_cells $monitor] ref_name]
set other [get_lib_cells -quiet [lindex $added 0]/$master]
if {![llength $other]} { flat_fail "[flat_env FLAT_MONITOR_OTHER] has no cell $master" }
replace_cell $monitor $other
result monitor_view [lindex $added 0]
foreach side {max min} {
  result $side.monitor_out.other {*}[worst $side -through $monitor_outputs]
  result $side.monitor_in.other {*}[worst $side -to $monitor_inputs]
}
report_checks -path_delay max -through $monitor_outputs -group_path_count 3 -format end > $out/monitor_other.rpt
report_checks -path_delay min -through $monitor_outputs -group_path_count 3 -format end >> $out/monitor_other.rpt
report_checks -path_delay max -through $monitor_outputs -digits 3 >> $out/monitor_other.rpt
report_checks -path_delay min -through $monitor_outputs -digits 3 >> $out/monitor_other.rpt
result parasitics $unannotated $partial
result done
