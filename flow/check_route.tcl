lassign $argv configuration reports pending_file
if {$pending_file eq ""} {
  puts "usage: check_route.tcl CONFIGURATION REPORTS PENDING"
  exit 1
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# router and nets
set found [regexp {route: (\d+) violations, (\d+) unrouted nets, (\d+) antenna violations} \
  [join [read_lines $reports/route_summary.txt]] -> violations unrouted antennas]
if {!$found} {
  puts "FAIL  route summary unreadable"
  exit 1
}
set items [list ${configuration}_route_drc $violations "router violations" ${configuration}_route_unrouted $unrouted "unrouted nets" \
  ${configuration}_route_antennas $antennas "antenna violations"]

# worst slack of each check, corner and mode
foreach mode {func shift} {
  set file $reports/route_${mode}_timing.txt
  set lines 0
  foreach line [read_lines $file] {
    if {[regexp {^\S+ (setup|hold)\s+(\S+)\s+worst\s+(\S+) tns\s+(\S+) failing (\d+)} $line -> check corner worst total failing]} {
      lappend items ${configuration}_route_${check}_${mode}_$corner [expr {$worst < 0 ? $worst : 0}] "$check slack, worst $worst ns, tns $total ns, $failing endpoints"
      incr lines
    }
  }
  if {$lines != 4} {
    puts "FAIL  $file holds $lines of 4 timing lines"
    exit 1
  }
}

# pending misses
set pending {}
if {[file exists $pending_file]} {
  foreach line [read_lines $pending_file] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match #* $key]} { lappend pending $key }
  }
}

# Keys carry the configuration, so a miss listed for one release leaves the others' checks as they
# are. A miss whose key is listed as pending is reported and let pass. A listed key of this
# configuration that no longer misses fails, so that the list stays current.
set failures 0
foreach {key value text} $items {
  set listed [expr {$key in $pending}]
  if {$value == 0 && !$listed} {
    puts "ok    $key: $text"
  } elseif {$value == 0} {
    puts "FAIL  $key: $text, but it stands in the pending list"
    incr failures
  } elseif {$listed} {
    puts "open  $key: $text (pending)"
  } else {
    puts "FAIL  $key: $text"
    incr failures
  }
}
puts [expr {$failures ? "route check: $failures failed" : "route check: pass"}]
exit [expr {$failures > 0}]
