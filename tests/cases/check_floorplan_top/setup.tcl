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
set signal_layers Metal2-TopMetal2

# scan: the divider flops stay plain, and each acknowledge synchronizer's first stage is chained to its second
set scan_exclude {*u_monitor_if.*divider*}
set scan_sync_first {*u_ack_sync.sync_q?0?*}

# placement
set place_density 0.62
set capture_reach 50.0
