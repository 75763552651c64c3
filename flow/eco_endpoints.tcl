# setup slack at the endpoints that the ECO changes, slow corner, on a routed database with its SPEF
set ::clock_tree_built 1
set stage_input $::env(ENDPOINT_DB)
source flow/load.tcl

read_spef -corner slow $::env(ENDPOINT_SPEF)
read_spef -corner fast $::env(ENDPOINT_SPEF)
set_case_analysis 0 [get_ports scan_en]

set report [open $::env(ENDPOINT_REPORT) w]
foreach pattern {u_blend.m_axis_tdata* u_blend.chroma* u_input.backlog* u_input.s_axis_tready* u_config.*output_range*} {
  foreach pin [get_pins -quiet "$pattern/D"] {
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    puts $report [format "%-48s setup %7.3f" $name $setup]
  }
}
close $report
