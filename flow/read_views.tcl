read_lef $::env(TECH_LEF)
read_lef $::env(BUILD)/handoff/$::env(DESIGN).lef
set master [[ord::get_db] findMaster $::env(DESIGN)]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} { format %.2f [expr {$value / double($::dbu)}] }

set failures 0
proc judge {ok message} {
  puts $::report "[expr {$ok ? "ok  " : "FAIL"}]  $message"
  if {!$ok} { incr ::failures }
}

# Without a corner the block's LEF is placed in an empty top and checked against the layout.
if {![info exists ::env(READ_CORNER)]} {
  set report [open $::env(READ_REPORT) w]
  set chip [odb::dbChip_create [ord::get_db] [[ord::get_db] getTech]]
  set top [odb::dbBlock_create $chip top]
  odb::dbInst_create $top $master u_block
  set width [$master getWidth]
  set height [$master getHeight]

  # outline against the routed DEF
  set def [open $::env(BUILD)/6_final.def]
  while {[gets $def line] >= 0 && ![regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {}
  close $def
  judge [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
  judge [expr {$width == $x1 - $x0 && $height == $y1 - $y0}] "size [um $width] x [um $height] um, die [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um"

  # signal pins by group: the edge and layer of the floorplan
  set groups {
    clock {vclk vrst_n} west Metal3
    video_in {s_axis_*} west Metal3
    video_out {m_axis_*} east Metal3
    strobe {vtg_line_start} east Metal3
    errors {err_*} east Metal3
    scan {scan_*} south Metal2
  }
  set spans {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set group ""
    foreach {label patterns edge layer} $groups {
      foreach pattern $patterns {
        if {$group eq "" && [string match $pattern $name]} {
          set group $label
          set want [list $edge $layer]
        }
      }
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set side [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" :
          [$box yMin] == 0 ? "south" : [$box yMax] == $height ? "north" : "inside"}]
        lappend shapes [list $side [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set places [lsort -unique [lmap shape $shapes { lrange $shape 0 1 }]]
    if {$group eq "" || [llength $places] != 1 || [lindex $places 0] ne $want} {
      judge 0 "pin $name in group '$group' at $places"
      continue
    }
    lassign [lindex $shapes 0] side layer left bottom right top
    set along [expr {$side in {west east} ? ($bottom + $top) / 2 : ($left + $right) / 2}]
    dict lappend spans $group $along
  }
  foreach {label patterns edge layer} $groups {
    set along [dict get $spans $label]
    judge 1 [format "%-10s %3d pins  %-5s %-6s from %s to %s um" $label [llength $along] $edge $layer \
      [um [tcl::mathfunc::min {*}$along]] [um [tcl::mathfunc::max {*}$along]]]
  }

  # obstructions over the whole outline on the signal layers, nothing on TopMetal2
  set blocked {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    judge [expr {$layer in $blocked}] "$layer obstructed over the outline"
  }
  judge 1 "obstructed layers: [lsort -unique $blocked]"

  # supply pins on TopMetal1: straps across the core by width, and the shorter pieces
  foreach net {VDD VSS} use {POWER GROUND} {
    set mterm [$master findMTerm $net]
    judge [expr {$mterm ne "NULL" && [$mterm getSigType] eq $use}] "$net pin of use $use"
    if {$mterm eq "NULL"} continue
    set layers {}
    set straps {}
    set pieces 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        if {[$box getDY] < 0.9 * $height} {
          incr pieces
          continue
        }
        dict lappend straps [$box getDX] [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
    judge [expr {[lsort -unique $layers] eq "TopMetal1"}] "$net on [lsort -unique $layers]"
    dict for {strap_width shapes} $straps {
      set centres [lsort -integer [lmap shape $shapes { lindex $shape 0 }]]
      set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] { um [expr {$b - $a}] }]]
      judge 1 [format "%s %2d straps %s um wide, pitch %s, centres %s to %s, y %s to %s um" $net [llength $centres] \
        [um $strap_width] [join $pitches /] [um [lindex $centres 0]] [um [lindex $centres end]] \
        [um [tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 1 }]]] [um [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 2 }]]]]
    }
    judge 1 "$net $pieces shorter pieces"
  }
  judge [expr {[[[ord::get_db] getTech] findLayer TopMetal2] ne "NULL" && "TopMetal2" ni $blocked}] "TopMetal2 left free"

  puts $report [expr {$failures ? "lef check: $failures failures" : "lef check: pass"}]
  close $report
  exit [expr {$failures > 0}]
}

