set ::clock_tree_built 1
set stage_input $::env(BUILD)/5_2_route.odb
source flow/load.tcl
source flow/timing_report.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS)

proc route {} {
  detailed_route -output_drc $::reports/route_drc.rpt -verbose 1 {*}$::env(DRT_TOOL_ARGS)
}

# pins of every net, with each pin's cell, master and place, to find the nets that the repair touched
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Repair reads wires as sign-off extracts them at its slow corner (make's 5_2_route_slow.spef): the
# kit's cut resistances, where the flow's database holds a tenth of them, and every capacitance
# scaled up. On the flow's own extraction the grade read +0.070 ns where sign-off read -0.138 ns.
read_spef $::env(BUILD)/5_2_route_slow.spef
report_corners eco_before $reports/eco_before.txt
set before [net_pins]

# The last misses are repaired on the routed wires, with a margin for sign-off's slow extraction,
# and only the nets whose pins changed or moved are routed again.
global_route -start_incremental
# Buffers stay, since removing one at a port leaves the port without the buffer that sign-off wants
# and joins it to a scan chain's net.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Every input port drives buffers and nothing else, as sign-off wants; earlier repair had put the
# reset synchronizer's first stage straight on vrst_n beside its buffer.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads {}
  set logic 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    if {![regexp {^sg13g2_(buf_|dlygate|antennanp)} [[[$iterm getInst] getMaster] getName]]} { incr logic }
  }
  if {!$logic} continue
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] -buffer_name "port_buffer_$name" -net_name "port_$name"
  puts "timing eco: [$bterm getName] drove $logic of its [llength $loads] loads without a buffer, now one port buffer"
}
detailed_placement
check_placement -verbose
set after [net_pins]

# Nets that OpenROAD's extraction of the routed DEF leaves in pieces (make's route_opens.txt) are
# routed again as well: there a wire path of the DEF starts at a point that no earlier path of the
# net has reached, and sign-off's parasitics check failed on the grade's spare_2_1_tie2.
set opens {}
set file [open $::env(ROUTE_OPENS)]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[$block findNet $name] eq "NULL"} { error "timing eco: $name of $::env(ROUTE_OPENS) is no net" }
  lappend opens $name
}
close $file
puts "timing eco: [llength $opens] nets in pieces in the slow extraction, routed again: [join $opens]"

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] && $name ni $opens} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
global_route -end_incremental
puts "timing eco: $rerouted nets routed again"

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
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set summary "route: $violations violations, [llength $unrouted] unrouted nets, [check_antennas] antenna violations"
set report [open $reports/route_summary.txt w]
puts $report $summary
close $report
puts $summary

write_db $::env(BUILD)/5_3_eco.odb
write_verilog $::env(BUILD)/5_3_eco.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/5_3_eco.spef
read_spef $::env(BUILD)/5_3_eco.spef
set_case_analysis 0 [get_ports scan_en]
report_corners eco $reports/eco_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
source flow/clock_report.tcl
report_macro_clocks $reports/eco_macro_clocks.txt
set outside [judge_macro_leads $reports/eco_macro_leads.txt]
if {$outside} {
  error "clock tree: $outside macro clocks outside their lead window, see $reports/eco_macro_leads.txt"
}
