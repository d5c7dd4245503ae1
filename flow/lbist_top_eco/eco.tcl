source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_top/setup.tcl
source $::env(FLOW_DIR)/lbist_top_eco/setup.tcl
source $::env(ECO_HOOKS)
set ::clock_tree_built 1

# the routed top
source $::flow_common/libs.tcl
read_macro_libs
read_db $::env(ECO_START)
read_constraints $::env(FLOW_SDC)
source $::flow_common/rc.tcl

# The incremental global route takes only the connections changed after its start, so every edit follows it.
global_route -start_incremental

set block [ord::get_db_block]
set start_places [placed_cells]
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}
source $::env(ECO_PATCH)
foreach {key default} {register {} register_d {} gates {} reads {} revisions {}} {
  if {![dict exists $patch $key]} { dict set patch $key $default }
}
set report [open [stage_file 10_eco_choices txt] w]
proc note {text} {
  puts $::report $text
  puts "eco: $text"
}
set taken {}
set left_ties {}

# A new register takes a spare flop, its cone and read path take spare gates of the same group.
if {[dict get $patch register] ne ""} {
  set gates [dict get $patch gates]
  set reads [dict get $patch reads]
  if {[llength $reads] != 1} { error "eco: the patch changes [llength $reads] read path registers, not one" }
  set read [lindex $reads 0]
  set return_register [$block findInst [dict get $read register]]
  if {$return_register eq "NULL"} { error "eco: the base has no register [dict get $read register]" }
  set return_point [inst_center $return_register]
  set kinds [concat [lmap gate $gates { dict get $gate kind }] [list [dict get $read kind] register]]

  # The spare group nearest the loads: each free group with every kind the patch needs is costed by the distance from
  # its centre to the nearest pin of each net that the patch joins, the return register counted twice for the read path.
  set costs {}
  dict for {group cells} [spare_groups] {
    set masters [lmap cell $cells { [$cell getMaster] getName }]
    set complete 1
    foreach kind $kinds {
      set master [dict get $spare_masters $kind]
      if {[llength [lsearch -all -exact $masters $master]] < [llength [lsearch -all -exact $kinds $kind]]} { set complete 0 }
    }
    if {!$complete} continue
    set center [group_center $cells]
    set cost [expr {2 * [distance $center $return_point]}]
    foreach gate $gates {
      dict for {pin value} [dict get $gate inputs] {
        if {[dict exists $value nets]} {
          set cost [expr {$cost + [net_reach [nearest_of [dict get $value nets] $center] $center]}]
        }
      }
    }
    set cost [expr {$cost + [net_reach [nearest_of [dict get $read select] $center] $center]}]
    set cost [expr {$cost + [net_reach [$block findNet [dict get $read old]] $center]}]
    lappend costs [list $cost $group $center]
  }
  if {![llength $costs]} { error "eco: no free spare group holds the kinds $kinds" }
  set costs [lsort -real -index 0 $costs]
  note "spare groups by summed distance to the patch's pins (um): [join [lmap entry [lrange $costs 0 4] {
    format {%s %s} [lindex $entry 1] [microns [lindex $entry 0]] }] {, }]"
  lassign [lindex $costs 0] cost group center
  set cells [dict get [spare_groups] $group]
  note "group $group chosen, centre at [microns [lindex $center 0]] [microns [lindex $center 1]] um"

  # spare cells for the derived gates
  foreach kind $kinds {
    set master [dict get $spare_masters $kind]
    set inst NULL
    foreach cell $cells {
      if {[[$cell getMaster] getName] eq $master && [lsearch -exact $taken $cell] < 0} {
        set inst $cell
        break
      }
    }
    lappend taken $inst
  }
  # spare cells are held dont_touch from their placement on; the used ones are freed for the edit and held again after
  foreach inst $taken { $inst setDoNotTouch 0 }
  set used {}
  set index 0
  foreach gate $gates {
    dict set used [dict get $gate name] [lindex $taken $index]
    incr index
  }
  set mux [lindex $taken $index]
  set flop [lindex $taken end]
  note "used cells: [join [lmap inst $taken { $inst getName }] { }]"
  set register_name [dict get $patch register]
  set register_net_name [string range $register_name 0 [expr {[string first {$_} $register_name] - 1}]]

  # new nets: the register's output, each gate's output and the return register's new next state
  set nets [dict create register [output_net $flop Q $register_net_name]]
  foreach gate $gates {
    set inst [dict get $used [dict get $gate name]]
    dict set nets [dict get $gate name] [output_net $inst [dict get $gate output] "${register_net_name}_[dict get $gate name]"]
  }
  set return_name [string range [dict get $read register] 0 [expr {[string first {$_} [dict get $read register]] - 1}]]
  regsub {_q(\[\d+\])?$} $return_name {_next\1} read_name
  set read_net [output_net $mux X $read_name]

  # gate inputs, each from the nearest net that carries its function
  foreach gate $gates {
    set inst [dict get $used [dict get $gate name]]
    dict for {pin value} [dict get $gate inputs] {
      if {[dict exists $value net]} {
        set net [dict get $nets [dict get $value net]]
        set why "new net"
      } else {
        set net [nearest_of [dict get $value nets] [inst_center $inst]]
        set why "nearest pin [microns [net_reach $net [inst_center $inst]]] um away, of [llength [dict get $value nets]] nets with the function"
      }
      lappend left_ties [move_pin $inst $pin $net]
      note "[$inst getName]/$pin ([dict get $gate kind] from [dict get $gate from] of the patched synthesis) on [$net getName], $why"
    }
  }
  set d_net [dict get $nets [dict get $patch register_d net]]
  lappend left_ties [move_pin $flop D $d_net]
  note "[$flop getName]/D on [$d_net getName]; RESET_B stays on its tie-high net, as the RTL's reset is synchronous"

  # read path: the select keeps the base's next state or takes the new register
  set select [nearest_of [dict get $read select] [inst_center $mux]]
  set select_reach [microns [net_reach $select [inst_center $mux]]]
  set old [$block findNet [dict get $read old]]
  set old_reach [microns [net_reach $old [inst_center $mux]]]
  lappend left_ties [move_pin $mux S $select]
  lappend left_ties [move_pin $mux A0 $old]
  lappend left_ties [move_pin $mux A1 [dict get $nets register]]
  move_pin $return_register D $read_net
  note "[$mux getName] S on [$select getName] (nearest pin $select_reach um away, of [llength [dict get $read select]] nets with\
    the function), A0 on [$old getName] ($old_reach um), A1 on the register, X to [$return_register getName]/D,\
    [microns [distance [inst_center $mux] $return_point]] um away"

  # clock from the nearest leaf with a free load that carries clk through buffers alone, as the RTL register's clock
  # a spare flop in an empty margin already stands on the leaf that the tree stage kept for it
  set flop_point [inst_center $flop]
  set clock_now [[$flop findITerm CLK] getNet]
  if {$clock_now ne "NULL" && [lsearch -exact [lmap net [clock_leaves] { $net getName }] [$clock_now getName]] >= 0} {
    note "[$flop getName]/CLK stays on [$clock_now getName], the leaf that the tree stage kept for it"
  } else {
    set leaves [nets_with_room [clock_leaves] $flop_point $max_fanout 3]
    if {![llength $leaves]} { error "eco: no ungated clock leaf with room" }
    lassign [lindex $leaves 0] reach leaf
    lappend left_ties [move_pin $flop CLK $leaf]
    note "[$flop getName]/CLK on [$leaf getName], [expr {[load_count $leaf] - 1}] loads before, nearest load\
      [microns $reach] um; next: [join [lmap entry [lrange $leaves 1 end] { format {%s %s um} [[lindex $entry 1] getName] [microns [lindex $entry 0]] }] {, }]"
  }

  # scan enable from the nearest leaf of its tree with room
  set enables [nets_with_room [scan_enable_leaves] $flop_point $max_fanout 3]
  if {![llength $enables]} { error "eco: no scan enable leaf with room" }
  lassign [lindex $enables 0] reach enable
  lappend left_ties [move_pin $flop SCE $enable]
  $enable setDoNotTouch 1
  note "[$flop getName]/SCE on [$enable getName], [expr {[load_count $enable] - 1}] loads before, nearest load [microns $reach] um"

  # the new register goes into the nearest chain link of the top, between a register and its successor
  set links [chain_links $flop_point 3]
  if {![llength $links]} { error "eco: no chain link found" }
  lassign [lindex $links 0] reach previous link_net next
  lappend left_ties [move_pin $flop SCD $link_net]
  $next disconnect
  $next connect [dict get $nets register]
  note "chain [$previous getName] -> [$flop getName] -> [[$next getInst] getName], link [microns $reach] um away"
}

