# design repair for slew, load and fanout, then detailed placement

source $::env(FLOW_DIR)/common.tcl

read_checkpoint 5_scan_chains
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(LAYOUT_DONT_USE)

# a buffer at every port that switches, so that the port sees one known load and drive;
# the hook has later repairs keep them
source $::env(PLACE_HOOK)
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# scan_en and test_mode sit under case analysis, and scan_en reaches every flop and clock gate
estimate_parasitics -placement
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN)

detailed_placement
check_placement -verbose

write_checkpoint_files 6_place
write_verilog -remove_cells $::env(TAP_CELL) $build/6_place.v
exit
