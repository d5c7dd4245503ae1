source $::env(FLOW_DIR)/common/stage.tcl
read_db $::env(HANDOFF_DATABASE)

extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
