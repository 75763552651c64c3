lassign $argv bound out work handoff
set stems [lrange $argv 4 end]

# Ports whose model slack cannot follow sign-off's, reported with their figures but not judged.
# Each release names its own in SIGNOFF_UNJUDGED: from 1.3 the strobe pin carries one gate and is
# judged.
set reasons {
  vrst_n "its 3.0 ns maximum delay ends at the reset synchronizer inside the block, and the model's arc to it carries the clock latency"
  vtg_line_start "the model gives its input as one lumped load of %s pF, which the netlist shields in part behind the wire"
}
set outside {}
foreach port $::env(SIGNOFF_UNJUDGED) {
  if {![dict exists $reasons $port]} {
    puts "FAIL  no reason to leave $port unjudged"
    exit 1
  }
  dict set outside $port [dict get $reasons $port]
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc ps {value} {
  if {[string is double -strict $value]} { return [format %.0f [expr {1000 * $value}]] }
  return $value
}

proc apart {value} {
  if {$value eq ""} { return "" }
  format %+.1f [expr {1000 * $value}]
}

# port lines of a slack report: port, direction, setup and hold slack in ns, held or -
proc read_ports {path {head 0}} {
  set ports {}
  if {[catch {open $path} file]} {
    fail "cannot read $path"
    return {}
  }
  set text [string trimright [read $file] \n]
  close $file
  if {$head} {
    set text [lindex [split [string map [list \n\n \x01] $text] \x01] 0]
  }
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(input|output)\s+(\S+)\s+(\S+)$} $line -> port direction setup hold]} {
      dict set ports $port [list $direction $setup $hold]
    } elseif {[regexp {^ok  } $line]} {
      continue
    } elseif {[regexp {^FAIL  (.*)$} $line -> message]} {
      fail "[file tail $path]: $message"
    } else {
      fail "[file tail $path]: unexpected line '$line'"
    }
  }
  if {![dict size $ports]} {
    fail "[file tail $path]: no port"
  }
  return $ports
}

# Sign-off's own endpoint slacks: an output port's own, and for an input the least of the endpoints
# whose worst path starts there.
proc read_facts {path label} {
  set facts {}
  if {[catch {open $path} file]} {
    fail "cannot read $path"
    return {}
  }
  set ended 0
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "end"} { set ended 1 }
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side role is_port slack pin start
    set column [expr {$side eq "max" ? 0 : 1}]
    foreach name [list $pin $start] kind {end start} {
      if {$kind eq "end" && !$is_port} continue
      set key [list $name $column]
      if {![dict exists $facts $key] || $slack < [dict get $facts $key]} {
        dict set facts $key $slack
      }
    }
  }
  close $file
  if {!$ended} {
    fail "$label: sign-off's timing facts end early"
  }
  return $facts
}

proc capacitance {lib port} {
  if {[catch {open $lib} file]} { return ? }
  set text [read $file]
  close $file
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0 || ![regexp -start $start {capacitance : ([0-9.]+);} $text -> value]} { return ? }
  return $value
}

puts "models in $handoff against sign-off's timing in $out"
puts "slack of model and sign-off in ps, over is the most that the model exceeds sign-off, bound $bound ps"
if {![llength $stems]} {
  puts "read-signoff: FAIL, no mode and corner to compare"
  exit 1
}

