set clock_block [ord::get_db_block]

# source of a clock pin: the clock gate or port that its tree leaves, through buffers and inverters
proc clock_source {net} {
  if {[info exists ::clock_source_of($net)]} { return $::clock_source_of($net) }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set source [clock_source [$input getNet]] }
      }
    } else {
      set source [$inst getName]
    }
  }
  set ::clock_source_of($net) $source
  return $source
}

# Spare flip-flops have their clock pin tied off, and no clock reaches them.
proc clocked {pin} {
  llength [get_property [get_pins $pin] clocks]
}

proc clock_arrival {pin edge} {
  get_property [get_pins $pin] arrival_${edge}_rise
}

proc clock_stats {values} {
  set count [llength $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list $count [expr {$sum / $count}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# macros against their capture registers, late arrivals (slow corner) and early ones (fast corner)
proc report_macro_clocks {file} {
  set report [open $file w]
  puts $report [format "%-40s %7s %7s %5s %7s %7s %7s %7s %7s" macro clock_l clock_e regs mean_l min_l max_l skew_l skew_e]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$::clock_block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getName]
    set late {}
    set early {}
    foreach pin [$inst getITerms] {
      if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
      foreach sink [[$pin getNet] getITerms] {
        if {[[$sink getMTerm] getName] ne "D"} continue
        set clock_pin "[[$sink getInst] getName]/CLK"
        if {![clocked $clock_pin]} continue
        lappend late [clock_arrival $clock_pin max]
        lappend early [clock_arrival $clock_pin min]
      }
    }
    set macro_late [clock_arrival $macro/A_CLK max]
    set macro_early [clock_arrival $macro/A_CLK min]
    lassign [clock_stats $late] count mean low high
    lassign [clock_stats $early] count mean_early
    set ::macro_skew($macro) [expr {$mean - $macro_late}]
    puts $report [format "%-40s %7.3f %7.3f %5d %7.3f %7.3f %7.3f %7.3f %7.3f" $macro $macro_late $macro_early \
      $count $mean $low $high [expr {$mean - $macro_late}] [expr {$mean_early - $macro_early}]]
  }
  close $report
}

# registers by unit and by the clock gate or port that feeds them
proc report_register_clocks {file} {
  array unset ::clock_source_of
  array set late {}
  foreach inst [$::clock_block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {![[$inst getMaster] isSequential] || [$inst findITerm GCLK] ne "NULL"} continue
    set pin "[$inst getName]/CLK"
    if {![clocked $pin]} continue
    set arrival [clock_arrival $pin max]
    set unit [lindex [split [$inst getName] .] 0]
    set source [clock_source [$clock getNet]]
    lappend late(unit\ $unit) $arrival
    lappend late(source\ $source) $arrival
    lappend late(all) $arrival
  }
  set report [open $file w]
  puts $report [format "%-60s %6s %7s %7s %7s %7s" group regs mean min max spread]
  foreach group [lsort -dictionary [array names late]] {
    lassign [clock_stats $late($group)] count mean low high
    puts $report [format "%-60s %6d %7.3f %7.3f %7.3f %7.3f" $group $count $mean $low $high [expr {$high - $low}]]
  }
  close $report
}

# worst read path of each SRAM at the slow corner, from its clock pin to its capture registers
proc report_macro_paths {file} {
  set report [open $file w]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$::clock_block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getName]
    set targets {}
    foreach pin [$inst getITerms] {
      if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
      foreach sink [[$pin getNet] getITerms] {
        if {[[$sink getMTerm] getName] eq "D"} { lappend targets "[[$sink getInst] getName]/D" }
      }
    }
    with_output_to_variable text { report_checks -path_delay max -corner slow -from [get_pins $macro/A_CLK] -to [get_pins $targets] -format full_clock -digits 3 }
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    puts $report [format "%s lead %.3f ns, read slack %s ns" $macro $::macro_skew($macro) $slack]
    puts $report $text
  }
  close $report
}

