# settings come from the environment, as tools.mk sets them
set kit $::env(KIT_DIR)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[info exists ::env(SYNTH_LIBS)]} {
  foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
}
read_lef $kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef

# scan flops come from the swap after the floorplan, so synthesis maps to their plain twins; the
# clock gate with a test enable is barred by the library but instantiated behind the wrapper
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers pair by name with the source, as the register-level sign-off check expects
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# blocks hardened on their own, such as the engine at the top, stay instances
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $box }
}
read_rtl -top $::env(SYNTH_TOP) {*}$boxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# cells that must reach the layout as instantiated, such as the revision's tie cells
if {[info exists ::env(SYNTH_DONT_TOUCH)]} {
  foreach pattern $::env(SYNTH_DONT_TOUCH) {
    set cells [get_cells -hierarchical $pattern]
    if {![llength $cells]} { error "no cell matches $pattern" }
    set_dont_touch $cells
  }
}

synthesize -stages $reports/stages
write_netlist $::env(SYNTH_NETLIST)

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 5 > $reports/paths.txt
