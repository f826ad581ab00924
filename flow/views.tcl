# hand-off views of the final layout that need no corner: netlist, abstract LEF and the constraints of each mode

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
read_checkpoint 11_final
set views $::env(FLOW_BUILD)/views
set top $::env(DESIGN_TOP)

write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $views/$top.v
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# the constraints as timed on the final tree, port budgets against its registers
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
source $::env(RC_SETTINGS)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_sdc -mode func $views/${top}_func.sdc
write_sdc -mode shift $views/${top}_shift.sdc
exit
