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

# back to the tie nets, with the net each pin was given written to a report
proc detach_spare_pins {pin report} {
  set left {}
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
  puts "spares: [llength $::spare_ties($pin)] spare $pin pins back on their tie nets, their nets in $report,\
    $removed buffers that drove spare flops alone removed"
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
