set stage_input $::env(BUILD)/6_final.odb
source flow/load.tcl
read_spef $::env(BUILD)/6_final.spef
set_propagated_clock [all_clocks]

# Each SRAM's worst input path at the slow corner, from the launching register's clock pin through
# its logic to the macro pin, with the pin's setup: the input budget that the most lead rests on.
set report [open $::env(REPORTS)/macro_inputs.txt w]
puts $report [format "%-40s %-48s %7s %7s %7s %7s" macro pin launch arrival setup budget]
foreach macro [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *] { get_full_name $cell }]] {
  set pins [get_pins [list $macro/A_ADDR* $macro/A_DIN* $macro/A_MEN $macro/A_WEN $macro/A_REN $macro/A_BM*]]
  with_output_to_variable text { report_checks -path_delay max -corner slow -to $pins -format full_clock -digits 3 }
  if {![regexp {([0-9.]+) [\^v] \S+/CLK \(} $text -> launch]
      || ![regexp {([0-9.]+)\s+data arrival time} $text -> arrival]
      || ![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $text -> setup]
      || ![regexp {[0-9.]+ [\^v] (\S+) \(RM_IHPSG13} $text -> pin]} {
    error "macro inputs: no register-to-pin path of $macro read from the report"
  }
  puts $report [format "%-40s %-48s %7.3f %7.3f %7.3f %7.3f" $macro $pin $launch $arrival [expr {-$setup}] \
    [expr {$arrival - $launch - $setup}]]
}
close $report
