source $::env(FLOW_DIR)/common/stage.tcl
read_db $::env(VIEW_DATABASE)

# every layer that the top uses is blocked over the die; the supply pins are its TopMetal2 straps and the VDDA pin
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
