source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_top/setup.tcl
set ::clock_tree_built 1
load_top_stage 6_cts
price_as_signoff
estimate_as_extraction $extraction_rules
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set antenna_master [$db findMaster $antenna_cell]
set row_height 3.78

# A diode stands beside each engine input, just outside its edge, and beside each gate that an engine drives: wires
# across the block's edge can break the antenna rule in the GDS while the router, which sees only the abstract, passes.
proc add_antenna {name net x y} {
  set inst [odb::dbInst_create $::block $::antenna_master $name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set count 0
foreach engine [$block getInsts] {
  if {[[$engine getMaster] getName] ne "lbist_engine"} continue
  set box [$engine getBBox]
  set engine_name [$engine getName]
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set pin [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isInputSignal]} {
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - [ord::microns_to_dbu $row_height]}]
      } else {
        set y [$box yMax]
      }
      add_antenna "antenna_${engine_name}_$pin" $net $x $y
      incr count
    } else {
      set index 0
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
        lassign [[$sink getInst] getLocation] x y
        add_antenna "antenna_${engine_name}_${pin}_$index" $net $x $y
        incr index
        incr count
      }
    }
  }
}
puts "route: $count antenna diodes at the engines"
global_connect
detailed_placement
check_placement

# Metal2 and Metal3 carry most pin access, so they keep a larger share free for the detailed router
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Nets of the clock tree above its leaves go first, on the layers the tree was priced on, each held near its shortest
# length. Routed with the rest, the long ones detoured round the SRAM rows by up to 60% and put 0.08 to 0.12 ns on the
# west half.
source $::env(FLOW_DIR)/common/clock_slew.tcl
set clock_nets {}
set clock_leaves {}
foreach net [clock_network_nets clk] {
  set driver_box {}
  set upper 0
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} { set upper 1 }
    lassign [$iterm getAvgXY] found x y
    set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
  }
  # a net of many loads needs more than its box, up to about half as much again for eight
  set loads [expr {[llength [$net getITerms]] - 1}]
  set span [ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]]
  set stretch [expr {$loads <= 3 ? $clock_route_stretch : $clock_route_stretch * (1.0 + $clock_route_stretch_per_load * ($loads - 3))}]
  if {$upper} {
    lappend clock_nets [list [$net getName] [expr {$stretch * $span + $clock_route_slack}]]
  } else {
    lappend clock_leaves [list [$net getName] [expr {$stretch * $span + $clock_route_slack}]]
  }
}
route_ahead $clock_nets $clock_route_layers
route_ahead $clock_leaves $signal_layers
puts "route: [llength $clock_nets] clock nets above the leaves routed ahead on $clock_route_layers,\
  [llength $clock_leaves] leaves on $signal_layers"

# The overflow still falls where the router stops by default, so it is given more rounds.
global_route -congestion_report_file [stage_file 7_groute_congestion rpt] -congestion_iterations 100 -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repairs on the global routes, which are then brought up to date
global_route -start_incremental
repair_nets_with_held_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Sign-off extracts the slow corner with 1.12 times the nominal capacitance, and the global route's estimate gives long
# nets about three quarters of what they extract at, so the nets are held to 60% of their capacitance limit.
repair_nets_with_held_ports -cap_margin 40
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file [stage_file 7_groute_congestion rpt]
set edges [route_overflow_edges [utl::teeStringEnd]]

if {$edges > $overflow_budget} {
  error "route: $edges gcell edges over the router's reserve, over the budget of $overflow_budget"
}
puts "route: $edges gcell edges over the router's reserve (budget $overflow_budget)"
global_connect

estimate_parasitics -global_routing
check_placement
check_constrained
check_supplies
report_wire_length -summary -global_route
source $::env(FLOW_DIR)/lbist_top/clock_report.tcl
report_clock_arrivals [stage_file 7_groute_clock rpt]
report_stage 7_groute
save_stage 7_groute
write_guides [stage_file 7_groute guide]
