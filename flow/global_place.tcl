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

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(BUILD)/3_1_global.odb
