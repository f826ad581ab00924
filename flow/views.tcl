# hand-off views of the final layout that need no corner: netlist, abstract LEF and the constraints of each mode

source $::env(FLOW_DIR)/common.tcl

set views $::env(FLOW_BUILD)/views
set top $::env(DESIGN_TOP)
read_scenes $::env(FINAL_STAGE)

write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $views/$top.v
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# the constraints as timed on the final tree: each port budget counts from a register whose clock arrival is
# nearest the mean at SS and at FF alike, on the parasitics of the SPEF views
read_spef $views/${top}_SS.spef
read_modes_again
# the writer names the SS library on every driving cell, which a session with the FF libraries lacks,
# so the driver is left to the libraries of the session that reads the file
foreach mode {func shift} {
  set sdc $views/${top}_$mode.sdc
  write_sdc -mode $mode $sdc
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
  set handle [open $sdc w]
  puts -nonewline $handle $text
  close $handle
}
exit
