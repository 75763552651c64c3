set stage_input $::env(BUILD)/2_1_floorplan.odb
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
foreach pair $::env(SCAN_MAP) {
  lassign [split $pair :] plain scan
  set scan_master($plain) [$db findMaster $scan]
}
set scan_enable [[$block findBTerm scan_en] getNet]

# the kit's scan flip-flops have two pins more, so each flip-flop is rebuilt under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists scan_master($master)]} continue
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master($master) "${name}_scan"]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set target [$scan findITerm [[$pin getMTerm] getName]]
    $pin disconnect
    $target connect $net
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[info exists scan_master([[$inst getMaster] getName])]} { incr left }
}
puts "scan: $swapped flip-flops swapped, $left left"
if {$left} {
  error "scan: $left flip-flops have no scan twin"
}

write_db $::env(BUILD)/2_2_scan.odb
