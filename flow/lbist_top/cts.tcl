source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_top/setup.tcl
source $::env(FLOW_DIR)/lbist_top/clock_report.tcl
load_top_stage 5_place
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [$block findNet clk]
source $::env(FLOW_DIR)/common/spare_pins.tcl
source $::env(FLOW_DIR)/common/clock_slew.tcl
attach_spare_pins CLK $clock_net

# channel and row edges from the SRAMs as placed
set row_west 1e9
set row_m_top 0.0
set row_n_bottom 1e9
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ni [list $record_sram $table_sram]} continue
  set box [$sram getBBox]
  set name [$sram getName]
  set row_west [expr {min($row_west, [ord::dbu_to_microns [$box xMin]])}]
  if {[regexp {u_record_ram[0-2]\M} $name]} {
    set row_n_bottom [expr {min($row_n_bottom, [ord::dbu_to_microns [$box yMin]])}]
  } elseif {[regexp {u_record_ram[35]\M|u_schedule_ram|u_result_ram} $name]} {
    set row_m_top [expr {max($row_m_top, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set channel_y [expr {($row_m_top + $row_n_bottom) / 2}]
set centre_x [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]

# The SRAMs leave the tree for now: the tree builder would put them on one tree with the engines, apart from the
# registers that read them. They are hung on the register tree once it stands.
set sram_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in [list $record_sram $table_sram]} {
    lappend sram_clocks $iterm
  }
}
foreach iterm $sram_clocks { $iterm disconnect }

# The domain clock gates leave the tree too while it is built, so that the tree builder does not take their clock
# pins for registers to be balanced with the leaves. Each domain's part of the tree is built from its gate's output.
set domain_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $domain_gate_cell} { lappend domain_gates $inst }
}
if {[llength $domain_gates] != 4} { error "cts: [llength $domain_gates] domain clock gates, not 4" }
foreach gate $domain_gates { [$gate findITerm CLK] disconnect }

# trunk from the west pin along the free west end and the central channel to the channel's centre
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set pin_x [ord::dbu_to_microns $pin_x]
set pin_y [ord::dbu_to_microns $pin_y]
set turn_x [expr {$row_west - $trunk_clearance}]
set points [list [list [expr {$pin_x + $trunk_clearance}] $pin_y] [list $turn_x $pin_y] [list $turn_x $channel_y] \
  [list $centre_x $channel_y]]
set length 0.0
foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
  set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
}
set stages [expr {int(ceil($length / $trunk_step))}]
set step [expr {$length / $stages}]

proc point_along {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x0 y0
    lassign $b x1 y1
    set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $piece} {
      set share [expr {$piece > 0 ? $distance / $piece : 0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $piece}]
  }
  return [lindex $points end]
}

set net $clock_net
set trunk_master [$db findMaster $trunk_buffer]
for {set k 0} {$k <= $stages} {incr k} {
  lassign [point_along $points [expr {$k * $step}]] x y
  # Buffers and nets are named apart: the parasitics file writes a node of net N as N:k, which the timer would
  # otherwise take for pin k of an instance N.
  set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_buffer_$k"]
  set out [odb::dbNet_create $block "clock_trunk_$k"]
  $out setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $out
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set net $out
}
puts [format "cts: trunk of %d %s over %.0f um, one every %.0f um, ending at %.1f %.1f" \
  [expr {$stages + 1}] $trunk_buffer $length $step $centre_x $channel_y]
global_connect
detailed_placement

# balanced tree from the trunk's end; engines come in with the insertion delay of their models
# The tree is priced as sign-off's extraction foretells it, on the layers that its upper nets are routed on. Priced
# by the platform's wire figures on the signal layers, branches came out up to 0.12 ns off once routed.
set_routing_layers -signal $signal_layers -clock $clock_route_layers
price_as_signoff
estimate_as_extraction $extraction_rules
estimate_parasitics -placement
build_clock_tree [list skew $cts_max_skew slew $cts_max_slew] \
  -clk_nets [lmap gate $domain_gates { [[$gate findITerm GCLK] getNet] getName }] \
  -sink_clustering_size $cts_cluster_size -apply_ndr none
