# macros add their views per corner in ::macro_liberty (corner: files) before this is sourced
define_corners slow typ fast
foreach {corner file} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  read_liberty -corner $corner $::env(KIT_DIR)/lib/sg13g2_stdcell_$file.lib
  if {[info exists ::macro_liberty] && [dict exists $::macro_liberty $corner]} {
    foreach macro [dict get $::macro_liberty $corner] { read_liberty -corner $corner $macro }
  }
}
