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

# The views' constraints leave out the input drivers, whose cells are named from the slow library
# and would be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(BUILD)/6_final.spef

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(VIEW_OUTPUT)
