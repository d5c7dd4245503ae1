source $::env(FLOW_DIR)/common/stage.tcl

# the top's macros join the kit's Liberty at each corner
set level $::env(HANDOFF_LEVEL)
if {$level eq "lbist_top"} {
  source $::env(FLOW_DIR)/lbist_top/setup.tcl
  set macro_liberty $macro_libs
}
source $::flow_common/libs.tcl
read_db $::env(HANDOFF_DATABASE)

foreach corner {slow typ fast} {
  read_spef -corner $corner [file join $::env(HANDOFF_LEVEL_OUT) ${level}_$corner.spef]
}

# With the tree marked as built the helper propagates the clocks and measures every register's arrival.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
write_sdc $::env(RESOLVED_SDC)
