# each check of the flow must stop a design that breaks it
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/checks.tcl
load_stage 4_place_global
set block [ord::get_db_block]

proc expect_failure {what script} {
  if {![catch {uplevel 1 $script} message]} {
    error "the check for $what passed a broken design"
  }
  puts "caught $what: [lindex [split $message \n] 0]"
}

expect_failure "a constraint that matches nothing" {
  read_constraints tests/cases/flow_checks/unmatched.sdc
}

unset_output_delay -clock clk [get_ports res_done]
expect_failure "an unconstrained endpoint" {
  check_constrained
}

[[lindex [$block getInsts] 0] findITerm VDD] disconnect
expect_failure "an unconnected supply" {
  check_supplies -floorplanning
}

read_lef $::env(KIT_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
set macro [odb::dbInst_create $block [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] misplaced_macro]
$macro setLocation 0 0
$macro setPlacementStatus FIRM
expect_failure "an illegal macro placement" {
  check_macros
}
