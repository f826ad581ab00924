# detailed route: signals on M1 to M7, M8 and M9 left to the power mesh

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
read_scenes 8_route_global

set reports $::env(FLOW_BUILD)/reports
file delete -force $reports/9_route_drc.rpt
detailed_route -output_drc $reports/9_route_drc.rpt \
  -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(ROUTE_TOP_LAYER) -verbose 1

# markers that the router left, from its report, which it writes empty on a clean route
if {![file exists $reports/9_route_drc.rpt]} {
  error "detailed route: the router wrote no report of its violations"
}
set handle [open $reports/9_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "detailed route: $violations violations left"

write_checkpoint_files 9_route

set figures [open $reports/9_route.figures w]
puts $figures "stage 9_route"
puts $figures "router_violations $violations"
close $figures
exit
