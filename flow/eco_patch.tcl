set ::clock_tree_built 1
set stage_input $::env(ECO_START)
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set eco $::env(ECO_BUILD)
set reports $::env(ECO_REPORTS)
source $::env(ECO_PATCH)

# every 1.0 instance and its placement status, for the locks around legalisation
set frozen_status [dict create]
foreach inst [$block getInsts] {
  dict set frozen_status [$inst getName] [$inst getPlacementStatus]
}

# nets whose pins change; their wires are routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc source_net {kind name {pin ""}} {
  switch $kind {
    new { return [new_net $name] }
    port {
      set net [[$::block findBTerm $name] getNet]
    }
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
      }
    }
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} { error "eco: no instance $name in the 1.0 database" }
      set net [[$inst findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL"} { error "eco: $kind $name $pin has no net" }
  return $net
}

proc attach {inst_name pin net} {
  set inst [$::block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

global_route -start_incremental

# 1. the functional patch: copied cones, added registers and gate, rewired inputs
foreach cell [concat $eco_cells $eco_added] {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  odb::dbInst_create $block $master $name
}

set old_inputs {}
foreach name $eco_changed {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCE SCD}} {
      lappend old_inputs [$iterm getNet]
    }
  }
}

foreach connection [concat $eco_connections $eco_hung] {
  lassign $connection inst_name pin kind name source_pin
  attach $inst_name $pin [source_net $kind $name $source_pin]
}

# the added flip-flops are scan flip-flops, which synthesis did not make
foreach cell $eco_added {
  set iterm [[$block findInst [lindex $cell 0]] findITerm SCE]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    attach [lindex $cell 0] SCE [source_net port scan_en]
  }
}

# sweep the 1.0 cones that drive nothing now, with the antenna diodes on their nets
set swept {}
set progress 1
while {$progress} {
  set progress 0
  foreach name $eco_old_cone {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set used 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend outputs $net
      if {[llength [$net getBTerms]]} { set used 1 }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} { set used 1 }
      }
    }
    if {$used} continue
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    foreach net $outputs {
      foreach load [$net getITerms] {
        set diode [$load getInst]
        if {$diode ne $inst} {
          lappend swept [$diode getName]
          odb::dbInst_destroy $diode
        }
      }
    }
    lappend swept $name
    odb::dbInst_destroy $inst
    foreach net $outputs {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    set progress 1
  }
}
set report [open $reports/eco_swept.txt w]
puts $report [join [lsort $swept] \n]
close $report
puts "eco: [llength $eco_cells] cone cells and [llength $eco_added] registers and gates added, [llength $swept] cells swept"
write_db $eco/eco_1_patch.odb

# 2. placement: each new cell at the mean of what it connects to, then legalised with the 1.0 cells locked
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_insts {}
foreach cell [concat $eco_cells $eco_added] {
  lappend new_insts [$block findInst [lindex $cell 0]]
}
set position [dict create]
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $frozen_status [$peer getName]]} {
          lassign [centre $peer] x y
        } elseif {[dict exists $position [$peer getName]]} {
          lassign [dict get $position [$peer getName]] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $position [$inst getName]]} { error "eco: no position for [$inst getName]" }
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[dict exists $frozen_status [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $frozen_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $frozen_status [$inst getName]]
  }
}
check_placement -verbose
puts "eco: at placement [llength $new_insts] cells added, [llength $swept] removed, [dict size $touched] nets touched"
write_db $eco/eco_2_place.odb

# 3. clock, reset and scan enable: each pin moves to the nearest net of its 1.0 buffer tree that has
# room under the fanout limit; a clock pin takes only nets that clock registers or gates
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# the nets of a buffer tree, through buffers and inverters, with the polarity of each against the root
proc tree_nets {root} {
  set nets [list [list $root 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set next $parity
      } elseif {[string match sg13g2_inv_* $master]} {
        set next [expr {1 - $parity}]
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] $next] }
      }
    }
  }
  set same {}
  foreach entry $nets {
    if {[lindex $entry 1] == 0} { lappend same [lindex $entry 0] }
  }
  return $same
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# A clock pin hangs beside its like: a clock gate on a net that clocks gates, which the tree reaches
# early, and a flip-flop on a net that clocks flip-flops.
proc clocks_like {net inst} {
  set kind [string match *lgcp* [[$inst getMaster] getName]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [is_buffer [$iterm getInst]]} continue
    if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]] == $kind} { return 1 }
  }
  return 0
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set rehung 0
set crowded {}
foreach inst $new_insts {
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match eco_* [$net getName]]} continue
    set nets [tree_nets $net]
    if {[llength $nets] == 1 && [loads $net] <= $::env(CLOCK_MAX_FANOUT)} continue
    set clock [expr {[[$iterm getMTerm] getName] eq "CLK"}]
    set best ""
    set best_distance 0
    foreach candidate $nets {
      if {$candidate eq $net} {
        if {[loads $candidate] > $::env(CLOCK_MAX_FANOUT)} continue
      } elseif {[loads $candidate] >= $::env(CLOCK_MAX_FANOUT)} {
        continue
      }
      if {$clock && ![clocks_like $candidate $inst]} continue
      lassign [driver_centre $candidate] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend crowded [list $inst $iterm $net]
    } elseif {$best ne $net} {
      attach [$inst getName] [[$iterm getMTerm] getName] $best
      incr rehung
    }
  }
}
# A net at the fanout limit with no tree gets a buffer beside the new pin, which takes that pin and
# the nearest 1.0 load off the net.
set split 0
foreach entry $crowded {
  lassign $entry inst iterm net
  if {[loads $net] <= $::env(CLOCK_MAX_FANOUT)} continue
  lassign [centre $inst] x y
  set nearest ""
  set nearest_distance 0
  foreach load [$net getITerms] {
    set peer [$load getInst]
    if {![$load isInputSignal] || ![dict exists $frozen_status [$peer getName]]} continue
    if {[[$load getMTerm] getName] in {CLK SCD}} continue
    lassign [centre $peer] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $load
      set nearest_distance $distance
    }
  }
  incr split
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "eco_fanout_$split"]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  set branch [new_net "eco_fanout_${split}_net"]
  attach [$buffer getName] A $net
  attach [$buffer getName] X $branch
  attach [$inst getName] [[$iterm getMTerm] getName] $branch
  attach [[$nearest getInst] getName] [[$nearest getMTerm] getName] $branch
}
puts "eco: $rehung pins moved within their trees, $split nets at the fanout limit split by a buffer"

