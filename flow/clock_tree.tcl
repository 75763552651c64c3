set stage_input $::env(BUILD)/3_3_place.odb
source flow/load.tcl
source flow/clock_report.tcl
source flow/timing_report.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS)
set max_fanout $::env(CLOCK_MAX_FANOUT)

# The SRAMs are taken off the clock while the tree is built and are hung on it afterwards, ahead
# of their capture registers, since the tree builder would balance them with the registers.
set parked [odb::dbNet_create $block macro_clock_parked]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  $pin disconnect
  $pin connect $parked
  lappend macros $inst
}

# tree
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_TOOL_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc is_tree_cell {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# nets of the tree above a register that carry its clock unturned, nearest first, up to a clock
# gate or the clock port
proc tree_ancestors {net} {
  set nets {}
  set turned 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_tree_cell [$driver getInst]]} break
    set inst [$driver getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { set turned [expr {!$turned}] }
    set net [[$inst findITerm A] getNet]
    if {!$turned} { lappend nets $net }
  }
  return $nets
}

proc net_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq ""} { return 0.0 }
  clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" max
}

proc capture_registers {macro} {
  set registers {}
  foreach pin [$macro getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    foreach sink [[$pin getNet] getITerms] {
      if {[[$sink getMTerm] getName] eq "D"} { lappend registers [$sink getInst] }
    }
  }
  return $registers
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [clock_arrival "[$register getName]/CLK" max]}]
  }
  expr {$sum / [llength $registers]}
}

# the capture registers' clock that a macro's lead counts from: their mean, or their earliest, whose
# read path has the least time
proc reference_arrival {registers} {
  if {$::env(MACRO_CLOCK_REFERENCE) eq "mean"} {
    return [mean_arrival $registers]
  }
  set earliest ""
  foreach register $registers {
    set arrival [clock_arrival "[$register getName]/CLK" max]
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  }
  return $earliest
}

# one buffer, or two in series where one alone leads too far, at the macro's clock pin. With
# MACRO_CLOCK_TAP at driver a tap buffer (MACRO_CLOCK_TAP_BUFFER) comes first, beside the tree net's
# driving cell, and drives the wire to them, so that the tree net takes one input pin more and no
# long wire; on a net driven by the clock port it stands at the macro's pin with the others.
proc hang_stages {depth} {
  expr {$depth + ($::env(MACRO_CLOCK_TAP) eq "driver" ? 1 : 0)}
}

proc hang {macro net depth} {
  set name [$macro getName]
  set pin [[$macro findITerm A_CLK] getBBox]
  set input $net
  set tap [expr {$::env(MACRO_CLOCK_TAP) eq "driver"}]
  set driver [net_driver $net]
  for {set stage 0} {$stage < [hang_stages $depth]} {incr stage} {
    set master [expr {$tap && $stage == 0 ? $::env(MACRO_CLOCK_TAP_BUFFER) : $::env(MACRO_CLOCK_BUFFER)}]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "${name}_clock_buffer$stage"]
    set output [odb::dbNet_create $::block "${name}_clock$stage"]
    if {$tap && $stage == 0 && $driver ne ""} {
      lassign [[$driver getInst] getLocation] tap_x tap_y
      $buffer setLocation $tap_x $tap_y
    } else {
      $buffer setLocation [$pin xMin] [$pin yMin]
    }
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set input $output
  }
  set clock [$macro findITerm A_CLK]
  $clock disconnect
  $clock connect $input
  detailed_placement
  estimate_parasitics -placement
  return $input
}

