# release 1.0's routed top, and the register that release 1.1 adds, named as synthesis of the patched RTL names it
set eco_start $::env(ECO_START)
set failed_register {u_result_logger.failed_q$_SDFFE_PP0P_}
set failed_master sg13g2_sdfrbpq_1

# rows searched on each side of a cell's target, and the reach along a row, in um
set eco_row_reach 4
set eco_site_reach 60.0

# registers by the name that synthesis gives them, before its suffix of cell kind
proc register_inst {name {bit ""}} {
  if {![info exists ::registers]} {
    foreach inst [[ord::get_db_block] getInsts] {
      set full [$inst getName]
      set end [string first {$_} $full]
      if {$end > 0 && [$inst findITerm CLK] ne "NULL"} { dict lappend ::registers [string range $full 0 $end-1] $inst }
    }
  }
  set key [expr {$bit eq "" ? $name : "$name\\\[$bit\\\]"}]
  if {![dict exists $::registers $key] || [llength [dict get $::registers $key]] != 1} {
    error "eco: no single register $key"
  }
  return [lindex [dict get $::registers $key] 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is on no net" }
  return $net
}

proc register_net {name {bit ""}} {
  return [pin_net [register_inst $name $bit] Q]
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

proc connect_pins {inst pins nets} {
  foreach pin $pins net $nets {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [[$inst getMaster] getName] has no pin $pin" }
    $iterm connect $net
  }
}

# a new cell on the given nets, with a new net on its output
proc eco_cell {master name pins nets output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  connect_pins $inst $pins $nets
  set net [odb::dbNet_create $block ${name}_out]
  connect_pins $inst [list $output] [list $net]
  return $net
}

proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} { lappend cells $inst }
  }
  return $cells
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell aims at the mean place of the other pins on its nets; new cells move with each other for a few rounds.
proc place_at_loads {cells} {
  set core [[ord::get_db_block] getCoreArea]
  foreach inst $cells {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    $inst setPlacementStatus PLACED
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $cells {
      set sum_x 0
      set sum_y 0
      set pins 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          lassign [inst_center [$other getInst]] x y
          incr sum_x $x
          incr sum_y $y
          incr pins
        }
      }
      if {$pins == 0} continue
      set master [$inst getMaster]
      $inst setLocation [expr {$sum_x / $pins - [$master getWidth] / 2}] [expr {$sum_y / $pins - [$master getHeight] / 2}]
    }
  }
}

# clock nets whose path from the clock port runs through buffers alone, so that no clock gate stands in it
proc ungated_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return 1 }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return 0 }
    set net [pin_net $driver A]
  }
  return 0
}

# nets that drive the clock pins of registers and nothing else
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set sinks 0
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      } else {
        incr other
      }
    }
    if {$sinks > 0 && $other == 0 && [ungated_clock $net]} { lappend leaves $net }
  }
  return $leaves
}

proc scan_enable_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  return $loads
}

# the net with room for one more load whose nearest load lies closest to a point
proc nearest_net {point nets limit} {
  lassign $point x y
  set best NULL
  set best_distance 1e30
  foreach net $nets {
    if {[load_count $net] >= $limit} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [inst_center [$iterm getInst]] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} { error "eco: no net with room for a load" }
  return $best
}

# the leaf with room for one more register whose registers lie nearest, on the mean of their places
proc nearest_leaf {point leaves limit} {
  lassign $point x y
  set best NULL
  set best_distance 1e30
  foreach net $leaves {
    if {[load_count $net] >= $limit} continue
    lassign [load_center $net] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "eco: no clock leaf with room for a register" }
  return $best
}

proc load_center {net} {
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getPlacementStatus] eq "NONE"} continue
    lassign [inst_center [$iterm getInst]] load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
    incr loads
  }
  return [list [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]]
}

