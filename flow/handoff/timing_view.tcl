source $::env(FLOW_DIR)/common/stage.tcl

# One corner a session: with several corners loaded, every view takes the slow corner's clock to output.
set corner $::env(VIEW_CORNER)
set library [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
define_corners $corner
read_liberty -corner $corner $::env(KIT_DIR)/lib/sg13g2_stdcell_$library.lib
foreach macro $::env(VIEW_MACRO_LIBERTY) {
  read_liberty -corner $corner $macro
}
read_db $::env(VIEW_DATABASE)

# The model is written from the mode's constraints without the port drivers, which would be counted into every arc,
# the clock's too. The chip adds its own.
set source [open $::env(FLOW_SDC)]
set kept {}
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} continue
  lappend kept $line
}
close $source
set sdc $::env(VIEW_SDC)
file mkdir [file dirname $sdc]
set target [open $sdc w]
puts $target [join $kept \n]
close $target

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -scene $corner -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIBERTY)
