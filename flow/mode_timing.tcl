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
read_db $::env(MODE_DB)
source $::env(RC_RULES)
# one mode, on the extracted routes
read_sdc $::env(MODE_SDC)
read_spef $::env(MODE_SPEF)

source flow/timing_report.tcl
report_corners $::env(MODE) $::env(MODE_REPORT)
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > [file rootname $::env(MODE_REPORT)]_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 >> [file rootname $::env(MODE_REPORT)]_paths.txt

# hand-off constraints, where asked for
if {[info exists ::env(MODE_SDC_OUTPUT)]} {
  write_sdc -map_hpins $::env(MODE_SDC_OUTPUT)
}
