set def [expr {$argc ? [lindex $argv 0] : "build/oneida_scl_1_2/6_final.def"}]

set file [open $def]
set text [read $file]
close $file

# clock pin of the first spare flip-flop, taken off its tie net and left open
set nets_start [string first "\nNETS " $text]
if {$nets_start < 0 || ![regexp -indices -start $nets_start {\s\(\s+(spare_\S+_flop\d+)\s+CLK\s+\)} $text pin name]} {
  puts stderr "no spare flip-flop with a clock net in $def"
  exit 1
}
set flop [string range $text {*}$name]
set text [string replace $text {*}$pin ""]

# write beside and rename, since the copy may share the file with the original
set file [open $def.open w]
puts -nonewline $file $text
close $file
file rename -force $def.open $def
puts "CLK of $flop taken off its tie net in $def"
