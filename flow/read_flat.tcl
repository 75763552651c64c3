read_liberty $::env(READ_LIB)
foreach lib $::env(READ_MACRO_LIBS) {
  read_liberty $lib
}

# the hand-off netlist and SPEF, unless another layout's are named
set netlist $::env(BUILD)/handoff/$::env(DESIGN).v
if {[info exists ::env(READ_NETLIST)]} {
  set netlist $::env(READ_NETLIST)
}
set spef $::env(BUILD)/handoff/$::env(DESIGN).spef
if {[info exists ::env(READ_SPEF)]} {
  set spef $::env(READ_SPEF)
}
read_verilog $netlist
link_design $::env(DESIGN)
read_spef $spef

# the mode's own constraints count from the register nearest the mean, the hand-off copy from the
# corner's figures
set ::clock_tree_built 1
set corner $::env(READ_CORNER)
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]

# worst setup and hold slack through each port but the clock's, none for a port under case analysis
set report [open $::env(READ_REPORT) w]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in $clock_ports} continue
  set pin [sta::get_port_pin [get_ports $port]]
  set slacks {}
  foreach side {slack_max slack_min} {
    set value [get_property $pin $side]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend slacks held
    } elseif {[string is double -strict $value] && abs($value) < 1e6} {
      lappend slacks [format %.4f $value]
    } else {
      lappend slacks -
    }
  }
  puts $report [format "%-18s %-6s %9s %9s" $port [get_property $pin direction] {*}$slacks]
}
close $report
