# Writes a copy of shared constraints with one comment as a release shipped it, so that the
# release's hand-off constraints rebuild byte for byte after the shared comment has changed.
# Usage: tclsh flow/released_comment.tcl shared.sdc comment.txt output.sdc
# The comment file's first line is the command that the comment stands above, the other lines the
# released comment. The run of comment lines just above that command's only line in the shared
# constraints is replaced by them; a missing or repeated command, or no comment above it, fails.
lassign $argv shared comment output
if {[llength $argv] != 3} {
  error "usage: tclsh flow/released_comment.tcl shared.sdc comment.txt output.sdc"
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

set lines [read_lines $shared]
set released [read_lines $comment]
set command [lindex $released 0]
set block [lrange $released 1 end]
if {[llength $block] == 0} {
  error "$comment: no comment lines after the command"
}
foreach line $block {
  if {![string match "#*" $line]} {
    error "$comment: '$line' is not a comment line"
  }
}

set at [lsearch -all -exact $lines $command]
if {[llength $at] != 1} {
  error "$shared: '$command' stands on [llength $at] lines, not one"
}
set end [lindex $at 0]
set start $end
while {$start > 0 && [string match "#*" [lindex $lines [expr {$start - 1}]]]} {
  incr start -1
}
if {$start == $end} {
  error "$shared: no comment above '$command'"
}

set text [concat [lrange $lines 0 [expr {$start - 1}]] $block [lrange $lines $end end]]
set file [open $output.tmp w]
puts $file [join $text \n]
close $file
file rename -force $output.tmp $output
