# scan enable distribution from the west pin

# Cells and nets are named apart: the parasitics file writes a node of net N as N:k, which readers take for pin k of
# an instance N.
proc scan_enable_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "scan enable: [$inst getName] has no output"
}

# Groups of at most $::max_fanout, cut in halves across the longer side. The first half takes a whole number of groups,
# so that every group but the last is full.
proc split_groups {items} {
  set count [llength $items]
  if {$count <= $::max_fanout} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {($count + $::max_fanout - 1) / $::max_fanout}]
  set first [expr {(($groups + 1) / 2) * $::max_fanout}]
  return [concat [split_groups [lrange $sorted 0 $first-1]] [split_groups [lrange $sorted $first end]]]
}

# the smallest buffer for the pins and the wire of a group, at the kit's wire capacitance
proc buffer_for {pins wire} {
  set load [expr {$pins * 0.0044 + $wire * $::scan_enable_wire_cap}]
  foreach {master most} $::scan_enable_buffers {
    if {$load <= $most} { return $master }
  }
  return [lindex $::scan_enable_buffers end-1]
}

# Joins an input to a net, with a repeater every $::scan_enable_step um along an L from the driver, vertical first.
proc join_input {iterm net from_x from_y to_x to_y name} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set repeaters [expr {int(floor($length / $::scan_enable_step))}]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set distance [expr {$k * $::scan_enable_step}]
    set rise [expr {abs($to_y - $from_y)}]
    if {$distance <= $rise} {
      set x $from_x
      set y [expr {$from_y + ($to_y > $from_y ? $distance : -$distance)}]
    } else {
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($distance - $rise)}]
      set y $to_y
    }
    set repeater [scan_enable_buffer ${name}_repeater_$k $::scan_enable_repeater $x $y]
    [$repeater findITerm A] connect $net
    set net [output_net $repeater]
    incr ::scan_enable_count(repeaters)
  }
  $iterm connect $net
}

# A tree over the loads of one region, built level by level from the loads up; returns its root buffer.
proc region_tree {region loads} {
  set items $loads
  set level 0
  while {1} {
    incr level
    set next {}
    set index 0
    foreach group [split_groups $items] {
      set xs [lmap item $group { lindex $item 0 }]
      set ys [lmap item $group { lindex $item 1 }]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
      set wire [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set name scan_enable_${region}_${level}_$index
      set buffer [scan_enable_buffer $name [buffer_for [llength $group] $wire] $x $y]
      foreach item $group {
        lassign $item item_x item_y iterm
        join_input $iterm [output_net $buffer] $x $y $item_x $item_y ${name}_[incr joined]
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr ::scan_enable_count(buffers)
    }
    set items $next
    if {[llength $items] == 1} { return [list $level {*}[lindex $items 0]] }
  }
}

# The loads behind the buffers and inverters that placement put on a net, each with its polarity; those cells go.
proc collect_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set out [output_net $inst]
      lappend found {*}[collect_loads $out [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    } else {
      lassign [$iterm getAvgXY] found_xy x y
      lappend found [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm $inverted]
      $iterm disconnect
    }
  }
  return $found
}

proc build_scan_enable {} {
  set block [ord::get_db_block]
  set loads [lmap iterm [[[$block findBTerm dft_scan_en] getNet] getITerms] { $iterm getInst }]
  if {[llength $loads] != 1} { error "scan enable: dft_scan_en drives [llength $loads] cells, not its port buffer alone" }
  set port_buffer [lindex $loads 0]
  set trunk [output_net $port_buffer]
  lassign [[$port_buffer findITerm X] getAvgXY] found trunk_x trunk_y
  set trunk_x [ord::dbu_to_microns $trunk_x]
  set trunk_y [ord::dbu_to_microns $trunk_y]

  # strips lie outside the engine bands, the central units between them
  set north_edge 1e9
  set south_edge 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lbist_engine"} continue
    set box [$inst getBBox]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    if {$bottom > $trunk_y} {
      set north_edge [expr {min($north_edge, $top)}]
    } else {
      set south_edge [expr {max($south_edge, $bottom)}]
    }
  }

  # Loads that placement left behind an odd number of inverters get a tree of their own behind one inverter.
  set regions [dict create north {} central {} south {} inverted {}]
  set engines {}
  foreach found [collect_loads $trunk 0] {
    set load [lrange $found 0 2]
    set iterm [lindex $load 2]
    if {[lindex $found 3]} {
      dict lappend regions inverted $load
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      lappend engines $load
    } elseif {[lindex $load 1] >= $north_edge} {
      dict lappend regions north $load
    } elseif {[lindex $load 1] <= $south_edge} {
      dict lappend regions south $load
    } else {
      dict lappend regions central $load
    }
  }

  # a trunk from the port buffer to each region's root, and one to each engine pin
  array set ::scan_enable_count {buffers 0 repeaters 0}
  dict for {region loads} $regions {
    if {![llength $loads]} {
      if {$region eq "inverted"} continue
      error "scan enable: no load in the $region region"
    }
    lassign [region_tree $region $loads] levels x y root
    if {$region eq "inverted"} {
      set inverter [scan_enable_buffer scan_enable_inverter $::scan_enable_inverter $trunk_x $trunk_y]
      [$inverter findITerm A] connect $trunk
      join_input $root [output_net $inverter] $trunk_x $trunk_y $x $y scan_enable_${region}_trunk
    } else {
      join_input $root $trunk $trunk_x $trunk_y $x $y scan_enable_${region}_trunk
    }
    puts [format "scan enable: %s region, %d loads, %d levels, root at %.0f %.0f" $region [llength $loads] $levels $x $y]
  }
  foreach load $engines {
    lassign $load x y iterm
    set engine [[$iterm getInst] getName]
    join_input $iterm $trunk $trunk_x $trunk_y $x $y scan_enable_[string map {/ _ . _} $engine]_trunk
    puts [format "scan enable: %s at %.0f %.0f" [$iterm getName /] $x $y]
  }
  puts "scan enable: $::scan_enable_count(buffers) tree buffers, $::scan_enable_count(repeaters) repeaters"
}

