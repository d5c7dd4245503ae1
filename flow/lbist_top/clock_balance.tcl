# Nets of the tree below the port: those above the leaves are routed first on the upper layers, the leaves on the
# signal layers, each held near the length of its box (more for a net of many loads).
proc route_tree_ahead {port} {
  set upper_nets {}
  set leaf_nets {}
  foreach net [clock_network_nets $port] {
    set upper 0
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dly)} [[[$iterm getInst] getMaster] getName]]} { set upper 1 }
      lassign [$iterm getAvgXY] found x y
      set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    set span [ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]]
    set stretch [expr {$loads <= 3 ? $::clock_route_stretch
      : $::clock_route_stretch * (1.0 + $::clock_route_stretch_per_load * ($loads - 3))}]
    set item [list [$net getName] [expr {$stretch * $span + $::clock_route_slack}]]
    if {$upper} { lappend upper_nets $item } else { lappend leaf_nets $item }
  }
  route_ahead $upper_nets $::clock_route_layers
  route_ahead $leaf_nets $::signal_layers
  puts "clock: [llength $upper_nets] nets above the leaves routed ahead on $::clock_route_layers,\
    [llength $leaf_nets] leaves on $::signal_layers"
}

# the global route of the stage, with the layer shares that keep room for pin access
proc route_globally {args} {
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  foreach {layer share} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  route_tree_ahead clk
  global_route -congestion_iterations 100 {*}$args
}

# input and output pin of a tree cell: a buffer, inverter or delay cell, or a clock gate
proc tree_cell_pins {cell} {
  set master [[[ord::get_db_block] findInst $cell] getMaster]
  if {[string match sg13g2_slgcp_* [$master getName]]} { return {CLK GCLK} }
  if {[string match sg13g2_inv_* [$master getName]]} { return {A Y} }
  return {A X}
}

# The tree below the trunk as cells: for each buffer, the buffers it drives and the clock pins of registers and
# engines on its net.
proc clock_tree_cells {port} {
  set ::tree_children [dict create]
  set ::tree_sinks [dict create]
  foreach net [clock_network_nets $port] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {$driver eq ""} continue
    dict set ::tree_children $driver {}
    dict set ::tree_sinks $driver {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_(buf|inv|dly|slgcp)} [$master getName]]} {
        dict lappend ::tree_children $driver [$inst getName]
      } elseif {[$master getName] eq "lbist_engine" || ([$master isSequential] && ![$master isBlock])} {
        dict lappend ::tree_sinks $driver [$iterm getName /]
      }
    }
  }
}

# slow-corner arrival at each sink, an engine's taken with the insertion of its edge registers, and each cell's
# earliest and latest sink below it
proc tree_sink_window {cell} {
  set low 1e9
  set high -1e9
  foreach pin [dict get $::tree_sinks $cell] {
    set time [dict get $::sink_times $pin]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
  }
  foreach child [dict get $::tree_children $cell] {
    lassign [tree_sink_window $child] child_low child_high
    set low [expr {min($low, $child_low)}]
    set high [expr {max($high, $child_high)}]
  }
  dict set ::tree_window $cell [list $low $high]
  return [list $low $high]
}

