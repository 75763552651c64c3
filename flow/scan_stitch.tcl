set stage_input $::env(BUILD)/3_1_global.odb
source flow/load.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# scan flip-flops where global placement put them
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SCAN_CELLS)} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

# equal counts in stripes from west to east, up the west half of each stripe and down the east half,
# so that every chain starts and ends near its own pins on the south edge
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
  set members [lmap flop [concat $up $down] { lindex $flop 2 }]

  # a synchronizer's first stage must not drive a scan output directly
  set end [expr {[llength $members] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![string match $::env(SCAN_NOT_LAST) [[lindex $members $index] getName]]} break
  }
  if {$index < $end} {
    set keep [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $keep]]
  }
  lappend order $members
}

proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# removes a net that nothing reads, and the buffers and tie cells that drove only it
proc sweep {net} {
  if {[llength [$net getBTerms]]} return
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} return
  }
  set inputs {}
  foreach pin [$net getITerms] {
    set driver [$pin getInst]
    set function [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $function] && ![string match sg13g2_tie* $function]} continue
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
      $other disconnect
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { sweep $input }
}

# stitch
set report [open $::env(REPORTS)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # the scan output leaves the tie cell of the RTL for the last flip-flop of its chain
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} { sweep $old }
  puts $report "chain $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report
puts "scan: $total flip-flops in $chains chains"

write_db $::env(BUILD)/3_2_stitch.odb
