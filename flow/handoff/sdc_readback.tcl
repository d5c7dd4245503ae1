foreach library $::env(READBACK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)

# read_sdc stops at a command that it can't run, and the messages are kept to be counted
sta::redirect_string_begin
set failed [catch { read_sdc $::env(READBACK_SDC) } message]
set text [sta::redirect_string_end]
puts -nonewline $text
set warnings [regexp -all -inline -line {^(?:Warning|Error)[^\n]*} $text]
if {$failed} {
  puts "sdc_readback: FAIL $::env(READBACK_SDC) stopped: $message"
  exit 1
}
if {[llength $warnings]} {
  puts "sdc_readback: FAIL $::env(READBACK_SDC) on $::env(READBACK_NETLIST), warnings: [llength $warnings]"
  exit 1
}
puts "sdc_readback: PASS $::env(READBACK_SDC) read on $::env(READBACK_NETLIST) without warnings"
