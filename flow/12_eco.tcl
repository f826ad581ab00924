# timing and electrical repair of the routed, filled database at sign-off's parasitics, placed and routed incrementally

source $::env(FLOW_DIR)/common.tcl

# input and output stages, by default the final layout and its ECO
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)

# With ECO_KEEP_FILL, every cell of the input stays where it is, fill too: a resized cell keeps its origin and
# is taken back to its old size where the new one does not fit, and fill is removed only where new cells go.
set keep_fill $::env(ECO_KEEP_FILL)
if {$keep_fill} {
  source $::env(FLOW_DIR)/eco_place.tcl
}

set ::clock_tree_built 1
read_scenes $eco_input
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set ::trunk_nets [trunk_nets]
source $::env(ROUTE_HOOK)
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# sign-off's parasitics of this layout
foreach {scene corner} {func_slow SS shift_slow SS func_fast FF shift_fast FF} {
  read_spef -corner $scene $::env(ECO_PARASITICS_DIR)/$corner.spef
}

# a driver without parasitics is only allowed on a net without loads, such as an unused SRAM output
report_parasitic_annotation -report_unannotated > $reports/${eco_output}_annotation.rpt
set handle [open $reports/${eco_output}_annotation.rpt]
set annotation [split [read $handle] "\n"]
close $handle
set unannotated 0
foreach line $annotation {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line]} continue
  if {[string trim $line] eq ""} continue
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string trim $line]]
  }
  if {$pin eq ""} {
    error "eco: unread line of the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    puts "eco: [string trim $line] drives [get_full_name $net] without parasitics"
    incr unannotated
  }
}
if {$unannotated} {
  error "eco: $unannotated loaded nets lack parasitics in $::env(ECO_PARASITICS_DIR), which is not of this layout"
}

# The timer gives a net under case analysis an ideal slew, so the trees of scan_en and test_mode are judged
# and repaired with their case analysis lifted, as sign-off judges them; timing repair reads the modes again.
proc lift_case_analysis {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports [list $::env(SCAN_ENABLE) test_mode]]
  }
}

