# scan flops are split by x into $scan_chains groups of equal size, and each group is threaded through vertical
# strips in turn, north and south alternately, from dft_scan_in[i] to dft_scan_out[i]
source [file join [file dirname [info script]] masters.tcl]
if {![info exists scan_strip]} { set scan_strip 20.0 }
if {![info exists scan_sync_first]} { set scan_sync_first {} }

set block [ord::get_db_block]
set db [ord::get_db]
set scan_cells [dict values $scan_masters]
set held_nets {}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_output_net {inst} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return [$pin getNet]
}

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  if {[$port getNet] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return [$port getNet]
}

# a synchronizer's first stage travels with the flop that it feeds, so that no chain ends on it
set followers {}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} continue
  set name [$inst getName]
  foreach pattern $scan_sync_first {
    if {![scan_name_matches $pattern $name]} continue
    set loads {}
    foreach iterm [[scan_output_net $inst] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ni $scan_cells} continue
      if {[[$iterm getMTerm] getName] eq "D"} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} { error "scan: synchronizer stage $name feeds [llength $loads] flops" }
    dict set followers $name [lindex $loads 0]
  }
}
set taken [lmap second [dict values $followers] { $second getName }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} continue
  if {[$inst getName] in $taken} continue
  lappend flops [list {*}[scan_centre $inst] $inst]
}

set flops [lsort -real -index 0 $flops]
set total [llength $flops]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $scan_chains}]
  set group [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set strips {}
  foreach flop $group {
    dict lappend strips [expr {int([lindex $flop 0] / $scan_strip)}] $flop
  }
  set order {}
  set upward 1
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

  set previous [scan_port_net $block "dft_scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [scan_output_net $inst]
  }

  # the scan output gets a net and a buffer of its own; whatever held it low goes
  set port [$block findBTerm "dft_scan_out\[$chain\]"]
  set held [$port getNet]
  if {$held ne "NULL"} {
    $port disconnect
    if {[$held getName] eq [$port getName]} { $held rename "[$port getName]_held" }
    if {$held ni $held_nets} { lappend held_nets $held }
  }
  set port_net [odb::dbNet_create $block [$port getName]]
  $port connect $port_net
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  lassign [scan_centre [lindex $order end]] x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain holds [llength $order] flops"
}

# ties and buffers that held the scan outputs low, once they drive nothing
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
