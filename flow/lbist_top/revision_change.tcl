source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_top/setup.tcl
set ::clock_tree_built 1
load_top_stage 10_eco

set block [ord::get_db_block]
set bit $::env(REVISION_BIT)

# the bit's gate inputs move from the tie-low cell's net to the tie-high cell's
set low [$block findInst "u_registers.u_revision.g_bit\[$bit\].u_low"]
set high [$block findInst "u_registers.u_revision.g_bit\[$bit\].u_high"]
if {$low eq "NULL" || $high eq "NULL"} { error "revision: no tie cells for bit $bit" }
set from [[$low findITerm L_LO] getNet]
set to [[$high findITerm L_HI] getNet]
if {$from eq "NULL"} { error "revision: bit $bit is not on its tie-low cell" }
if {$to eq "NULL"} {
  set to [odb::dbNet_create $block "u_registers.u_revision.revision_high\[$bit\]"]
  [$high findITerm L_HI] connect $to
}
set loads {}
foreach iterm [$from getITerms] {
  if {[$iterm isInputSignal]} { lappend loads $iterm }
}
if {![llength $loads]} { error "revision: the net of bit $bit has no load" }

# Only the two nets are routed again; every cell, the fill included, stays where it is.
global_route -start_incremental
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $to
}
foreach net [list $from $to] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_route -output_drc [stage_file 11_revision_drc rpt] -top_routing_layer TopMetal1 -verbose 1
set antennas [check_antennas -report_file [stage_file 11_revision_antenna rpt]]
puts "revision: bit $bit moved to [$to getName], [llength $loads] gate inputs, $antennas antenna faults"

check_placement
save_stage 11_revision
write_verilog [stage_file 11_revision v]
if {[file size [stage_file 11_revision_drc rpt]] > 0 || $antennas > 0} {
  error "revision: violations left in [stage_file 11_revision_drc rpt] or $antennas antenna faults"
}