proc measure_tree_sinks {root} {
  set ::sink_times [dict create]
  set inside [engine_edge_insertion slow]
  set all {}
  dict for {cell pins} $::tree_sinks {
    foreach pin $pins {
      set time [clock_arrival slow [get_pins $pin]]
      if {$time eq ""} continue
      if {[string match */clk $pin] && [string match u_engine* $pin]} { set time [expr {$time + $inside}] }
      dict set ::sink_times $pin $time
      lappend all $time
    }
  }
  dict for {cell pins} $::tree_sinks {
    dict set ::tree_sinks $cell [lmap pin $pins { if {[dict exists $::sink_times $pin]} { set pin } else continue }]
  }
  set ::tree_window [dict create]
  tree_sink_window $root
  return [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

# worst slew at the pins of a cell's output net, at any corner
proc output_slew {cell} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $cell/[lindex [tree_cell_pins $cell] 1]]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Each cell below the root, from the top down, moves the sinks below it only where they leave the window that ends at
# latest and is width wide, by the least shift that brings them into it, allowing for what its ancestors have moved
# them already: a resize, or a buffer in front where no size delays them enough. Each move aims at the share
# balance_gain of that shift. Sizes that would put a slew over the limit are not taken. Moves under the threshold are
# left.
proc even_out_tree {root latest width slew_limit threshold sizes delay_cell} {
  set moves 0
  set shifts [dict create $root 0.0]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    set shift [dict get $shifts $cell]
    foreach child [dict get $::tree_children $cell] {
      lappend queue $child
      dict set shifts $child $shift
      lassign [dict get $::tree_window $child] low high
      if {$low > $high} continue
      set low [expr {$low + $shift}]
      set high [expr {$high + $shift}]
      # the least shift that puts the sinks in the window, or as near to it as their own spread allows
      set later [expr {$latest - $width - $low}]
      set earlier [expr {$latest - $high}]
      if {$later > 0 && $earlier > 0} {
        set wanted [expr {min($later, $earlier)}]
      } elseif {$later < 0 && $earlier < 0} {
        set wanted [expr {max($later, $earlier)}]
      } else {
        continue
      }
      set wanted [expr {$wanted * $::balance_gain}]
      if {abs($wanted) < $threshold} continue
      set original [[[[ord::get_db_block] findInst $child] getMaster] getName]
      set moved [size_for_shift $child $wanted $slew_limit $sizes]
      if {$wanted - $moved > $::balance_insert_above && $wanted > $::balance_insert_least} {
        replace_cell [get_cells $child] $original
        set delay [delay_in_front $child $delay_cell]
        set moved [expr {$delay + [size_for_shift $child [expr {$wanted - $delay}] $slew_limit $sizes]}]
      }
      if {abs($moved) > 0.001} { incr moves }
      dict set shifts $child [expr {$shift + $moved}]
    }
  }
  return $moves
}

# arrival at a cell's output now, and the change that a master brings there
proc output_arrival {cell} {
  set probe $cell
  while {![llength [dict get $::tree_sinks $probe]] && [llength [dict get $::tree_children $probe]]} {
    set probe [lindex [dict get $::tree_children $probe] 0]
  }
  set pins [dict get $::tree_sinks $probe]
  if {[llength $pins]} { return [clock_arrival slow [get_pins [lindex $pins 0]]] }
  return [clock_arrival slow [get_pins $cell/[lindex [tree_cell_pins $cell] 1]]]
}

proc size_for_shift {cell wanted slew_limit sizes} {
  set inst [[ord::get_db_block] findInst $cell]
  set original [[$inst getMaster] getName]
  if {![regexp {^sg13g2_buf_\d+$} $original]} { return 0.0 }
  set base [output_arrival $cell]
  set base_slew [output_slew $cell]
  set best $original
  set best_shift 0.0
  foreach size $sizes {
    set master sg13g2_buf_$size
    if {$master eq $original} continue
    replace_cell [get_cells $cell] $master
    set shift [expr {[output_arrival $cell] - $base}]
    set slew [output_slew $cell]
    replace_cell [get_cells $cell] $original
    if {$slew > max($slew_limit, $base_slew)} continue
    if {abs($wanted - $shift) < abs($wanted - $best_shift) - 0.002} {
      set best $master
      set best_shift $shift
    }
  }
  if {$best ne $original} {
    replace_cell [get_cells $cell] $best
    puts [format "clock balance: %s %s to %s, %+.3f ns of %+.3f wanted" $cell $original $best $best_shift $wanted]
  }
  return $best_shift
}

