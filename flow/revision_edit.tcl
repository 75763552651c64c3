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
#
# Change 3. A held kernel write waits for a ready output frame or a line in progress, not for an
# unready frame. The o21ai _088293_ takes the output side's busy flag on pin A2, which was the
# buffered frame_active; it now takes (frame_active and frame_ready) or busy from two spare nand2.
# The line counter's nonzero flag _045932_ comes late from a weak gate, so busy is formed again
# beside the two halves of its decode (_024639_, bits 7 to 0 not all zero, and _045931_, bits 11
# to 8 all zero) and a clock leaf inverter carries it to the nand2.
#
# Change 4. The reset synchronizer samples vrst_n on both edges: its first stage takes the reset
# on D instead of the tie, and both stages take the tie on RESET_B. The second stage's output, as
# port_enable, gates the next value of every output register, and a spare flip-flop beside it, hung
# on the tree's leaf net clknet_leaf_109_vclk (7 sinks before, under the limit of 8), delays it by
# one edge into the bypass multiplexer as rst_n, so that each output takes its reset value at the
# edge after which rst_n falls. Two clock leaf inverters carry port_enable west to east. The
# ready's own path has little slack, so port_enable gates the loader term _048236_ (not loading, or
# the loader's last write), which alone holds the ready low and has 3 ns of slack, through a spare
# nand2 and inverter. The valid flag of the video out registers passes a spare nand2 and inverter
# before its fanout buffer, and the two error registers get a spare inverter and nor2 each.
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
  spare_5_1_inv1   A  _024639_
  spare_5_1_inv1   Y  line_low_zero
  spare_5_1_nand1  A  line_low_zero
  spare_5_1_nand1  B  _045931_
  spare_5_1_nand1  Y  line_busy
  spare_5_1_leaf0  A  line_busy
  spare_5_1_leaf0  Y  line_idle
  spare_3_2_nand0  A  net19774
  spare_3_2_nand0  B  {u_line_buffer.frame_ready}
  spare_3_2_nand0  Y  ready_frame_n
  spare_3_2_nand1  A  ready_frame_n
  spare_3_2_nand1  B  line_idle
  spare_3_2_nand1  Y  output_busy
  _088293_         A2 output_busy
  {u_reset_sync.stages\[0\]$_DFF_PN0_} D       net17546
  {u_reset_sync.stages\[0\]$_DFF_PN0_} RESET_B _088070_
  {u_reset_sync.stages\[1\]$_DFF_PN0_} RESET_B _088070_
  spare_3_3_flop0  CLK     clknet_leaf_109_vclk
  spare_3_3_flop0  RESET_B _088070_
  spare_3_3_flop0  D       {u_reset_sync.stages\[1\]}
  spare_3_3_flop0  Q       clear_stage
  {u_reset_sync.u_bypass} A0 clear_stage
  spare_3_3_leaf0  A  {u_reset_sync.stages\[1\]}
  spare_3_3_leaf0  Y  port_enable_n
  spare_9_3_leaf0  A  port_enable_n
  spare_9_3_leaf0  Y  port_enable_east
  spare_3_3_nand0  A  _048236_
  spare_3_3_nand0  B  {u_reset_sync.stages\[1\]}
  spare_3_3_nand0  Y  loader_free_n
  spare_3_3_inv0   A  loader_free_n
  spare_3_3_inv0   Y  loader_free_enabled
  eco_174699_      B  loader_free_enabled
  spare_5_3_inv0   A  {u_input.err_input}
  spare_5_3_inv0   Y  input_error_n
  spare_5_3_nor0   A  input_error_n
  spare_5_3_nor0   B  port_enable_n
  spare_5_3_nor0   Y  input_error_enabled
  {err_input$_DFF_PN0_} D input_error_enabled
  spare_5_1_inv0   A  _060303_
  spare_5_1_inv0   Y  strobe_error_n
  spare_5_1_nor0   A  strobe_error_n
  spare_5_1_nor0   B  port_enable_n
  spare_5_1_nor0   Y  strobe_error_enabled
  {u_line_buffer.err_strobe$_DFF_PN0_} D strobe_error_enabled
  spare_16_3_nand0 A  {u_blend.valid\[8\]}
  spare_16_3_nand0 B  port_enable_east
  spare_16_3_nand0 Y  sending_n
  spare_16_3_inv1  A  sending_n
  spare_16_3_inv1  Y  sending
  fanout16857      A  sending
}
set functions {
  spare_16_4_aoi0  "valid input of u_blend.m_axis_tdata[4]: valid and not (black and full range)"
  spare_16_3_inv0  "vtg_line_start pin load, strobe inverted"
  spare_16_3_leaf0 "drives the strobe wire to line_start"
  spare_5_1_inv1   "kernel write hold: busy_count[7:0] zero"
  spare_5_1_nand1  "kernel write hold: busy, busy_count nonzero"
  spare_5_1_leaf0  "kernel write hold: busy inverted, to group 3_2"
  spare_3_2_nand0  "kernel write hold: not (frame_active and frame_ready)"
  spare_3_2_nand1  "kernel write hold: output_busy to _088293_"
  spare_3_3_flop0  "reset synchronizer's clear stage: rst_n one edge after port_enable"
  spare_3_3_leaf0  "port_enable inverted, from the reset synchronizer's second stage"
  spare_9_3_leaf0  "port_enable to the video out registers"
  spare_3_3_nand0  "s_axis_tready next value: loader term and port_enable, inverted"
  spare_3_3_inv0   "s_axis_tready next value: loader term and port_enable"
  spare_5_3_inv0   "err_input next value inverted"
  spare_5_3_nor0   "err_input next value and port_enable"
  spare_5_1_inv0   "err_strobe next value inverted"
  spare_5_1_nor0   "err_strobe next value and port_enable"
  spare_16_3_nand0 "valid of the video out registers and port_enable, inverted"
  spare_16_3_inv1  "valid of the video out registers and port_enable"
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
  net19774 {u_line_buffer.frame_active$_DFFE_PN0P_} 0
  {u_line_buffer.frame_ready} {u_line_buffer.frame_ready$_DFFE_PN0P_} 0
  {u_reset_sync.stages\[1\]} {u_reset_sync.stages\[1\]$_DFF_PN0_} 0
  {u_input.err_input} {u_input.err_input$_DFF_PN0_} 0
  {u_blend.valid\[8\]} {u_blend.valid\[8\]$_DFF_PN0_} 0
  _088070_ _175297_ 0
  _024639_ _111866_ 0
  _045931_ _133158_ 0
  _060303_ _147530_ 0
  _048236_ _135463_ 0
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

# the pins that the edit moves off 1.2 nets, on the nets that it expects
foreach {inst_name pin net_name} {
  _088293_ A2 net19774
  {u_reset_sync.stages\[0\]$_DFF_PN0_} D _088070_
  {u_reset_sync.stages\[0\]$_DFF_PN0_} RESET_B net17546
  {u_reset_sync.stages\[1\]$_DFF_PN0_} RESET_B net17546
  {u_reset_sync.u_bypass} A1 net17546
  {u_reset_sync.u_bypass} A0 {u_reset_sync.stages\[1\]}
  eco_174699_ B _048236_
  {err_input$_DFF_PN0_} D {u_input.err_input}
  {u_line_buffer.err_strobe$_DFF_PN0_} D _060303_
  fanout16857 A {u_blend.valid\[8\]}
} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "revision: no cell $inst_name in the start database" }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    error "revision: $inst_name/$pin is not on $net_name"
  }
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
