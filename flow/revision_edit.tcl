set ::clock_tree_built 1
set stage_input $::env(REVISION_START)
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set build $::env(REVISION_BUILD)
set reports $::env(REVISION_REPORTS)

proc um {value} { expr {$value / double($::dbu)} }

# Each line names a cell, its pin and the net that the pin goes to. A net that the 1.2 database
# lacks is created. Names are the database's, with the netlist's escapes.
#
# Change 1. On a black line bit 4 of the luma output is the range bit, 16 at limited range and 0 at
# full range. The bit's final gate eco_158762_ ands the valid flag (pin B) into the luma side (pin
# A), which black[8] already forces high. Its valid input becomes valid and not (black and full
# range) from a spare a21oi, whose inputs are black[8], the inverted range eco__000893_ and the
# inverted valid _000843_. The valid side leaves the register 3 ns early, where the luma side has
# 0.51 ns of slack at sign-off.
#
# Change 2. The strobe pin drives a size-1 spare inverter of the group nearest to it, which drives
# that group's clock leaf inverter (sg13g2_inv_4, 1.2 pF), which drives the strobe's wire to its
# repair buffer and antenna diode.
set edits {
  spare_16_4_aoi0  A1 {u_blend.black\[8\]}
  spare_16_4_aoi0  A2 eco__000893_
  spare_16_4_aoi0  B1 _000843_
  spare_16_4_aoi0  Y  black_range_valid
  eco_158762_      B  black_range_valid
  spare_16_3_inv0  A  vtg_line_start
  spare_16_3_inv0  Y  strobe_inverted
  spare_16_3_leaf0 A  strobe_inverted
  spare_16_3_leaf0 Y  strobe_buffered
  rebuffer2442     A  strobe_buffered
  ANTENNA_2        A  strobe_buffered
}
set functions {
  spare_16_4_aoi0  "valid input of u_blend.m_axis_tdata[4]: valid and not (black and full range)"
  spare_16_3_inv0  "vtg_line_start pin load, strobe inverted"
  spare_16_3_leaf0 "drives the strobe wire to line_start"
}

# the 1.2 nets that the edit reads, checked before any change: the gate and the flip-flops that
# drive each one
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc source_register {net} {
  set polarity 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return [list "" $polarity] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} { return [list [$inst getName] $polarity] }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return [list [$inst getName] $polarity] }
    if {[string match sg13g2_inv_* $master]} { set polarity [expr {1 - $polarity}] }
    set net [[$inst findITerm A] getNet]
  }
}
foreach {net_name register polarity} {
  {u_blend.black\[8\]} {u_blend.black\[8\]$_DFF_PN0_} 0
  eco__000893_ {u_config.out_output_range$_DFF_PN0_} 1
  _000843_ {u_blend.valid\[8\]$_DFF_PN0_} 1
} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "revision: no net $net_name in the start database" }
  set found [source_register $net]
  if {$found ne [list $register $polarity]} {
    error "revision: $net_name comes from $found, not from $register with polarity $polarity"
  }
}
set gate [$block findInst eco_158762_]
set register_input [[[$block findInst {u_blend.m_axis_tdata\[4\]$_DFF_PN0_}] findITerm D] getNet]
if {[source_register $register_input] ne [list eco_158762_ 0] || [[$gate getMaster] getName] ne "sg13g2_and2_2"} {
  error "revision: u_blend.m_axis_tdata\[4\] is not driven through buffers by the and2 eco_158762_"
}

# the edit, with the used spares' dont_touch marks cleared around it
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}
set used [dict keys $functions]
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "revision: no spare $name" }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { [$iterm getNet] setDoNotTouch 0 }
  }
}

set report [open $reports/revision_edit.txt w]
foreach {inst_name pin net_name} $edits {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "revision: no cell $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "revision: no pin $pin on $inst_name" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "none" : [$old getName]}]
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  lassign [$inst getLocation] x y
  puts $report [format "%s/%s at (%.2f, %.2f) from %s to %s" $inst_name $pin [um $x] [um $y] $old_name $net_name]
}

# The inverter that buffered the valid flag into the final gate now has no load. It stays where it
# stands, since no cell is removed, and its output net goes.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    puts $report "[$net getName] has no load left; [expr {$driver eq "" ? "no driver" : "[[$driver getInst] getName] left without a load"}]"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

foreach name $used {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [string match spare_* [[$iterm getNet] getName]]} { [$iterm getNet] setDoNotTouch 1 }
  }
}

# distance from each used spare to the cells on its nets
foreach name $used {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [[$other getInst] getLocation] ox oy
      puts $report [format "%s/%s net %s reaches %s/%s at %.0f um" $name [[$iterm getMTerm] getName] [$net getName] \
        [[$other getInst] getName] [[$other getMTerm] getName] [um [expr {abs($ox - $x) + abs($oy - $y)}]]]
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      puts $report [format "%s/%s net %s reaches pin %s at %.0f um" $name [[$iterm getMTerm] getName] [$net getName] \
        [$port getName] [um [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]]]
    }
  }
}
close $report

# The touched nets lose their wires and are routed again by the revision's route stage, all but the
# strobe's wire, which that stage takes from the start database.
set list [open $reports/revision_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $list $name
}
close $list
puts "revision: [llength $used] spares used, [dict size $touched] nets touched"

# the spare map with the used spares and their functions
set map [open $reports/spare_map.txt w]
set start_map [open $::env(REVISION_SPARE_MAP)]
puts -nonewline $map [read $start_map]
close $start_map
foreach {name function} $functions {
  puts $map "used $name $function"
}
close $map

write_db $build/revision_1_edit.odb
write_def $build/revision_1_edit.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/revision_1_edit.v
