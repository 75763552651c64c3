set stage_input $::env(BUILD)/2_2_scan.odb
source flow/load.tcl

set block [ord::get_db_block]

# supply nets, the SRAMs' array supply on VDD too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# turned macros, in the ring floorplan
set turned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90}} { lappend turned $inst }
}

# core grid, its TopMetal1 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -offset [expr {$::env(STRAP_PITCH) / 4.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macros facing north or south: Metal5 straps cross their upright Metal4 supply pins
set macro_cells [join $::env(MACROS) |]
define_pdn_grid -name macro_upright -macro -cells $macro_cells -orient {R0 MX MY R180} -grid_over_boundary
add_pdn_stripe -grid macro_upright -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
  -pitch $::env(MACRO_STRAP_PITCH) -offset [expr {$::env(MACRO_STRAP_PITCH) / 4.0}]
add_pdn_connect -grid macro_upright -layers {Metal4 Metal5}
add_pdn_connect -grid macro_upright -layers {Metal5 TopMetal1}

# Turned macros have their Metal4 pins west to east, parallel to Metal5, so TopMetal1 stripes cross
# them with stacked vias
if {[llength $turned]} {
  define_pdn_grid -name macro_turned -macro -cells $macro_cells -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
  add_pdn_stripe -grid macro_turned -layer TopMetal1 -width $::env(STRAP_WIDTH) \
    -pitch $::env(MACRO_STRAP_PITCH) -offset [expr {$::env(MACRO_STRAP_PITCH) / 4.0}]
  add_pdn_connect -grid macro_turned -layers {Metal4 TopMetal1}
}

pdngen

# A turned macro's stripes displace the core straps over it, and pdngen keeps a macro grid inside
# its macro. Metal5 ties therefore join the stripes to the first core strap of their net on the pin
# side, each laid on a rail of its own net to stay clear of the other net's via stacks.
proc tie_turned {inst} {
  set dbu [$::block getDbUnitsPerMicron]
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set core_bottom [[$::block getCoreArea] yMin]
  set width [expr {round($::env(MACRO_STRAP_WIDTH) * $dbu)}]
  set step [expr {round(4 * $::env(MACRO_STRAP_PITCH) * $dbu / (2.0 * $row_height)) * 2 * $row_height}]
  set box [$inst getBBox]
  set east [expr {[$inst getOrient] in {R90 MXR90}}]
  foreach net {VDD VSS} parity {1 0} {
    set net [$::block findNet $net]
    set wire [lindex [$net getSWires] 0]
    set stripes {}
    set strap ""
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
        if {[$shape yMin] > [$box yMin] || [$shape yMax] < [$box yMax]} {
          if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]} { lappend stripes $shape }
          continue
        }
        set beyond [expr {$east ? [$shape xMin] >= [$box xMax] : [$shape xMax] <= [$box xMin]}]
        if {!$beyond} continue
        if {$strap eq "" || ($east ? [$shape xMin] < [$strap xMin] : [$shape xMax] > [$strap xMax])} { set strap $shape }
      }
    }
    if {$strap eq "" || ![llength $stripes]} { error "grid: no stripes or core strap to tie [$inst getName] to [$net getName]" }
    set ends [concat [lmap stripe $stripes { $stripe xMin }] [lmap stripe $stripes { $stripe xMax }] [$strap xMin] [$strap xMax]]
    set left [tcl::mathfunc::min {*}$ends]
    set right [tcl::mathfunc::max {*}$ends]
    set rows [expr {$step / $row_height}]
    set k [expr {([$box yMin] - $core_bottom) / $row_height + $rows / 2}]
    if {$k % 2 != $parity} { incr k }
    for {set y [expr {$core_bottom + $k * $row_height}]} {$y < [$box yMax] - $width} {incr y $step} {
      odb::dbSBox_create $wire $::tie_layer $left [expr {$y - $width / 2}] $right [expr {$y + $width / 2}] STRIPE
      foreach crossing [concat $stripes [list $strap]] {
        odb::dbSBox_create $wire $::tie_via [expr {([$crossing xMin] + [$crossing xMax]) / 2}] $y STRIPE
      }
    }
  }
}
if {[llength $turned]} {
  set tie_layer [[[ord::get_db] getTech] findLayer Metal5]
  foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"
        && [[$via getBBox] getDY] == round($::env(MACRO_STRAP_WIDTH) * [$block getDbUnitsPerMicron])} {
      set tie_via $via
    }
  }
  foreach inst $turned {
    tie_turned $inst
  }
}

# every supply net in one piece
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS)/grid_$net.rpt
}

# feed points for sign-off's drop analysis, where the SoC's TopMetal2 straps, assumed 2.2 um wide
# every 151.2 um for each net, cross the block's TopMetal1 core straps
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sources [open $::env(REPORTS)/power_sources.toml w]
foreach net {VDD VSS} shift {37.8 113.4} {
  set points {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < [$core dy]} continue
      if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y [expr {[$core yMin] / double($dbu) + $shift}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + 151.2}]} {
        lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $sources

# vias on each macro's supply pins
set missing 0
set report [open $::env(REPORTS)/macro_vias.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set counts {}
  foreach pin {VDD! VDDARRAY! VSS!} {
    set iterm [$inst findITerm $pin]
    set shapes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      if {[$layer getName] ne "Metal4"} continue
      lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    set vias 0
    foreach wire [[$iterm getNet] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} continue
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "Metal4"} continue
        foreach shape $shapes {
          lassign $shape left bottom right top
          if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            incr vias
            break
          }
        }
      }
    }
    lappend counts $pin $vias
    if {$vias == 0} { incr missing }
  }
  puts $report "[$inst getName] [$inst getOrient] $counts"
}
close $report
puts "grid: [expr {$missing ? "$missing macro supply pins without vias" : "every macro supply pin has vias"}]"
if {$missing} {
  error "grid: $missing macro supply pins are not joined to the grid"
}

write_db $::env(BUILD)/2_3_pdn.odb