proc electrical_misses {} {
  lift_case_analysis
  set misses [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  read_modes_again
  return $misses
}

proc worst_slack {side} {
  set worst 1e30
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set slack [lindex [scene_slack $scene $side] 0]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# before
lassign [electrical_misses] slew_before cap_before fanout_before
report_stage ${eco_output}_before [list max_slew_misses $slew_before max_cap_misses $cap_before max_fanout_misses $fanout_before]
lift_case_analysis
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_output}_before_electrical.rpt
read_modes_again
set setup_before [worst_slack max]
set hold_before [worst_slack min]
puts "eco: before, setup $setup_before ps, hold $hold_before ps, slew $slew_before, capacitance $cap_before,\
  fanout $fanout_before misses"

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set to_repair [expr {$setup_before < $setup_margin || $hold_before < $hold_margin
  || $slew_before + $cap_before + $fanout_before > 0}]

set added 0
set removed 0
set resized 0
set rerouted 0
set violations 0
if {!$to_repair} {
  puts "eco: nothing to repair at setup margin $setup_margin ps and hold margin $hold_margin ps; the database is written unchanged"
} else {
  if {!$keep_fill} {
    remove_fillers
  }

  # cells and nets as routed
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    if {$keep_fill && [[$inst getMaster] getName] in $::env(FILL_CELLS)} continue
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  proc net_shape {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getOrigin] \
        [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_shape $net]
  }

  global_route -start_incremental
  lift_case_analysis
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  read_modes_again
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) \
    -warn_on_max_buffer_count -hold_missed_only -skip_cell_moves
  set_dont_use $::env(HOLD_DELAY_CELLS)

  set fill_removed {}
  set taken_back 0
  if {$keep_fill} {
    # a resized cell that overlaps a cell other than fill at its old origin goes back to its old size
    set added_insts {}
    set resized_insts {}
    set others {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} continue
      if {![dict exists $cells_before $name]} {
        lappend added_insts $inst
      } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized_insts $inst
      } else {
        lappend others $inst
      }
    }
    set core [$block getCoreArea]
    set kept_resized {}
    foreach inst $resized_insts {
      set box [$inst getBBox]
      set fits [expr {[$box xMax] <= [$core xMax]}]
      foreach other [concat $others $kept_resized] {
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax]
            && [$other_box yMax] > [$box yMin]} {
          set fits 0
          break
        }
      }
      if {$fits} {
        lappend kept_resized $inst
      } else {
        $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $cells_before [$inst getName]] 0]]
        incr taken_back
      }
    }
    set fill_cleared [clear_fill_in_boxes [concat [boxes_around $added_insts $::env(ECO_FILL_MARGIN)] \
      [boxes_around $kept_resized 0]]]
    legalise_only $added_insts
    set fill_removed [restore_fill $fill_cleared [concat $added_insts $kept_resized]]
    set added [llength $added_insts]
    set resized [llength $kept_resized]
    set removed 0
    foreach name [dict keys $cells_before] {
      if {[$block findInst $name] eq "NULL"} {
        incr removed
      }
    }
    puts "eco: $taken_back resized cells taken back to their old size, [llength $fill_removed] fillers removed"
  }

  # only new, resized and moved cells move in legalisation
  set locked {}
  foreach inst [expr {$keep_fill ? {} : [$block getInsts]}] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
      continue
    }
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {!$keep_fill} {
    set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: $added cells added, $resized resized, $removed removed"

  # wires of every net whose pins changed or moved
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_shape $net]} continue
    lappend touched $net
  }
  proc destroy_wires {nets} {
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  destroy_wires $touched
  set rerouted [llength $touched]
  puts "eco: $rerouted nets to route again"

  if {[catch {global_route -end_incremental -congestion_report_file $reports/${eco_output}_congestion.rpt} message]} {
    puts "eco: global route: $message"
    exit 1
  }

  proc route_violations {} {
    set report $::reports/${::eco_output}_drc.rpt
    if {![file exists $report]} {
      error "eco: the router wrote no report of its violations"
    }
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
  }

  # The router can stop on a pin without access (DRT-1231) of a net that was not touched; that net's wires are
  # destroyed and the route runs again.
  set call 1
  set access_retries 0
  set violations -1
  while {$call <= $::env(ROUTE_CALLS)} {
    file delete -force $reports/${eco_output}_drc.rpt
    if {[catch {detailed_route -output_drc $reports/${eco_output}_drc.rpt \
        -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(ROUTE_TOP_LAYER) -verbose 1} message]} {
      if {![string match *DRT-1231* $message] || ![regexp {No access point for (.+)\.\s+[0-9]+ pins? ha} $message -> pin]} {
        error $message
      }
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [incr access_retries] > 20} {
        error "eco: $message"
      }
      puts "eco: no access to $pin, the wires of [[$iterm getNet] getName] go too"
      destroy_wires [list [$iterm getNet]]
      incr rerouted
      continue
    }
    set violations [route_violations]
    puts "eco: detailed route call $call, $violations violations left"
    if {$violations == 0} break
    incr call
  }
  if {$violations != 0} {
    error "eco: [expr {$violations < 0 ? "no detailed route ran" : "$violations router violations left"}] after $::env(ROUTE_CALLS) calls"
  }

  if {$keep_fill} {
    refill $::env(ECO_FILL_PREFIX)
  } else {
    filler_placement $::env(FILL_CELLS)
    global_connect
  }
  check_placement -verbose
}

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "eco: supply net $net has shapes cut off from its grid"
  }
}

write_checkpoint_files $eco_output
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $build/$eco_output.v

# with fill kept: the cells resized and added and the fill removed, by name
if {$keep_fill} {
  set handle [open $reports/$eco_output.record w]
  puts $handle "cells_added $added"
  puts $handle "cells_resized $resized"
  puts $handle "cells_taken_back $taken_back"
  puts $handle "cells_removed $removed"
  puts $handle "fillers_removed [llength $fill_removed]"
  puts $handle "nets_rerouted $rerouted"
  if {$to_repair} {
    foreach inst $kept_resized {
      puts $handle "resized [$inst getName] [lindex [dict get $cells_before [$inst getName]] 0] [[$inst getMaster] getName]"
    }
    foreach inst $added_insts {
      puts $handle "added [$inst getName] [[$inst getMaster] getName]"
    }
  }
  foreach name $fill_removed {
    puts $handle "fill_removed $name"
  }
  close $handle
}

# after, on the flow's own extraction; sign-off extracts afresh
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
lassign [electrical_misses] slew_after cap_after fanout_after
report_stage $eco_output [list repaired $to_repair cells_added $added cells_resized $resized cells_removed $removed \
  nets_rerouted $rerouted router_violations $violations \
  max_slew_misses $slew_after max_cap_misses $cap_after max_fanout_misses $fanout_after]
lift_case_analysis
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_output}_electrical.rpt
read_modes_again
puts "eco: after, setup [worst_slack max] ps, hold [worst_slack min] ps, slew $slew_after, capacitance $cap_after,\
  fanout $fanout_after misses"
exit
