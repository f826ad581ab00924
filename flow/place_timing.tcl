# timing at placement: both modes at SS and FF, ideal clocks, placement parasitics, OCV and uncertainty of the constraints

source $::env(FLOW_DIR)/common.tcl

read_scenes 6_place
estimate_parasitics -placement
report_stage 6_place
report_stages 6_place func_slow
check_setup -verbose > $::env(FLOW_BUILD)/reports/6_place_check_setup.rpt
exit
