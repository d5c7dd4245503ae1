source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/lbist_top/setup.tcl
set ::clock_tree_built 1

# a routed top with sign-off's parasitics at each corner
source $::flow_common/libs.tcl
read_macro_libs
read_db $::env(LEAF_DATABASE)
read_constraints $::env(FLOW_SDC)
source $::flow_common/rc.tcl
foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  read_spef -corner $corner [file join $::env(LEAF_PARASITICS) $name.spef]
}

# each clock pin of the leaf: its slew at the fast and slow corners and its latest arrival
set net [[ord::get_db_block] findNet $::env(LEAF_NET)]
if {$net eq "NULL"} { error "leaf: no net $::env(LEAF_NET)" }
set channel [open $::env(LEAF_REPORT) w]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  utl::redirectStringBegin
  report_slews $pin
  set slews [utl::redirectStringEnd]
  if {![regexp {\^ ([\d.]+):([\d.]+)} $slews -> fast slow]} { error "leaf: no rising slew of [get_full_name $pin] in: $slews" }
  puts $channel [format "%s %s %s %.3f" [get_full_name $pin] $fast $slow [get_property $pin arrival_max]]
}
close $channel