proc place_beside {inst registers} {
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    lassign [inst_center $register] x y
    incr sum_x $x
    incr sum_y $y
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / [llength $registers] - [$master getWidth] / 2}] \
    [expr {$sum_y / [llength $registers] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc place_beside_loads {inst net} {
  lassign [load_center $net] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

# The new register goes into the chain link nearest to it: the link's register drives its successor's scan input
# directly, and the new register is put between them. Synchronizer stages are left alone.
proc join_chain {flop point} {
  lassign $point x y
  set best {}
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $flop || [$inst findITerm SCD] eq "NULL" || [$inst getPlacementStatus] eq "NONE"} continue
    if {[string match $::scan_sync_first [$inst getName]] || [string match *u_ack_sync* [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next $iterm }
    }
    if {[llength $next] != 1} continue
    if {[string match *u_ack_sync* [[[lindex $next 0] getInst] getName]]} continue
    lassign [inst_center $inst] link_x link_y
    set distance [expr {abs($link_x - $x) + abs($link_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $inst $net [lindex $next 0]]
      set best_distance $distance
    }
  }
  if {$best eq {}} { error "eco: no chain link found" }
  lassign $best previous net next
  connect_pins $flop SCD [list $net]
  $next disconnect
  $next connect [pin_net $flop Q]
  puts "eco: chain [$previous getName] -> [$flop getName] -> [[$next getInst] getName]"
}

# the free span of sites nearest to a cell's target within a reach of rows and of distance along them
proc free_span {inst rows taken reach_x reach_rows} {
  lassign [$inst getLocation] target_x target_y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set near {}
  foreach span $taken {
    lassign $span x0 y0 x1 y1
    if {$x1 <= $target_x - $reach_x || $x0 >= $target_x + $reach_x + $width} continue
    if {$y1 <= $target_y - ($reach_rows + 1) * $height || $y0 >= $target_y + ($reach_rows + 2) * $height} continue
    lappend near $span
  }
  set best {}
  set best_cost 1e30
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 orient site row_top
    if {abs($row_y - $target_y) > $reach_rows * $height} continue
    set low [expr {max($row_x0, $target_x - $reach_x)}]
    set high [expr {min($row_x1 - $width, $target_x + $reach_x)}]
    set blocked {}
    foreach span $near {
      lassign $span x0 y0 x1 y1
      if {$y1 <= $row_y || $y0 >= $row_top} continue
      lappend blocked [list $x0 $x1]
    }
    for {set x [expr {$row_x0 + (($low - $row_x0 + $site - 1) / $site) * $site}]} {$x <= $high} {incr x $site} {
      set free 1
      foreach span $blocked {
        if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set cost [expr {abs($x - $target_x) + abs($row_y - $target_y)}]
      if {$cost < $best_cost} {
        set best [list $x $row_y $orient]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Each new cell takes the nearest span of free sites, counting fill as free, in its row or a row nearby. The fill that
# lies in the span is removed afterwards; no other cell moves.
proc place_eco_cells {cells} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
  }
  set taken {}
  foreach other [$block getInsts] {
    if {[lsearch -exact $cells $other] >= 0 || [[$other getMaster] getType] eq "CORE_SPACER"} continue
    set box [$other getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set unit [$block getDbUnitsPerMicron]
  foreach inst $cells {
    set best {}
    for {set scale 1} {$best eq {} && $scale <= 64} {set scale [expr {$scale * 2}]} {
      set best [free_span $inst $rows $taken [expr {int($scale * $::eco_site_reach * $unit)}] [expr {$scale * $::eco_row_reach}]]
    }
    if {$best eq {}} {
      lassign [$inst getLocation] target_x target_y
      error "eco: no free sites near [$inst getName] at [expr {$target_x / $unit}] [expr {$target_y / $unit}]"
    }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# start cells other than fill, with their places
proc placed_cells {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $placed
}

proc check_start_cells {placed} {
  set block [ord::get_db_block]
  set faults {}
  dict for {name place} $placed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name removed"
    } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $place} {
      lappend faults "$name moved or resized"
    }
  }
  if {[llength $faults]} { error "eco: [llength $faults] start cells changed, such as [lrange $faults 0 4]" }
}

# fill under the new cells
proc remove_overlapped_fill {cells} {
  set block [ord::get_db_block]
  set removed 0
  foreach fill [$block getInsts] {
    if {[[$fill getMaster] getType] ne "CORE_SPACER"} continue
    set box [$fill getBBox]
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$box xMin] < [$cell xMax] && [$cell xMin] < [$box xMax] && [$box yMin] < [$cell yMax] && [$cell yMin] < [$box yMax]} {
        odb::dbInst_destroy $fill
        incr removed
        break
      }
    }
  }
  puts "eco: $removed fill cells removed under the new cells"
  return $removed
}

# worst setup and hold through each new cell's output, in both modes
proc report_eco_paths {file cells} {
  set channel [open $file w]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slacks {}
      foreach side {max min} {
        set paths [find_timing_paths -through $pin -path_delay $side -sort_by_slack]
        lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      }
      puts $channel [format "%-40s setup %8s  hold %8s" [$inst getName] {*}$slacks]
    }
  }
  close $channel
}

# Sign-off extracts with the kit's rules and scales the capacitance by corner, and the reports here do the same.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
proc read_scaled_parasitics {stage} {
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  write_spef [stage_file $stage spef]
  set channel [open [stage_file $stage spef]]
  set text [read $channel]
  close $channel
  dict for {corner scale} $::capacitance_scale {
    set scaled $text
    if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled]} {
      error "[stage_file $stage spef] has no capacitance unit of 1 PF"
    }
    set channel [open [stage_file ${stage}_$corner spef] w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner [stage_file ${stage}_$corner spef]
  }
}

# the pins over a slew, capacitance or fanout limit at any corner
proc limit_report {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [utl::redirectStringEnd]
}
proc count_violations {text} {
  return [llength [regexp -all -inline -line {\(VIOLATED\)$} $text]]
}

proc eco_cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco_* [$inst getName]] || [$inst getName] eq $::failed_register} { lappend names $inst }
  }
  return $names
}

# the two new paths at each corner: into the new register from the logger, and from it to the STATUS read
proc report_new_paths {file mode} {
  set flop [get_cells $::failed_register]
  set return [get_pins -hierarchical {u_host_bridge.return_data_q\[12\]$_DFF_P_/D}]
  if {![llength $return]} { error "eco: no data pin of the return register's bit 12" }
  set channel [open $file a]
  foreach corner {slow typ fast} {
    foreach side {max min} {
      set into [lindex [find_timing_paths -to [get_pins -of_objects $flop -filter "name == D"] -path_delay $side \
        -corner $corner -sort_by_slack] 0]
      set out [lindex [find_timing_paths -from $flop -to $return -path_delay $side -corner $corner -sort_by_slack] 0]
      puts $channel [format "%-5s %-4s %s  logger to register %8.3f from %-40s  register to STATUS read %8.3f" $mode \
        $corner [dict get {max setup min hold} $side] [get_property $into slack] \
        [get_full_name [get_property $into startpoint]] [get_property $out slack]]
    }
  }
  close $channel
}
