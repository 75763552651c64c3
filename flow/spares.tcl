# Spare cells of a release laid out anew (the grade), placed once the clock tree is built, so that
# the spare clock leaf takes the tree's leaf kind, and before global routing, which routes their tie
# nets with the rest. The groups are 1.2's (flow/spare_cells.tcl); every other cell stays where the
# tree stage left it. With CLOCK_INPUT_BUFFERED the stage first puts 1.2's clock input buffer
# beside the vclk pin.
set ::clock_tree_built 1
set stage_input $::env(BUILD)/4_1_cts.odb
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reports $::env(REPORTS)
set max_fanout $::env(CLOCK_MAX_FANOUT)
set new_insts {}

source flow/spare_cells.tcl

# the tie nets are new and have no wires yet, so nothing is rerouted here
proc touch {net} {}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_tree_cell {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  expr {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"}
}

proc cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
set area_before [cell_area]

set status [dict create]
set start_location [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set start_location [$inst getName] [$inst getLocation]
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# A clock input buffer beside the vclk pin, as in 1.2, drives the wire to the root of the tree, so
# that the pin carries one small input: a timing model lumps whatever the pin carries, and the
# grade's views read port slack 16 to 20 ps off sign-off's at the slow corner without it.
if {$::env(CLOCK_INPUT_BUFFERED)} {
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
  foreach load $loads_of_port {
    lassign $load inst pin
    attach $inst $pin $inner
  }
  attach $input_buffer A $clock_net
  attach $input_buffer X $inner
  puts "spares: clock input buffer clkbuf_input_vclk ($::env(CLOCK_INPUT_BUFFER)) beside the vclk pin drives [llength $loads_of_port] loads"
}

spare_keepouts
set leaf_kind [spare_leaf_kind spares]
lassign [place_spare_groups spares $leaf_kind $max_fanout] groups spares

# legalisation of the spares with every other cell locked
global_connect
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]] && [$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
}
check_placement -verbose

protect_spares spares $spares
write_spare_map $reports/spare_map.txt flow/spares.tcl $groups

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_location $name] && [dict get $start_location $name] ne [$inst getLocation]} { incr moved }
}
if {$moved} { error "spares: $moved cells of the tree stage moved in the stage's legalisation" }
set summary [format "spares: %d cells in %d groups, %d other cells moved; spare area %.0f um2; standard-cell area %.0f um2 before, %.0f um2 after" \
  [llength $spares] [llength $groups] $moved [spare_area $spares] $area_before [cell_area]]
puts $summary
set report [open $reports/spares.txt w]
puts $report $summary
close $report

write_db $::env(BUILD)/4_2_spares.odb