# The tree's buffers and nets are marked dont_touch once the design repair has sized them. The enable is constant in
# both modes, so timing repair sees no path through it and would otherwise take the tree apart to save area.
proc hold_scan_enable {} {
  set nets [list [[[ord::get_db_block] findBTerm dft_scan_en] getNet]]
  set count 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        $inst setDoNotTouch 1
        lappend nets [output_net $inst]
        incr count
      }
    }
  }
  puts "scan enable: $count buffers and their nets held"
}

# Buffers and inverters, depth and area of the net tree from dft_scan_en; with the shift constraints and the enable left free,
# the latest arrival at a scan enable and the worst setup slack from the port, at the slow corner.
proc report_scan_enable {file} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm dft_scan_en] getNet]
  set nets [list [list $port_net 0]]
  set buffers 0
  set area 0.0
  set depth 0
  set loads 0
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        incr buffers
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        lappend nets [list [output_net $inst] [expr {$level + 1}]]
      } else {
        incr loads
        set depth [expr {max($depth, $level)}]
      }
    }
  }

  unset_case_analysis [get_ports dft_scan_en]
  set latest 0.0
  set latest_pin ""
  foreach pin [get_fanout -from [get_ports dft_scan_en] -endpoints_only] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  with_output_to_variable paths [list report_checks -from [get_ports dft_scan_en] -path_delay max -scenes slow \
    -format end -digits 3]
  set slack ""
  regexp -line {\s([-\d.]+) \((?:MET|VIOLATED)\)$} $paths all slack

  set channel [open $file w]
  puts $channel [format "dft_scan_en: %d loads, %d buffers over %d levels, %.1f um2 of buffers" $loads $buffers $depth $area]
  puts $channel [format "dft_scan_en: latest arrival %.3f ns at %s, worst setup slack %s ns from the port (shift, slow)" \
    $latest $latest_pin $slack]
  puts $channel $paths
  close $channel
  puts [read [set channel [open $file]]][close $channel]
}
