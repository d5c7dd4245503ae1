set track 0.48

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# one domain's pins from west to east: each channel's out and in side by side, then scan enable and capture
proc place_domain_pins {domain y x0 x1} {
  set ports {}
  for {set i 0} {$i < 512} {incr i} {
    lappend ports "dom${domain}_chan_out\[$i\]" "dom${domain}_chan_in\[$i\]"
  }
  lappend ports dom${domain}_scan_en dom${domain}_capture_req dom${domain}_capture_ack
  set pitch [expr {($x1 - $x0) / ([llength $ports] - 1)}]
  set index 0
  foreach port $ports {
    set x [expr {round(($x0 + $index * $pitch) / $::track) * $::track}]
    place_pin -pin_name $port -layer $::channel_pin_layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  puts [format "pins: domain %d, %d pins from %.2f to %.2f um, pitch %.3f um" $domain [llength $ports] $x0 $x1 $pitch]
}

# north: domain 0 over u_engine0, domain 1 over u_engine1
place_domain_pins 0 $die_height [expr {$engine_west_x + $pin_margin}] [expr {$engine_west_x + $engine_width - $pin_margin}]
place_domain_pins 1 $die_height [expr {$engine_east_x + $pin_margin}] [expr {$engine_east_x + $engine_width - $pin_margin}]

# south: domains 2 and 3 end and start outside the monitor's keep-out
place_domain_pins 2 0 [expr {$core_x0 + $pin_margin}] [expr {$monitor_x0 - $monitor_keepout - $pin_margin}]
place_domain_pins 3 0 [expr {$monitor_x1 + $monitor_keepout + $pin_margin}] [expr {$core_x1 - $pin_margin}]

# west edge, from south to north, with clk at mid-height between the scan inputs and packets below and the responses and scan outputs above
set below [concat [list dft_scan_en] [bus_bits dft_scan_in 16] [list cfg_valid cfg_last] [bus_bits cfg_data 32] [list cfg_ready rst_n]]
set above [concat [list rsp_valid rsp_last] [bus_bits rsp_data 32] [list rsp_ready] [bus_bits dft_scan_out 16]]
set clock_y [expr {round($die_height / 2 / 0.42) * 0.42}]
place_pin -pin_name clk -layer $west_pin_layer -location [list 0 $clock_y] -force_to_die_boundary
set index 1
foreach port [lreverse $below] {
  place_pin -pin_name $port -layer $west_pin_layer -location [list 0 [expr {$clock_y - $index * $west_pin_pitch}]] -force_to_die_boundary
  incr index
}
set index 1
foreach port $above {
  place_pin -pin_name $port -layer $west_pin_layer -location [list 0 [expr {$clock_y + $index * $west_pin_pitch}]] -force_to_die_boundary
  incr index
}

# every signal port has its place
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}
