# the tree is built in every database that this report reads
set ::clock_tree_built 1
set stage_input $::env(CLASS_DB)
source flow/load.tcl

# functional mode as sign-off holds it
set_case_analysis 0 [get_ports scan_en]
if {[info exists ::env(CLASS_SPEF)]} {
  read_spef $::env(CLASS_SPEF)
} elseif {$::env(CLASS_WIRES) eq "global"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# A class is the endpoint's register, or port, with bit indices and the register suffix taken off.
proc class_of {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z_0-9]+$} $name {} name
  regsub -all {\$_[A-Z0-9_]+_} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  return $name
}

set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set total 0.0
foreach path $paths {
  set slack [get_property $path slack]
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set class [class_of $end]
  set total [expr {$total + $slack}]
  if {![info exists worst($class)] || $slack < $worst($class)} {
    set worst($class) $slack
    set from($class) [get_full_name $start]
    set to($class) [get_full_name $end]
  }
  incr count($class)
  set sum($class) [expr {[info exists sum($class)] ? $sum($class) + $slack : $slack}]
}

set report [open $::env(CLASS_REPORT) w]
puts $report [format "setup at slow, %s wires: %d failing endpoints, %.3f ns in all, %d classes" \
  $::env(CLASS_WIRES) [llength $paths] $total [array size count]]
puts $report [format "%-8s %5s %9s  %s" worst count tns "class, worst path"]
foreach class [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names count]] {
  puts $report [format "%8.3f %5d %9.3f  %s" $worst($class) $count($class) $sum($class) $class]
  puts $report [format "%24s from %s to %s" "" $from($class) $to($class)]
}
close $report
