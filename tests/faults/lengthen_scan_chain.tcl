# One scan chain made one flip-flop longer than the scan map says: a copy of the first scan
# flip-flop whose scan input is a net goes in just ahead of it, on the same clock, reset and scan
# enable. Works on a netlist (.v) or a DEF (.def), in place, as the other fault scripts do.
set path [expr {$argc ? [lindex $argv 0] : "build/oneida_scl/6_final.v"}]
set extra scan_fault_extra
set extra_net ${extra}_q

set file [open $path]
set text [read $file]
close $file

if {[string match *.def $path]} {
  # the net that feeds the first scan input in the NETS section
  set nets_start [string first "\nNETS " $text]
  if {$nets_start < 0 || ![regexp -indices -start $nets_start {\(\s+(\S+)\s+SCD\s+\)} $text pin name]} {
    puts stderr "no scan flip-flop with a scan input net in $path"
    exit 1
  }
  set flop [string range $text {*}$name]

  # the flip-flop's component, copied under the new name at the same place
  if {![regexp -indices "\n\\s*-\\s+[string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} $flop]\\s+(\\S+)\[^;\]*;" $text component master]} {
    puts stderr "no component $flop in $path"
    exit 1
  }
  set master [string range $text {*}$master]
  set copy [string map [list " $flop " " $extra "] [string range $text {*}$component]]

  # its clock, reset, scan enable and data nets take the copy too, from the end so that offsets hold
  set edits [list [list {*}$pin "( $extra SCD )"]]
  foreach other {CLK RESET_B SCE D} {
    set at [string first "( $flop $other )" $text $nets_start]
    if {$at >= 0} {
      set end [expr {$at + [string length "( $flop $other )"] - 1}]
      lappend edits [list $at $end "( $flop $other ) ( $extra $other )"]
    }
  }
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    set text [string replace $text {*}$edit]
  }

  # the copy's output reaches the flip-flop's scan input on a net of its own
  set nets_end [string first "\nEND NETS" $text]
  set text [string replace $text $nets_end $nets_end "\n- $extra_net ( $extra Q ) ( $flop SCD ) + USE SIGNAL ;\n"]
  regexp -indices {\nNETS\s+(\d+)} $text -> count
  set text [string replace $text {*}$count [expr {[string range $text {*}$count] + 1}]]
  set components_end [string first "\nEND COMPONENTS" $text]
  set text [string replace $text $components_end $components_end "$copy\n"]
  regexp -indices {\nCOMPONENTS\s+(\d+)} $text -> count
  set text [string replace $text {*}$count [expr {[string range $text {*}$count] + 1}]]
} else {
  # first scan flip-flop whose scan input is a net
  set start 0
  set found ""
  while {[regexp -indices -start $start {\n\s*(sg13g2_sdf\S+)\s+(\S+)\s*\(([^;]*);} $text match master name body]} {
    set start [lindex $match 1]
    if {[regexp -indices {\.SCD\(\s*([^)\s]+)\s*\)} [string range $text {*}$body] pin net]} {
      set net [string range [string range $text {*}$body] {*}$net]
      if {[string match {*'b*} $net]} continue
      set found [list $match $name $body $pin]
      break
    }
  }
  if {$found eq ""} {
    puts stderr "no scan flip-flop with a scan input net in $path"
    exit 1
  }
  lassign $found match name body pin
  set master [string range $text {*}$master]
  set flop [string range $text {*}$name]
  set statement [string range $text {*}$match]

  # the copy: its own name and output, the flip-flop's scan input; the flip-flop reads the copy
  set copy [string replace $statement [expr {[lindex $name 0] - [lindex $match 0]}] [expr {[lindex $name 1] - [lindex $match 0]}] $extra]
  regsub {\.Q\(\s*[^)]*?\s*\)} $copy ".Q($extra_net)" copy
  regsub {,?\s*\.Q_N\(\s*[^)]*?\s*\)} $copy "" copy
  set offset [lindex $body 0]
  set statement_end [lindex $match 1]
  set text [string replace $text [expr {$offset + [lindex $pin 0]}] [expr {$offset + [lindex $pin 1]}] ".SCD($extra_net)"]
  set text [string replace $text [lindex $match 0] [lindex $match 0] "\n wire $extra_net;$copy\n"]
}

# write beside and rename, since the copy may share the file with the original
set file [open $path.longer w]
puts -nonewline $file $text
close $file
file rename -force $path.longer $path
puts "$master $extra put ahead of [string trim $flop] on its scan chain in $path, which is now one flip-flop longer"
