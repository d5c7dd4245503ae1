source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_top/setup.tcl
source $::env(FLOW_DIR)/common/lef.tcl
foreach lef $macro_lefs { read_lef $lef }
source $::env(FLOW_DIR)/common/libs.tcl
read_macro_libs

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl

# outline: whole rows and sites inside the margins
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + floor(($die_width - 2 * $core_margin_x) / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + floor(($die_height - 2 * $core_margin_y) / $row_height) * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(FLOW_DIR)/common/tracks.tcl
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

# bands upwards from the south edge
set band_sum 0.0
foreach {band height} $bands { set band_sum [expr {$band_sum + $height}] }
set y [expr {($die_height - $band_sum) / 2}]
foreach {band height} $bands {
  set band_bottom($band) [expr {round($y / 0.42) * 0.42}]
  set y [expr {$y + $height}]
  set band_top($band) [expr {round($y / 0.42) * 0.42}]
}

# lower left corner on the site grid across; band edges are on the track grid already
proc place_macro_at {inst x y orient} {
  set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
  set y [expr {round($y / 0.005) * 0.005}]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-28s %-3s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}

proc macro_width {master} { ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth] }
proc macro_height {master} { ord::dbu_to_microns [[[ord::get_db] findMaster $master] getHeight] }

# engines: outer edge (north in the abstract) against the strips, so the south pair is mirrored about x; each pair
# stands with its gap on the die's centre line, so that each domain's pins lie in its own half of the edge
set engine_width [macro_width lbist_engine]
set engine_west_x [expr {floor(($die_width / 2 - $engine_gap / 2 - $engine_width) / 0.48) * 0.48}]
set engine_east_x [expr {floor(($engine_west_x + $engine_width + $engine_gap) / 0.48) * 0.48}]
place_macro_at [find_macro lbist_engine *u_engine0] $engine_west_x $band_bottom(north_engines) R0
place_macro_at [find_macro lbist_engine *u_engine1] $engine_east_x $band_bottom(north_engines) R0
place_macro_at [find_macro lbist_engine *u_engine2] $engine_west_x $band_bottom(south_engines) MX
place_macro_at [find_macro lbist_engine *u_engine3] $engine_east_x $band_bottom(south_engines) MX

# SRAM rows end at the core's east edge; pins lie on the abstract's south edge, so MX turns them north
set record_width [macro_width $record_sram]
set record_height [macro_height $record_sram]
set table_width [macro_width $table_sram]
set table_height [macro_height $table_sram]
set row_west [expr {$core_x1 - $sram_row_span}]
set row_east [expr {$core_x1 - $record_width}]
set row_centre [expr {$row_east - $sram_gap - $record_width}]

# row N feeds the north engines: domain 0's pair west and centre, domain 1's first east, pins north
set y [expr {$band_top(row_n) - $record_height}]
place_macro_at [find_macro $record_sram *u_record_ram0*] $row_west $y MX
place_macro_at [find_macro $record_sram *u_record_ram1*] $row_centre $y MX
place_macro_at [find_macro $record_sram *u_record_ram2*] $row_east $y MX

# row M faces the central channel: domain 2's second, schedule table, result log, domain 1's second
set record_y [expr {$band_top(row_m) - $record_height}]
set table_y [expr {$band_top(row_m) - $table_height}]
# The gap beside domain 2's SRAM takes half of the row's room, since the central units' nets to the south engines
# go down through it; the other two gaps share the rest.
set spare [expr {$row_east - $row_west - $record_width - 2 * $table_width}]
set schedule_x [expr {$row_west + $record_width + $spare / 2}]
place_macro_at [find_macro $record_sram *u_record_ram5*] $row_west $record_y MX
place_macro_at [find_macro $table_sram *u_schedule_ram*] $schedule_x $table_y MX
place_macro_at [find_macro $table_sram *u_result_ram*] [expr {$schedule_x + $table_width + $spare / 4}] $table_y MX
place_macro_at [find_macro $record_sram *u_record_ram3*] $row_east $record_y MX

# row S feeds the south engines: domain 2's first west, domain 3's pair centre and east, pins south
set y $band_bottom(row_s)
place_macro_at [find_macro $record_sram *u_record_ram4*] $row_west $y R0
place_macro_at [find_macro $record_sram *u_record_ram6*] $row_centre $y R0
place_macro_at [find_macro $record_sram *u_record_ram7*] $row_east $y R0

# No cells between the SRAMs of a row, nor in the pockets of rows S and M beside the shorter tables: these spaces are
# the only upright ways across the spine below TopMetal1, and cells there would crowd their lower layers with pins.
set block [ord::get_db_block]
foreach {bottom top} [list $band_bottom(row_s) $band_top(row_m) $band_bottom(row_n) $band_top(row_n)] {
  odb::dbBlockage_create $block [ord::microns_to_dbu $row_west] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $core_x1] [ord::microns_to_dbu $top]
}

# monitor against the south edge at the centre of the die
set monitor [find_macro vt_monitor *u_monitor]
set monitor_width [macro_width vt_monitor]
place_macro_at $monitor [expr {($die_width - $monitor_width) / 2}] $core_y0 R0
set box [$monitor getBBox]
set monitor_x0 [ord::dbu_to_microns [$box xMin]]
set monitor_x1 [ord::dbu_to_microns [$box xMax]]

# keep-out of the monitor for cells
odb::dbBlockage_create $block \
  [ord::microns_to_dbu [expr {$monitor_x0 - $monitor_keepout}]] 0 \
  [ord::microns_to_dbu [expr {$monitor_x1 + $monitor_keepout}]] [expr {[$box yMax] + [ord::microns_to_dbu $monitor_keepout]}]

# no signal over the monitor: every signal layer is blocked over its outline, short of its own pins
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set top [$box yMax]
  foreach iterm [$monitor getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[$pin_box getTechLayer] ne $layer} continue
        set top [expr {min($top, [$box yMin] + [$pin_box yMin] - [$layer getSpacing])}]
      }
    }
  }
  odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] $top
}

source $::env(FLOW_DIR)/lbist_top/pins.tcl

# scan flops go in before the grid is built
source $::env(FLOW_DIR)/scan/swap.tcl

check_macros
save_stage 2_floorplan
