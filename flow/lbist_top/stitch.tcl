source $::env(FLOW_DIR)/scan/masters.tcl
set scan_strip 20.0

set block [ord::get_db_block]
set db [ord::get_db]
set scan_cells [dict values $scan_masters]
set held_nets {}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_[string map {[ _ ] {}} $pin]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# a pin leaves the net that the RTL gave it; that net is kept for clearing once the chains are done
proc scan_take {iterm_or_bterm} {
  set net [$iterm_or_bterm getNet]
  if {$net ne "NULL"} {
    $iterm_or_bterm disconnect
    if {$net ni $::held_nets} { lappend ::held_nets $net }
  }
}

# a port's own net keeps the port's name, which netlists written from the layout rely on
proc scan_port_connect {block port} {
  set name [$port getName]
  set old [$block findNet $name]
  if {$old ne "NULL"} { $old rename "${name}_held" }
  set net [odb::dbNet_create $block $name]
  $port connect $net
  return $net
}

# whether a net reaches a block's input, through buffers and inverters
proc scan_reaches_block {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 1 }
    foreach {prefix output} {sg13g2_buf_ X sg13g2_inv_ Y} {
      if {[string match $prefix* [$master getName]] && [scan_reaches_block [[[$iterm getInst] findITerm $output] getNet]]} { return 1 }
    }
  }
  return 0
}

# a synchronizer's first stage travels with the flop that it feeds, so that no chain ends on it
set followers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} continue
  set name [$inst getName]
  foreach pattern $scan_sync_first {
    if {![scan_name_matches $pattern $name]} continue
    set loads {}
    foreach iterm [[scan_output_net $inst Q] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ni $scan_cells} continue
      if {[[$iterm getMTerm] getName] eq "D"} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} { error "scan: synchronizer stage $name feeds [llength $loads] flops" }
    dict set followers $name [lindex $loads 0]
  }
}
set taken [lmap second [dict values $followers] { $second getName }]

set middle [ord::dbu_to_microns [expr {[[$block getDieArea] yMax] / 2}]]
set halves {north {} south {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} continue
  if {[$inst getName] in $taken} continue
  lassign [scan_centre $inst] x y
  dict lappend halves [expr {$y > $middle ? "north" : "south"}] [list $x $y $inst]
}

# Each half of the die is split by x into eight groups of equal size, threaded through vertical strips in turn. Chain
# 4d + k runs through its group into engine d's chain k: the north groups feed engines 0 and 1, the south ones 2 and 3.
foreach {half first_domain} {north 0 south 2} {
  set flops [lsort -real -index 0 [dict get $halves $half]]
  set total [llength $flops]
  for {set group 0} {$group < 8} {incr group} {
    set domain [expr {$first_domain + $group / 4}]
    set engine_chain [expr {$group % 4}]
    set chain [expr {4 * $domain + $engine_chain}]
    set members [lrange $flops [expr {$group * $total / 8}] [expr {($group + 1) * $total / 8 - 1}]]

    set strips {}
    foreach flop $members {
      dict lappend strips [expr {int([lindex $flop 0] / $scan_strip)}] $flop
    }
    set order {}
    set upward [expr {$half eq "south"}]
    foreach strip [lsort -integer [dict keys $strips]] {
      set column [lsort -real -index 1 [dict get $strips $strip]]
      if {!$upward} { set column [lreverse $column] }
      foreach flop $column {
        set inst [lindex $flop 2]
        lappend order $inst
        if {[dict exists $followers [$inst getName]]} { lappend order [dict get $followers [$inst getName]] }
      }
      set upward [expr {!$upward}]
    }

    # An engine's timing model cannot tell that two of its inputs switch as one, so the flop that enters its chain
    # must drive no other input of a block: the last flop in the order that drives none, and is no synchronizer
    # stage, moves to the end.
    set index [expr {[llength $order] - 1}]
    while {$index >= 0} {
      set inst [lindex $order $index]
      if {![scan_reaches_block [[$inst findITerm Q] getNet]] && ![dict exists $followers [$inst getName]] \
          && [$inst getName] ni $taken} break
      incr index -1
    }
    if {$index < 0} { error "scan: every flop of chain $chain drives a block" }
    set order [concat [lreplace $order $index $index] [list $inst]]

    set port [$block findBTerm "dft_scan_in\[$chain\]"]
    if {$port eq "NULL"} { error "scan: no port dft_scan_in\[$chain\]" }
    set previous [$port getNet]
    if {$previous eq "NULL" || [llength [$previous getITerms]]} {
      scan_take $port
      set previous [scan_port_connect $block $port]
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [scan_output_net $inst Q]
    }

    # into the engine's chain, and out of it to the port through a buffer of its own
    set engine [find_macro lbist_engine *u_engine$domain]
    set engine_in [$engine findITerm "dft_scan_in\[$engine_chain\]"]
    scan_take $engine_in
    $engine_in connect $previous
    set engine_out [$engine findITerm "dft_scan_out\[$engine_chain\]"]
    scan_take $engine_out
    set from_engine [odb::dbNet_create $block "u_engine${domain}_scan_out_$engine_chain"]
    $engine_out connect $from_engine
    set port [$block findBTerm "dft_scan_out\[$chain\]"]
    scan_take $port
    set port_net [scan_port_connect $block $port]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $from_engine
    [$buffer findITerm X] connect $port_net
    lassign [$engine_out getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain holds [llength $order] top flops and engine $domain's chain $engine_chain"
  }
}

# nets that the RTL gave the scan ports and engine scan pins, with the ties and buffers that drove them, once unread
proc scan_drop_unread {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { scan_drop_unread $input }
  }
}
foreach held $held_nets {
  scan_drop_unread $held
}