# A buffer in front of a cell, beside it; returns the delay it adds at the cell's output.
set ::clock_balance_buffers 0
proc delay_in_front {cell master} {
  set before [output_arrival $cell]
  set name clock_balance_[incr ::clock_balance_buffers]
  set input [lindex [tree_cell_pins $cell] 0]
  insert_buffer -buffer_cell $master -load_pins [get_pins $cell/$input] -buffer_name $name -net_name ${name}_net
  set inst [[ord::get_db_block] findInst $cell]
  lassign [$inst getLocation] x y
  foreach iterm [[[$inst findITerm $input] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setLocation $x $y
      [$iterm getInst] setPlacementStatus PLACED
    }
  }
  set shift [expr {[output_arrival $cell] - $before}]
  puts [format "clock balance: %s in front of %s, %+.3f ns" $master $cell $shift]
  return $shift
}

# A trial of the whole route, extracted and scaled by corner as sign-off extracts it. Its wires are taken out again
# before the next change, so that the signal nets are routed for good only after the tree is settled.
proc route_trial {} {
  route_globally
  detailed_route -top_routing_layer TopMetal1 -verbose 0
  read_scaled_parasitics 6_cts_trial
}

proc remove_routes {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# the trunk's last buffer, which drives the free part's root and the domain clock gates
proc tree_root {port} {
  foreach net [clock_network_nets $port] {
    set driver ""
    set below 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        set driver $name
      } elseif {![string match clock_trunk_buffer_* $name]} {
        set below 1
      }
    }
    if {$below && [string match clock_trunk_buffer_* $driver]} { return $driver }
  }
  error "clock: no tree below the trunk of $port"
}

# The free part of the tree, the root's one child that is no clock gate, is delayed by buffers in front of it until
# its registers' mean arrival reaches that of the gated parts' registers, or the most buffers stand. Built alone, the
# gated parts, each from a gate of the weakest drive and reaching its strip over its engine, came out about 1 ns later.
proc delay_free_tree {port master most} {
  set root [tree_root $port]
  clock_tree_cells $port
  set free [lmap child [dict get $::tree_children $root] {
    if {[string match sg13g2_slgcp_* [[[[ord::get_db_block] findInst $child] getMaster] getName]]} continue
    set child
  }]
  if {[llength $free] != 1} { error "clock: [llength $free] free cells below the trunk's end, not 1" }
  set free [lindex $free 0]
  estimate_parasitics -placement
  for {set added 0} {$added <= $most} {incr added} {
    clock_tree_cells $port
    measure_tree_sinks $root
    set gated {}
    set ungated {}
    dict for {cell pins} $::tree_sinks {
      foreach pin $pins {
        if {[regexp {^u_(engine|retime)\d[./]} $pin]} {
          lappend gated [dict get $::sink_times $pin]
        } else {
          lappend ungated [dict get $::sink_times $pin]
        }
      }
    }
    set gap [expr {[tcl::mathop::+ {*}$gated] / [llength $gated] - [tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
    puts [format "clock delay: free part %.3f ns ahead of the gated parts' mean after %d buffers" $gap $added]
    if {$gap < 0.1 || $added == $most} break
    delay_in_front $free $master
    foreach iterm [[[[[ord::get_db_block] findInst $free] findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set front [[$iterm getInst] getName] }
    }
    set free $front
  }
  detailed_placement
}

# Rounds of evening out on a trial route, each followed by legalizing the new and resized cells. The window ends at the
# latest sink.
proc balance_clock_tree {port rounds width slew_limit threshold} {
  set root [tree_root $port]
  for {set round 1} {$round <= $rounds} {incr round} {
    route_trial
    repair_clock_slew $port $slew_limit
    clock_tree_cells $port
    lassign [measure_tree_sinks $root] low high
    puts [format "clock balance: round %d, sinks %.3f to %.3f ns, spread %.3f" $round $low $high [expr {$high - $low}]]
    set moves [even_out_tree $root $high $width $slew_limit $threshold {1 2 4 8} $::balance_delay_cell]
    remove_routes
    detailed_placement
    puts "clock balance: round $round, $moves cells moved"
    if {!$moves} break
  }
}
