read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set failures 0
proc judge {ok message} {
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

# targets of the floorplan and scan plan
set target_utilization 0.56
set target_aspect 1.5
set target_aspect_tolerance 0.003
set target_channel 40.0
set target_chains 16
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# flow settings
judge [expr {$::env(UTILIZATION) == $target_utilization}] "utilization setting $::env(UTILIZATION)"
judge [expr {$::env(ASPECT) == $target_aspect}] "aspect setting $::env(ASPECT)"
judge [expr {$::env(CHANNEL) >= $target_channel}] "channel setting $::env(CHANNEL) um"
judge [expr {$::env(SCAN_CHAINS) == $target_chains}] "scan chain setting $::env(SCAN_CHAINS)"
lassign [split $::env(SIGNAL_LAYERS) -] low_layer high_layer
judge [expr {$low_layer in $signal_layers && $high_layer eq "Metal5"}] "signal layers $::env(SIGNAL_LAYERS)"

# outline from the synthesized area
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_area [expr {$core_width * $core_height}]
set summary [open $::env(REPORTS)/floorplan.txt]
regexp {cells ([0-9.]+) um2, macros ([0-9.]+) um2} [gets $summary] -> synth_cells synth_macros
close $summary
set planned [expr {($synth_cells + $synth_macros) / $core_area}]
if {$::env(UTILIZATION_CEILING) eq ""} {
  judge [expr {$planned >= $target_utilization && $planned < $target_utilization + 0.005}] \
    [format "core %.2f x %.2f um, utilization at synthesis %.4f" $core_width $core_height $planned]
} else {
  # a later grade keeps the outline, so its utilization only has a ceiling
  lassign $::env(CORE_SIZE) core_width_set core_height_set
  judge [expr {abs($core_width - $core_width_set) < 0.005 && abs($core_height - $core_height_set) < 0.005}] \
    [format "core %.2f x %.2f um, as set" $core_width $core_height]
  judge [expr {$planned <= $::env(UTILIZATION_CEILING)}] \
    [format "utilization at synthesis %.4f, ceiling %.3f" $planned $::env(UTILIZATION_CEILING)]
}

# the die is the outline: its aspect within a site or row of the target, its area within the goal
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [expr {$die_width * $die_height}]
set limits [open $::env(LIMITS_FILE)]
set die_area_goal ""
regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} [read $limits] -> die_area_goal
close $limits
judge [expr {$die_area_goal ne ""}] "die area goal $die_area_goal um2 in $::env(LIMITS_FILE)"

# a drop-in for an earlier release keeps its die exactly, as its abstract gives it
if {$::env(OUTLINE_REFERENCE) ne ""} {
  set reference [open $::env(OUTLINE_REFERENCE)]
  regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} [read $reference] -> reference_width reference_height
  close $reference
  judge [expr {[info exists reference_width] && abs([um [$die dx]] - $reference_width) < 0.005
    && abs([um [$die dy]] - $reference_height) < 0.005 && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "die %.2f x %.2f um at the origin, as in %s" [um [$die dx]] [um [$die dy]] $::env(OUTLINE_REFERENCE)]
}
judge [expr {abs($die_width / $die_height - $target_aspect) <= $target_aspect_tolerance}] \
  [format "die %.2f x %.2f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
judge [expr {$die_area_goal ne "" && $die_area <= $die_area_goal}] [format "die area %.0f um2" $die_area]
foreach side {west south east north} margin [list [expr {$core_left - [um [$die xMin]]}] [expr {$core_bottom - [um [$die yMin]]}] \
    [expr {[um [$die xMax]] - $core_right}] [expr {[um [$die yMax]] - $core_top}]] {
  judge [expr {$margin >= $::env(CORE_MARGIN) && $margin < $::env(CORE_MARGIN) + 3.78}] [format "%s margin %.2f um" $side $margin]
}

# placed utilization, cells and macros over the core
set fill_cells $::env(FILL_CELLS)
set placed_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} { incr unplaced }
  if {[$master getName] in $fill_cells} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
