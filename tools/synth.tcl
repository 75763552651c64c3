set out $::env(BUILD)
set reports $::env(REPORTS)

set_thread_count $::env(THREADS)

# slow corner first, since the first library sets the units; macros last
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}

# without the technology LEF the estimate falls back on the library's wire load model
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef -library $lef
}

# cells that layout adds or that synthesis must not pick
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top $::env(DESIGN) -parameter DIRECTIONS=$::env(DIRECTIONS) {*}$::env(RTL_FILES)

# registers pair by name with the RTL, none holds a complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $::env(DESIGN)

# an always-enabled clock gate would otherwise be folded away
set_dont_touch [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)

synthesize -stages $out/stages

write_netlist $out/synth.v
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 10 -format end > $reports/synth_paths.txt

# cell count without the macros
set macros [get_cells -hierarchical -filter "is_macro == true"]
set cells [expr {[llength [get_cells -hierarchical *]] - [llength $macros]}]
set count [open $reports/synth_count.txt w]
puts $count "synthesis: $cells cells and [llength $macros] macros at DIRECTIONS=$::env(DIRECTIONS)"
close $count
