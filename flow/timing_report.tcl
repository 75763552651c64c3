# worst slack, total negative slack and failing endpoints of one corner and side
proc corner_slack {corner side} {
  set worst ""
  with_output_to_variable text { report_checks -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1 -format end }
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  set total 0.0
  set failing 0
  with_output_to_variable text { report_checks -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end }
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \(VIOLATED\)} $line -> slack]} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total $failing
}

# setup and hold at each corner, one line each, for the stage's report and the log
proc report_corners {stage file} {
  set report [open $file w]
  foreach side {max min} check {setup hold} {
    foreach corner {slow fast} {
      lassign [corner_slack $corner $side] worst total failing
      set line [format "%s %-5s %-4s worst %7.3f tns %9.3f failing %d" $stage $check $corner $worst $total $failing]
      puts $report $line
      puts $line
    }
  }
  close $report
}
