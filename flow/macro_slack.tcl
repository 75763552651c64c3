read_liberty $::env(READ_LIB)
foreach lib $::env(READ_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(READ_SPEF)
set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]

# worst slack of each SRAM's read, into its capture registers, and at its input pins
proc worst {pins side} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $side]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($worst eq "" || $value < $worst)} { set worst $value }
  }
  return $worst
}

set report [open $::env(READ_REPORT) w]
puts $report [format "%-44s %8s %8s %8s %8s" macro read_max read_min input_max input_min]
foreach macro [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *] { get_full_name $cell }]] {
  set captures {}
  foreach pin [get_pins $macro/A_DOUT*] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lappend captures $load
    }
  }
  set inputs [get_pins -filter "direction == input" $macro/A_*]
  set inputs [lsearch -all -inline -not [lmap pin $inputs { get_full_name $pin }] *A_CLK]
  set inputs [get_pins $inputs]
  puts $report [format "%-44s %8.3f %8.3f %8.3f %8.3f" $macro [worst $captures slack_max] [worst $captures slack_min] \
    [worst $inputs slack_max] [worst $inputs slack_min]]
}
close $report
