set stage_input $::env(BUILD)/3_2_stitch.odb
source flow/load.tcl

set reports $::env(REPORTS)

# Where a build asks for it, the SRAMs' read data nets stay as placed: each runs from its pin to a
# capture register in the strip beside it, and a repair buffer there only lengthens the read.
if {!$::env(REPAIR_MACRO_OUTPUTS)} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
      if {[string match A_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
        set_dont_touch [get_nets -of_objects [get_pins "[$inst getName]/[[$pin getMTerm] getName]"]]
        incr kept
      }
    }
  }
  puts "placement: $kept read data nets kept from repair"
}

# the synchronized reset's own tree, where a build asks for one
if {$::env(RESET_TREE_SOURCE) ne ""} {
  source flow/reset_tree.tcl
}

# port buffers, then slew, load and fanout, which also gives scan_en and the reset their trees
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# setup at placement, clocks still ideal
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# reports in the functional mode, with scan_en low as sign-off holds it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# setup at the slow corner, hold at both
report_wns -digits 3 > $reports/place_wns.txt
report_tns -digits 3 > $reports/place_tns.txt
report_worst_slack -min -digits 3 > $reports/place_hold.txt
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt

# hold into a line slot's data inputs at both corners, the fast one timing the SRAM by its m55C view
set slot [get_full_name [lindex [get_cells -hierarchical *luma_slot0*u_macro] 0]]
set report [open $reports/place_macro_hold.txt w]
puts $report "fast corner: $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)"
close $report
foreach corner {fast slow} {
  report_checks -path_delay min -corner $corner -to [get_pins $slot/A_DIN*] -digits 3 >> $reports/place_macro_hold.txt
}

# Endpoints without a check. The timer lists the reset synchronizer's first stage, whose D input is
# timed by vrst_n's maximum delay alone, so an endpoint that a timed path reaches is taken out.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained [open $reports/place_unconstrained.txt w]
set kept 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} continue
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0]
  if {$path ne "" && [string is double -strict [get_property $path slack]]} {
    puts "placement: $pin timed by a path delay alone"
    continue
  }
  puts $unconstrained $line
  incr kept
}
if {$kept} { puts $unconstrained "$kept unconstrained endpoints" }
close $unconstrained

write_db $::env(BUILD)/3_3_place.odb
write_def $::env(BUILD)/3_place.def
