set ::flow_common [file dirname [file normalize [info script]]]

# the layout tool's own steps, from the file that the make include names
source $::env(FLOW_HOOKS)

# stage files live in $::env(FLOW_OUT), named by stage
proc stage_file {stage suffix} {
  return [file join $::env(FLOW_OUT) $stage.$suffix]
}

proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^(?:\[WARNING |Warning: )[^\n]*} $text]
  if {[llength $warnings]} {
    error "constraints $sdc: [llength $warnings] warnings, each taken as an error:\n[join $warnings \n]"
  }
}

proc load_stage {stage} {
  source $::flow_common/libs.tcl
  read_db [stage_file $stage odb]
  read_constraints $::env(FLOW_SDC)
  source $::flow_common/rc.tcl
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

proc report_stage {stage} {
  set report [stage_file $stage rpt]
  report_design_area > $report
  report_cell_usage >> $report
  foreach {title side} {setup -max hold -min} {
    set channel [open $report a]
    puts $channel "\n$title"
    close $channel
    report_worst_slack $side -digits 3 >> $report
    report_tns $side -digits 3 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 5 -format end >> $report
  report_checks -path_delay max -fields {slew capacitance fanout} >> $report
}

# Spares and the revision cluster (tie cells, the gates they drive and the return data register bits 7:0) keep their
# legalized places from here on: later legalizations place around them, and no repair moves a tie cell to its load.
proc hold_spare_places {} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_g* $name] || [string match u_registers.u_revision.* $name]
        || [regexp {^u_host_bridge\.return_data_q\[[0-7]\]} $name]} {
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![string match u_registers.u_revision.revision* [$net getName]]} continue
    foreach iterm [$net getITerms] { lappend held [$iterm getInst] }
  }
  foreach inst [lsort -unique $held] { $inst setPlacementStatus FIRM }
  puts "spares: [llength [lsort -unique $held]] cells held in place"
}
