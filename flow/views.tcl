# hand-off views of the final layout that need no corner: netlist and abstract LEF

source $::env(FLOW_DIR)/common.tcl

set views $::env(FLOW_BUILD)/views
set top $::env(DESIGN_TOP)
read_scenes $::env(FINAL_STAGE)

write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $views/$top.v
write_abstract_lef -bloat_occupied_layers $views/$top.lef
exit