judge [expr {$unplaced == 0}] "$unplaced instances unplaced"
puts [format "note  utilization after placement %.3f" [expr {$placed_area / $core_area}]]

# functional port registers of a grade that asks for it, each near its pins
if {$::env(PORT_REGISTER_REACH) ne ""} {
  source flow/port_registers.tcl
  set farthest 0.0
  set far {}
  set counted 0
  foreach port [port_registers $block] {
    lassign $port side along x y registers name
    foreach register $registers {
      set box [$register getBBox]
      set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
      incr counted
      if {$distance > $farthest} {
        set farthest $distance
        set farthest_name "[$register getName] at $name"
      }
      if {$distance > $::env(PORT_REGISTER_REACH)} { lappend far [format "%s %.0f um from %s" [$register getName] $distance $name] }
    }
  }
  judge [expr {$counted > 0 && ![llength $far]}] [format "%d port registers within %s um of their pins, farthest %.0f um %s %s" \
    $counted $::env(PORT_REGISTER_REACH) $farthest [expr {$counted ? $farthest_name : ""}] [join [lrange $far 0 3] ", "]]
}

# macros, inside the core, on the grid, apart by a channel or back to back
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
judge [expr {[llength $macros] == 12}] "[llength $macros] macros"
set channel $::env(CHANNEL)
foreach first $macros {
  lassign $first name orient left bottom right top
  judge [expr {$left >= $core_left && $bottom >= $core_bottom && $right <= $core_right && $top <= $core_top}] \
    "$name inside the core"
  set on_grid [expr {abs($left * 200 - round($left * 200)) < 1e-6 && abs($bottom * 200 - round($bottom * 200)) < 1e-6}]
  judge $on_grid "$name on the manufacturing grid"
  foreach second $macros {
    lassign $second other other_orient other_left other_bottom other_right other_top
    if {[string compare $name $other] >= 0} continue
    set gap_x [expr {max($other_left - $right, $left - $other_right)}]
    set gap_y [expr {max($other_bottom - $top, $bottom - $other_top)}]
    set gap [expr {max($gap_x, $gap_y)}]
    set back_to_back [expr {$gap_y >= 0 && $gap_y < 1.5 * $::env(PAIR_GAP) && $left == $other_left && $right == $other_right}]
    if {$gap < $channel - 1e-3 && !$back_to_back} {
      judge 0 [format "%s and %s %.2f um apart" $name $other $gap]
    }
  }
}

# each macro's pin edge faces open core: no core edge or other macro within two channels in front of it
array set facing {R0 south MX north R90 east R270 west}
foreach first $macros {
  lassign $first name orient left bottom right top
  if {![info exists facing($orient)]} {
    judge 0 "$name in orientation $orient"
    continue
  }
  set depth [expr {2 * $channel}]
  switch $facing($orient) {
    south { set front [list $left [expr {$bottom - $depth}] $right $bottom] }
    north { set front [list $left $top $right [expr {$top + $depth}]] }
    east  { set front [list $right $bottom [expr {$right + $depth}] $top] }
    west  { set front [list [expr {$left - $depth}] $bottom $left $top] }
  }
  lassign $front front_left front_bottom front_right front_top
  set open [expr {$front_left >= $core_left && $front_bottom >= $core_bottom && $front_right <= $core_right && $front_top <= $core_top}]
  foreach second $macros {
    lassign $second other other_orient other_left other_bottom other_right other_top
    if {$other eq $name} continue
    if {$other_left < $front_right && $other_right > $front_left && $other_bottom < $front_top && $other_top > $front_bottom} {
      set open 0
    }
  }
  judge $open "$name $orient, pins facing $facing($orient) into open core"
}

