set def [expr {$argc ? [lindex $argv 0] : "build/oneida_scl_180/6_final.def"}]

set file [open $def]
set text [read $file]
close $file

# err_input's register moved from beside its east pin to the middle of the die, where 1.3 had it
if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> die_right die_top]} {
  puts stderr "no die area in $def"
  exit 1
}
set pattern {(\n    - err_input\$_DFF_PN0_ \S+[^;]*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \))}
if {![regexp -indices $pattern $text -> head x y tail]} {
  puts stderr "no placed err_input register in $def"
  exit 1
}
set x_new [expr {$die_right / 2}]
set y_new [expr {$die_top / 2}]
set text "[string range $text 0 [lindex $head 1]]$x_new $y_new[string range $text [lindex $tail 0] end]"

# write beside and rename, since the copy may share the file with the original
set file [open $def.open w]
puts -nonewline $file $text
close $file
file rename -force $def.open $def
puts "err_input\$_DFF_PN0_ moved to ($x_new $y_new) in $def"
