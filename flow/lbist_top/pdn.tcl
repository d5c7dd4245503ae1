source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_top/setup.tcl
load_top_stage 2_floorplan

set block [ord::get_db_block]
set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set monitor [find_macro vt_monitor *u_monitor]
set box [$monitor getBBox]

# supplies: the SRAMs' array and periphery both run on VDD, the monitor's analog supply on VDDA alone
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDDA -inst_pattern {.*u_monitor} -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# no rows under the macros, nor in the narrow gaps of row M
cut_rows -row_min_width 20.0

# core grid: Metal1 rails, TopMetal1 straps upright, TopMetal2 straps across as the block's supply pins
# TopMetal2 straps stay at 4 um, below the 5 um width at which the kit's wide-line spacing applies. They start with
# VSS at the height of the monitor's VSS pin, so that no VDD strap crosses the monitor's pins.
set monitor_vss_pin [lindex [[[$monitor getMaster] findMTerm VSS] getMPins] 0]
set monitor_vss [lindex [$monitor_vss_pin getGeometry] 0]
set monitor_vss_y0 [expr {[$box yMin] + [$monitor_vss yMin]}]
set monitor_vss_y1 [expr {[$box yMin] + [$monitor_vss yMax]}]
set top_metal2_width 4.0
set top_metal2_pitch 80.0
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 80.0 -spacing 36.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width $top_metal2_width -pitch $top_metal2_pitch -spacing 36.0 -starts_with GROUND \
  -offset [expr {[ord::dbu_to_microns [expr {($monitor_vss_y0 + $monitor_vss_y1) / 2}]] - $core_y0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 supply pins, joined to the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells [list $record_sram $table_sram] -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# engines: their Metal5 supply pins meet the TopMetal1 straps
define_pdn_grid -name engine -macro -cells lbist_engine -voltage_domains CORE
add_pdn_connect -grid engine -layers {Metal5 TopMetal1}

pdngen

# the grid stops at the monitor's outline, so its VSS pin is joined to the straps on either side
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set bridge [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $bridge $top_metal2 [expr {[$box xMin] - [ord::microns_to_dbu $monitor_keepout]}] $monitor_vss_y0 \
  [expr {[$box xMax] + [ord::microns_to_dbu $monitor_keepout]}] $monitor_vss_y1 STRIPE

# VDDA: a TopMetal2 pin on the south edge and a strap up to the monitor's VDDA pin
set vdda [$block findNet VDDA]
$vdda setSpecial
set vdda_pin_y 0
foreach mpin [[[$monitor getMaster] findMTerm VDDA] getMPins] {
  foreach pin_box [$mpin getGeometry] {
    set vdda_pin_y [expr {max($vdda_pin_y, [$box yMin] + [$pin_box yMax])}]
  }
}
set vdda_x0 [expr {([$box xMin] + [$box xMax] - [ord::microns_to_dbu $vdda_width]) / 2}]
set vdda_x1 [expr {$vdda_x0 + [ord::microns_to_dbu $vdda_width]}]
set vdda_term [odb::dbBTerm_create $vdda VDDA]
$vdda_term setSigType POWER
$vdda_term setIoType INOUT
set vdda_pin [odb::dbBPin_create $vdda_term]
odb::dbBox_create $vdda_pin $top_metal2 $vdda_x0 0 $vdda_x1 [ord::microns_to_dbu $vdda_width]
$vdda_pin setPlacementStatus FIRM
set vdda_wire [odb::dbSWire_create $vdda ROUTED]
odb::dbSBox_create $vdda_wire $top_metal2 $vdda_x0 0 $vdda_x1 $vdda_pin_y STRIPE

check_supplies
check_power_grid -net VDDA
save_stage 3_pdn