# a macro's worst input path at the slow corner, from the launching register's clock pin through its
# logic to the macro pin, with the pin's setup
proc macro_input_path {macro} {
  set pins [get_pins [list $macro/A_ADDR* $macro/A_DIN* $macro/A_MEN $macro/A_WEN $macro/A_REN $macro/A_BM*]]
  with_output_to_variable text { report_checks -path_delay max -corner slow -to $pins -format full_clock -digits 3 }
  if {![regexp {([0-9.]+) [\^v] \S+/CLK \(} $text -> launch]
      || ![regexp {([0-9.]+)\s+data arrival time} $text -> arrival]
      || ![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $text -> setup]
      || ![regexp {[0-9.]+ [\^v] (\S+) \(RM_IHPSG13} $text -> pin]} {
    error "macro inputs: no register-to-pin path of $macro read from the report"
  }
  return [list $pin $launch $arrival [expr {-$setup}] [expr {$arrival - $launch - $setup}]]
}

# Each macro's clock lead against the window of its type, at the slow corner for setup and the fast
# corner for hold: the earliest capture register sets the read lead, the latest register that
# launches an address, data or enable input sets the input lead. The most lead rests on the input
# budget; where the configuration gives "path" for it (the grade), each macro's own worst input path
# with its setup is that budget, and otherwise the path is only reported.
proc judge_macro_leads {file} {
  set report [open $file w]
  puts $report [format "%-40s %-5s %7s %7s %7s %7s %7s %7s %7s %s" macro type read least input most hold most \
    path verdict]
  set outside 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$::clock_block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getName]
    set type [expr {[string match *256x48* [[$inst getMaster] getName]] ? "KERNEL" : "SLOT"}]
    set captures {}
    foreach pin [$inst getITerms] {
      if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
      foreach sink [[$pin getNet] getITerms] {
        if {[[$sink getMTerm] getName] eq "D" && [clocked "[[$sink getInst] getName]/CLK"]} {
          lappend captures "[[$sink getInst] getName]/CLK"
        }
      }
    }
    set inputs [get_pins [list $macro/A_ADDR* $macro/A_DIN* $macro/A_MEN $macro/A_WEN $macro/A_REN]]
    set launches {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      set clock_pin "[get_full_name [get_property $pin instance]]/CLK"
      if {[llength [get_pins -quiet $clock_pin]] && [clocked $clock_pin]} { lappend launches $clock_pin }
    }
    if {![llength $captures] || ![llength $launches]} {
      error "macro leads: $macro has [llength $captures] capture and [llength $launches] launching registers"
    }
    set late [clock_arrival $macro/A_CLK max]
    set early [clock_arrival $macro/A_CLK min]
    set read [expr {[tcl::mathfunc::min {*}[lmap pin $captures { clock_arrival $pin max }]] - $late}]
    set input [expr {[tcl::mathfunc::max {*}[lmap pin [lsort -unique $launches] { clock_arrival $pin max }]] - $late}]
    set hold [expr {[tcl::mathfunc::max {*}[lmap pin $captures { clock_arrival $pin min }]] - $early}]
    set least $::env(${type}_LEAD_LEAST)
    set most $::env(${type}_LEAD_MOST)
    set hold_most $::env(${type}_LEAD_HOLD)
    set path [lindex [macro_input_path $macro] end]
    if {$most eq "path"} {
      set most [expr {[get_property [get_clocks vclk] period] - $::env(LEAD_MOST_RESERVE) - $path}]
    }
    set inside [expr {$read >= $least && $input <= $most && $hold <= $hold_most}]
    if {!$inside} { incr outside }
    puts $report [format "%-40s %-5s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %s" $macro \
      [string tolower $type] $read $least $input $most $hold $hold_most $path \
      [expr {$inside ? "inside" : "OUTSIDE"}]]
  }
  close $report
  return $outside
}
