set def [expr {$argc ? [lindex $argv 0] : "build/oneida_scl/3_place.def"}]

set file [open $def]
set text [read $file]
close $file

regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> dbu
regexp {DIEAREA\s*\(\s*-?\d+\s+(-?\d+)\s*\)} $text -> die_bottom
set section_start [string first "\nCOMPONENTS " $text]
set section_end [string first "\nEND COMPONENTS" $text $section_start]
set section [string range $text $section_start $section_end]

# SRAM nearest the south edge of the die
set chosen ""
foreach statement [regexp -all -indices -inline {\n\s*-\s+\S+\s+RM_[^;]*;} $section] {
  set body [string range $section {*}$statement]
  if {![regexp -indices -- {-\s+(\S+)\s+\S+.*\+\s*(?:FIXED|PLACED)\s*\(\s*-?\d+\s+(-?\d+)\s*\)\s*(\w+)} $body -> name y orient]} continue
  set offset [expr {$section_start + [lindex $statement 0]}]
  set gap [expr {[string range $body {*}$y] - $die_bottom}]
  if {$chosen eq "" || $gap < [lindex $chosen 0]} {
    set chosen [list $gap [string range $body {*}$name] [string range $body {*}$orient] \
      [expr {$offset + [lindex $orient 0]}] [expr {$offset + [lindex $orient 1]}]]
  }
}
if {$chosen eq ""} {
  puts stderr "no SRAM in $def"
  exit 1
}
lassign $chosen gap name orient first last
if {$orient eq "N"} {
  puts stderr "$name already has its pins toward the south edge"
  exit 1
}

# N puts the pin edge at the bottom, facing the die edge; the outline stays where it was
set text [string replace $text $first $last N]

# write beside and rename, since the copy may share the file with the original
set file [open $def.turn w]
puts -nonewline $file $text
close $file
file rename -force $def.turn $def
puts "$name turned from $orient to N, pins toward the die edge [format %.2f [expr {double($gap) / $dbu}]] um below"
