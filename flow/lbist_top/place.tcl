source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_top/setup.tcl
load_top_stage 3_pdn
source $::env(FLOW_DIR)/scan/masters.tcl

set block [ord::get_db_block]
set flops [dict values $scan_masters]
set site_width 0.48
set row_height 3.78
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

# the flop whose data pin a net reaches, through buffers and at most $gates other gates
proc register_after {net gates} {
  if {$net eq "NULL"} { return {} }
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} continue
    set inst [$sink getInst]
    if {[[$inst getMaster] getName] in $::flops} {
      if {[[$sink getMTerm] getName] eq "D"} { return $inst }
      continue
    }
    if {[[$inst getMaster] isBlock]} continue
    set buffer [is_buffer $inst]
    if {!$buffer && $gates == 0} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set flop [register_after [$output getNet] [expr {$buffer ? $gates : $gates - 1}]]
      if {$flop ne ""} { return $flop }
    }
  }
  return {}
}

# the flop that drives a net, back through buffers
proc register_before {net} {
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return {} }
    if {[[$driver getMaster] getName] in $::flops} { return $driver }
    if {![is_buffer $driver]} { return {} }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# the gates of a flop's data input cone up to $depth levels, each read by that cone alone, and the flops at its inputs
# other than those read by many loads
proc fanin_cone {flop depth} {
  set gates {}
  set sources {}
  set frontier [list [[$flop findITerm D] getNet]]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      set driver {}
      set readers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr readers }
      }
      if {$driver eq ""} continue
      if {[[$driver getMaster] getName] in $::flops} {
        if {$readers <= 4} { lappend sources $driver }
        continue
      }
      if {$readers != 1 || [[$driver getMaster] isBlock]} continue
      lappend gates $driver
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
    set frontier $next
  }
  return [list $gates $sources]
}

# Cells in up to $depth rows beside an edge, rows = 1 above it or -1 below it, each as near to its target x as the rows
# allow within x0 to x1; targets are {x instance} pairs. Where the east end has no room left, the targets are drawn in
# towards the west end by a growing share of a cell width and the rows are filled again. The cells stay fixed through
# global placement.
proc place_in_rows {targets edge rows depth x0 x1} {
  set first [expr {$rows > 0 ? ceil(($edge - $::core_y0) / $::row_height - 1e-6) : floor(($edge - $::core_y0) / $::row_height + 1e-6) - 1}]
  set row_ys {}
  for {set k 0} {$k < $depth} {incr k} {
    lappend row_ys [expr {$::core_y0 + ($first + $rows * $k) * $::row_height}]
  }
  set targets [lsort -real -index 0 $targets]
  set low [lindex $targets 0 0]
  set high [lindex $targets end 0]
  set width [ord::dbu_to_microns [[[lindex $targets 0 1] getMaster] getWidth]]
  foreach draw [lmap share {0.0 0.25 0.5 1.0 2.0} { expr {$share * $width} }] {
    set scale [expr {$high > $low ? ($high - $low - $draw) / ($high - $low) : 1.0}]
    set cursor [lrepeat [llength $row_ys] $x0]
    set places {}
    foreach target $targets {
      lassign $target target_x inst
      set target_x [expr {$low + ($target_x - $low) * $scale}]
      set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
      set best {}
      for {set k 0} {$k < [llength $row_ys]} {incr k} {
        set x [expr {max($target_x - $width / 2, [lindex $cursor $k])}]
        set x [expr {ceil(($x - $::core_x0) / $::site_width - 1e-6) * $::site_width + $::core_x0}]
        if {$x + $width > $x1} continue
        set cost [expr {abs($x + $width / 2 - $target_x) + $k * $::row_height / 2}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $k $x] }
      }
      if {$best eq ""} break
      lassign $best cost k x
      lset cursor $k [expr {$x + $width}]
      lappend places [list $inst $x [lindex $row_ys $k] [lindex $target 0] $width]
    }
    if {[llength $places] == [llength $targets]} break
  }
  if {[llength $places] != [llength $targets]} { error "place: no room in the rows beside $edge um" }

  set farthest 0.0
  foreach place $places {
    lassign $place inst x row_y target_x width
    $inst setOrient $::row_orient([ord::microns_to_dbu $row_y])
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y]
    $inst setPlacementStatus FIRM
    set farthest [expr {max($farthest, abs($row_y + ($rows > 0 ? 0 : $::row_height) - $edge) + abs($x + $width / 2 - $target_x))}]
  }
  return $farthest
}

# The revision's tie cells stay as synthesized, a pair for each bit of ID's revision field, so that a metal-only
# change of the revision moves one connection.
set revision_ties [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] u_registers.u_revision.*]
if {[llength $revision_ties] != 16} { error "place: [llength $revision_ties] revision tie cells, not 16" }
foreach name $revision_ties { [$block findInst $name] setDoNotTouch 1 }

# one tie cell for each constant pin, which the placer then puts beside it, rather than buffer trees from shared ones
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
set kept [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] u_registers.u_revision.*]
if {[llength $kept] != 16} { error "place: the tie repair left [llength $kept] of the 16 revision tie cells" }

