# The registers at the functional ports: the one that drives an output, and those that an input
# reaches, through buffers, inverters and delay cells at most. One list per port: side, position
# along the side and the pin's x and y in database units, then the registers.
proc passes_through {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc port_registers {block} {
  set ports {}
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if {![regexp {^(s_axis_|m_axis_|vtg_|err_)} [$bterm getName]]} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edges [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
    set along [expr {$side in {west east} ? $y : $x}]

    set registers {}
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
      set driver [$net getFirstOutput]
      while {$driver ne "NULL" && [passes_through [$driver getInst]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $::env(SCAN_CELLS)} {
        lappend registers [$driver getInst]
      }
    } else {
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets next]
        foreach load [$next getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          if {[passes_through $inst]} {
            lappend nets [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
          } elseif {[[$inst getMaster] getName] in $::env(SCAN_CELLS)} {
            lappend registers $inst
          }
        }
      }
    }
    if {![llength $registers]} {
      error "port registers: no register at port [$bterm getName]"
    }
    lappend ports [list $side $along $x $y $registers [$bterm getName]]
  }
  return $ports
}
