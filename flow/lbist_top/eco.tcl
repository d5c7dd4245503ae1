source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_top/setup.tcl
set ::clock_tree_built 1
load_top_stage 9_final
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# the tree's cells, fixed since the tree stage, may move again where a repair resizes them; the retiming stations stay
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  if {[string match u_retime* [$inst getName]] && [[$inst getMaster] isSequential]} continue
  $inst setPlacementStatus PLACED
}

# the pins over a slew, capacitance or fanout limit at any corner, as report_check_types lists them
proc limit_report {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [utl::redirectStringEnd]
}
proc count_violations {text} {
  return [llength [regexp -all -inline -line {\(VIOLATED\)$} $text]]
}

read_scaled_parasitics 10_eco_before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set limits [limit_report]
puts $limits
puts "eco: [count_violations $limits] pins over a limit before the repair"

# cells, places and net pins ahead of a repair
proc remember_layout {} {
  set ::placed {}
  foreach inst [$::block getInsts] {
    dict set ::placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::pins_before {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set ::pins_before [$net getName] [net_pins $net]
  }
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
remove_fillers
remember_layout

# The margins cover the detours of the new routes against their global estimate.
global_route -start_incremental
repair_nets_with_held_ports -slew_margin 30 -cap_margin 30

# the clock-path limit of the constraints, with room for the new routes
source $::env(FLOW_DIR)/common/clock_slew.tcl
source $::env(FLOW_DIR)/lbist_top/clock_report.tcl
repair_clock_slew clk $eco_clock_slew

# The engines' scan outputs against the top's share of their shift budget.
# The engine's port budget leaves 40% of the 20 ns shift period outside its scan outputs, and the shift constraints
# give the top's output ports 6 ns outside.
source $::env(FLOW_DIR)/lbist_top/scan_out_budget.tcl
repair_scan_out_budgets 8.0 6.0

# Routing the new wires shifts the couplings of their neighbours, so the worst setup paths are given some room.
repair_timing -setup -setup_margin 0.3

# Hold is repaired only where it fails: padding every end to the flow's margin took some 1,300 buffers. The channel
# inputs are timed against the mean clock arrival of the registers in view, which across both levels takes in the
# engines' own registers and comes about 0.05 ns earlier at the fast corner than at the top alone: a channel input
# repaired to zero here missed hold by 0.004 ns in flat timing (record-signoff-5.0-4). For the repair their registers'
# clock pins take that margin as more hold uncertainty.
set channel_input_clocks [get_pins -of_objects [get_cells u_retime*.chan_in_q*] -filter "name == CLK"]
if {![llength $channel_input_clocks]} { error "eco: no channel input registers" }
set_clock_uncertainty -hold [expr {0.05 + $channel_input_hold_margin}] $channel_input_clocks
repair_timing -hold -hold_margin $eco_hold_margin
unset_clock_uncertainty -hold $channel_input_clocks

# The engine's model passes hold at its inputs with less than its partition budget leaves the top: the earliest data at
# an input must come no sooner than the engine's registers are clocked. An input short of that by the margin gets a
# buffer in front of it, for a few rounds.
proc repair_engine_input_hold {margin cell} {
  set inside [engine_insertion fast]
  for {set round 1} {$round <= 3} {incr round} {
    set short {}
    foreach engine {0 1 2 3} {
      set reference [expr {[clock_arrival fast [get_pins u_engine$engine/clk]] + $inside}]
      foreach iterm [[$::block findInst u_engine$engine] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$iterm getName /]]
        set path [find_timing_paths -to $pin -path_delay min -scene fast -group_path_count 1]
        if {![llength $path]} continue
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        if {$arrival - $reference < $margin} { lappend short [list $iterm [expr {$arrival - $reference}]] }
      }
    }
    if {![llength $short]} break
    foreach item $short {
      lassign $item iterm lead
      set name engine_hold_[incr ::engine_hold_buffers]
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$iterm getName /]] -buffer_name $name -net_name ${name}_net
      lassign [$iterm getAvgXY] found x y
      foreach inst [$::block getInsts] {
        if {[string match ${name}* [$inst getName]] && [[$inst getMaster] getName] eq $cell} {
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
        }
      }
      puts [format "eco: %s in front of %s, whose data came %+.3f ns from the engine's registers" $name \
        [$iterm getName /] $lead]
    }
    estimate_parasitics -placement
  }
}
set ::engine_hold_buffers 0
repair_engine_input_hold $engine_input_hold_margin sg13g2_buf_1

