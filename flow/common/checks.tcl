# every endpoint timed and every input and output given a delay
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops
  set text [utl::teeStringEnd]

  # Spare flops have their clock pin tied low, so they are the only unclocked registers allowed; some of the top's may
  # stand on the tree.
  set spare_clocks [regexp -all -inline -line {^  spare_g\d+_sdfrbpq_\d+/CLK$} $text]
  set spare_flops [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] spare_g*_sdfrbpq_*]]
  set warnings {}
  foreach warning [regexp -all -inline -line {^(?:\[WARNING |Warning: )[^\n]*} $text] {
    if {[regexp {There are (\d+) unclocked register/latch pins} $warning -> count] && $count == [llength $spare_clocks]
        && $count <= $spare_flops} {
      puts "constraints: the $count unclocked registers are the spare flops"
      continue
    }
    lappend warnings $warning
  }
  if {[llength $warnings]} {
    error "constraints leave gaps:\n[join $warnings \n]"
  }
}

# every supply pin on its net, and each net one connected grid
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# blocks fixed, inside the core and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set placed {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $placed {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend placed [list $name $box]
  }
  if {[llength $faults]} {
    error "macro placement: [join $faults {; }]"
  }
  puts "macros: [llength $placed] placed legally"
}
