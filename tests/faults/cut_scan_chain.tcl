set netlist [expr {$argc ? [lindex $argv 0] : "build/oneida_scl/6_final.v"}]

set file [open $netlist]
set text [read $file]
close $file

# first scan flip-flop whose scan input is a net
set start 0
set cut ""
while {[regexp -indices -start $start {\n\s*(sg13g2_sdf\S+)\s+(\S+)\s*\(([^;]*);} $text match master name body]} {
  set start [lindex $match 1]
  if {[regexp -indices {\.SCD\(\s*([^)\s]+)\s*\)} [string range $text {*}$body] pin net]} {
    set offset [lindex $body 0]
    set net [string range $text [expr {$offset + [lindex $net 0]}] [expr {$offset + [lindex $net 1]}]]
    if {[string match {*'b*} $net]} continue
    set cut [list [expr {$offset + [lindex $pin 0]}] [expr {$offset + [lindex $pin 1]}]]
    break
  }
}
if {$cut eq ""} {
  puts stderr "no scan flip-flop with a scan input net in $netlist"
  exit 1
}

# tie it low, so the chain behind it shifts zeros
set text [string replace $text {*}$cut ".SCD(1'b0)"]

# write beside and rename, since the copy may share the file with the original
set file [open $netlist.cut w]
puts -nonewline $file $text
close $file
file rename -force $netlist.cut $netlist
puts "scan input of [string range $text {*}$name] ($net) tied low in $netlist"