build_clock_tree [list skew $cts_max_skew slew $cts_max_slew] -clk_nets [list [$net getName]] -root_buf $trunk_buffer \
  -sink_clustering_size $cts_cluster_size -apply_ndr none
foreach gate $domain_gates { [$gate findITerm CLK] connect $net }
detach_spare_pins CLK [stage_file 6_cts spare_clocks.rpt] $spare_leaf_reach $max_fanout

# Each SRAM clock pin joins the nearest leaf of the tree whose slow-corner arrival leads the SRAM's own capture
# registers by no more than the read path allows: an early SRAM clock gives that path time, and its inputs have setup
# to spare. A leaf is taken where one qualifies, since an SRAM's clock pin on a net above the leaves delays every
# register below it.
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]
        || [[$inst getMaster] getName] eq $::domain_gate_cell} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[tree_nets [$out getNet]] }
    }
  }
  return $found
}

# 1 for a leaf of registers alone, 0 for a net above the leaves, -1 for a net that carries a spare flop, which stays
# free for the change that takes the flop into use
proc is_leaf {net} {
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match spare_g* [$inst getName]]} { return -1 }
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { set leaf 0 }
  }
  return $leaf
}

proc load_count {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

estimate_parasitics -placement
# Each tree net with its driver's arrival and the places where a new load can join it: its driver, and above the
# leaves also the buffers that it drives, since the SRAM's own leaf buffer can tap the net's wire beside one of them.
set drivers {}
foreach tree_net [lrange [tree_nets $net] 1 end] {
  set leaf [is_leaf $tree_net]
  set places {}
  set time ""
  foreach iterm [$tree_net getITerms] {
    if {[$iterm isOutputSignal]} {
      # A net behind an odd number of inverters falls on the clock's rising edge: its fall times the SRAM, and the
      # SRAM's own leaf on it is an inverter.
      set rise [get_property [get_pins [$iterm getName /]] arrival_max_rise]
      set fall [get_property [get_pins [$iterm getName /]] arrival_max_fall]
      set inverted [expr {$rise > $fall}]
      set time [expr {$inverted ? $fall : $rise}]
    } elseif {$leaf || [[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    lappend places [lrange [$iterm getAvgXY] 1 2]
  }
  if {$time ne ""} { lappend drivers [list $tree_net $places $time $leaf $inverted] }
}
set sram_leaves 0
foreach iterm $sram_clocks {
  set sram [[$iterm getInst] getName]
  set times {}
  foreach cell [get_fanout -from [get_pins $sram/A_DOUT*] -endpoints_only -only_cells -levels 3] {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {[llength $clock_pin]} { lappend times [get_property $clock_pin arrival_max_rise] }
  }
  set capture_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lassign [$iterm getAvgXY] found x y
  # A leaf with room to spare if one qualifies, else the nearest qualifying net above the leaves, within the reach and
  # then within twice the reach, since the SRAM's own leaf buffer stands at its pin; last, a leaf that the SRAM fills.
  # With some placements no net above the leaves near the schedule table qualified (tree-4.0-9, trial-5.0-1).
  set near {}
  foreach {wanted reach room} [list 1 $sram_clock_reach 1 0 $sram_clock_reach 0 0 [expr {2 * $sram_clock_reach}] 0 \
      1 $sram_clock_reach 0] {
    set best {}
    foreach driver $drivers {
      lassign $driver tree_net places time leaf inverted
      if {$leaf && $inverted} continue
      set lead [expr {$capture_mean - $time}]
      set distance [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap place $places {
        lassign $place place_x place_y
        expr {abs($place_x - $x) + abs($place_y - $y)}
      }]]]
      if {$distance <= 2 * $sram_clock_reach && $room} {
        lappend near [list $distance [format "%s (%.0f um, lead %.3f ns, %d loads)" [$tree_net getName] $distance $lead \
          [load_count $tree_net]]]
      }
      if {$leaf != $wanted} continue
      # A leaf keeps room for one more load, which a spare flop near it may count on. Above the leaves the SRAM's own
      # leaf buffer takes about a leaf's delay off its lead.
      set window [expr {$leaf ? 0.0 : $sram_leaf_delay}]
      # a spare flop taken off this net for the tree build comes back to it, so its place counts as a load
      set held [llength [lsearch -all -exact -index 1 $::spare_built(CLK) [$tree_net getName]]]
      if {$lead < $sram_clock_lead_min + $window || $lead > $sram_clock_lead_max + $window
          || [load_count $tree_net] + $held >= $max_fanout - $room} continue
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $tree_net $lead $inverted] }
    }
    if {$best ne "" && [lindex $best 0] <= $reach} break
  }
  if {$best eq "" || [lindex $best 0] > $reach} {
    error "cts: no tree net within $reach um of $sram leads its capture registers as its clock may;\
      nearby: [join [lmap item [lrange [lsort -real -index 0 $near] 0 15] { lindex $item 1 }] {; }]"
  }
  lassign $best distance tree_net lead inverted
  if {$wanted} {
    $iterm connect $tree_net
    puts [format "cts: %s/A_CLK on %s, %.0f um from its driver, %.3f ns ahead of its %d capture registers" $sram \
      [$tree_net getName] $distance $lead [llength $times]]
    continue
  }

  # Above the leaves, the SRAM gets a leaf of its own beside its pin, which keeps its pin's load off the registers
  # below that net and brings its lead back by about one leaf's delay.
  set name clock_sram_buffer_[incr sram_leaves]
  set master [expr {$inverted ? $sram_leaf_inverter : $sram_leaf_buffer}]
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  set leaf_net [odb::dbNet_create $block clock_sram_leaf_$sram_leaves]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm [expr {$inverted ? "Y" : "X"}]] connect $leaf_net
  $iterm connect $leaf_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/A_CLK on a leaf of its own from %s, %.0f um from the net, %.3f ns ahead of its %d\
    capture registers before the leaf's buffer" $sram [$tree_net getName] $distance $lead [llength $times]]
}