# SRAM capture registers in the rows next to each SRAM's pin edge, under their data pins, and beside them each record
# SRAM's write data registers under its data input pins
set fixed {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ni [list $record_sram $table_sram]} continue
  set targets {}
  set writes 0
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match A_DOUT* $pin]} {
      set flop [register_after [$iterm getNet] 1]
      if {$flop eq ""} { error "place: [$sram getName]/$pin reaches no capture register" }
    } elseif {[string match A_DIN* $pin] && [[$sram getMaster] getName] eq $record_sram} {
      set flop [register_before [$iterm getNet]]
      if {$flop eq ""} { error "place: [$sram getName]/$pin has no write data register" }
      incr writes
    } else {
      continue
    }
    lappend targets [list [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]] $flop]
  }
  set box [$sram getBBox]
  if {[$sram getOrient] eq "MX"} {
    set farthest [place_in_rows $targets [ord::dbu_to_microns [$box yMax]] 1 8 $core_x0 $core_x1]
  } else {
    set farthest [place_in_rows $targets [ord::dbu_to_microns [$box yMin]] -1 8 $core_x0 $core_x1]
  }
  if {$farthest > $capture_reach} {
    error [format "place: a capture or write data register of %s lies %.1f um from its pin" [$sram getName] $farthest]
  }
  puts [format "place: %d capture and %d write data registers of %s, the farthest %.1f um from its pin" \
    [expr {[llength $targets] - $writes}] $writes [$sram getName] $farthest]
  lappend fixed {*}[lmap target $targets { lindex $target 1 }]
}

