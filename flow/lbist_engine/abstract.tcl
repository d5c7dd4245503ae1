source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/lbist_engine/setup.tcl
source $::env(FLOW_DIR)/common/lef.tcl
read_db $::env(VIEW_DATABASE)

# every layer that the engine uses, Metal5 of its grid too, is blocked over the outline, so the top crosses it on TopMetal1
write_abstract_lef -bloat_occupied_layers [file join $::env(FLOW_OUT) $design.lef]
