# detailed route: signals on M2 to M7 over the cells' M1 pins, M8 and M9 left to the power mesh

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
read_scenes 8_route_global

set reports $::env(FLOW_BUILD)/reports

# markers that the router left, from its report, which it writes empty on a clean route
proc route_violations {} {
  set report $::reports/9_route_drc.rpt
  if {![file exists $report]} {
    error "detailed route: the router wrote no report of its violations"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# a call that stops with violations left is followed by another, which goes on from its wires
for {set call 1} {$call <= $::env(ROUTE_CALLS)} {incr call} {
  file delete -force $reports/9_route_drc.rpt
  detailed_route -output_drc $reports/9_route_drc.rpt \
    -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(ROUTE_TOP_LAYER) -verbose 1
  set violations [route_violations]
  puts "detailed route: call $call, $violations violations left"
  if {$violations == 0} break
}

write_checkpoint_files 9_route

set figures [open $reports/9_route.figures w]
puts $figures "stage 9_route"
puts $figures "router_violations $violations"
close $figures
exit
