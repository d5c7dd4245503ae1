set design lbist_top

# outline
set die_width 2820.0
set die_height 2020.0
set core_margin_x 9.60
set core_margin_y 3.78

# bands from south to north, in um, centred in the die
set bands {
  south_strip 115
  south_engines 485
  south_channel 60
  row_s 192
  row_m 212
  central_channel 100
  row_n 192
  north_channel 60
  north_engines 485
  north_strip 115
}
set engine_gap 40.0
set sram_row_span 2434.0
set sram_gap 40.0

# monitor at the south edge centre
set monitor_keepout 20.0
set vdda_width 4.0

# pins
set channel_pin_layer Metal4
set west_pin_layer Metal3
set west_pin_pitch 4.20
set pin_margin 9.60

# routing
set signal_layers Metal2-TopMetal1

# scan: the divider flops stay plain, and each acknowledge synchronizer's first stage is chained to its second
set scan_exclude {*u_monitor_if.divider_q*}
set scan_sync_first {*u_ack_sync.sync_q?0?*}

# placement
set place_density 0.62
set capture_reach 50.0

# views of the macros
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set record_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set table_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_lefs [list \
  $sram_dir/lef/$record_sram.lef \
  $sram_dir/lef/$table_sram.lef \
  $::env(ENGINE_VIEWS)/lbist_engine.lef \
  views/vt_monitor.lef]
set macro_libs [dict create \
  slow [list $sram_dir/lib/${record_sram}_slow_1p08V_125C.lib $sram_dir/lib/${table_sram}_slow_1p08V_125C.lib \
    $::env(ENGINE_VIEWS)/lbist_engine_slow.lib views/vt_monitor_slow.lib] \
  typ [list $sram_dir/lib/${record_sram}_typ_1p20V_25C.lib $sram_dir/lib/${table_sram}_typ_1p20V_25C.lib \
    $::env(ENGINE_VIEWS)/lbist_engine_typ.lib views/vt_monitor_typ.lib] \
  fast [list $sram_dir/lib/${record_sram}_fast_1p32V_m55C.lib $sram_dir/lib/${table_sram}_fast_1p32V_m55C.lib \
    $::env(ENGINE_VIEWS)/lbist_engine_fast.lib views/vt_monitor_fast.lib]]

proc read_macro_libs {} {
  dict for {corner libs} $::macro_libs {
    foreach lib $libs { read_liberty -corner $corner $lib }
  }
}

# a saved stage with the Liberty of the kit and of the macros
proc load_top_stage {stage} {
  source $::flow_common/libs.tcl
  read_macro_libs
  read_db [stage_file $stage odb]
  read_constraints $::env(FLOW_SDC)
  source $::flow_common/rc.tcl
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "[llength $found] instances of $master match $pattern" }
  return [lindex $found 0]
}
