# Clock tree of the top, net by net, at the slow corner: for each net of the tree from the clk port, its depth, its
# driver and the driver's place, its loads and their bounding box, its wire capacitance, the clock arrival at the
# driver's output and the range of arrivals at the register, SRAM and engine clock pins below it. The stage's own
# parasitics are used (estimated from the placement) unless BRANCH_SPEF names an extracted file.
# Written for scripts/clock_branches.py, which joins the tables of two stages with the routed wires of the DEF.

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/lbist_top/setup.tcl
source $::env(FLOW_DIR)/lbist_top/clock_report.tcl
set ::clock_tree_built 1
load_top_stage $::env(BRANCH_STAGE)
set_propagated_clock [all_clocks]
if {[info exists ::env(BRANCH_SPEF)] && $::env(BRANCH_SPEF) ne ""} {
  read_spef -corner slow $::env(BRANCH_SPEF)
} else {
  # as the tree stage and the global route price the tree; release 2.0's priced it with the kit's wire figures
  if {![info exists ::env(BRANCH_PRICING)] || $::env(BRANCH_PRICING) ne "kit"} {
    set_routing_layers -signal $signal_layers -clock $clock_route_layers
    price_as_signoff
    estimate_as_extraction $extraction_rules
  }
  if {[info exists ::env(BRANCH_ESTIMATE)] && $::env(BRANCH_ESTIMATE) eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set block [ord::get_db_block]
set out [open $::env(BRANCH_OUT) w]
puts $out "net,depth,parent,driver,master,driver_x,driver_y,loads,sinks_here,load_x0,load_y0,load_x1,load_y1,max_distance,wire_cap_pf,arrival_driver,sink_min,sink_max,sink_count,pins"

# arrival at a pin at the slow corner, mean of the early and late figures
proc arrival {pin} {
  return [clock_arrival slow $pin]
}

# sinks: clock pins of registers, SRAMs and engines; the monitor's divided clock is left out
proc walk {net depth parent} {
  global out block
  set driver ""
  set loads {}
  set sinks {}
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend children [$pin getNet] }
      }
    } elseif {[$inst getName] ne "u_monitor"} {
      lappend sinks $iterm
    }
  }
  if {$driver eq ""} {
    set bterm [$block findBTerm [$net getName]]
    lassign [$bterm getFirstPinLocation] found dx dy
    set dname [$net getName]
    set dmaster port
    set darrival 0.0
  } else {
    lassign [$driver getAvgXY] found dx dy
    set dname [[$driver getInst] getName]
    set dmaster [[[$driver getInst] getMaster] getName]
    set darrival [arrival [get_pins [$driver getName /]]]
  }
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12; set reach 0
  set pins [format "%.1f:%.1f" [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    append pins [format " %.1f:%.1f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
    set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
  }
  set times {}
  foreach iterm $sinks {
    set t [arrival [get_pins [$iterm getName /]]]
    if {$t ne ""} { lappend times $t }
  }
  foreach child $children {
    lappend times {*}[walk $child [expr {$depth + 1}] [$net getName]]
  }
  set sta_net [get_nets -quiet [$net getName]]
  set cap ""
  if {[llength $sta_net]} {
    set cap [format %.5f [expr {1e12 * [sta::Net_wire_capacitance $sta_net [sta::find_scene slow] max]}]]
  }
  set lo [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}]
  set hi [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
  puts $out [join [list [$net getName] $depth $parent $dname $dmaster \
    [format %.1f [ord::dbu_to_microns $dx]] [format %.1f [ord::dbu_to_microns $dy]] [llength $loads] [llength $sinks] \
    [format %.1f [ord::dbu_to_microns $x0]] [format %.1f [ord::dbu_to_microns $y0]] \
    [format %.1f [ord::dbu_to_microns $x1]] [format %.1f [ord::dbu_to_microns $y1]] \
    [format %.1f [ord::dbu_to_microns $reach]] $cap [format %.4f $darrival] \
    [expr {$lo eq "" ? "" : [format %.4f $lo]}] [expr {$hi eq "" ? "" : [format %.4f $hi]}] [llength $times] $pins] ,]
  return $times
}

walk [[$block findBTerm clk] getNet] 0 ""
close $out
puts "clock branches: $::env(BRANCH_STAGE) written to $::env(BRANCH_OUT)"
