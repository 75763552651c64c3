set ::clock_tree_built 1
set stage_input $::env(TAPEOUT_START)
source flow/load.tcl
source flow/timing_report.tcl
source flow/clock_report.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set build $::env(TAPEOUT_BUILD)
set reports $::env(TAPEOUT_REPORTS)
set max_fanout $::env(CLOCK_MAX_FANOUT)

source flow/spare_cells.tcl

# every 1.1 instance and its placement status, for the locks around legalisation
set frozen_status [dict create]
set start_location [dict create]
foreach inst [$block getInsts] {
  dict set frozen_status [$inst getName] [$inst getPlacementStatus]
  dict set start_location [$inst getName] [$inst getLocation]
}

proc placed_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} continue
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set area_before [placed_area]

# nets whose pins change; their wires are routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc is_tree_cell {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  expr {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"}
}

set new_insts {}

global_route -start_incremental

# 1. clock repair of the 1.1 bank bits. A register of the ECO that hangs above the leaves, on a net
# that drives tree cells, gets a new leaf of the tree's own kind, hung on the parent net of the
# nearest leaf whose parent has room under the fanout limit; a register driven straight by its clock
# gate gets a leaf buffer beside it, as every 1.0 gate has.
set eco_cells [split [string trim [read [open $::env(TAPEOUT_ECO_CELLS)]]] \n]

# leaf nets below a net, each with its driver and its polarity against that net
proc leaves_below {root} {
  set found {}
  set queue [list [list $root 0]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net parity
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register_clock $iterm]} { set clocks_registers 1 }
      if {![is_tree_cell $inst]} continue
      set next [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? 1 - $parity : $parity}]
      lappend queue [list [[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet] $next]
    }
    set driver [driver_of $net]
    if {$clocks_registers && $net ne $root && $driver ne "" && [is_tree_cell [$driver getInst]]} {
      lappend found [list $net [$driver getInst] $parity]
    }
  }
  return $found
}

set repaired {}
set report [open $reports/tapeout_clock.txt w]
foreach name $eco_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [$inst findITerm GCLK] ne "NULL"} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set net [$clock getNet]
  set driver [driver_of $net]
  if {$driver eq ""} { error "tapeout: clock net [$net getName] of $name has no driver" }
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} { set drives_tree 1 }
  }
  set from_gate [expr {[[$driver getInst] findITerm GCLK] ne "NULL"}]
  lassign [centre $inst] x y

  if {$drives_tree} {
    set best ""
    set best_distance 0
    foreach leaf [leaves_below $net] {
      lassign $leaf leaf_net leaf_driver parity
      if {$parity} continue
      set parent [[$leaf_driver findITerm A] getNet]
      if {[loads $parent] >= $max_fanout} continue
      lassign [centre $leaf_driver] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $parent $leaf_driver]
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "tapeout: no leaf with room below [$net getName] for $name" }
    lassign $best parent leaf_driver
    set master [[$leaf_driver getMaster] getName]
    set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
    set note "a sibling of [$leaf_driver getName]"
  } elseif {$from_gate && [loads $net] == 1} {
    set parent $net
    set master $::env(CLOCK_LEAF_BUFFER)
    set output X
    set note "below [[$driver getInst] getName]"
  } else {
    continue
  }

  set buffer [new_cell $master "clkbuf_repair_[llength $repaired]" $x $y]
  set leaf [odb::dbNet_create $block "clknet_repair_[llength $repaired]"]
  $leaf setSigType CLOCK
  attach $buffer A $parent
  attach $buffer $output $leaf
  attach $inst CLK $leaf
  lappend repaired [$buffer getName]
  puts $report "$name from [$net getName] to [$buffer getName] ($master) on [$parent getName], $note"
}
close $report
puts "tapeout: [llength $repaired] clock pins moved to new leaves"


# A clock input buffer beside the vclk pin drives the wire to the root of the tree, so that the pin
# carries one small input. A timing model lumps whatever the pin carries, and with the 393 um wire
# to the root on the pin its clock came 15 ps late at the slow corner.
set clock_port [$block findBTerm vclk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set loads_of_port {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { lappend loads_of_port [list [$iterm getInst] [[$iterm getMTerm] getName]] }
}
set input_buffer [new_cell $::env(CLOCK_INPUT_BUFFER) clkbuf_input_vclk [expr {[$core xMin] + [dbu 2]}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set inner [odb::dbNet_create $block clknet_input_vclk]
$inner setSigType CLOCK
if {[$clock_net getNonDefaultRule] ne "NULL"} { $inner setNonDefaultRule [$clock_net getNonDefaultRule] }
set report [open $reports/tapeout_clock.txt a]
foreach load $loads_of_port {
  lassign $load inst pin
  attach $inst $pin $inner
  puts $report "[$inst getName] from vclk to clkbuf_input_vclk ($::env(CLOCK_INPUT_BUFFER)) beside the vclk pin"
}
close $report
attach $input_buffer A $clock_net
attach $input_buffer X $inner
lappend repaired [$input_buffer getName]

# 2. spare cells, one group on each point of a grid over the core that is clear of the macros and
# their halos, the channel keep-outs and the capture-register strips (flow/spare_cells.tcl)
spare_keepouts
set leaf_kind [spare_leaf_kind tapeout]
lassign [place_spare_groups tapeout $leaf_kind $max_fanout] groups spares

# 3. legalisation of the new cells with every 1.1 cell locked
global_connect
foreach inst [$block getInsts] {
  if {[dict exists $frozen_status [$inst getName]] && [$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $frozen_status [$inst getName]]} { $inst setPlacementStatus [dict get $frozen_status [$inst getName]] }
}
check_placement -verbose

protect_spares tapeout $spares
write_spare_map $reports/spare_map.txt flow/tapeout_patch.tcl $groups

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_location $name] && [dict get $start_location $name] ne [$inst getLocation]} { incr moved }
}
set spare_area [spare_area $spares]
set area_after [placed_area]
set report [open $reports/tapeout_cells.txt w]
foreach inst $new_insts { puts $report [$inst getName] }
close $report
set summary [format "tapeout: at placement %d cells added (%d spares in %d groups, %d clock buffers), 0 removed, %d moved, %d nets touched; spare area %.0f um2; utilization %.4f before, %.4f after" \
  [llength $new_insts] [llength $spares] [llength $groups] [llength $repaired] $moved [dict size $touched] $spare_area \
  [expr {$area_before / $core_area}] [expr {$area_after / $core_area}]]
puts $summary
set report [open $reports/tapeout_place.txt w]
puts $report $summary
close $report
write_db $build/tapeout_1_place.odb

# clock arrivals at placement, with the bank bits
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_register_clocks $reports/tapeout_place_register_clocks.txt
set report [open $reports/tapeout_place_bank_bits.txt w]
foreach name {u_config.shadow_output_range$_DFF_PN0_ u_config.pending_output_range$_DFF_PN0_ u_config.out_output_range$_DFF_PN0_} {
  set pin [get_pins $name/CLK]
  puts $report [format "%s slow late %.3f fast early %.3f" $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $report
if {[info exists ::env(TAPEOUT_TRIAL)]} { exit }

# 4. incremental global route of every net whose pins changed
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental
puts "tapeout: [dict size $touched] nets touched, $rerouted of them had wires"
write_db $build/tapeout_2_grt.odb
