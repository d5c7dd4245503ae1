# clock-path slew repair by upsizing tree cells

# nets of the clock network from a clock port, through buffers, inverters and clock gates
proc clock_network_nets {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $found
}

# nets of the clock network from a clock port through buffers and inverters alone, short of any clock gate
proc clock_free_nets {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $found
}

# A largest driver still over the limit gets a repeater halfway to each load farther than the reach.
proc split_clock_net {net driver reach master} {
  lassign [[$driver findITerm X] getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] <= $reach} continue
    set name clock_repeater_[incr ::clock_repeaters]
    insert_buffer -buffer_cell $master -load_pins [get_pins [$iterm getName /]] -buffer_name $name -net_name ${name}_net
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ${name}* [$inst getName]] && [[$inst getMaster] getName] eq $master} { set repeater $inst }
    }
    $repeater setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
    $repeater setPlacementStatus PLACED
  }
}

# Each buffer or inverter whose net has a pin over the slew limit at any corner takes the next size up, for a few
# rounds. The tree builder aims at the register pins, so its upper nets and the nets that the SRAM clocks joined
# after it can end over the limit.
proc repair_clock_slew {port limit {reach 300.0}} {
  set ::clock_repeaters [expr {[info exists ::clock_repeaters] ? $::clock_repeaters : 0}]
  set db [ord::get_db]
  for {set round 1} {$round <= 4} {incr round} {
    set resized 0
    foreach net [clock_network_nets $port] {
      set driver ""
      set worst 0.0
      foreach iterm [$net getITerms] {
        set slew [get_property [get_pins [$iterm getName /]] slew_max]
        set worst [expr {max($worst, $slew)}]
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || $worst <= $limit} continue
      if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$driver getMaster] getName] all family size]} continue
      set next [dict get {1 2 2 4 4 8 8 16 16 16} $size]
      if {$next == $size} {
        if {$family eq "sg13g2_buf"} {
          puts [format "clock slew: %s split, %.3f ns on %s" [$driver getName] $worst [$net getName]]
          split_clock_net $net $driver $reach sg13g2_buf_16
          incr resized
        }
        continue
      }
      replace_cell [get_cells [$driver getName]] ${family}_$next
      puts [format "clock slew: %s to %s_%s, %.3f ns on %s" [$driver getName] $family $next $worst [$net getName]]
      incr resized
    }
    puts "clock slew: round $round, $resized cells upsized or nets split for slews over $limit ns"
    if {!$resized} break
  }
}