proc unhang {macro net depth} {
  set clock [$macro findITerm A_CLK]
  $clock disconnect
  $clock connect $::parked
  for {set stage [expr {[hang_stages $depth] - 1}]} {$stage >= 0} {incr stage -1} {
    set buffer [[$net getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

# Planned skew: each macro is hung on the tree net above its capture registers whose arrival,
# with the buffer's own delay, leads the registers' mean, or their earliest, by the planned amount.
set lead $::env(MACRO_CLOCK_LEAD)
set lead_min $::env(MACRO_CLOCK_LEAD_MIN)
set lead_max $::env(MACRO_CLOCK_LEAD_MAX)
set hung [open $reports/cts_macro_hang.txt w]
foreach macro $macros {
  set registers [capture_registers $macro]
  set candidates {}
  foreach register $registers {
    foreach net [tree_ancestors [[$register findITerm CLK] getNet]] {
      if {[lsearch -exact $candidates $net] < 0} { lappend candidates $net }
    }
  }
  set target [expr {[reference_arrival $registers] - $lead}]
  set delay 0.15
  set tried {}
  set best ""
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    set choice ""
    foreach net $candidates {
      if {$net in $tried || [net_loads $net] >= $max_fanout} continue
      set miss [expr {abs([net_arrival $net] + $delay - $target)}]
      if {$choice eq "" || $miss < $choice_miss} {
        set choice $net
        set choice_miss $miss
      }
    }
    if {$choice eq ""} break
    lappend tried $choice
    foreach depth {1 2} {
      set output [hang $macro $choice $depth]
      set arrival [clock_arrival "[$macro getName]/A_CLK" max]
      set slew [get_property [get_pins "[$macro getName]/A_CLK"] slew_max_rise]
      set skew [expr {[reference_arrival $registers] - $arrival}]
      if {$depth == 1} {
        set delay [expr {$arrival - [net_arrival $choice]}]
      }
      unhang $macro $output $depth
      puts $hung [format "%-40s %-36s x%d net %6.3f pin %6.3f slew %6.3f skew %6.3f" [$macro getName] [$choice getName] $depth [net_arrival $choice] $arrival $slew $skew]
      if {$slew <= $::env(MACRO_CLOCK_SLEW) && $skew >= $lead_min && $skew <= $lead_max
          && ($best eq "" || abs($skew - $lead) < abs($best_skew - $lead))} {
        set best $choice
        set best_depth $depth
        set best_skew $skew
      }
      # a second buffer only lessens a lead that is too large
      if {$skew <= $lead_max} break
    }
    if {$best ne "" && abs($best_skew - $lead) < 0.05} break
  }
  if {$best eq ""} {
    close $hung
    error "clock tree: no tree net gives [$macro getName] a lead of $lead_min to $lead_max ns"
  }
  set output [hang $macro $best $best_depth]
  puts $hung [format "%-40s kept %s x%d" [$macro getName] [$best getName] $best_depth]
  set buffers {}
  set net $output
  for {set stage 0} {$stage < [hang_stages $best_depth]} {incr stage} {
    set buffer [[$net getFirstOutput] getInst]
    lappend buffers [get_cells [$buffer getName]] [get_nets [$net getName]]
    set net [[$buffer findITerm A] getNet]
  }
  set_dont_touch $buffers
}
close $hung
odb::dbNet_destroy $parked
estimate_parasitics -placement

# a clock gate with a few registers may be left without a buffer, and sign-off wants a tree on it
set small 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || [is_tree_cell [$driver getInst]]} continue
  if {![sta::is_clock [lindex [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] 0]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { incr registers }
  }
  if {$registers == 0} continue
  insert_buffer -buffer_cell $::env(CLOCK_LEAF_BUFFER) -net [get_nets [$net getName]] \
    -buffer_name "[$net getName]_leaf" -net_name "[$net getName]_leaf"
  incr small
}
puts "clock tree: $small small clock nets buffered"
estimate_parasitics -placement

# port budgets follow the mean clock arrival, which the tree has now set
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_corners cts_before_repair $reports/cts_before_repair.txt

# setup, then hold at both corners with margin for the SRAMs' hold times
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports in the functional mode, scan_en low as sign-off holds it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_corners cts $reports/cts_timing.txt
report_macro_clocks $reports/cts_macro_clocks.txt
report_register_clocks $reports/cts_register_clocks.txt
report_clock_skew -digits 3 > $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

# read paths of every SRAM at the slow corner, from its clock pin to its capture registers
set report [open $reports/cts_macro_paths.txt w]
close $report
foreach macro $macros {
  set name [$macro getName]
  set targets [lmap register [capture_registers $macro] { get_full_name [get_pins "[$register getName]/D"] }]
  with_output_to_variable text { report_checks -path_delay max -corner slow -from [get_pins $name/A_CLK] -to [get_pins $targets] -format full_clock -digits 3 }
  set report [open $reports/cts_macro_paths.txt a]
  puts $report [format "%s planned skew %.3f ns" $name $::macro_skew($name)]
  puts $report $text
  close $report
}

# scan_en reaches every scan flip-flop and clock gate through buffers within the fanout limit
proc enable_tree {net depth} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      incr ::enable_buffers
      enable_tree [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet] [expr {$depth + 1}]
    } else {
      incr ::enable_sinks
    }
  }
  set ::enable_fanout [expr {max($::enable_fanout, $loads)}]
  set ::enable_depth [expr {max($::enable_depth, $depth)}]
}
set enable_buffers 0
set enable_sinks 0
set enable_fanout 0
set enable_depth 0
enable_tree [[$block findBTerm scan_en] getNet] 0
set summary "scan_en: $enable_sinks sinks, $enable_buffers buffers, $enable_depth levels, largest fanout $enable_fanout"
set report [open $reports/cts_scan_enable.txt w]
puts $report $summary
close $report
puts $summary
if {$enable_fanout > $::env(CLOCK_MAX_FANOUT)} {
  error "scan_en: a net of its tree drives $enable_fanout pins"
}

write_db $::env(BUILD)/4_1_cts.odb
