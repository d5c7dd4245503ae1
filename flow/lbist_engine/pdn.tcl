source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/lbist_engine/setup.tcl
load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on Metal1 run east-west, as do the Metal5 straps that the top feeds from above, so narrow
# Metal4 straps cross the rails and carry them up; only Metal5 becomes pins
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 0.84 -pitch 100.80 -offset 50.40 -spacing 49.56
add_pdn_stripe -grid core -layer Metal5 -width 4.00 -pitch 60.48 -offset 13.44 -spacing 26.24
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen

check_supplies -floorplanning
save_stage 3_pdn
