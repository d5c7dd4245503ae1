source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_engine/setup.tcl
source $::env(FLOW_DIR)/common/lef.tcl
source $::env(FLOW_DIR)/common/libs.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl

# outline: the given height, and the width that holds the cells at the starting utilization once flops are scan flops
source $::env(FLOW_DIR)/scan/masters.tcl
set db [ord::get_db]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_masters [$master getName]]} {
    set master [$db findMaster [dict get $scan_masters [$master getName]]]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set rows [expr {int(($die_height - 2 * $core_margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($cell_area / $utilization / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
puts [format "outline: %.2f x %.2f um die, %d rows, %.0f um2 of cells with scan flops, %.1f%% of the core" \
  $die_width $die_height $rows $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $::env(FLOW_DIR)/common/tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

source $::env(FLOW_DIR)/lbist_engine/pins.tcl

# scan flops go in before the grid is built
source $::env(FLOW_DIR)/scan/swap.tcl

save_stage 2_floorplan
