# The synchronized reset is spread by a tree of its own, built from the synchronizer's output. Left
# to repair, its 12,739 loads got chains of 40 buffers and missed recovery at 5.5555 ns.
set block [ord::get_db_block]
set fanout $::env(CLOCK_MAX_FANOUT)
set source [$block findInst $::env(RESET_TREE_SOURCE)]
if {$source eq "NULL"} {
  error "reset tree: no instance $::env(RESET_TREE_SOURCE)"
}
set root [[$source findITerm X] getNet]

# the loads below any buffers that synthesis and earlier repair put on the net, which are removed;
# logic that reads the reset, inverters too, counts as a load
set sinks {}
set buffers {}
set removed 0
set nets [list $root]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm X] getNet]
      lappend buffers $inst
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach buffer $buffers {
  set output [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr removed
}
puts "reset tree: $removed buffers removed"

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# halves at the median of the wider spread, three times over, for up to eight groups
proc split_sinks {sinks parts} {
  if {$parts == 1 || [llength $sinks] <= 1} { return [list $sinks] }
  set xs [lmap sink $sinks {lindex [location $sink] 0}]
  set ys [lmap sink $sinks {lindex [location $sink] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {expr {[lindex [location $a] $axis] - [lindex [location $b] $axis]}}} $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 $half-1] [expr {$parts / 2}]] [split_sinks [lrange $sorted $half end] [expr {$parts / 2}]]
}

proc centroid {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [location $sink] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

set ::reset_buffers 0
proc build {sinks net depth} {
  if {[llength $sinks] <= $::fanout} {
    foreach sink $sinks { $sink connect $net }
    return $depth
  }
  set deepest $depth
  foreach group [split_sinks $sinks $::fanout] {
    if {![llength $group]} continue
    set leaf [expr {[llength $group] <= $::fanout}]
    set master [[ord::get_db] findMaster [expr {$leaf ? $::env(RESET_TREE_LEAF) : $::env(RESET_TREE_BUFFER)}]]
    set buffer [odb::dbInst_create $::block $master "reset_tree_$::reset_buffers"]
    set output [odb::dbNet_create $::block "reset_tree_net_$::reset_buffers"]
    incr ::reset_buffers
    $buffer setLocation {*}[centroid $group]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set deepest [expr {max($deepest, [build $group $output [expr {$depth + 1}]])}]
  }
  return $deepest
}
set levels [build $sinks $root 0]
puts "reset tree: [llength $sinks] loads of [$root getName] under $::reset_buffers buffers in $levels levels"
detailed_placement
