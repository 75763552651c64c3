# Spare cell groups, shared by the 1.2 stage on the routed 1.1 database (flow/tapeout_patch.tcl)
# and the grade's stage after the clock tree (flow/spares.tcl). The caller sets ::block, ::dbu,
# ::core and ::new_insts, and defines touch, driver_of, is_tree_cell and is_register_clock.
#
# One group stands on each point of a grid over the core that is clear of the macros and their
# halos, the placement blockages and the regions (channel keep-outs, capture-register strips and,
# in the grade, the port-register boxes). Each group holds two NAND2, two NOR2, two inverters, a
# MUX2, an A21OI, an O21AI, an XOR2, a clock leaf of the tree's most common leaf kind and a scan
# flip-flop, with every input on a tie cell of the group, one tie cell to each eight inputs.

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

proc new_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no master $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  return $inst
}

# the macros with their halos, the blockages and the regions' boxes
proc spare_keepouts {} {
  set keepouts {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [dbu $::env(PIN_HALO)]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::keepouts $keepouts
}

proc clear_of_keepouts {left bottom right top} {
  foreach box $::keepouts {
    lassign $box box_left box_bottom box_right box_top
    if {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom} { return 0 }
  }
  return 1
}

# the spare clock buffer is of the tree's most common leaf kind, which is an inverter where the
# tree builder ends its branches in inverters
proc spare_leaf_kind {prefix} {
  set leaf_kinds [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![is_tree_cell [$driver getInst]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
        dict incr leaf_kinds [[[$driver getInst] getMaster] getName]
        break
      }
    }
  }
  set leaf_kind ""
  set leaf_count 0
  foreach kind [lsort [dict keys $leaf_kinds]] {
    if {[dict get $leaf_kinds $kind] > $leaf_count} {
      set leaf_kind $kind
      set leaf_count [dict get $leaf_kinds $kind]
    }
  }
  if {$leaf_kind eq ""} { error "$prefix: no leaf driver of the clock tree found" }
  puts "$prefix: leaf drivers of the tree $leaf_kinds, spare clock buffers are $leaf_kind"
  return $leaf_kind
}

# places the groups; returns a list of the groups (name and cells) and the list of every spare cell
proc place_spare_groups {prefix leaf_kind max_fanout} {
  set block $::block
  set core $::core
  set spare_pitch $::env(SPARE_PITCH)
  set spare_clearance [dbu $::env(SPARE_CLEARANCE)]
  set group_cells {
    nand sg13g2_nand2_1 2
    nor sg13g2_nor2_1 2
    inv sg13g2_inv_1 2
    mux sg13g2_mux2_1 1
    aoi sg13g2_a21oi_1 1
    oai sg13g2_o21ai_1 1
    xor sg13g2_xor2_1 1
    leaf LEAF 1
    flop sg13g2_sdfrbpq_1 1
  }

  set columns [expr {max(1, round([um [$core dx]] / $spare_pitch))}]
  set rows [expr {max(1, round([um [$core dy]] / $spare_pitch))}]
  set step_x [expr {[$core dx] / double($columns)}]
  set step_y [expr {[$core dy] / double($rows)}]
  set half_width [dbu 30]
  set half_height [dbu 8]
  set groups {}
  set spares {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      # the grid point, or where a macro or keep-out covers it, the nearest clear point of its square
      set found 0
      foreach {shift_x shift_y} {0 0 0.25 0 -0.25 0 0 0.25 0 -0.25 0.25 0.25 -0.25 0.25 0.25 -0.25 -0.25 -0.25
                                 0.4 0 -0.4 0 0 0.4 0 -0.4 0.4 0.4 -0.4 0.4 0.4 -0.4 -0.4 -0.4} {
        set x [expr {round([$core xMin] + ($column + 0.5 + $shift_x) * $step_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5 + $shift_y) * $step_y)}]
        if {[clear_of_keepouts [expr {$x - $half_width - $spare_clearance}] [expr {$y - $half_height - $spare_clearance}] \
              [expr {$x + $half_width + $spare_clearance}] [expr {$y + $half_height + $spare_clearance}]]} {
          set found 1
          break
        }
      }
      if {!$found} continue
      set group "${column}_${row}"
      set name_prefix "spare_${group}_"
      set cells {}
      set offset [expr {-$half_width}]
      foreach {kind master count} $group_cells {
        if {$master eq "LEAF"} { set master $leaf_kind }
        for {set index 0} {$index < $count} {incr index} {
          set inst [new_cell $master "$name_prefix$kind$index" [expr {$x + $offset}] $y]
          set offset [expr {$offset + [[$inst getMaster] getWidth]}]
          lappend cells $inst
        }
      }

      # every input through a tie cell of the group, a tie cell to each eight
      set inputs {}
      foreach inst $cells {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
      }
      set ties [expr {([llength $inputs] + $max_fanout - 1) / $max_fanout}]
      for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [new_cell sg13g2_tielo "${name_prefix}tielo$tie" [expr {$x + $offset}] $y]
        set offset [expr {$offset + [[$inst getMaster] getWidth]}]
        set net [odb::dbNet_create $block "${name_prefix}tie$tie"]
        [$inst findITerm L_LO] connect $net
        touch $net
        foreach iterm [lrange $inputs [expr {$tie * $max_fanout}] [expr {($tie + 1) * $max_fanout - 1}]] {
          $iterm connect $net
        }
        lappend cells $inst
      }
      lappend groups [list $group $cells]
      lappend spares {*}$cells
    }
  }
  puts "$prefix: [llength $groups] spare groups of [expr {[llength $spares] / max(1, [llength $groups])}] cells on a grid of $columns by $rows"
  return [list $groups $spares]
}

# spares stay out of the keep-outs once legalised, and no later repair takes them or their nets
proc protect_spares {prefix spares} {
  set astray {}
  foreach inst $spares {
    set box [$inst getBBox]
    if {![clear_of_keepouts [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend astray [$inst getName] }
    $inst setDoNotTouch 1
  }
  if {[llength $astray]} { error "$prefix: spares legalised into a keep-out: [lrange $astray 0 9]" }
  foreach net [$::block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
  }
}

# the spare map: group, position of its first cell and its cells
proc write_spare_map {file writer groups} {
  set map [open $file w]
  puts $map "# spare map written by $writer: group, position of the group's first cell in um, cells"
  foreach entry $groups {
    lassign $entry group cells
    lassign [[lindex $cells 0] getLocation] x y
    puts $map [format "group %s x %.3f y %.3f cells %s" $group [um $x] [um $y] [join [lmap inst $cells { $inst getName }] " "]]
  }
  close $map
}

proc spare_area {spares} {
  set area 0.0
  foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
