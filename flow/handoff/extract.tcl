source $::env(FLOW_DIR)/common/extraction.tcl

# the level's final DEF on the kit's LEF and, at the top, the macros' abstracts
source $::env(FLOW_DIR)/common/lef.tcl
if {$::env(HANDOFF_LEVEL) eq "lbist_top"} {
  source $::env(FLOW_DIR)/lbist_top/setup.tcl
  foreach lef $macro_lefs { read_lef $lef }
}
read_def $::env(HANDOFF_DEF)

price_as_signoff
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(HANDOFF_SPEF)

# the manifest's statement of the rules and cuts that this extraction used
set channel [open $::env(HANDOFF_EXTRACTION) w]
puts $channel "$extraction_rules and cut resistances of [join [lmap {layer ohms} $cut_resistances { list $layer $ohms }] {, }] ohm"
close $channel
