set ::clock_tree_built 1
set stage_input $::env(BUILD)/$::env(CLOCK_STAGE).odb
source flow/load.tcl
source flow/timing_report.tcl

set reports $::env(REPORTS)

# Metal2 and Metal3 carry the cell pins' access and most short nets, so their capacity is cut
# more, which spreads long nets to Metal4 and Metal5 and keeps detailed routing short.
foreach adjustment $::env(GRT_ADJUSTMENTS) {
  lassign [split $adjustment :] layer share
  set_global_routing_layer_adjustment $layer $share
}

# routing, kept with its overflow so that the congestion report can be read; the report is only
# written where there is congestion
file delete $reports/grt_congestion.rpt $reports/grt_congestion_final.rpt
global_route -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose

proc overflow_markers {file} {
  set count 0
  if {[file exists $file]} {
    set report [open $file]
    foreach line [split [read $report] \n] {
      if {[string match *violation* $line] || [string match *overflow* [string tolower $line]]} { incr count }
    }
    close $report
  }
  return $count
}

# antennas on the global routes
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $reports/grt_antennas.txt

# setup and hold on the global routes, with the routes of changed nets redone
estimate_parasitics -global_routing
report_corners grt_before_repair $reports/grt_before_repair.txt
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_final.rpt
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_corners grt $reports/grt_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
source flow/clock_report.tcl
report_macro_clocks $reports/grt_macro_clocks.txt

set overflow [overflow_markers $reports/grt_congestion_final.rpt]
puts "global route: $overflow overflow markers"
if {$overflow} {
  write_db $::env(BUILD)/5_1_grt_overflow.odb
  error "global route: $overflow gcells overflow, see $reports/grt_congestion_final.rpt"
}

write_guides $::env(BUILD)/5_1_grt.guide
write_def $::env(BUILD)/5_1_grt.def
write_db $::env(BUILD)/5_1_grt.odb
