# Both levels flat at one corner. The engine comes in as its netlist, so its Liberty model must not be among FLAT_LIBS.

proc flat_fail {text} {
  puts "flat: FAIL $text"
  exit 2
}

proc flat_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { flat_fail "environment variable $name is not set" }
  return $::env($name)
}

foreach path [concat [flat_env FLAT_LIBS] [flat_env FLAT_NETLISTS] [flat_env FLAT_TOP_SPEF] [flat_env FLAT_BLOCK_SPEF]] {
  if {![file readable $path]} { flat_fail "cannot read $path" }
}

# views and netlists
foreach lib [flat_env FLAT_LIBS] { read_liberty $lib }
foreach netlist [flat_env FLAT_NETLISTS] { read_verilog $netlist }
if {![link_design [flat_env FLAT_TOP]]} { flat_fail "the flat netlist does not link" }

set flat_blocks {}
foreach name [flat_env FLAT_BLOCKS] {
  set found [get_cells -quiet $name]
  if {[llength $found] != 1} { flat_fail "no single instance $name in the flat netlist" }
  lappend flat_blocks $name
}

# parasitics: the top's nets, then each block's own nets below its instance
read_spef [flat_env FLAT_TOP_SPEF]
foreach name $flat_blocks { read_spef -path $name [flat_env FLAT_BLOCK_SPEF] }

# Every net that has a load must carry parasitics, or a mismatched SPEF would pass unseen.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
if {[regexp {Found (\d+) unannotated drivers} $annotation all count]} { set unannotated $count }

# An output that drives no load, such as a spare cell's, has no wire to annotate and is not counted.
set block ""
regexp {Found \d+ unannotated drivers\.(.*?)(Found |$)} $annotation all block
set listed [regexp -all -inline -line {^ (\S+)$} $block]
set open 0
foreach {line pin} $listed {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {![llength $net] || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr open
  }
}
if {$unannotated && [llength $listed] / 2 != $unannotated} {
  flat_fail "the unannotated drivers are $unannotated, but [expr {[llength $listed] / 2}] are listed"
}
puts "flat: parasitics: $open unannotated drivers drive no load and are not counted"
set unannotated [expr {$unannotated - $open}]
set partial 0
if {[regexp {Found (\d+) partially unannotated drivers} $annotation all count]} { set partial $count }
puts "flat: parasitics: $unannotated unannotated and $partial partially annotated drivers"
if {$unannotated || $partial} { puts $annotation }