# scan: each added flip-flop joins the nearest link of a chain that no other has joined
proc next_scan_pin {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          set found [next_scan_pin [$output getNet]]
          if {$found ne ""} { return $found }
        }
      }
    }
  }
  return ""
}

set links {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  while {[set pin [next_scan_pin $net]] ne ""} {
    set flop [$pin getInst]
    if {$previous ne "" && ![string match $::env(SCAN_NOT_LAST) [$previous getName]]
        && ![string match $::env(SCAN_NOT_LAST) [$flop getName]] && ![dict exists $position [$flop getName]]} {
      lappend links [list $chain $previous $pin]
    }
    set previous $flop
    set net [[$flop findITerm Q] getNet]
  }
}

set used_chains {}
set report [open $reports/eco_scan.txt w]
foreach cell $eco_added {
  set inst [$block findInst [lindex $cell 0]]
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach link $links {
    lassign $link chain previous pin
    if {$chain in $used_chains} continue
    lassign [centre $previous] px py
    lassign [centre [$pin getInst]] nx ny
    set distance [expr {abs(($px + $nx) / 2 - $x) + abs(($py + $ny) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $link
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no chain left for [$inst getName]" }
  lassign $best chain previous pin
  lappend used_chains $chain
  set link_net [$pin getNet]
  set q_net [[$inst findITerm Q] getNet]
  attach [[$pin getInst] getName] SCD $q_net
  attach [$inst getName] SCD $link_net
  puts $report "[$inst getName] chain $chain after [$previous getName] before [[$pin getInst] getName]"
}
close $report

# the scan map of 1.0 with each joined chain one flip-flop longer, for the scan checks
set base [open $::env(ECO_BASE_REPORTS)/scan_chains.txt]
set map [open $reports/scan_chains.txt w]
foreach line [split [string trimright [read $base] \n] \n] {
  if {[regexp {^chain (\d+) (\d+) (.*)$} $line -> chain length rest] && $chain in $used_chains} {
    set line "chain $chain [expr {$length + 1}] $rest"
  }
  puts $map $line
}
close $base
close $map

# A pin left on a net at the fanout limit would need a buffer that also takes 1.0 loads; none is
# left so far, and the stage stops rather than repair 1.0 nets.
write_db $eco/eco_3_hook.odb

# 4. timing of the new logic: synthesis sized it without wires. Repair may size and buffer only the
# ECO's cells and the nets whose pins it changed; every other 1.0 cell and net is held.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_status [$inst getName]]} { lappend held_cells [$inst getName] }
}
set_dont_touch [get_cells $held_cells]
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
  lappend held_nets [$net getName]
}
set_dont_touch [get_nets $held_nets]
set before [llength [$block getInsts]]
foreach inst [$block getInsts] {
  if {[dict exists $frozen_status [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1
foreach inst [$block getInsts] {
  if {![dict exists $frozen_status [$inst getName]]} {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $before}] cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $frozen_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $frozen_status [$inst getName]]
  }
}
check_placement -verbose
unset_dont_touch [get_nets $held_nets]
unset_dont_touch [get_cells $held_cells]
write_db $eco/eco_4_repair.odb

# 5. incremental global route of every net whose pins changed, from no wire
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

# the ECO's own cells, which later repairs may size
set report [open $reports/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $frozen_status [$inst getName]]} { puts $report [$inst getName] }
}
close $report
puts "eco: [dict size $touched] nets touched, $rerouted of them had wires"
write_db $eco/eco_5_grt.odb
