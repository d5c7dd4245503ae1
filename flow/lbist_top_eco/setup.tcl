# spare cells by the kind that the patch asks for
set spare_masters {
  a21oi sg13g2_a21oi_1 nor2 sg13g2_nor2_2 nand2 sg13g2_nand2_2 and2 sg13g2_and2_2 or2 sg13g2_or2_2
  xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_2 inv sg13g2_inv_2 buf sg13g2_buf_8 register sg13g2_sdfrbpq_1
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is on no net" }
  return $net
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

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {dbu} {
  return [format %.1f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  return $loads
}

# the pin of a net nearest to a point, and its distance
proc net_reach {net point} {
  set best 1e30
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [distance [inst_center [$iterm getInst]] $point])}]
  }
  return $best
}

# the net of a list whose nearest pin lies closest to a point
proc nearest_of {names point} {
  set block [ord::get_db_block]
  set best NULL
  set best_distance 1e30
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: the base has no net $name" }
    set reach [net_reach $net $point]
    if {$reach < $best_distance} {
      set best $net
      set best_distance $reach
    }
  }
  return $best
}

# Spare cells by group: a cell is free while every input is on a tie net of the spare groups and no output has a net.
proc spare_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName]]} continue
    set group [lindex [regexp -inline {^(spare_g\d+)_} [$inst getName]] 1]
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ![string match spare_g* [$net getName]]} { set free 0 }
      } elseif {$net eq "NULL" || ![regexp {^spare_g\d+_(low|high)_\d+$} [$net getName]]} {
        set free 0
      }
    }
    if {$free} { dict lappend groups $group $inst }
  }
  return $groups
}

proc group_center {cells} {
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    lassign [inst_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

proc free_cell {cells master} {
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq $master} { return $inst }
  }
  return NULL
}

# clock nets whose path from the clock port runs through buffers and inverter pairs alone, so no clock gate stands in it
proc ungated_clock {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return [expr {$inversions % 2 == 0}] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [pin_net $driver A]
  }
  return 0
}

# nets that drive the clock pins of the top's registers and nothing else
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

# nets that drive the scan enable pins of registers and nothing else
proc scan_enable_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_g* [$net getName]]} continue
    set sinks 0
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCE"} { incr sinks } else { incr other }
    }
    if {$sinks > 0 && $other == 0} { lappend leaves $net }
  }
  return $leaves
}

# the nets with room for one more load, nearest first by their nearest load
proc nets_with_room {nets point limit count} {
  set ranked {}
  foreach net $nets {
    if {[load_count $net] >= $limit} continue
    lappend ranked [list [net_reach $net $point] $net]
  }
  return [lrange [lsort -real -index 0 $ranked] 0 $count-1]
}

# The chain link nearest to a point: a register of the top whose output drives one successor's scan input directly.
# Synchronizer stages and spare cells are left alone.
proc chain_links {point count} {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_g* [$inst getName]]} continue
    if {[string match $::scan_sync_first [$inst getName]] || [string match *u_ack_sync* [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next $iterm }
    }
    if {[llength $next] != 1} continue
    if {[string match *u_ack_sync* [[[lindex $next 0] getInst] getName]]} continue
    lappend links [list [distance [inst_center $inst] $point] $inst $net [lindex $next 0]]
  }
  return [lrange [lsort -real -index 0 $links] 0 $count-1]
}

# every cell with master, place and orientation, fill and antenna cells too
proc placed_cells {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  if {[llength [$block getInsts]] != [dict size $placed]} {
    lappend faults "[expr {[llength [$block getInsts]] - [dict size $placed]}] cells added"
  }
  if {[llength $faults]} { error "eco: [llength $faults] cells changed, such as [lrange $faults 0 4]" }
}

# input pin to a net; the tie net it leaves, if any, is returned
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [[$inst getMaster] getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  return $old
}

# an output pin onto a new net of the given name
proc output_net {inst pin name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { error "eco: a net $name exists already" }
  set net [odb::dbNet_create $block $name]
  [$inst findITerm $pin] connect $net
  return $net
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

# A net's wiring as special wiring of the same shapes, which the detailed router treats as fixed. The net's own wire
# is detached meanwhile and returned by release_special.
proc hold_as_special {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  return $wire
}

proc release_special {net wire} {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
  $wire attach $net
}

# the new register's paths at each corner: the worst into its data and scan inputs and the worst from it, with their
# other ends
proc report_new_paths {file mode} {
  set register [string range [dict get $::patch register] 0 [expr {[string first {$_} [dict get $::patch register]] - 1}]]
  set net [[ord::get_db_block] findNet $register]
  if {$net eq "NULL"} { error "eco: no net $register" }
  set flop ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set flop [[$iterm getInst] getName] }
  }
  if {$flop eq ""} { error "eco: the net $register has no driver" }
  set channel [open $file a]
  foreach corner {slow typ fast} {
    foreach side {max min} {
      set fields [list $mode $corner [dict get {max setup min hold} $side]]
      foreach {label options} [list into "-to [get_pins $flop/D]" scan "-to [get_pins $flop/SCD]" from "-from [get_cells $flop]"] {
        set path [lindex [find_timing_paths {*}$options -path_delay $side -corner $corner -sort_by_slack] 0]
        if {$path eq ""} {
          lappend fields "$label none"
          continue
        }
        set end [expr {$label eq "from" ? [get_full_name [get_property $path endpoint]] : [get_full_name [get_property $path startpoint]]}]
        lappend fields [format "%s %.3f %s" $label [get_property $path slack] $end]
      }
      puts $channel [join $fields "  "]
    }
  }
  close $channel
}
