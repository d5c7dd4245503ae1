# laypnr's own commands and options, behind procs named by what they do

# Design repair that also buffers the nets of ports held by set_case_analysis (dft_scan_en), which repair_design
# otherwise leaves with all their loads (RSZ-9702). The same call lets neighbouring tie cells merge again.
proc repair_nets_with_held_ports {args} {
  repair_design -case_ports {*}$args
}

# Clock tree under limits given as a list of skew and slew, such as {skew 0.15 slew 0.15}, in ns. Without a skew bound
# the tree builder spends skew on data paths. The slew is the aim at the register clock pins, in place of the one
# taken from the libraries. Other arguments go to clock_tree_synthesis as they are.
proc build_clock_tree {limits args} {
  set options {}
  dict for {limit value} $limits {
    lappend options [dict get {skew -max_skew slew -max_slew} $limit] $value
  }
  clock_tree_synthesis {*}$args {*}$options
}

# Nets routed ahead of all others within a layer range and a length bound: nets is a list of {name length} pairs, in
# um. The router routes such nets first and moves them last, and holds each to its length where it can.
proc route_ahead {nets layers} {
  foreach item $nets {
    lassign $item name length
    set_net_routing -layers $layers -max_length [format %.1f $length] $name
  }
}

# Gcell edges over the router's reserve in the messages of a global route, 0 where it reports none. An incremental
# route that ends with overflow it could not place back gives tracks alone (GRT-1288), which is no count, so it stops.
proc route_overflow_edges {text} {
  if {[regexp {Incremental routing left (\d+) tracks of overflow} $text line tracks]} {
    error "route: the incremental route ends $tracks tracks over without a count of gcell edges (GRT-1288)"
  }
  set edges 0
  foreach {line count} [regexp -all -inline -line {(\d+) gcell edges exceed the adjusted capacity} $text] {
    set edges $count
  }
  return $edges
}

# Estimates from here on foretell the extraction with these rules, rather than following set_layer_rc and set_wire_rc.
proc estimate_as_extraction {rules} {
  set_extraction_rules_file $rules
}
