# global route on M2 to M7; any overflow stops the flow with the congestion map, then repair on the routes' parasitics

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
read_scenes 7_cts
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set ::trunk_nets [trunk_nets]
source $::env(ROUTE_HOOK)

set reports $::env(FLOW_BUILD)/reports
set congestion $reports/8_route_global_congestion.rpt
file delete -force $congestion

# an overflow is mended in placement density or channels, not by accepting it here
proc route_or_stop {args} {
  if {[catch {global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
      -congestion_report_file $::congestion {*}$args} message]} {
    puts "global route: $message"
    puts "global route: congestion map in $::congestion"
    exit 1
  }
}
route_or_stop -verbose

estimate_parasitics -global_routing
report_stage 8_route_global_first

# repair on the global routes, rerouting what it changed; the nets of scan_en and test_mode, held by case
# analysis, are repaired too, since timing repair after the tree rebuffers them
global_route -start_incremental
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -warn_on_max_buffer_count
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
  puts "global route: after repair: $message"
  puts "global route: congestion map in $congestion"
  exit 1
}

estimate_parasitics -global_routing
report_stage 8_route_global [list overflow 0]

write_checkpoint_files 8_route_global
exit
