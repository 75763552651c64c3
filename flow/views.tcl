# One corner in each session, since with several loaded the model of one corner takes
# clock-to-output times from another.
set corner $::env(VIEW_CORNER)
define_corners $corner
read_liberty $::env(VIEW_LIB)
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD)/6_final.odb
source $::env(RC_RULES)

# The model's constraints leave out the input drivers, which would be counted into every arc and
# then again by whatever drives the block at the top.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set spef $::env(BUILD)/6_final.spef
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set spef $::env(VIEW_SPEF)
}
read_spef $spef

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(VIEW_OUTPUT)

# clock arrival at the registers, with the drivers back in as the port budgets see them
read_sdc $::env(VIEW_DRIVERS)
set root {}
foreach iterm [[[[ord::get_db_block] findBTerm vclk] getNet] getITerms] {
  set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  lappend root [expr {([get_property $load arrival_min_rise] + [get_property $load arrival_max_rise]) / 2.0}]
}
set early {}
set late {}
set middle {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {![[$inst getMaster] isSequential] || [$inst findITerm GCLK] ne "NULL"} continue
  set register [get_pins [$inst getName]/CLK]
  # spare flip-flops have their clock tied off, and no clock arrives there
  if {![llength [get_property $register clocks]]} continue
  set low [get_property $register arrival_min_rise]
  set high [get_property $register arrival_max_rise]
  lappend early $low
  lappend late $high
  lappend middle [expr {($low + $high) / 2.0}]
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set report [open $::env(VIEW_CLOCKS) w]
puts $report [format "%s registers %d root %.3f early %.3f late %.3f mean %.3f min %.3f max %.3f" $corner \
  [llength $middle] [mean $root] [mean $early] [mean $late] [mean $middle] \
  [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle]]
close $report
