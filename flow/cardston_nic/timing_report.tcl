# worst setup and hold slack, total negative setup slack, and the worst end of each path group at each corner
proc top_timing_report {file} {
  with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
  }
  set report [open $file w]
  puts $report $summary
  foreach corner {slow fast} {
    foreach check {max min} {
      with_output_to_variable ends { report_checks -path_delay $check -scenes $corner -group_path_count 1 -format end -digits 1 }
      puts $report "$corner $check\n$ends"
    }
  }
  close $report
  puts $summary
}

# insertion and skew of each clock at each corner
proc top_clock_report {file} {
  set report [open $file w]
  foreach corner {slow fast} {
    with_output_to_variable text {
      report_clock_latency -scenes $corner -digits 1
      report_clock_skew -setup -scenes $corner -digits 1
    }
    puts $report "$corner\n$text"
  }
  close $report
}
