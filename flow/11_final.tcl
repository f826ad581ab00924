# final database and DEF, extracted timing of both modes at SS and FF, clock tree figures, supply checks and IR drop estimate

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
read_scenes 10_fill
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

write_checkpoint_files 11_final
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $build/11_final.v

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage 11_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_final_electrical.rpt

# supplies: every shape joined to its grid
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "final: supply net $net has shapes cut off from its grid"
  }
}

# feed points of each rail on its M9 stripes, one a bump: bumps of each rail on a square grid of the feed pitch,
# each point on that rail's stripe nearest the bump
set pitch $::env(POWER_FEED_PITCH)
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
proc stripes_of {net_name layer_name} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend found [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  return $found
}
set sources {}
foreach net {VDD VSS} {
  set stripes [stripes_of $net M9]
  if {![llength $stripes]} {
    error "final: $net has no M9 stripes"
  }
  set columns [expr {int(floor($die_width / $pitch))}]
  set rows [expr {int(floor($die_height / $pitch))}]
  set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {min($x0 + $column * $pitch, $die_width)}]
    set best [lindex $stripes 0]
    foreach stripe $stripes {
      if {abs([lindex $stripe 0] - $x) < abs([lindex $best 0] - $x)} {
        set best $stripe
      }
    }
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {min($y0 + $row * $pitch, [lindex $best 2])}]
      lappend points [list [format %.3f [lindex $best 0]] [format %.3f $y]]
    }
  }
  dict set sources $net [lsort -unique $points]
}
set handle [open $reports/power_sources.toml w]
puts $handle "# supply feed points on the M9 mesh at the bump pitch, written by flow/11_final.tcl"
puts $handle "\[power\]"
dict for {net points} $sources {
  puts $handle "sources.$net = \[[join [lmap point $points {format {["M9", %s, %s]} {*}$point}] {, }]\]"
}
close $handle

# IR drop estimate at SS from those points, with the platform's missing M8 and M9 resistance set
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set drops {}
dict for {net points} $sources {
  set file $reports/11_final_$net.vsrc
  set handle [open $file w]
  set volts [expr {$net eq "VDD" ? $::env(SUPPLY_VOLTS) : 0.0}]
  foreach point $points {
    puts $handle "[join $point {, }], $::env(POWER_BUMP_SIZE), $volts"
  }
  close $handle
  analyze_power_grid -net $net -corner func_slow -vsrc $file -voltage_file $reports/11_final_$net.voltage.csv
}

report_power -scene func_slow > $reports/11_final_power.rpt
exit