# channels under soft blockages, no row within the halo of a macro
set soft {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend soft [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc covered {left bottom right top} {
  foreach box $::soft {
    lassign $box box_left box_bottom box_right box_top
    if {$box_left <= $left + 1e-3 && $box_bottom <= $bottom + 1e-3 && $box_right >= $right - 1e-3 && $box_top >= $top - 1e-3} {
      return 1
    }
  }
  return 0
}
set channels 0
foreach first $macros {
  lassign $first name orient left bottom right top
  foreach second $macros {
    lassign $second other other_orient other_left other_bottom other_right other_top
    set low [expr {max($bottom, $other_bottom)}]
    set high [expr {min($top, $other_top)}]
    if {$other_left > $right && $other_left - $right <= $channel + 1.0 && $high > $low} {
      incr channels
      judge [covered $right $low $other_left $high] "channel $name to $other kept out"
    }
  }
}
judge [expr {$channels > 0}] "$channels channels between macros"
set halo $::env(PIN_HALO)
set crowded 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    lassign $macro name orient left bottom right top
    if {[um [$box xMin]] < $right + $halo - 1e-3 && [um [$box xMax]] > $left - $halo + 1e-3 \
        && [um [$box yMin]] < $top + $halo - 1e-3 && [um [$box yMax]] > $bottom - $halo + 1e-3} {
      incr crowded
    }
  }
}
judge [expr {$crowded == 0}] "$crowded rows inside a macro halo of $halo um"

# cells in the channels
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $fill_cells} continue
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  foreach region $soft {
    lassign $region left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      incr intruders
      break
    }
  }
}
puts "note  $intruders cells legalized into channels"

# pin sides
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} {vclk west vrst_n west s_axis_* west m_axis_* east vtg_* east err_* east scan_* south} {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  incr counted
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [side_of $bterm] ne $wanted} {
    lappend wrong $name
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} { lappend wrong "$name on [[$box getTechLayer] getName]" }
    }
  }
}
judge [expr {$counted == 96 && ![llength $wrong]}] "$counted signal pins on their sides [lrange $wrong 0 5]"

# supply straps stay off TopMetal2, signal wiring stays on Metal1 to Metal5
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni $supply_layers} { lappend high "[$net getName] $layer" }
      }
    }
  }
}
judge [expr {![llength $high]}] "supply straps on Metal1 to TopMetal1 [lsort -unique $high]"

# scan chains, traced from each scan_in through buffers to its scan_out, each as long as the scan map
# says and all within one flip-flop of each other
set scan_cells $::env(SCAN_CELLS)
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_cells} { incr scan_flops }
}
# repair may have put buffers or inverter pairs on the scan wires
# A flip-flop that also drives a port, through its port buffer, goes on to the next scan input if it
# has one; only a chain's last flip-flop ends at a port.
proc next_flop {net} {
  set nets [list $net 0]
  set port ""
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} { return $inst }
      if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        set flip [string match sg13g2_inv* $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet] [expr {$inverted ^ $flip}]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && !$inverted && ($port eq "" || [string match scan_out* [$bterm getName]])} {
        set port $bterm
      }
    }
  }
  return $port
}
# each chain's length as stitched, from the scan map that the stitching stage writes
set scan_map [expr {[info exists ::env(SCAN_CHAIN_MAP)] ? $::env(SCAN_CHAIN_MAP) : "$::env(REPORTS)/scan_chains.txt"}]
array set mapped {}
if {![catch {open $scan_map} map_file]} {
  foreach line [split [read $map_file] \n] {
    if {[regexp {^chain\s+(\d+)\s+(\d+)} $line -> chain length]} { set mapped($chain) $length }
  }
  close $map_file
}
judge [expr {[array size mapped] == $target_chains}] "[array size mapped] chains in the scan map $scan_map"
set lengths {}
set stitched 0
array set chained {}
set chain_ends {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    judge 0 "scan_in\[$chain\] present"
    continue
  }
  set length 0
  set last ""
  set step [next_flop [$port getNet]]
  while {$step ne "" && [string match *dbInst* $step] && $length <= $scan_flops} {
    incr length
    set last $step
    set chained([$step getName]) 1
    set step [next_flop [[$step findITerm Q] getNet]]
  }
  set ends_right [expr {$step ne "" && [string match *dbBTerm* $step] && [$step getName] eq "scan_out\[$chain\]"}]
  judge $ends_right "chain $chain ends at scan_out\[$chain\]"
  if {$ends_right} {
    set in_map [expr {[info exists mapped($chain)] ? $mapped($chain) : "none"}]
    judge [expr {$length == $in_map}] "chain $chain of $length flip-flops, $in_map in the scan map"
  }
  if {$last ne "" && [string match $::env(SCAN_NOT_LAST) [$last getName]]} {
    judge 0 "chain $chain ends on [$last getName]"
  }
  lappend lengths $length
  incr stitched $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
