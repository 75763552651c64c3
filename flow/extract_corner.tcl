read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def [expr {[info exists ::env(RCX_DEF)] ? $::env(RCX_DEF) : "$::env(BUILD)/6_final.def"}]

# sign-off's cut resistances, whatever the technology LEF gives
foreach pair $::env(RCX_CUT_RESISTANCE) {
  lassign [split $pair :] name ohms
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    error "extraction: $name is not a cut layer of the technology"
  }
  $layer setResistance $ohms
}

# The rules are nominal only, so the corner scales what they give.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor $::env(RCX_RES_SCALE) -cc_factor $::env(RCX_CAP_SCALE) -gndc_factor $::env(RCX_CAP_SCALE)
write_spef $::env(RCX_OUTPUT)
