set ::clock_tree_built 1
set stage_input $::env(BUILD)/5_1_grt.odb
source flow/load.tcl
source flow/timing_report.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS)

proc route {} {
  detailed_route -output_drc $::reports/route_drc.rpt -verbose 1 {*}$::env(DRT_TOOL_ARGS)
}

# routing, then antenna repair and routing again while violations are left
file delete $reports/route_drc.rpt
route
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas] > 0} {incr round} {
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  route
}
check_antennas -report_file $reports/route_antennas.txt

# router violations left, as the last iteration reports them
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set drc [open $reports/route_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type*" $line]} { incr violations }
  }
  close $drc
}

# signal nets with pins on two or more instances or ports and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set report [open $reports/route_unrouted.txt w]
puts $report [join $unrouted \n]
close $report

set summary "route: $violations violations, [llength $unrouted] unrouted nets, [check_antennas] antenna violations"
set report [open $reports/route_summary.txt w]
puts $report $summary
close $report
puts $summary

# the database and netlist go out before extraction, which drops the router's patches
write_db $::env(BUILD)/5_2_route.odb
write_verilog $::env(BUILD)/5_2_route.v
write_def $::env(BUILD)/5_2_route.def

# timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/5_2_route.spef
read_spef $::env(BUILD)/5_2_route.spef
set_case_analysis 0 [get_ports scan_en]
report_corners route $reports/route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
source flow/clock_report.tcl
report_macro_clocks $reports/route_macro_clocks.txt
report_macro_paths $reports/route_macro_paths.txt
set outside [judge_macro_leads $reports/route_macro_leads.txt]
if {$outside} {
  error "clock tree: $outside macro clocks outside their lead window, see $reports/route_macro_leads.txt"
}