judge [expr {[llength $lengths] == $target_chains && $longest - $shortest <= 1}] \
  "[llength $lengths] chains of $shortest to $longest flip-flops"

# spare groups of a release that adds them, each cell tied within its group and the flip-flops on no chain
set spare_map [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : ""}]
set spare_flops 0
if {$spare_map ne ""} {
  set groups {}
  set unread {}
  set used [dict create]
  if {[catch {open $spare_map} map_file]} {
    lappend unread $map_file
  } else {
    foreach line [split [read $map_file] \n] {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      if {[regexp {^group\s+(\S+)\s+x\s+[-0-9.]+\s+y\s+[-0-9.]+\s+cells\s+(\S.*)$} $line -> group cells]} {
        lappend groups $group $cells
      } elseif {[regexp {^used\s+(\S+)\s+\S} $line -> name]} {
        dict set used $name 1
      } else {
        lappend unread $line
      }
    }
    close $map_file
  }
  judge [expr {![llength $unread] && [llength $groups]}] \
    "[expr {[llength $groups] / 2}] spare groups and [llength $unread] unread lines in the spare map $spare_map [join [lrange $unread 0 2]]"

  array set kind_masters [list nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv sg13g2_inv_1 mux sg13g2_mux2_1 \
    aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 xor sg13g2_xor2_1 flop $scan_cells tielo sg13g2_tielo]
  # the spare clock leaf is of the tree's leaf kind, a buffer or an inverter of the library
  set kind_masters(leaf) {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]} { lappend kind_masters(leaf) [$master getName] }
    }
  }
  array set spare {}
  set listed 0
  set missing {}
  set misfits {}
  set spare_area 0.0
  set spare_pins 0
  set untied {}
  set driving {}
  set stray_ties {}
  set used_tied {}
  set used_idle {}
  set used_kinds [dict create]
  set free_kinds [dict create]
  set used_found [dict create]
  foreach {group cells} $groups {
    set prefix "spare_${group}_"
    set members {}
    set ties {}
    set logic {}
    foreach name $cells {
      incr listed
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend missing $name
        continue
      }
      set master [[$inst getMaster] getName]
      set kind ""
      if {[string first $prefix $name] == 0} {
        regexp {^([a-z]+)\d+$} [string range $name [string length $prefix] end] -> kind
      }
      if {![info exists kind_masters($kind)] || $master ni $kind_masters($kind) || [info exists spare($name)]} {
        lappend misfits "$name $master"
      }
      set spare($name) 1
      dict set members $name 1
      set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
      if {$master eq "sg13g2_tielo"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend ties [$iterm getNet] }
        }
        continue
      }
      if {$master in $scan_cells} { incr spare_flops }
      lappend logic $inst
    }

    # inputs on a tie net of the group and outputs open, but for a used spare, which is logic and
    # must drive a load from no tied input. A used flip-flop stays off the chains, so its scan
    # enable and scan data keep their tie and hold it on its data input.
    foreach inst $logic {
      if {[dict exists $used [$inst getName]]} {
        set loads 0
        set flop [expr {[[$inst getMaster] getName] in $scan_cells}]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          set pin [[$iterm getMTerm] getName]
          if {$flop && $pin in {SCE SCD}} {
            if {$net eq "NULL" || $net ni $ties} { lappend used_tied "[$inst getName]/$pin off its tie" }
            continue
          }
          if {[$iterm isInputSignal] && ($net eq "NULL" || $net in $ties)} { lappend used_tied "[$inst getName]/$pin" }
          if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
          }
        }
        if {!$loads} { lappend used_idle [$inst getName] }
        dict incr used_kinds [[$inst getMaster] getName]
        dict set used_found [$inst getName] 1
        continue
      }
      dict incr free_kinds [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal]} {
          incr spare_pins
          if {$net eq "NULL" || $net ni $ties} { lappend untied $pin }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          lappend driving $pin
        }
      }
    }

    # a tie net that reaches beyond its group would hold live logic
    foreach net $ties {
      foreach iterm [$net getITerms] {
        if {![dict exists $members [[$iterm getInst] getName]]} { lappend stray_ties "[$net getName] [[$iterm getInst] getName]" }
      }
      foreach bterm [$net getBTerms] { lappend stray_ties "[$net getName] [$bterm getName]" }
    }
  }
  set found [expr {$listed - [llength $missing]}]
  judge [expr {![llength $missing] && $listed}] "$found of $listed spare cells of the map in the DEF [join [lrange $missing 0 5]]"
  judge [expr {![llength $misfits]}] "[llength $misfits] spare cells off their group's names or their kind's master [join [lrange $misfits 0 5] ", "]"
  set tied [expr {$spare_pins - [llength $untied]}]
  judge [expr {![llength $untied] && $spare_pins}] "$tied of $spare_pins spare input pins tied to a tie cell of their group [join [lrange $untied 0 5]]"
  judge [expr {![llength $driving]}] "[llength $driving] spare outputs driving a load [join [lrange $driving 0 5]]"
  judge [expr {![llength $stray_ties]}] "[llength $stray_ties] loads outside their group on spare tie nets [join [lrange $stray_ties 0 5] ", "]"
  if {[dict size $used]} {
    set unknown [lmap name [dict keys $used] { if {[dict exists $used_found $name]} continue; set name }]
    judge [expr {![llength $unknown] && ![llength $used_tied] && ![llength $used_idle]}] \
      "[dict size $used_found] of [dict size $used] used spares of the map are logic with every input off its tie net, a used flip-flop's scan pins on it, and a load [join [concat $unknown $used_tied $used_idle]]"
    puts "note  used spares by master: $used_kinds"
    puts "note  free spares by master: $free_kinds"
  }
  puts [format "note  spare cells %.1f um2, utilization after placement %.4f with them and %.4f without" \
    $spare_area [expr {$placed_area / $core_area}] [expr {($placed_area - $spare_area) / $core_area}]]

  # chained flip-flops apart, every other scan flip-flop must be a spare
  set strays {}
  set spares_chained {}
  set spares_off 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_cells} continue
    set name [$inst getName]
    if {[info exists chained($name)]} {
      if {[info exists spare($name)]} { lappend spares_chained $name }
    } elseif {[info exists spare($name)]} {
      incr spares_off
    } else {
      lappend strays $name
    }
  }
  judge [expr {![llength $strays]}] "[llength $strays] scan flip-flops off the chains outside the spare map [join [lrange $strays 0 5]]"
  judge [expr {![llength $spares_chained] && $spares_off}] \
    "$spares_off of $spare_flops spare flip-flops off the chains [join [lrange $spares_chained 0 5]]"
}
set functional [expr {$scan_flops - $spare_flops}]
judge [expr {$stitched == $functional && $functional > 0}] "$stitched of $functional scan flip-flops on the chains"

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: pass"}]
