set def [expr {$argc ? [lindex $argv 0] : "build/oneida_scl_1_2/6_final.def"}]

set file [open $def]
set text [read $file]
close $file

# first chained flip-flop whose scan output reaches the next scan input without a buffer
set nets_start [string first "\nNETS " $text]
set start $nets_start
set chosen ""
while {$nets_start >= 0 && [regexp -indices -start $start {\(\s+(\S+)\s+SCD\s+\)} $text pin name]} {
  set start [lindex $pin 1]
  set flop [string range $text {*}$name]
  if {[string match spare_* $flop]} continue
  set output [string first "( $flop Q )" $text $nets_start]
  if {$output < 0} continue
  set output_end [string first ";" $text $output]
  if {![regexp -indices -start $output {\(\s+(\S+)\s+SCD\s+\)} $text next_pin next_name] || [lindex $next_pin 1] > $output_end} continue
  set chosen [list $pin $flop $next_pin [string range $text {*}$next_name]]
  break
}
if {$chosen eq ""} {
  puts stderr "no scan flip-flop in $def whose output reaches the next scan input directly"
  exit 1
}
lassign $chosen pin flop next_pin next

# the next flip-flop takes over the scan input net, so the chain closes around the flip-flop,
# whose scan input is left open; the later edit goes first so that offsets hold
set edits [list [list {*}$pin "( $next SCD )"] [list {*}$next_pin ""]]
foreach edit [lsort -integer -decreasing -index 0 $edits] {
  set text [string replace $text {*}$edit]
}

# write beside and rename, since the copy may share the file with the original
set file [open $def.unstitched w]
puts -nonewline $file $text
close $file
file rename -force $def.unstitched $def
puts "$flop taken off its scan chain in $def, $next now follows the flip-flop ahead of it"