# the cells that the timing repairs upsized or added load their drivers' nets again
repair_nets_with_held_ports -slew_margin 30 -cap_margin 30

# Only new and resized cells move, and the wires of nets whose pins changed or moved are routed again.
proc route_changes {round} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::placed $name]} continue
    if {[lindex [dict get $::placed $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $::placed $name] && [dict get $::placed $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: round $round, $changed cells new, resized or moved, [dict size $touched] nets touched, $destroyed wires removed"
  global_route -end_incremental -congestion_report_file [stage_file 10_eco_congestion rpt]

  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  detailed_route -output_drc [stage_file 10_eco_drc rpt] -top_routing_layer TopMetal1 -verbose 1

  # The incremental route can stop with shorts over an SRAM once its count no longer falls within the call. A
  # further call goes on from those wires (313 shorts over u_record_ram4 after the first call in one layout).
  for {set call 2} {$call <= 4 && [file size [stage_file 10_eco_drc rpt]] > 0} {incr call} {
    detailed_route -output_drc [stage_file 10_eco_drc rpt] -top_routing_layer TopMetal1 -verbose 1
  }
}

route_changes 1

# The rerouted nets can come out longer than their global routes, so a net that the repair left near its limit may pass
# it once extracted. Up to two more rounds repair the limits on the extracted wires and route those changes: in one
# layout the second round's reroute left an SRAM data input at 0.45 ns of slew against its 0.38 ns.
for {set round 2} {$round <= 3} {incr round} {
  read_scaled_parasitics 10_eco_round
  set limits [limit_report]
  if {![count_violations $limits]} break
  puts $limits
  puts "eco: [count_violations $limits] pins over a limit after round [expr {$round - 1}]"
  remember_layout
  global_route -start_incremental
  repair_nets_with_held_ports -slew_margin 30 -cap_margin 30
  repair_clock_slew clk $eco_clock_slew
  repair_timing -hold -hold_margin $eco_hold_margin
  route_changes $round
}
set antennas [check_antennas -report_file [stage_file 10_eco_antenna rpt]]

# rerouted long nets can break the antenna rule again: diodes where they do, and the router once more
for {set round 1} {$round <= 3 && $antennas > 0} {incr round} {
  puts "eco: $antennas antenna faults, diode round $round"
  repair_antennas
  detailed_route -output_drc [stage_file 10_eco_drc rpt] -top_routing_layer TopMetal1 -verbose 1
  set antennas [check_antennas -report_file [stage_file 10_eco_antenna rpt]]
}

filler_placement $fill_cells
global_connect
check_placement
check_supplies
check_power_grid -net VDDA
save_stage 10_eco
write_verilog [stage_file 10_eco v]

read_scaled_parasitics 10_eco
report_clock_arrivals [stage_file 10_eco_clock rpt]
set report [stage_file 10_eco rpt]
report_design_area > $report
report_cell_usage >> $report
foreach {title side} {setup -max hold -min} {
  set channel [open $report a]
  puts $channel "\n$title"
  close $channel
  report_worst_slack $side -digits 3 >> $report
  report_tns $side -digits 3 >> $report
}
set limits [limit_report]
set violations [count_violations $limits]
set channel [open $report a]
puts $channel $limits
close $channel
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
read_sdc $shift_sdc
set channel [open $report a]
puts $channel "\nshift"
close $channel
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
set limits [limit_report]
incr violations [count_violations $limits]
set channel [open $report a]
puts $channel $limits
close $channel
source $::env(FLOW_DIR)/lbist_top/scan_enable.tcl
report_scan_enable [stage_file 10_eco_scan_enable rpt]
puts [read [set channel [open $report]]][close $channel]

# the stage fails on a router violation, an antenna fault or a limit broken at any corner in either mode
if {[file size [stage_file 10_eco_drc rpt]] > 0 || $antennas > 0 || $violations} {
  error "eco: violations left in [stage_file 10_eco_drc rpt], $antennas antenna faults, $violations pins over a limit"
}
