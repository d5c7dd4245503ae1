# worst path through each pin of the blocks at one corner, and where it crosses the block's edge
source [file join [file dirname [info script]] flat_load.tcl]
set side [flat_env BUDGET_SIDE]
set table [open [flat_env BUDGET_TABLE] w]

set ::clock_tree_built 1
read_sdc [flat_env FLAT_SDC]
set_propagated_clock [all_clocks]

# midway between the early and the late arrival of the rising edge of clk
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text all early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# reference: the mean clock arrival at each block's registers, as the block's port budgets count from it
set registers [all_registers -rise_clock clk -edge_triggered -clock_pins]
foreach block $flat_blocks {
  set sum 0.0
  set count 0
  foreach pin $registers {
    set cell [$pin instance]
    if {[string first $block/ [get_full_name $cell]] != 0} continue
    if {[get_property $cell is_macro]} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  if {!$count} { flat_fail "no register of $block has a clock arrival" }
  puts $table "reference\t$block\t[format %.6f [expr {$sum / $count}]]\t$count"
}

# Only the leaf pins of a path are timed, so the net that crosses the edge is counted on the top's side: an input
# crosses at its first pin inside the block, an output at its last.
proc crossing {block direction end} {
  set found ""
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    if {[string first $block/ $name] != 0} continue
    set found [list $name [get_property $point arrival]]
    if {$direction eq "input"} break
  }
  return $found
}

# A path found is written out at once, because the next search frees it.
proc describe {block port direction end crossing} {
  join [list path $block $port $direction [format %.6f [get_property $end slack]] [format %.6f [lindex $crossing 1]] \
    [lindex $crossing 0] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t
}

# worst path to each endpoint through all of a block's inputs or outputs at once, then each port that none of them
# crossed on its own, which is slow
set ports {}
foreach block $flat_blocks {
  set port_of {}
  foreach pin [get_pins $block/*] {
    set port [string range [get_full_name $pin] [string length $block/] end]
    set direction [get_property $pin direction]
    dict lappend ports $block.$direction $pin
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $block/$port]] {
      set name [get_full_name $leaf]
      if {[string first $block/ $name] == 0 && [get_property $leaf direction] eq $direction} { dict set port_of $name $port }
    }
  }
  foreach direction {input output} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -through [dict get $ports $block.$direction] \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set crossing [crossing $block $direction $end]
      if {$crossing eq "" || ![dict exists $port_of [lindex $crossing 0]]} {
        flat_fail "a path through the ${direction}s of $block crosses at no pin on a port's net"
      }
      set port [dict get $port_of [lindex $crossing 0]]
      set slack [get_property $end slack]
      if {![dict exists $worst $port] || $slack < [lindex [dict get $worst $port] 0]} {
        dict set worst $port [list $slack [describe $block $port $direction $end $crossing]]
      }
    }
    foreach pin [dict get $ports $block.$direction] {
      set port [string range [get_full_name $pin] [string length $block/] end]
      if {[dict exists $worst $port]} {
        puts $table [lindex [dict get $worst $port] 1]
        continue
      }
      set ends [find_timing_paths -path_delay $side -through $pin -group_path_count 1]
      if {![llength $ends]} {
        puts $table "none\t$block\t$port\t$direction"
        continue
      }
      set crossing [crossing $block $direction [lindex $ends 0]]
      if {$crossing eq ""} { flat_fail "the path through $block/$port has no pin inside $block" }
      puts $table [describe $block $port $direction [lindex $ends 0] $crossing]
    }
  }
}
close $table
puts "flat: RESULT parasitics $unannotated $partial"
puts "flat: RESULT done"
