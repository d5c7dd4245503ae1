source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/lbist_top/setup.tcl
source $::env(FLOW_DIR)/lbist_top_eco/setup.tcl
set ::clock_tree_built 1

# release 1.0's routed top
source $::flow_common/libs.tcl
read_macro_libs
read_db $eco_start
read_constraints $::env(FLOW_SDC)
source $::flow_common/rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
set start_places [placed_cells]
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}

# existing nets by the registers that drive them, as synthesis names them
set count [lmap bit {0 1 2 3} { register_net u_result_logger.count_q $bit }]
set address [lmap bit {0 1 2 3 4 5 6 7} { register_net u_host_bridge.host_address_q $bit }]
set command [lmap bit {0 1 2 3} { register_net u_host_bridge.host_command_q $bit }]
set host_valid [register_net u_host_bridge.host_valid_q]
set run_start [register_net u_start_check.run_start_q]
set reset_n [register_net rst_n_central_q]

# the fail field of the word that the logger writes, at the data inputs of the table port's write register
set fail_field {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend fail_field [pin_net [register_inst u_table_port.result_write_data_q $bit] D]
}

global_route -start_incremental

# failing result in this run
set fail_groups {{0 3} {1 2 6} {4 5 7}}
set fail_parts {}
foreach group $fail_groups name {eco_fail_west eco_fail_centre eco_fail_east} {
  set master [dict get {2 sg13g2_or2_1 3 sg13g2_or3_1} [llength $group]]
  set pins [lrange {A B C} 0 [llength $group]-1]
  lappend fail_parts [eco_cell $master $name $pins [lmap bit $group { lindex $fail_field $bit }] X]
}
set fail_any [eco_cell sg13g2_or3_1 eco_fail_any {A B C} $fail_parts X]
set logger_write [eco_cell sg13g2_or4_1 eco_logger_write {A B C D} $count X]
set failed_q [odb::dbNet_create $block u_result_logger.failed_q]
set keep_n [eco_cell sg13g2_a21oi_1 eco_failed_keep_n {A1 A2 B1} [list $logger_write $fail_any $failed_q] Y]

# the new register's clock leaf lies some 200 um from the logger
set keep_n_drive [eco_cell sg13g2_buf_4 eco_failed_keep_drive {A} [list $keep_n] X]
set run_clear_n [eco_cell sg13g2_nor2b_1 eco_run_clear_n {A B_N} [list $run_start $reset_n] Y]
set failed_d [eco_cell sg13g2_nor2b_1 eco_failed_next {A B_N} [list $keep_n_drive $run_clear_n] Y]
set reset_tie [eco_cell sg13g2_tiehi eco_failed_tie {} {} L_HI]
set failed_flop [odb::dbInst_create $block [$db findMaster $failed_master] $failed_register]
connect_pins $failed_flop {D RESET_B Q} [list $failed_d $reset_tie $failed_q]

# register reads of ID (address 0x00) and STATUS (address 0x01)
set command_low [eco_cell sg13g2_nor3_1 eco_read_command {A B C} [lmap bit {3 2 0} { lindex $command $bit }] Y]
set register_read [eco_cell sg13g2_and3_1 eco_register_read {A B C} [list $command_low [lindex $command 1] $host_valid] X]
set address_high [eco_cell sg13g2_nor4_1 eco_address_high {A B C D} [lrange $address 4 7] Y]
set address_low [eco_cell sg13g2_nor3_1 eco_address_low {A B C} [lrange $address 1 3] Y]
set read_low [eco_cell sg13g2_and3_1 eco_read_low {A B C} [list $register_read $address_high $address_low] X]
set read_id [eco_cell sg13g2_nor2b_1 eco_read_id {A B_N} [list [lindex $address 0] $read_low] Y]
set read_status [eco_cell sg13g2_and2_1 eco_read_status {A B} [list $read_low [lindex $address 0]] X]

# the return register's bits 0 and 1 lie some 1,000 um west of the address register
set read_id_drive [eco_cell sg13g2_buf_4 eco_read_id_drive {A} [list $read_id] X]

# ID 0x4C420002 in place of 0x4C420001, and STATUS bit 12, at the return register's data inputs
set return_0 [register_inst u_host_bridge.return_data_q 0]
set return_1 [register_inst u_host_bridge.return_data_q 1]
set return_12 [register_inst u_host_bridge.return_data_q 12]
set old_0 [pin_net $return_0 D]
set old_1 [pin_net $return_1 D]
set old_12 [pin_net $return_12 D]
[$return_0 findITerm D] disconnect
[$return_1 findITerm D] disconnect
[$return_12 findITerm D] disconnect
set new_0 [eco_cell sg13g2_nor2b_1 eco_return_id_0 {A B_N} [list $read_id_drive $old_0] Y]
set new_1 [eco_cell sg13g2_or2_1 eco_return_id_1 {A B} [list $old_1 $read_id_drive] X]
set new_12 [eco_cell sg13g2_a21o_1 eco_return_failed {A1 A2 B1} [list $read_status $failed_q $old_12] X]
[$return_0 findITerm D] connect $new_0
[$return_1 findITerm D] connect $new_1
[$return_12 findITerm D] connect $new_12

