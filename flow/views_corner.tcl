# timing model of one corner, in a session with that corner's libraries alone, on the parasitics of its SPEF view

source $::env(FLOW_DIR)/common.tcl

set corner $::env(VIEW_CORNER)
set libraries [dict get [dict create SS $::env(CORNER_LIBS) FF $::env(FAST_CORNER_LIBS)] $corner]
set views $::env(FLOW_BUILD)/views
set top $::env(DESIGN_TOP)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/$::env(FINAL_STAGE).odb
read_spef $views/${top}_$corner.spef

# the view's constraints lack set_driving_cell, which the model would count into every input arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# the hook has the model timed as sign-off times the layout
source $::env(VIEWS_HOOK)
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
exit
