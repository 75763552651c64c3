set stage_input $::env(BUILD)/2_3_pdn.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each SRAM's read data is captured by registers right at its pins, in a strip along its pin edge,
# since the read leaves too little of the period for a wire.
set halo [expr {round($::env(PIN_HALO) * $dbu)}]
set depth [expr {round($::env(CAPTURE_DEPTH) * $dbu)}]
set captured 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  lassign [list [[$macro getBBox] xMin] [[$macro getBBox] yMin] [[$macro getBBox] xMax] [[$macro getBBox] yMax]] left bottom right top
  switch [$macro getOrient] {
    R0   { set strip [list $left [expr {$bottom - $halo - $depth}] $right [expr {$bottom - $halo}]] }
    MX   { set strip [list $left [expr {$top + $halo}] $right [expr {$top + $halo + $depth}]] }
    R90  { set strip [list [expr {$right + $halo}] $bottom [expr {$right + $halo + $depth}] $top] }
    R270 { set strip [list [expr {$left - $halo - $depth}] $bottom [expr {$left - $halo}] $top] }
  }
  set region [odb::dbRegion_create $block "capture_[$macro getId]"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$strip
  foreach pin [$macro getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    foreach sink [[$pin getNet] getITerms] {
      if {[[$sink getMTerm] getName] eq "D" && [[[$sink getInst] getMaster] getName] in $::env(SCAN_CELLS)} {
        $region addInst [$sink getInst]
        incr captured
      }
    }
  }
}
puts "placement: $captured capture registers at their macros"

# Where a build asks for it, each functional port's register goes in a box in front of its pins:
# the register that drives an output, or that an input reaches, through buffers and inverters at
# most. Pins that lie close together along an edge share one box, as deep as the reach allows.
if {$::env(PORT_REGISTER_REACH) ne ""} {
  source flow/port_registers.tcl
  set reach $::env(PORT_REGISTER_REACH)
  set port_depth [expr {0.4 * $reach}]
  set core [$block getCoreArea]
  set groups [port_registers $block]

  # pins of one side within a reach's fifth of each other share a box
  set boxes 0
  foreach side {west east south north} {
    set pins [lsort -real -index 1 [lsearch -all -inline -index 0 $groups $side]]
    set clusters {}
    foreach pin $pins {
      lassign $pin - along - - registers
      if {[llength $clusters] && $along - [lindex $clusters end 1] <= 0.2 * $reach * $dbu} {
        lset clusters end 1 $along
        lset clusters end 2 [concat [lindex $clusters end 2] $registers]
      } else {
        lappend clusters [list $along $along $registers]
      }
    }
    foreach cluster $clusters {
      lassign $cluster first last registers
      set margin [expr {$side in {west east} ? ([$core xMin] - [[$block getDieArea] xMin]) / double($dbu) : ([$core yMin] - [[$block getDieArea] yMin]) / double($dbu)}]
      set spread [expr {max(20.0, $reach - 20.0 - $margin - $port_depth - ($last - $first) / double($dbu))}]
      set low [expr {round($first - $spread * $dbu)}]
      set high [expr {round($last + $spread * $dbu)}]
      set inward [expr {round($port_depth * $dbu)}]
      switch $side {
        west  { set box [list [$core xMin] $low [expr {[$core xMin] + $inward}] $high] }
        east  { set box [list [expr {[$core xMax] - $inward}] $low [$core xMax] $high] }
        south { set box [list $low [$core yMin] $high [expr {[$core yMin] + $inward}]] }
        north { set box [list $low [expr {[$core yMax] - $inward}] $high [$core yMax]] }
      }
      set region [odb::dbRegion_create $block "ports_${side}_$boxes"]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region {*}$box
      foreach register [lsort -unique $registers] {
        $region addInst $register
      }
      puts "placement: [llength [lsort -unique $registers]] port registers of the $side side in [lmap value $box {expr {$value / double($dbu)}}]"
      incr boxes
    }
  }
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(BUILD)/3_1_global.odb
