set ::clock_tree_built 1
set stage_input $::env(BUILD)/$::env(ROUTED_STAGE).odb
source flow/load.tcl
source flow/timing_report.tcl

set reports $::env(REPORTS)
set final $::env(BUILD)/6_final

# Filler cells alone close the rows. The kit's decap cells break rule M1.b of its deck.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# database, DEF and netlist go out before extraction, which drops the router's patches
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v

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
source flow/clock_report.tcl
report_macro_clocks $reports/final_macro_clocks.txt
report_macro_paths $reports/final_macro_paths.txt
set outside [judge_macro_leads $reports/final_macro_leads.txt]
if {$outside} {
  error "clock tree: $outside macro clocks outside their lead window, see $reports/final_macro_leads.txt"
}
report_register_clocks $reports/final_register_clocks.txt
