# filler cells in every gap of the rows; taps stay where they are

source $::env(FLOW_DIR)/common.tcl

read_checkpoint 9_route

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# every site of every row is taken
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set taken 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set taken [expr {$taken + [master_area $master]}]
}
puts "fill: rows [format %.1f $row_area] um2, cells [format %.1f $taken] um2"
if {$taken < $row_area - 0.01} {
  error "fill: [format %.3f [expr {$row_area - $taken}]] um2 of the rows left empty"
}

write_checkpoint_files 10_fill
exit