# revision: each changed bit's gate inputs move from the tie cell that carries them to the bit's other tie cell
foreach bit [dict get $patch revisions] {
  set sides {}
  foreach {side pin} {low L_LO high L_HI} {
    set inst [$block findInst "u_registers.u_revision.g_bit\[$bit\].u_$side"]
    if {$inst eq "NULL"} { error "eco: revision bit $bit has no tie-$side cell" }
    set net [[$inst findITerm $pin] getNet]
    set loads {}
    if {$net ne "NULL"} {
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    }
    dict set sides $side [list $inst $pin $net $loads]
  }
  set loaded [lmap side {low high} { expr {[llength [lindex [dict get $sides $side] 3]] ? $side : [continue]} }]
  if {[llength $loaded] != 1} { error "eco: revision bit $bit has loads on [llength $loaded] of its two tie cells" }
  set from_side [lindex $loaded 0]
  set to_side [expr {$from_side eq "low" ? "high" : "low"}]
  lassign [dict get $sides $from_side] from_inst from_pin from loads
  lassign [dict get $sides $to_side] to_inst to_pin to

  # The other tie cell has no route in the base, and the router reaches its pin as it stands: on a release 4.0 layout
  # all eight bits moved up and back down with no violation. Where it could not, the stage stops on the router's fault
  # rather than taking another tie cell.
  if {$to eq "NULL"} {
    set to [odb::dbNet_create $block "u_registers.u_revision.revision_$to_side\[$bit\]"]
    [$to_inst findITerm $to_pin] connect $to
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $to
  }
  note "revision bit $bit: [llength $loads] gate inputs from the tie-$from_side net [$from getName] to the tie-$to_side net\
    [$to getName] of [$to_inst getName]"
}
foreach inst $taken { $inst setDoNotTouch 1 }
foreach net [lsort -unique $left_ties] {
  if {$net ne "NULL" && [string match spare_g* [$net getName]]} { $net setDoNotTouch 1 }
}