# a spare flop whose nearest room an SRAM took goes back to its own leaf
reattach_far_spares CLK $spare_leaf_reach $max_fanout

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_arrivals [stage_file 6_cts_tree rpt]

# The free part of the tree is delayed towards the gated parts before any repair, which would otherwise buffer for
# hold every path from a free register to a gated one.
source $::env(FLOW_DIR)/lbist_top/clock_balance.tcl
delay_free_tree clk $free_delay_cell $free_delay_most

repair_clock_slew clk $cts_slew_repair

# the repairs leave the tree as built: resizing its cells or buffering its nets spread the registers by 0.03 ns
set tree_cells {}
foreach tree_net [clock_network_nets clk] {
  $tree_net setDoNotTouch 1
  foreach iterm [$tree_net getITerms] {
    if {[$iterm isOutputSignal]} { lappend tree_cells [$iterm getInst] }
  }
}
foreach cell $tree_cells { $cell setDoNotTouch 1 }
repair_nets_with_held_ports
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $sram_hold_margin
foreach cell $tree_cells { $cell setDoNotTouch 0 }
foreach tree_net [clock_network_nets clk] { $tree_net setDoNotTouch 0 }
detailed_placement
global_connect

# The tree is evened out on trial routes of the whole design, extracted as sign-off extracts them. On placement
# estimates the upper nets on Metal5 and TopMetal1 came out at about two thirds of their extracted capacitance, and
# the registers spread from 0.13 ns at this stage to 0.29 ns once routed.
balance_clock_tree clk $balance_rounds $balance_width $cts_slew_repair $balance_threshold

# the tree's cells keep their places through the diodes and repairs of later stages
foreach tree_net [clock_network_nets clk] {
  foreach iterm [$tree_net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] eq "PLACED"} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}

# the stage's figures on a last trial route, whose wires then leave
route_trial
check_placement
check_constrained
check_supplies
report_clock_arrivals [stage_file 6_cts_clock rpt]
report_stage 6_cts
remove_routes
save_stage 6_cts
