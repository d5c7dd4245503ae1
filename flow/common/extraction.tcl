# Wires are priced and extracted as sign-off extracts them, with the kit's OpenRCX rules and the cut resistances of
# its technology LEF, in ohm. The platform's figures in rc.tcl lower the cuts to 2 ohm and less, which put the routed
# register clock spread at 0.197 ns where sign-off's parasitics gave 0.354 ns on the same layout, so price_as_signoff
# must come after rc.tcl.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc price_as_signoff {} {
  foreach {layer ohms} $::cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    if {$layer ne "Cont"} { set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] }
  }
}
