source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# sites and rows
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite CoreSite]
  if {$found ne "NULL"} { set site $found }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

# The die, not the core, is the outline at the planned aspect. Its height solves
# (aspect * h - 2 margin_x) * (h - 2 margin_y) = core area, and rows and sites are rounded down so
# that the core never falls below the planned utilization.
set core_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]
set aspect $::env(ASPECT)
set linear [expr {2 * $margin_x + 2 * $aspect * $margin_y}]
set constant [expr {4 * $margin_x * $margin_y - $core_area}]
set die_height [expr {($linear + sqrt($linear * $linear - 4 * $aspect * $constant)) / (2 * $aspect)}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set core_width [expr {round(($aspect * ($core_height + 2 * $margin_y) - 2 * $margin_x) / $site_width) * $site_width}]
if {$core_width * $core_height > $core_area} {
  set core_width [expr {$core_width - $site_width}]
}

# the outline frozen with the RTL overrides the one the netlist gives
if {$::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
}
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set die_width [expr {$core_right + $margin_x}]
set die_height [expr {$core_top + $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

set ring_case [expr {$core_width >= $::env(RING_CORE_WIDTH)}]
set summary [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.3f, die %.2f x %.2f um, aspect %.4f, %.0f um2, %s" \
  $cell_area $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height \
  [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] [expr {$ring_case ? "ring" : "inner pairs"}]]
puts $summary

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# line slots in the line buffer, kernel tables in the polyphase filter
set slot_master [lindex $::env(MACROS) 0]
set kernel_master [lindex $::env(MACROS) 1]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $slot_master && [string match *line_buffer* $name] \
      && [regexp {(luma|chroma)_slot\[?([0-4])} $name -> plane index]} {
    set slot($plane$index) $name
  } elseif {$master eq $kernel_master && [string match *polyphase* $name] \
      && [regexp {kernel_(luma|chroma)} $name -> plane]} {
    set kernel($plane) $name
  }
}
if {[array size slot] != 10 || [array size kernel] != 2} {
  error "floorplan: found slots [lsort [array names slot]] and kernel tables [lsort [array names kernel]]"
}

set slot_width [um [[[ord::get_db] findMaster $slot_master] getWidth]]
set slot_height [um [[[ord::get_db] findMaster $slot_master] getHeight]]
set kernel_width [um [[[ord::get_db] findMaster $kernel_master] getWidth]]
set channel $::env(CHANNEL)

# one site more between macros, since snapping down to the sites can take up to a site off a channel
set spacing [expr {$channel + $site_width}]

# the kit's SRAMs have their pins along the bottom edge, so R0 faces them south
set facing(south) R0
set facing(north) MX
set facing(east) R90
set facing(west) R270

# x down to the sites of the rows, y on the manufacturing grid
proc put {name x y side} {
  set x [expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}]
  set y [expr {round($y * 200.0) / 200.0}]
  set inst [$::block findInst $name]
  $inst setOrient $::facing($side)
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# back-to-back pair: chroma below facing south, luma above facing north
set pair_gap $::env(PAIR_GAP)
set pair_height [expr {2 * $slot_height + $pair_gap}]
set band_bottom [expr {$core_bottom + $::env(BAND_HEIGHT) * $core_height - $pair_height / 2.0}]
proc put_pair {luma chroma x} {
  put $chroma $x $::band_bottom south
  put $luma $x [expr {$::band_bottom + $::slot_height + $::pair_gap}] north
}

# luma slots 0 to 2 along the north edge and chroma slots 0 to 2 along the south edge, pins inwards
if {$ring_case} {
  set row_left [expr {$core_left + $slot_height + $spacing}]
  set row_span [expr {$core_width - 2 * ($slot_height + $spacing)}]
} else {
  set row_left $core_left
  set row_span [expr {$core_width}]
}
set row_spare [expr {$row_span - 3 * $slot_width - 2 * $spacing}]
if {$row_spare < 0} {
  error "floorplan: three slots and two channels need [expr {3 * $slot_width + 2 * $spacing}] um, the row has $row_span"
}
for {set index 0} {$index < 3} {incr index} {
  set x [expr {$row_left + $row_spare / 2.0 + $index * ($slot_width + $spacing)}]
  put $slot(luma$index) $x [expr {$core_top - $slot_height}] south
  put $slot(chroma$index) $x $core_bottom north
}

if {$ring_case} {
  # slot pairs 3 and 4 stand on the west and east edges, pins towards the core
  put $slot(luma3) $core_left [expr {$core_top - $slot_width}] east
  put $slot(chroma3) $core_left $core_bottom east
  put $slot(luma4) [expr {$core_right - $slot_height}] [expr {$core_top - $slot_width}] west
  put $slot(chroma4) [expr {$core_right - $slot_height}] $core_bottom west
  set kernel_x [expr {$core_right - $slot_height - $spacing - $core_width / 8.0 - $kernel_width}]
  put_pair $kernel(luma) $kernel(chroma) $kernel_x
} else {
  # Slot pairs 3 and 4 west and east of the window, the kernel pair east of them. Four equal
  # passes share the band's free width, the one between pair 4 and the kernel pair included, since
  # the tensor's kernel addresses and the polyphase filters cross the band there.
  set pass [expr {($core_width - 2 * $slot_width - $kernel_width) / 4.0}]
  if {$pass < $spacing} {
    error "floorplan: the middle band needs [expr {2 * $slot_width + $kernel_width + 4 * $spacing}] um, the core has $core_width"
  }
  set kernel_x [expr {$core_right - $pass - $kernel_width}]
  put_pair $slot(luma3) $slot(chroma3) [expr {$core_left + $pass}]
  put_pair $slot(luma4) $slot(chroma4) [expr {$core_left + 2 * $pass + $slot_width}]
  put_pair $kernel(luma) $kernel(chroma) $kernel_x
}

# macro outlines
set outlines {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend outlines [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
}

# every macro inside the core, none closer to another than a channel unless back to back
foreach first $outlines {
  lassign $first left bottom right top name
  if {$left < $core_left - 1e-3 || $bottom < $core_bottom - 1e-3 || $right > $core_right + 1e-3 || $top > $core_top + 1e-3} {
    error "floorplan: $name lies outside the core"
  }
  foreach second $outlines {
    lassign $second other_left other_bottom other_right other_top other
    if {$other eq $name} continue
    set gap_x [expr {max($other_left - $right, $left - $other_right)}]
    set gap_y [expr {max($other_bottom - $top, $bottom - $other_top)}]
    if {max($gap_x, $gap_y) < 0} {
      error "floorplan: $name overlaps $other"
    }
    if {$gap_x < $channel && $gap_y < $channel && abs($gap_y - $pair_gap) > 0.01} {
      error "floorplan: $name and $other are closer than a channel"
    }
  }
}

# rows, with a halo around each macro; the kit has no well-tap cell
cut_rows -halo_width_x $::env(PIN_HALO) -halo_width_y $::env(PIN_HALO)

# channels between macros, and between macros and the core edge, stay free of logic
set reach [expr {$spacing + $site_width}]
foreach first $outlines {
  lassign $first left bottom right top
  foreach second $outlines {
    lassign $second other_left other_bottom other_right other_top
    set low [expr {max($bottom, $other_bottom)}]
    set high [expr {min($top, $other_top)}]
    if {$other_left > $right && $other_left - $right <= $reach && $high > $low} {
      create_blockage -region [list $right $low $other_left $high] -soft
    }
    set low [expr {max($left, $other_left)}]
    set high [expr {min($right, $other_right)}]
    if {$other_bottom > $top && $other_bottom - $top <= $reach && $high > $low} {
      create_blockage -region [list $low $top $high $other_bottom] -soft
    }
  }
  if {$left - $core_left > 1e-3 && $left - $core_left <= $reach} {
    create_blockage -region [list $core_left $bottom $left $top] -soft
  }
  if {$core_right - $right > 1e-3 && $core_right - $right <= $reach} {
    create_blockage -region [list $right $bottom $core_right $top] -soft
  }
  if {$bottom - $core_bottom > 1e-3 && $bottom - $core_bottom <= $reach} {
    create_blockage -region [list $left $core_bottom $right $bottom] -soft
  }
  if {$core_top - $top > 1e-3 && $core_top - $top <= $reach} {
    create_blockage -region [list $left $top $right $core_top] -soft
  }
}

# scan pins in the gaps of the south row, scan_en and scan_mode in the middle
set gaps {}
set cursor $core_left
foreach outline [lsort -real -index 0 $outlines] {
  lassign $outline left bottom right top
  if {$bottom > $core_bottom + 1.0} continue
  if {$left > $cursor} { lappend gaps [list $cursor $left] }
  set cursor [expr {max($cursor, $right)}]
}
if {$core_right > $cursor} { lappend gaps [list $cursor $core_right] }
set places {}
foreach gap $gaps {
  lassign $gap low high
  for {set x [expr {$low + 5.0}]} {$x <= $high - 5.0} {set x [expr {$x + 2.0}]} {
    lappend places $x
  }
}
set chains $::env(SCAN_CHAINS)
set scan_pins {}
for {set index 0} {$index < $chains} {incr index} {
  if {$index == $chains / 2} {
    lappend scan_pins scan_en scan_mode
  }
  lappend scan_pins "scan_in\[$index\]" "scan_out\[$index\]"
}
if {[llength $places] < [llength $scan_pins]} {
  error "floorplan: the south row leaves [llength $places] places for [llength $scan_pins] scan pins"
}
set step [expr {([llength $places] - 1) / double([llength $scan_pins] - 1)}]
for {set index 0} {$index < [llength $scan_pins]} {incr index} {
  set x [expr {round([lindex $places [expr {int(round($index * $step))}]] / 0.48) * 0.48}]
  place_pin -pin_name [lindex $scan_pins $index] -layer $::env(PIN_LAYER_VERTICAL) \
    -location [list $x 0] -force_to_die_boundary
}

# video in on the west edge and video out on the east edge, level with the middle band or the gap
# between the side columns
proc side_span {side} {
  set low $::core_bottom
  set high $::core_top
  foreach outline $::outlines {
    lassign $outline left bottom right top
    set touches [expr {$side eq "left" ? $left <= $::core_left + 1.0 : $right >= $::core_right - 1.0}]
    if {!$touches} continue
    if {$top < ($::core_bottom + $::core_top) / 2.0} {
      set low [expr {max($low, $top)}]
    } else {
      set high [expr {min($high, $bottom)}]
    }
  }
  set middle [expr {$::ring_case ? ($low + $high) / 2.0 : $::band_bottom + $::pair_height / 2.0}]
  set half [expr {min(150.0, ($high - $low) / 2.0 - 10.0)}]
  return [format "%s:%.2f-%.2f" $side [expr {$middle - $half}] [expr {$middle + $half}]]
}
set_io_pin_constraint -pin_names [get_ports {vclk vrst_n s_axis_*}] -region [side_span left]
set_io_pin_constraint -pin_names [get_ports {m_axis_* vtg_line_start err_*}] -region [side_span right]
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -exclude top:* -exclude bottom:*

# A later grade takes every signal pin from the abstract of the release that it replaces, shape and
# layer, so that it drops in where that release stood.
if {$::env(PIN_REFERENCE) ne ""} {
  set reference [open $::env(PIN_REFERENCE)]
  set pin ""
  set copied 0
  foreach line [split [read $reference] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set use ""
      set layer ""
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)} $line -> use]} {
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$pin ne "" && $use eq "SIGNAL" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      if {[$block findBTerm $pin] eq "NULL"} {
        error "floorplan: $::env(PIN_REFERENCE) has a pin $pin that the design lacks"
      }
      place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
      incr copied
      set pin ""
    }
  }
  close $reference
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$copied != $signals} {
    error "floorplan: $copied of $signals signal pins found in $::env(PIN_REFERENCE)"
  }
  puts "floorplan: $copied signal pins placed as in $::env(PIN_REFERENCE)"
}

# summary
set report [open $::env(REPORTS)/floorplan.txt w]
puts $report $summary
foreach outline [lsort -index 4 -dictionary $outlines] {
  lassign $outline left bottom right top name
  puts $report [format "%-40s %-5s %9.2f %9.2f %9.2f %9.2f" $name [[$block findInst $name] getOrient] $left $bottom $right $top]
}
close $report

write_db $::env(BUILD)/2_1_floorplan.odb
