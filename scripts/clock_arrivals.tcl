# clock arrival at every register of the flat design at one corner
source [file join [file dirname [info script]] flat_load.tcl]

set ::clock_tree_built 1
read_sdc [flat_env FLAT_SDC]
set_propagated_clock [all_clocks]

# midway between the early and the late arrival of the rising edge of clk
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 5 $pin]
  if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text all early late]} {
    return [format %.5f [expr {($early + $late) / 2}]]
  }
  return ""
}

set table [open [flat_env FLAT_OUT] w]
set edge {}

# registers on either side of each block's outer edge
set edge_ports [flat_env FLAT_EDGE_PORTS]
foreach block $flat_blocks {
  set inputs {}
  set outputs {}
  foreach pattern $edge_ports {
    foreach pin [get_pins -quiet $block/$pattern] {
      if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
  }
  if {![llength $inputs] || ![llength $outputs]} { flat_fail "no outer edge ports of $block match $edge_ports" }
  # the worst path to each endpoint through the edge ports names the registers on both sides
  set count 0
  foreach {direction pins} [list in $inputs out $outputs] {
    set ends [find_timing_paths -path_delay max -through $pins -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      foreach {role pin} [list start [get_property $end startpoint] end [get_property $end endpoint]] {
        if {[$pin is_top_level_port]} continue
        set instance [get_full_name [$pin instance]]
        set side [expr {[string first $block/ $instance] == 0 ? "inside" : "outside"}]
        set place $block:${side}_$direction
        if {![dict exists $edge $instance]} {
          incr count
          dict set edge $instance {}
        }
        if {$place ni [dict get $edge $instance]} { dict lappend edge $instance $place }
      }
    }
  }
  puts "flat: $block has $count registers at its outer edge ports"

  # the block's clock root: the cell pins inside it on the net of its clock port
  set roots 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $block/clk]] {
    if {[string first $block/ [get_full_name $pin]] != 0 || [get_property $pin direction] ne "input"} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    puts $table "root\t$block\t[get_full_name $pin]\t$time"
    incr roots
  }
  if {!$roots} { flat_fail "no clock arrival inside $block on its clock net" }
}

# every register, by where it stands
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [$pin instance]]
  set master [get_property [$pin instance] ref_name]
  set time [arrival $pin]
  if {$time eq ""} continue
  set kind register
  if {[get_property [$pin instance] is_macro]} { set kind macro }
  set owner top
  foreach block $flat_blocks {
    if {[string first $block/ $instance] == 0} { set owner $block }
  }
  set where -
  if {[dict exists $edge $instance]} { set where [join [dict get $edge $instance] ,] }
  puts $table "$kind\t$owner\t[get_full_name $pin]\t$time\t$where\t$master"
}
close $table
puts "flat: RESULT parasitics $unannotated $partial"
puts "flat: RESULT done"
