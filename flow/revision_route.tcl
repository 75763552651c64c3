# the touched nets of the revision in a scratch design where every other wire is a special wire
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(REVISION_SCRATCH)

set build $::env(REVISION_BUILD)
set reports $::env(REVISION_REPORTS)

# TopMetal1 and TopMetal2 are held masks, so the revision routes below them.
set_routing_layers -signal $::env(REVISION_LAYERS)
global_route -verbose
detailed_route -output_drc $reports/revision_route_drc.rpt -verbose 1 \
  -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $::env(REVISION_LAYERS) -] 1] {*}$::env(DRT_TOOL_ARGS)

# The router also lists what it finds between held wires, which it cannot change and which the
# 1.2 sign-off passed; only violations that name a routed net count.
set routed {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend routed "net:[$net getName]" }
}
set violations 0
set held 0
set drc [open $reports/revision_route_drc.rpt]
set type ""
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" $line]} { set type $line }
  if {![string match "*srcs:*" $line]} continue
  set ours 0
  foreach source [lrange [string trim $line] 1 end] {
    if {$source in $routed} { set ours 1 }
  }
  if {$ours} {
    incr violations
    puts "revision route: $type, $line"
  } else {
    incr held
  }
}
close $drc
puts "revision route: [llength $routed] nets routed, $violations violations on them, $held between held wires alone"
set summary [open $reports/revision_route.txt w]
puts $summary "revision route: [llength $routed] nets routed, $violations violations"
close $summary
write_def $build/revision_2_scratch_routed.def
