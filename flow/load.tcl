# corners, the fast one with the SRAMs' fast_1p32V_m55C views, since the kit has no m40C view of them
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(LIB_FAST)
foreach lib $::env(MACRO_LIBS_FAST) {
  read_liberty -corner fast $lib
}

if {[info exists stage_input]} {
  read_db $stage_input
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(BUILD)/synth.v
  link_design $::env(DESIGN)
}

source $::env(RC_RULES)
set_dont_use $::env(LAYOUT_DONT_USE)
if {[info exists stage_input]} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS)
}

# scan_en stays free in the flow, so that shift paths through the scan muxes get hold repair
set ::flow_test_pins_free 1
read_sdc $::env(SDC_FUNC)