# A cell on an existing net sits at the registers whose pins it shares, so that the net grows by little and the
# distance is taken by the new nets. The new register sits beside the registers of the nearest clock leaf that clocks
# registers of the same clock with room under the fanout limit, and the cells between new nets settle between their pins.
set taps [dict create \
  eco_fail_west [lmap bit {0 3} { register_inst u_table_port.result_write_data_q $bit }] \
  eco_fail_centre [lmap bit {1 2 6} { register_inst u_table_port.result_write_data_q $bit }] \
  eco_fail_east [lmap bit {4 5 7} { register_inst u_table_port.result_write_data_q $bit }] \
  eco_logger_write [lmap bit {0 1 2 3} { register_inst u_result_logger.count_q $bit }] \
  eco_fail_any [lmap bit {0 1 2 3 4 5 6 7} { register_inst u_table_port.result_write_data_q $bit }] \
  eco_failed_keep_n [lmap bit {0 1 2 3} { register_inst u_result_logger.count_q $bit }] \
  eco_failed_keep_drive [lmap bit {0 1 2 3} { register_inst u_result_logger.count_q $bit }] \
  eco_run_clear_n [list [register_inst u_start_check.run_start_q] [register_inst rst_n_central_q]] \
  eco_read_command [lmap bit {0 2 3} { register_inst u_host_bridge.host_command_q $bit }] \
  eco_register_read [list [register_inst u_host_bridge.host_command_q 1] [register_inst u_host_bridge.host_valid_q]] \
  eco_address_high [lmap bit {4 5 6 7} { register_inst u_host_bridge.host_address_q $bit }] \
  eco_address_low [lmap bit {1 2 3} { register_inst u_host_bridge.host_address_q $bit }] \
  eco_read_id [list [register_inst u_host_bridge.host_address_q 0]] \
  eco_read_status [list [register_inst u_host_bridge.host_address_q 0]] \
  eco_read_id_drive [list [register_inst u_host_bridge.host_address_q 0]] \
  eco_return_id_0 [list $return_0] \
  eco_return_id_1 [list $return_1] \
  eco_return_failed [list $return_12]]
set eco_cells [eco_cells]
dict for {name registers} $taps {
  place_beside [$block findInst $name] $registers
}
set leaf [nearest_leaf [inst_center [$block findInst eco_logger_write]] [clock_leaves] $max_fanout]
place_beside_loads $failed_flop $leaf
connect_pins $failed_flop CLK [list $leaf]
set settled [list $failed_flop]
foreach inst $eco_cells {
  if {[dict exists $taps [$inst getName]] || $inst eq $failed_flop} continue
  lappend settled $inst
}
place_at_loads [lrange $settled 1 end]

# Cells are put into free sites beside their targets, the register first, and the fill under them is removed; the
# gaps left over are filled again after routing.
place_eco_cells [concat [list $failed_flop] [lsearch -all -inline -exact -not $eco_cells $failed_flop]]
remove_overlapped_fill $eco_cells

# the scan enable's tree is held dont_touch after its repair in release 1.0, and is held so again
set failed_xy [inst_center $failed_flop]
set enable [nearest_net $failed_xy [scan_enable_nets] $max_fanout]
$enable setDoNotTouch 0
connect_pins $failed_flop SCE [list $enable]
$enable setDoNotTouch 1

# the new register takes the place of the nearest chain register's successor
join_chain $failed_flop $failed_xy
puts "eco: [$failed_flop getName] clocked by [$leaf getName], scan enable [$enable getName]"

# the stage fails if any start cell has moved
check_start_cells $start_places

# the touched nets get new guides; the router keeps every other wire
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file [stage_file 11_eco_cells_congestion rpt]
global_connect

puts "eco: [expr {[llength [$block getInsts]] - $start_cells}] cells added net of fill, [llength $eco_cells] logic cells, [dict size $touched] nets touched"
set channel [open [stage_file 11_eco_cells_touched txt] w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# estimated timing of the new paths before routing
estimate_parasitics -global_routing
report_eco_paths [stage_file 11_eco_cells rpt] $eco_cells

# the leaf must stay within the clock-path slew limit with its new register
set limits [limit_report]
set clock_misses [regexp -all -inline -line {^\S+/CLK\s.*\(VIOLATED\)$} $limits]
if {[llength $clock_misses]} {
  error "eco: clock pins over the slew limit on the estimated wires:\n[join $clock_misses \n]"
}
save_stage 11_eco_cells
