# every flop becomes its scan twin under the same name, with its scan enable on dft_scan_en; scan data pins wait for the stitch
source [file join [file dirname [info script]] masters.tcl]
if {![info exists scan_exclude]} { set scan_exclude {} }

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm dft_scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_masters $plain]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[scan_name_matches $pattern $name]} { set excluded 1 }
  }
  if {$excluded} continue

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $plain]] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