# With a corner the Liberty model of that corner is timed in a top that only wires its pins to
# ports, under the hand-off constraints of one mode.
set corner $::env(READ_CORNER)
read_liberty $::env(READ_LIB)
read_liberty $::env(BUILD)/handoff/$::env(DESIGN)_$corner.lib

set direction {}
set bits {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set index ""
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict set direction $name [string tolower [$mterm getIoType]]
  dict lappend bits $name {*}$index
}
set wrapper $::env(READ_WORK)/$::env(DESIGN)_top.v
set file [open $wrapper w]
puts $file "module $::env(DESIGN)_top ([join [dict keys $bits] {, }]);"
dict for {name indices} $bits {
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  puts $file "  [dict get $direction $name] $range$name;"
}
puts $file "  $::env(DESIGN) u_block ([join [lmap name [dict keys $bits] { format ".%s(%s)" $name $name }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design $::env(DESIGN)_top

set report [open $::env(READ_REPORT) w]
# signal pins of the model, its buses by their bits, against the LEF's
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
}
set model_pins [lmap pin [get_lib_pins $::env(DESIGN)_$corner/$::env(DESIGN)/*] { get_name $pin }]
set model_pins [lsort [lmap name $model_pins { expr {[lsearch -glob $model_pins "$name\\\[*"] < 0 ? $name : [continue]} }]]
set apart [concat [lmap name $model_pins { expr {$name in $lef_pins ? [continue] : "model $name"} }] \
  [lmap name $lef_pins { expr {$name in $model_pins ? [continue] : "LEF $name"} }]]
judge [expr {![llength $apart]}] "model pins [llength $model_pins], LEF signal pins [llength $lef_pins][expr {[llength $apart] ? ", only in [join $apart {, }]" : ""}]"

read_sdc $::env(READ_SDC)

# worst setup and hold slack through each port but the clock's, none for a port under case analysis
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in $clock_ports} continue
  set pin [sta::get_port_pin [get_ports $port]]
  set slacks {}
  foreach side {slack_max slack_min} {
    set value [get_property $pin $side]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend slacks held
    } elseif {[string is double -strict $value] && abs($value) < 1e6} {
      lappend slacks [format %.4f $value]
    } else {
      lappend slacks -
    }
  }
  puts $report [format "%-18s %-6s %9s %9s" $port [get_property $pin direction] {*}$slacks]
  dict set model $port $slacks
}

# against flat timing of the netlist: the worst slack of each port group and the largest difference
# of one port, in ps
proc worst {values} {
  set numbers [lsearch -all -inline -not -regexp $values {^(held|-)$}]
  expr {[llength $numbers] ? [format %.0f [expr {1000 * [tcl::mathfunc::min {*}$numbers]}]] : [lindex $values 0]}
}
foreach path [split $::env(READ_FLAT)] {
  set file [open $path]
  set flat {}
  foreach line [split [string trim [read $file]] \n] {
    dict set flat [lindex $line 0] [lrange $line 2 3]
  }
  close $file
  puts $report "\nagainst [file tail $path], setup and hold in ps: group, model, flat, largest difference"
  set groups {}
  dict for {port slacks} $model {
    regsub {\[\d+\]$} $port {} group
    dict lappend groups $group $port
  }
  dict for {group ports} $groups {
    set line [format "%-15s" $group]
    foreach side {0 1} {
      set ours [lmap port $ports { lindex [dict get $model $port] $side }]
      set theirs [lmap port $ports { lindex [dict get $flat $port] $side }]
      set apart 0
      foreach a $ours b $theirs {
        if {[string is double -strict $a] && [string is double -strict $b] && abs($a - $b) > abs($apart)} {
          set apart [expr {$a - $b}]
        }
      }
      append line [format "  %6s %6s %+5.0f" [worst $ours] [worst $theirs] [expr {1000 * $apart}]]
    }
    puts $report $line
  }
}
close $report
exit [expr {$failures > 0}]