# Touched nets: every net whose pins changed. They alone lose their wires; every cell stays where it is.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
note "[llength $touched] nets touched: [join [lsort [lmap net $touched { $net getName }]] { }]"
set channel [open [stage_file 10_eco_touched txt] w]
puts $channel [join [lsort [lmap net $touched { $net getName }]] \n]
close $channel
check_start_cells $start_places
if {[info exists ::env(ECO_DRY)]} {
  puts "eco: dry run, nothing routed"
  exit
}

foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file [stage_file 10_eco_congestion rpt]
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    error "eco: the touched net [$net getName] has no global route"
  }
}
# Every other net with wires is held as special wiring for the detailed route, which routes the touched nets around
# it and moves none of it. A dont_touch net can still be moved to make way. The held nets keep their wiring in the
# final database, which is the base DEF with the touched nets' new wiring spliced in.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $touched $net] >= 0} continue
  lappend held $net [hold_as_special $net]
}
note "[expr {[llength $held] / 2}] untouched nets held as special wiring for the detailed route"
set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_route -output_drc [stage_file 10_eco_drc rpt] -top_routing_layer TopMetal1 -verbose 1
set antennas [check_antennas -report_file [stage_file 10_eco_antenna rpt]]
note "detailed route of the touched nets: [expr {[file size [stage_file 10_eco_drc rpt]] > 0 ? {violations left} : {no violation}}], $antennas antenna faults"
close $report
check_start_cells $start_places

foreach {net wire} $held { release_special $net $wire }
if {[file size [stage_file 10_eco_drc rpt]] > 0 || $antennas > 0} {
  error "eco: violations left in [stage_file 10_eco_drc rpt] or $antennas antenna faults on the touched nets"
}

# the whole layout is checked again: wiring, spacing, antennas, placement and supplies
set_routing_layers -signal $signal_layers -clock $signal_layers
check_routed_layout [stage_file 10_eco_drc rpt] TopMetal1
set opens [count_wiring_faults]
set antennas [check_antennas -report_file [stage_file 10_eco_antenna rpt]]
check_start_cells $start_places
check_placement
check_supplies
check_power_grid -net VDDA
save_stage 10_eco
write_verilog [stage_file 10_eco v]

# figures of the routed ECO in both modes
read_scaled_parasitics 10_eco
set report [stage_file 10_eco rpt]
report_design_area > $report
set violations 0
file delete [stage_file 10_eco_paths rpt]
foreach {mode sdc} [list func $::env(FLOW_SDC) shift $shift_sdc] {
  read_sdc $sdc
  foreach corner {slow typ fast} {
    set slacks {}
    foreach side {max min} {
      lappend slacks [format %.3f [get_property [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0] slack]]
    }
    set channel [open $report a]
    puts $channel "$mode $corner setup [lindex $slacks 0] hold [lindex $slacks 1]"
    close $channel
  }
  set limits [limit_report]
  incr violations [count_violations $limits]
  set channel [open $report a]
  puts $channel $limits
  close $channel
  if {[dict get $patch register] ne ""} { report_new_paths [stage_file 10_eco_paths rpt] $mode }
}
puts [read [set channel [open $report]]][close $channel]
if {[file exists [stage_file 10_eco_paths rpt]]} {
  puts [read [set channel [open [stage_file 10_eco_paths rpt]]]][close $channel]
}

# the stage fails on a router violation, an open, an antenna fault or a limit broken at any corner in either mode
if {[file size [stage_file 10_eco_drc rpt]] > 0 || $opens > 0 || $antennas > 0 || $violations} {
  error "eco: [file size [stage_file 10_eco_drc rpt]] bytes of violations in [stage_file 10_eco_drc rpt], $opens wiring\
    faults, $antennas antenna faults, $violations pins over a limit"
}
