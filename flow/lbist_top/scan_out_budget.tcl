# The engines' scan outputs cross about 1,900 um of the top to its west edge, with no top register after them. In shift
# mode the engine's port budget leaves the top 40% of the period from the engine's mean clock arrival, while sign-off's
# slack on these paths is over 10 ns, so no repair ever sees them and they keep whatever drivers earlier repairs chose
# (two small inverters on the whole wire took 1.8 ns). Here each scan output port's delay is raised by the period less
# the top's share and less the engine's part of its worst path, so that the session's slack of that path is the
# top's slack against its share less the clock uncertainty, and the paths under it are repaired. The stage fails if
# one stays under it. The function constraints are read again at the end.
proc repair_scan_out_budgets {share port_delay} {
  read_sdc $::shift_sdc
  set period [get_property [get_clocks clk] period]
  set outside [at_mean_arrival clk]
  set inside [engine_insertion slow]
  foreach engine {0 1 2 3} {
    set reference [expr {[clock_arrival slow [get_pins u_engine$engine/clk]] + $inside}]
    foreach bit {0 1 2 3} {
      set pin [get_pins u_engine$engine/dft_scan_out\[$bit\]]
      set port [get_ports dft_scan_out\[[expr {4 * $engine + $bit}]\]]
      set path [find_timing_paths -through $pin -to $port -path_delay max -scene slow -group_path_count 1]
      if {![llength $path]} { error "scan out budget: no path from u_engine$engine/dft_scan_out\[$bit\] to [get_full_name $port]" }
      set crossing ""
      foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} { set crossing [get_property $point arrival] }
      }
      if {$crossing eq ""} { error "scan out budget: the path to [get_full_name $port] has no point at [get_full_name $pin]" }
      set engine_part [expr {$crossing - $reference}]
      set delay [expr {$port_delay + $period - $share - $engine_part}]
      set before [get_property $path slack]
      set_output_delay {*}$outside -max $delay $port
      puts [format "scan out budget: u_engine%d/dft_scan_out\[%d\] to %s, engine part %.3f ns, top slack against %.1f ns less the uncertainty %+.3f" \
        $engine $bit [get_full_name $port] $engine_part $share [expr {$before - ($period - $share - $engine_part)}]]
    }
  }
  # The repair aims 0.05 ns over the share: aiming at zero, it once weighed area against the last picoseconds and
  # stopped 0.001 ns short (record-signoff-5.0).
  repair_timing -setup -setup_margin 0.05
  with_output_to_variable text {report_worst_slack -max -digits 3}
  if {![regexp {worst slack max ([-\d.]+)} $text all worst]} { error "scan out budget: no worst slack in: $text" }
  puts "scan out budget: worst slack $worst ns after the repair"
  if {$worst < 0} { error "scan out budget: the repair left a scan output $worst ns short of the top's share" }
  read_sdc $::env(FLOW_SDC)
}
