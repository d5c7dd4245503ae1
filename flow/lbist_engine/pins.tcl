lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set track 0.48

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# outer edge: each channel's out and in pins side by side, in channel order from west to east, then domain control
set outer {}
for {set i 0} {$i < 512} {incr i} {
  lappend outer "chan_out\[$i\]" "chan_in\[$i\]"
}
lappend outer dom_scan_en dom_capture_req dom_capture_ack

# neighbours alternate between the two vertical layers, so that each layer's pins stand twice the pitch apart
set pitch [expr {($die_x1 - $die_x0 - 2 * $pin_margin) / ([llength $outer] - 1)}]
set index 0
foreach port $outer {
  set x [expr {$die_x0 + $pin_margin + round($index * $pitch / $track) * $track}]
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name $port -layer $layer -location [list $x $die_y1] -force_to_die_boundary
  incr index
}

# inner edge: clock and reset at the centre, the load bus to the west of them, control, results and scan to the east
set centre [expr {round(($die_x0 + $die_x1) / 2 / $track) * $track}]
set west [concat [list load_request load_valid] [bus_bits load_index 5] [bus_bits load_data 64]]
set east [concat [list ctl_start ctl_halt ctl_abort] [bus_bits ctl_chain_length 12] [bus_bits ctl_patterns 16] \
  [bus_bits ctl_intervals 6] [list ctl_busy res_valid] [bus_bits res_interval 6] [bus_bits res_fail 8] [list res_done] \
  [list dft_scan_en] [bus_bits dft_scan_in 4] [bus_bits dft_scan_out 4]]

place_pin -pin_name clk -layer Metal4 -location [list $centre $die_y0] -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal2 -location [list [expr {$centre - $inner_pin_pitch}] $die_y0] -force_to_die_boundary
set index 2
foreach port $west {
  place_pin -pin_name $port -layer Metal2 -location [list [expr {$centre - $index * $inner_pin_pitch}] $die_y0] -force_to_die_boundary
  incr index
}
set index 1
foreach port $east {
  place_pin -pin_name $port -layer Metal2 -location [list [expr {$centre + $index * $inner_pin_pitch}] $die_y0] -force_to_die_boundary
  incr index
}
