# clock arrival at the registers, SRAMs and engines, at each corner
proc clock_arrival {corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text all early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# insertion delay inside an engine, from the max_clock_tree_path arc of its model at that corner, at 0.1 ns of slew
proc engine_insertion {corner} {
  set path [lindex [dict get $::macro_libs $corner] 2]
  set text [read [set channel [open $path]]][close $channel]
  set at [string first "max_clock_tree_path" $text]
  if {$at < 0 || ![regexp {values\("([^"]*)"} [string range $text $at end] all values]} { return 0.0 }
  set slews [regexp -inline {index_1\("([^"]*)"} $text]
  set delays [split $values ,]
  set best 0
  foreach slew [split [lindex $slews 1] ,] delay $delays {
    if {$slew ne "" && $slew <= 0.1} { set best $delay }
  }
  return $best
}

# The engine's edge registers, which the retiming registers beside them must meet, sit at about the mean of the
# model's shortest and longest insertion (1.21 ns against 1.14 and 1.29 ns at the slow corner, where the flat measure
# gave 1.208 ns); the tree is evened out to that, not to the longest.
proc engine_edge_insertion {corner} {
  set path [lindex [dict get $::macro_libs $corner] 2]
  set text [read [set channel [open $path]]][close $channel]
  set sum 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $text]
    if {$at < 0 || ![regexp {values\("([^"]*)"} [string range $text $at end] all values]} {
      error "clock: no $kind in $path"
    }
    set slews [regexp -inline {index_1\("([^"]*)"} $text]
    set best ""
    foreach slew [split [lindex $slews 1] ,] delay [split $values ,] {
      if {$slew ne "" && $slew <= 0.1} { set best $delay }
    }
    if {$best eq ""} { error "clock: no $kind at 0.1 ns of slew in $path" }
    set sum [expr {$sum + $best}]
  }
  return [expr {$sum / 2}]
}

proc report_clock_arrivals {file} {
  set channel [open $file w]
  set registers {}
  set srams {}
  set engines {}
  set gates {}
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    set master [get_property [get_cells [get_full_name $inst]] ref_name]
    if {$master eq "lbist_engine"} {
      lappend engines $pin
    } elseif {$master eq $::domain_gate_cell} {
      lappend gates $pin
    } elseif {[string match RM_IHPSG13_* $master]} {
      lappend srams $pin
    } elseif {[get_full_name $pin] ne "u_monitor/clk"} {
      lappend registers $pin
    }
  }
  foreach corner {slow typ fast} {
    set times {}
    foreach pin $registers {
      set time [clock_arrival $corner $pin]
      if {$time ne ""} { lappend times $time }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "%s: %d registers, clock arrival %.3f to %.3f ns, mean %.3f, spread %.3f" $corner \
      [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
    foreach pin $srams {
      set time [clock_arrival $corner $pin]
      puts $channel [format "%s: %-32s %.3f ns, %+.3f from the registers' mean" $corner [get_full_name $pin] $time [expr {$time - $mean}]]
    }
    foreach pin $gates {
      puts $channel [format "%s: %-32s %.3f ns at the gate" $corner [get_full_name $pin] [clock_arrival $corner $pin]]
    }
    set inside [engine_insertion $corner]
    foreach pin $engines {
      set time [clock_arrival $corner $pin]
      puts $channel [format "%s: %-32s %.3f ns at the pin, %.3f ns with its own insertion delay of %.3f, %+.3f from the registers' mean" \
        $corner [get_full_name $pin] $time [expr {$time + $inside}] $inside [expr {$time + $inside - $mean}]]
    }
  }
  close $channel
  puts [read [set channel [open $file]]][close $channel]
}
