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

# The retiming registers stay where they are while the diodes are legalized: one was pushed across the die's centre
# line, out of its domain's half of the strip.
set stations {}
foreach inst [$block getInsts] {
  if {[string match u_retime* [$inst getName]] && [[$inst getMaster] isSequential]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend stations $inst
  }
}
detailed_placement
foreach inst $stations { $inst setPlacementStatus PLACED }
check_placement

# Metal2 and Metal3 carry most pin access, so they keep a larger share free for the detailed router. Nets of the
# clock tree go first, as in the tree stage's trial routes. The overflow still falls where the router stops by
# default, so it is given more rounds.
source $::env(FLOW_DIR)/common/clock_slew.tcl
source $::env(FLOW_DIR)/lbist_top/clock_balance.tcl
route_globally -congestion_report_file [stage_file 7_groute_first_congestion rpt] -verbose
write_guides [stage_file 7_groute_first guide]
write_def [stage_file 7_groute_first def]

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repairs on the global routes, which are then brought up to date
global_route -start_incremental
repair_nets_with_held_ports
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $sram_hold_margin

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
