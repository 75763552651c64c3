# the spliced revision as the final database, with its netlist, parasitics and timing
set ::clock_tree_built 1
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(LIB_FAST)
foreach lib $::env(MACRO_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(REVISION_BUILD)/revision_3_spliced.def
source $::env(RC_RULES)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set ::flow_test_pins_free 1
read_sdc $::env(SDC_FUNC)
source flow/timing_report.tcl

set block [ord::get_db_block]
set build $::env(REVISION_BUILD)
set reports $::env(REVISION_REPORTS)
set final $build/6_final

# A DEF keeps no dont_touch marks, so the spares and their tie nets get theirs back.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
check_placement -verbose

write_db $final.odb
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v

# antennas of the whole design, and the strobe pin's own ratio
set antennas [check_antennas -report_file $reports/route_antennas.txt]
check_antennas -net vtg_line_start -verbose -report_file $reports/revision_antenna_strobe.txt

# the route summary as the other releases write it: the scratch router's violations on the routed
# nets, nets without wires and antenna violations
set route_report [open $reports/revision_route.txt]
set found [regexp {(\d+) violations} [read $route_report] -> violations]
close $route_report
if {!$found} { error "revision: no violation count in $reports/revision_route.txt" }
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set report [open $reports/route_unrouted.txt w]
puts $report [join $unrouted \n]
close $report
set report [open $reports/route_summary.txt w]
puts $report "route: $violations violations, [llength $unrouted] unrouted nets, $antennas antenna violations"
close $report

# parasitics and timing on the final wires, scan_en low as sign-off holds it
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
read_spef $final.spef
set_case_analysis 0 [get_ports scan_en]
report_corners final $reports/final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $reports/final_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/final_hold_paths.txt
report_design_area > $reports/final_area.txt

# the revision's new paths: the two changed endpoints and every pin of the used spares
set report [open $reports/revision_paths.txt w]
foreach corner {slow fast} side {max min} {
  foreach endpoint {u_blend.m_axis_tdata\[4\]$_DFF_PN0_/D line_start$_DFF_PN0_/D} {
    with_output_to_variable text { report_checks -path_delay $side -corner $corner -to [get_pins $endpoint] -digits 3 -fields {slew cap} }
    puts $report $text
  }
}
foreach pin {spare_16_4_aoi0/Y spare_16_3_inv0/Y spare_16_3_leaf0/Y vtg_line_start} {
  set object [expr {[string match */* $pin] ? [get_pins $pin] : [get_ports $pin]}]
  puts $report [format "%s slew %.3f ns" $pin [get_property $object slew_max]]
}
close $report
source flow/clock_report.tcl
report_macro_clocks $reports/final_macro_clocks.txt
report_register_clocks $reports/final_register_clocks.txt
