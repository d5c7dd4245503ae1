# worst setup and hold paths, skew and insertion delay at the slow and fast corners
proc report_corners {stage} {
  set report [stage_file $stage rpt]
  foreach corner {slow fast} {
    set channel [open $report a]
    puts $channel "\n$corner corner"
    close $channel
    report_checks -path_delay max -scenes $corner -format summary -group_path_count 1 -digits 3 >> $report
    report_checks -path_delay min -scenes $corner -format summary -group_path_count 1 -digits 3 >> $report
    report_clock_skew -scenes $corner -digits 3 >> $report
    report_clock_skew -hold -scenes $corner -digits 3 >> $report
    report_clock_latency -scenes $corner -digits 3 >> $report
  }
}
