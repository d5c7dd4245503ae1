# A spare flop's clock and scan enable pins join the tree builders as sinks and leave again once the tree stands, so
# that every spare flop finds a leaf with room beside it when a metal change takes it into use.

proc spare_flop_pins {pin} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_g\d+_sdfrbpq_\d+$} [$inst getName]]} { lappend iterms [$inst findITerm $pin] }
  }
  return $iterms
}

# each pin leaves its tie net for the given net; the tie nets are remembered for the return
proc attach_spare_pins {pin net} {
  set ::spare_ties($pin) {}
  foreach iterm [spare_flop_pins $pin] {
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_g*_low_* [$tie getName]]} {
      error "spares: [[$iterm getInst] getName]/$pin is not on its tie net"
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    lappend ::spare_ties($pin) [list $iterm $tie]
  }
  puts "spares: [llength $::spare_ties($pin)] spare $pin pins join [$net getName] for the tree build"
}

# register clock pins of a net, and whether all of them are spare flops'
proc clock_loads {net} {
  set loads 0
  set spares 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[regexp {^spare_g\d+_sdfrbpq_\d+$} [[$iterm getInst] getName]]} { incr spares }
  }
  return [list $loads $spares]
}

# Leaves of the tree that drive register clock pins and have room for one more, as {net x y}. Where
# spare_free_leaves is set, only leaves short of any clock gate count, so that a spare flop never takes a gated clock.
proc leaves_with_room {port fanout} {
  set found {}
  set free [expr {[info exists ::spare_free_leaves] && $::spare_free_leaves}]
  foreach net [expr {$free ? [clock_free_nets $port] : [clock_network_nets $port]}] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr registers }
    }
    if {$driver eq "" || !$registers || [lindex [clock_loads $net] 0] >= $fanout} continue
    lassign [$driver getAvgXY] ok x y
    lappend found [list $net $x $y]
  }
  return $found
}

# Back to the tie nets, with the net each pin was given written to a report. With a reach, a spare flop stays on the
# leaf that the tree build gave it where that leaf drives spare flops alone, or where no other leaf with room stands
# within the reach once the others are back on their ties: in empty margins no register leaf is near, and the flop
# would otherwise need a new clock branch when a metal change takes it into use.
proc detach_spare_pins {pin report {reach ""} {fanout 8}} {
  set left {}
  set kept {}
  set ::spare_built($pin) {}
  set channel [open $report w]
  puts $channel "# spare flop pin, the net that the tree build gave it, that net's driver and its other loads"
  foreach pair $::spare_ties($pin) {
    lassign $pair iterm tie
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
    }
    puts $channel "[[$iterm getInst] getName]/$pin [$net getName] $driver [expr {[llength [$net getITerms]] - 2}]"
    if {$reach ne ""} {
      lassign [clock_loads $net] loads spares
      if {$loads == $spares} {
        lappend kept [list $iterm $net "its leaf drives spare flops alone"]
        continue
      }
    }
    lappend ::spare_built($pin) [list $iterm [$net getName]]
    $iterm disconnect
    $iterm connect $tie
    $tie setDoNotTouch 1
    lappend left [$net getName]
  }
  close $channel

  # A branch that the tree build made for spare flops alone is taken out again, buffer by buffer towards the root.
  set removed 0
  set block [ord::get_db_block]
  while {[llength $left]} {
    set left [lassign $left name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set loads {}
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
    }
    if {[llength $loads] || [llength [$net getBTerms]] || $driver eq ""} continue
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} { lappend left [$input getName] }
  }
  foreach item $kept {
    lassign $item iterm net why
    puts "spares: [[$iterm getInst] getName]/$pin stays on [$net getName], since $why"
  }
  set ::spare_kept($pin) [lmap item $kept { lindex $item 0 }]
  if {$reach ne ""} { reattach_far_spares $pin $reach $fanout }
  puts "spares: [expr {[llength $::spare_ties($pin)] - [llength $::spare_kept($pin)]}] spare $pin pins back on their tie\
    nets, [llength $::spare_kept($pin)] on the tree, their nets in $report, $removed buffers that drove spare flops\
    alone removed"
}

# A flop with no leaf with room within the reach goes back to the leaf that the tree build gave it. Called again once
# later joins have taken room on the leaves.
proc reattach_far_spares {pin reach fanout} {
  set leaves [leaves_with_room clk $fanout]
  foreach pair $::spare_ties($pin) {
    lassign $pair iterm tie
    if {[lsearch -exact $::spare_kept($pin) $iterm] >= 0} continue
    lassign [$iterm getAvgXY] ok x y
    set nearest 1e12
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_x leaf_y
      set nearest [expr {min($nearest, hypot($leaf_x - $x, $leaf_y - $y))}]
    }
    set nearest [expr {$nearest / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    if {$nearest <= $reach} continue
    set build_net [[ord::get_db_block] findNet [lindex [lsearch -inline -index 0 $::spare_built($pin) $iterm] 1]]
    if {$build_net eq "NULL"} { error "spares: the leaf that the tree gave [[$iterm getInst] getName] is gone" }
    if {[lindex [clock_loads $build_net] 0] >= $fanout} {
      error "spares: [[$iterm getInst] getName] has no leaf with room within $reach um, and its own leaf is full"
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect $build_net
    $tie setDoNotTouch 1
    lappend ::spare_kept($pin) $iterm
    puts [format "spares: %s/%s stays on %s, since the nearest other leaf with room is %.0f um away" \
      [[$iterm getInst] getName] $pin [$build_net getName] $nearest]
  }
}

# the net behind the scan enable's port buffer
proc scan_enable_trunk {} {
  set loads [[[[ord::get_db_block] findBTerm dft_scan_en] getNet] getITerms]
  if {[llength $loads] != 1} { error "spares: dft_scan_en drives [llength $loads] pins, not its port buffer alone" }
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "spares: the scan enable's port buffer has no output"
}