foreach stem $stems {
  set first [llength $failures]
  lassign [split $stem :] mode corner signoff_corner
  set model [read_ports $work/model_${mode}_$corner.txt 1]
  set flat [read_ports $work/flat_${mode}_$corner.txt]
  set facts [read_facts $out/timing/$mode/$signoff_corner/sta.tsv "$mode $corner"]
  puts "\n$mode $corner, sign-off corner $signoff_corner"

  set missing [concat [lmap port [dict keys $model] { expr {[dict exists $flat $port] ? [continue] : "$port in the model only"} }] \
    [lmap port [dict keys $flat] { expr {[dict exists $model $port] ? [continue] : "$port in sign-off only"} }]]
  foreach item $missing {
    fail "$mode $corner: $item"
  }

  # model against sign-off, by group of ports
  set groups {}
  set over 0
  set reproduced 0
  set spread 0.0
  set details [open $work/ports_${mode}_$corner.txt w]
  puts $details "port, direction, then for setup and hold: model, sign-off and their difference in ps"
  foreach port [lsort -dictionary [dict keys $model]] {
    if {![dict exists $flat $port]} continue
    lassign [dict get $model $port] direction
    set row [format "%-18s %-6s" $port $direction]
    foreach column {0 1} {
      set ours [lindex [dict get $model $port] $column+1]
      set theirs [lindex [dict get $flat $port] $column+1]
      set numbers [expr {[string is double -strict $ours] + [string is double -strict $theirs]}]
      if {$numbers == 1 || ($numbers == 0 && $ours ne $theirs)} {
        fail "$mode $corner: $port [lindex {setup hold} $column] is $ours in the model and $theirs at sign-off"
        continue
      }
      set excess [expr {$numbers ? $ours - $theirs : ""}]
      append row [format "  %7s %7s %6s" [ps $ours] [ps $theirs] [apart $excess]]

      # flat timing of sign-off's netlist and SPEF against sign-off's own slacks
      if {[string is double -strict $theirs] && [dict exists $facts [list $port $column]]} {
        set own [dict get $facts [list $port $column]]
        set gap [expr {$direction eq "output" ? abs($theirs - $own) : $theirs - $own}]
        if {$gap > 0.001} {
          fail "$mode $corner: $port [lindex {setup hold} $column] flat $theirs ns, sign-off's own $own ns"
        }
        if {$direction eq "output"} {
          incr reproduced
          set spread [expr {max($spread, $gap)}]
        }
      } elseif {[string is double -strict $theirs] && $direction eq "output"} {
        fail "$mode $corner: sign-off has no slack of its own at $port"
      }

      regsub {\[\d+\]$} $port {} group
      dict lappend groups $group [list $column $ours $theirs $excess $port]
      if {$numbers && ![dict exists $outside $port] && 1000 * $excess > $bound} {
        incr over
        fail "$mode $corner: $port [lindex {setup hold} $column] model [ps $ours] ps, sign-off [ps $theirs] ps, [apart $excess] ps"
      }
    }
    puts $details $row
  }
  close $details

  puts [format "%-16s %5s   %7s %7s %6s   %7s %7s %6s" group ports setup sign-off over hold sign-off over]
  dict for {group entries} $groups {
    if {[dict exists $outside $group]} continue
    set line [format "%-16s %5d" $group [llength [lsort -unique [lmap entry $entries { lindex $entry 4 }]]]]
    foreach column {0 1} {
      set worst_ours ""
      set worst_theirs ""
      set most ""
      foreach entry $entries {
        lassign $entry side ours theirs excess
        if {$side != $column} continue
        if {![string is double -strict $ours]} {
          set worst_ours $ours
          set worst_theirs $theirs
          continue
        }
        if {$worst_ours eq "" || $ours < $worst_ours} { set worst_ours $ours }
        if {$worst_theirs eq "" || $theirs < $worst_theirs} { set worst_theirs $theirs }
        if {$most eq "" || $excess > $most} { set most $excess }
      }
      append line [format "   %7s %7s %6s" [ps $worst_ours] [ps $worst_theirs] [apart $most]]
    }
    puts $line
  }
  dict for {port reason} $outside {
    if {![dict exists $model $port] || ![dict exists $flat $port]} continue
    set figures [lmap column {0 1} side {setup hold} {
      set ours [lindex [dict get $model $port] $column+1]
      set theirs [lindex [dict get $flat $port] $column+1]
      if {[string is double -strict $ours] && [string is double -strict $theirs]} {
        format "%s %s against %s ps (%s)" $side [ps $ours] [ps $theirs] [apart [expr {$ours - $theirs}]]
      } else {
        format "%s %s" $side $ours
      }
    }]
    puts "outside the bound: $port, [join $figures {, }]: [format $reason [capacitance $handoff/$::env(DESIGN)_$corner.lib $port]]"
  }
  puts [format "sign-off's own output slacks: %d reproduced by flat timing to %.1f ps at most" $reproduced [expr {1000 * $spread}]]
  foreach message [lrange $failures $first end] {
    puts "FAIL  $message"
  }
  puts "$mode $corner: [expr {$over ? "$over slacks over the bound" : "within the bound"}]"
}

puts ""
if {[llength $failures]} {
  puts "read-signoff: FAIL, [llength $failures] faults"
  exit 1
}
puts "read-signoff: pass"
