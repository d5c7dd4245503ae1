# laypnr's own commands that the ECO stage of the top uses, behind procs named by what they do. Only that stage
# sources this file, so the base flow's stages keep their inputs.

# The rules checked on the whole routed layout, with nothing routed, into a report of the violations.
proc check_routed_layout {report top_layer} {
  detailed_route -check_only -output_drc $report -top_routing_layer $top_layer
}

# opens, dead ends, rings and metal-only joints of the wiring; returns their count
proc count_wiring_faults {} {
  return [check_wiring]
}
