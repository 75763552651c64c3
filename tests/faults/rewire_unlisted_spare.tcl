set def [expr {$argc ? [lindex $argv 0] : "build/oneida_scl_1_3/6_final.def"}]

set file [open $def]
set text [read $file]
close $file

# input of the first free spare inverter of group 0_0, taken off its tie net and put on the first
# live net, as an edit would that leaves the spare map unchanged
set nets_start [string first "\nNETS " $text]
set pin "( spare_0_0_inv0 A )"
set at [string first $pin $text $nets_start]
if {$nets_start < 0 || $at < 0} {
  puts stderr "no tied spare_0_0_inv0/A in $def"
  exit 1
}
set text [string replace $text $at [expr {$at + [string length $pin] - 1}] ""]
if {![regexp -indices -start $nets_start {\n    - ((?!spare_)\S+) } $text line name]} {
  puts stderr "no live net in $def"
  exit 1
}
set net [string range $text {*}$name]
set after [expr {[lindex $name 1] + 1}]
set text "[string range $text 0 [lindex $name 1]] $pin[string range $text $after end]"

# write beside and rename, since the copy may share the file with the original
set file [open $def.open w]
puts -nonewline $file $text
close $file
file rename -force $def.open $def
puts "spare_0_0_inv0/A moved from its tie net to $net in $def"
