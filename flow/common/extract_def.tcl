source $::env(FLOW_DIR)/common/extraction.tcl

# a level's DEF on the kit's LEF and, at the top, the macros' abstracts
source $::env(FLOW_DIR)/common/lef.tcl
if {$::env(EXTRACT_LEVEL) eq "lbist_top"} {
  source $::env(FLOW_DIR)/lbist_top/setup.tcl
  foreach lef $macro_lefs { read_lef $lef }
}
read_def $::env(EXTRACT_DEF)

price_as_signoff
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)

# the statement of the rules and cuts that this extraction used, for a manifest
if {[info exists ::env(EXTRACT_NOTE)]} {
  set channel [open $::env(EXTRACT_NOTE) w]
  puts $channel "$extraction_rules and cut resistances of [join [lmap {layer ohms} $cut_resistances { list $layer $ohms }] {, }] ohm"
  close $channel
}
