# clock and scan enable tree figures of a final database, for the run records

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/$::env(TREE_LEVEL)/setup.tcl
source $::env(FLOW_DIR)/common/clock_slew.tcl
set ::clock_tree_built 1
if {$::env(TREE_LEVEL) eq "lbist_top"} {
  load_top_stage $::env(TREE_STAGE)
} else {
  load_stage $::env(TREE_STAGE)
}
set_propagated_clock [all_clocks]
foreach corner {slow typ fast} {
  read_spef -corner $corner [string map [list @ $corner] $::env(TREE_SPEF)]
}

# buffers and inverters of the clock network
set cells 0
set area 0.0
foreach net [clock_network_nets clk] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

# power of the clock group at the typical corner, with the constraints' default activity
with_output_to_variable power [list report_power -scene typ]
if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $power all clock_power]} {
  error "tree figures: no clock group in the power report"
}
puts [format "tree: %s %s, %d clock buffers and inverters (%.0f um2), clock power %.2f mW at the typical corner" \
  $::env(TREE_LEVEL) $::env(TREE_STAGE) $cells $area [expr {$clock_power * 1000}]]

if {$::env(TREE_LEVEL) eq "lbist_top"} {
  source $::env(FLOW_DIR)/lbist_top/scan_enable.tcl
  read_sdc $shift_sdc
  report_scan_enable $::env(TREE_REPORT)
}
