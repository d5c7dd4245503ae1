# slew at every pin of the clock network of one level, in one mode at one corner

proc slew_fail {text} {
  puts "slew: FAIL $text"
  exit 2
}

foreach name {SLEW_LIBS SLEW_NETLIST SLEW_TOP SLEW_SPEF SLEW_SDC SLEW_LIMIT SLEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { slew_fail "environment variable $name is not set" }
}
foreach path [concat $::env(SLEW_LIBS) $::env(SLEW_NETLIST) $::env(SLEW_SPEF) $::env(SLEW_SDC)] {
  if {![file readable $path]} { slew_fail "cannot read $path" }
}

foreach lib $::env(SLEW_LIBS) { read_liberty $lib }
read_verilog $::env(SLEW_NETLIST)
if {![link_design $::env(SLEW_TOP)]} { slew_fail "$::env(SLEW_TOP) does not link" }
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# clock pins: buffers, gates, muxes and register and macro clock pins, with the clock ports
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { lappend pins $pin }
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} { lappend pins $pin }
}
if {![llength $pins]} { slew_fail "no pin of a clock network found" }

set limit $::env(SLEW_LIMIT)
set worst 0.0
set worst_pin ""
set over 0
set table [open $::env(SLEW_OUT) w]
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
    puts $table [format "%.4f\t%s" $slew [get_full_name $pin]]
  }
}
close $table
puts [format "slew: RESULT %d %.4f %s %d" [llength $pins] $worst $worst_pin $over]