# each loader's load bus registers in the channel rows beside its engine's load pins, so that the bus leaves them
# straight for the pins and only the captured words run along the channel to them
foreach engine [$block getInsts] {
  if {[[$engine getMaster] getName] ne "lbist_engine"} continue
  set targets {}
  foreach iterm [$engine getITerms] {
    if {![regexp {^load_(data|index|valid)} [[$iterm getMTerm] getName]]} continue
    set flop [register_before [$iterm getNet]]
    if {$flop eq ""} { error "place: [$engine getName]/[[$iterm getMTerm] getName] has no load bus register" }
    lappend targets [list [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]] $flop]
  }
  set box [$engine getBBox]
  if {[$engine getOrient] eq "MX"} {
    set farthest [place_in_rows $targets [ord::dbu_to_microns [$box yMax]] 1 8 $core_x0 $core_x1]
  } else {
    set farthest [place_in_rows $targets [ord::dbu_to_microns [$box yMin]] -1 8 $core_x0 $core_x1]
  }
  puts [format "place: %d load bus registers of %s, the farthest %.1f um from its pin" [llength $targets] \
    [$engine getName] $farthest]
  lappend fixed {*}[lmap target $targets { lindex $target 1 }]

  # The gates that choose a load bus register's word between the two SRAMs' capture registers stand in the channel's
  # middle rows at the median x of the register and the two captures, a capture off the engine's channel counted at
  # the register. Each bit then runs along the channel once, where the placer left the gates near the far SRAM and
  # sent most bits along it twice.
  set inner [expr {[$engine getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
  set gate_targets {}
  foreach target $targets {
    lassign $target register_x flop
    set cone [fanin_cone $flop 3]
    if {![llength [lindex $cone 0]]} continue
    set xs [list $register_x]
    foreach source [lindex $cone 1] {
      lassign [$source getLocation] source_x source_y
      if {abs($source_y - $inner) < [ord::microns_to_dbu $capture_channel_reach]} {
        lappend xs [ord::dbu_to_microns $source_x]
      } else {
        lappend xs $register_x
      }
    }
    if {[llength $xs] != 3} continue
    set gate_x [lindex [lsort -real $xs] 1]
    foreach gate [lindex $cone 0] { lappend gate_targets [list $gate_x $gate] }
  }
  set rows [expr {[$engine getOrient] eq "MX" ? 1 : -1}]
  set middle [expr {[ord::dbu_to_microns $inner] + $rows * 8 * $row_height}]
  set farthest [place_in_rows $gate_targets $middle $rows 3 $core_x0 $core_x1]
  puts [format "place: %d gates choosing the load words of %s, the farthest %.1f um from its place" \
    [llength $gate_targets] [$engine getName] $farthest]
  lappend fixed {*}[lmap target $gate_targets { lindex $target 1 }]
}

# retiming stations in the strip rows under their domain's pins, each synchronizer's second stage beside its first
set monitor [[find_macro vt_monitor *u_monitor] getBBox]
set keepout_x0 [expr {[ord::dbu_to_microns [$monitor xMin]] - $monitor_keepout}]
set keepout_x1 [expr {[ord::dbu_to_microns [$monitor xMax]] + $monitor_keepout}]
set centre [expr {($core_x0 + $core_x1) / 2}]
foreach {domain edge rows x0 x1} [list \
    0 $core_y1 -1 $core_x0 [expr {$centre - $engine_gap / 4}] \
    1 $core_y1 -1 [expr {$centre + $engine_gap / 4}] $core_x1 \
    2 $core_y0 1 $core_x0 $keepout_x0 \
    3 $core_y0 1 $keepout_x1 $core_x1] {
  set targets {}
  foreach bterm [$block getBTerms] {
    if {![string match dom${domain}_* [$bterm getName]]} continue
    set x [ord::dbu_to_microns [lindex [$bterm getFirstPinLocation] 1]]
    if {[$bterm getIoType] eq "OUTPUT"} {
      set flop [register_before [$bterm getNet]]
    } else {
      set flop [register_after [$bterm getNet] 0]
    }
    if {$flop eq ""} { error "place: port [$bterm getName] has no register" }
    lappend targets [list $x $flop]
    if {[$bterm getName] eq "dom${domain}_capture_ack"} {
      set second [register_after [[$flop findITerm Q] getNet] 0]
      if {$second eq ""} { error "place: the synchronizer at [$bterm getName] has no second stage" }
      lappend targets [list [expr {$x + 0.01}] $second]
    }
  }
  set farthest [place_in_rows $targets $edge $rows 24 $x0 $x1]
  puts [format "place: %d retiming registers of domain %d, the farthest %.1f um from its pin" [llength $targets] $domain $farthest]
  lappend fixed {*}[lmap target $targets { lindex $target 1 }]
}

# domain clock gates at the trunk's end in the central channel, domains 0 and 1 in the row above it and 2 and 3 in the
# row below, so that the placer draws each gate's enable logic to it
set row_m_top 0.0
set row_n_bottom 1e9
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ni [list $record_sram $table_sram]} continue
  set box [$sram getBBox]
  if {[regexp {u_record_ram[0-2]\M} [$sram getName]]} {
    set row_n_bottom [expr {min($row_n_bottom, [ord::dbu_to_microns [$box yMin]])}]
  } elseif {[regexp {u_record_ram[35]\M|u_schedule_ram|u_result_ram} [$sram getName]]} {
    set row_m_top [expr {max($row_m_top, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set trunk_row [expr {int(floor((($row_m_top + $row_n_bottom) / 2 - $core_y0) / $row_height))}]
set trunk_x [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $domain_gate_cell
      || ![regexp {^g_domain_clock\\?\[(\d)\\?\]\.} [$inst getName] all domain]} continue
  set row_y [expr {$core_y0 + ($trunk_row + ($domain < 2 ? 1 : -1)) * $row_height}]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x [expr {$domain % 2 ? $trunk_x + $domain_gate_offset : $trunk_x - $domain_gate_offset - $width}]
  set x [expr {round(($x - $core_x0) / $site_width) * $site_width + $core_x0}]
  $inst setOrient $row_orient([ord::microns_to_dbu $row_y])
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y]
  $inst setPlacementStatus FIRM
  incr gates
}
if {$gates != 4} { error "place: $gates domain clock gates, not 4" }

# The gaps between the engines of a pair are kept free of cells for the first placement. The placer otherwise fills
# them with the start check and the scheduler's entry logic (some 600 cells a gap), whose nets to the central channel
# then take the row gaps and run along the engine channels. The spares, the tree and the repairs may still use them.
set engines [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq "lbist_engine"} { set inst } else continue }]]
set gap_blocks {}
foreach engine $engines {
  set box [$engine getBBox]
  foreach other $engines {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin] || [$other_box xMin] <= [$box xMax]} continue
    if {[$other_box xMin] - [$box xMax] > [ord::microns_to_dbu [expr {2 * $engine_gap}]]} continue
    lappend gap_blocks [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$other_box xMin] [$box yMax]]
  }
}
if {[llength $gap_blocks] != 2} { error "place: [llength $gap_blocks] gaps between engines, not 2" }

# trial placements draw other seeds through PLACE_SEED; the release flow keeps the placer's own
set seed {}
if {[info exists ::env(PLACE_SEED)]} { set seed [list -random_seed $::env(PLACE_SEED)] }
global_placement -timing_driven -density $place_density {*}$seed

foreach blockage $gap_blocks { odb::dbBlockage_destroy $blockage }

# The registers placed by hand are free again for legalizing around the repairs, but for the retiming registers near
# the die's centre, which stay where they stand through every stage: the legalizations of the repair, tree and route
# stages pushed four of domain 0's registers past the centre, into domain 1's half of the strip (flow-5.0-decoder-2).
# Holding every station's registers instead took the global route from 6 to 87 edges over the reserve (trial-5.0-11).
set held_stations 0
foreach flop $fixed {
  set box [$flop getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[string match u_retime* [$flop getName]] && abs($x - $centre) < $station_hold_reach} {
    incr held_stations
    continue
  }
  $flop setPlacementStatus PLACED
}
puts "place: $held_stations retiming registers within $station_hold_reach um of the centre held in place"

# chains follow the first placement
source $::env(FLOW_DIR)/lbist_top/stitch.tcl
global_connect

check_constrained
check_macros
check_supplies -floorplanning
save_stage 4_place_global
write_verilog [stage_file 4_place_global v]
