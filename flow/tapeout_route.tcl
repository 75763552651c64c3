set ::clock_tree_built 1
set stage_input $::env(TAPEOUT_BUILD)/tapeout_2_grt.odb
source flow/load.tcl
source flow/timing_report.tcl

set block [ord::get_db_block]
set build $::env(TAPEOUT_BUILD)
set reports $::env(TAPEOUT_REPORTS)

# the 1.1 cells stay where they are whenever new diodes or buffers are legalised
set own [dict create]
foreach name [split [string trim [read [open $reports/tapeout_cells.txt]]] \n] { dict set own $name 1 }
set frozen_status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $own [$inst getName]]} { dict set frozen_status [$inst getName] [$inst getPlacementStatus] }
}

proc legalise {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::frozen_status [$inst getName]] && [$inst isPlaced]} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $::frozen_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::frozen_status [$inst getName]]
    }
  }
}

proc route {} {
  detailed_route -output_drc $::reports/route_drc.rpt -verbose 1 {*}$::env(DRT_TOOL_ARGS)
}

# The router goes on from the wires left by the patch stage, so only the touched nets are routed anew.
file delete $reports/route_drc.rpt
route
write_db $build/tapeout_3_route.odb

# antennas on the rerouted nets
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas] > 0} {incr round} {
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  legalise
  route
}
check_antennas -report_file $reports/route_antennas.txt

# hold on the new paths, scan links included, read on extracted wires with scan_en free as in 1.0
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/tapeout_3_route.spef
read_spef $build/tapeout_3_route.spef
set hold [sta::worst_slack_cmd min]
puts "tapeout: worst hold slack [format %.3f $hold] ns after routing"
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/tapeout_hold_paths.txt
if {$hold < 0} {
  set held_cells [dict keys $frozen_status]
  set_dont_touch [get_cells $held_cells]
  repair_timing -hold -hold_margin 0.02
  unset_dont_touch [get_cells $held_cells]
  legalise
  route
}

# router violations left, as the last iteration reports them
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set drc [open $reports/route_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type*" $line]} { incr violations }
  }
  close $drc
}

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

write_db $build/5_2_route.odb
write_verilog $build/5_2_route.v

# timing on extracted wires, as the 1.0 route stage reports it
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_2_route.spef
read_spef $build/5_2_route.spef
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
