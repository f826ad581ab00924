# utilisation of the final layout: cells, taps and macros over the core

source [file join [file dirname [info script]] common.tcl]

# The outline is sized for 54% in the final layout: the synthesized cells with their measured growth through
# the clock tree, hold buffers and repair, the taps and the macros. Whole rows round the core by up to
# 0.13 point, and six routed runs spread over 0.3 point; the rest of the band holds a drift of the growth
# by about 2.5% of the cell area before the flow's allowance has to be measured again.
set target_pct 54.0
set allowed_below 1.0
set allowed_above 1.0
# the sign-off figure and this one count the same boxes; they differ by rounding alone
set agreement 0.02

proc box_area {box} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $units / $units}]
}

proc has_signal_pins {master} {
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# the figure that sign-off's placement check wrote, or the flow's own
proc recorded_figure {} {
  set path [need_file [final_file figures]]
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[file extension $path] eq ".json"} {
    package require json
    set figures [dict get [json::json2dict $text] figures]
    if {![dict exists $figures utilisation_pct]} {
      error "$path has no utilisation_pct: the placement check did not run"
    }
    return [list [dict get $figures utilisation_pct] "sign-off's placement check"]
  }
  if {![regexp -line {^utilisation_pct\s+(\S+)$} $text -> value]} {
    error "$path has no utilisation_pct"
  }
  return [list $value "the flow's final report"]
}

run_check utilisation {
  set source [read_layout]
  set block [ord::get_db_block]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set counts [dict create cells 0 taps 0 macros 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    set area [box_area [$inst getBBox]]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      dict incr counts macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
      dict incr counts taps
    } elseif {[has_signal_pins $master]} {
      set cell_area [expr {$cell_area + $area}]
      dict incr counts cells
    } else {
      dict incr counts other
    }
  }
  set core_area [box_area [$block getCoreArea]]
  if {[dict get $counts cells] == 0 || $core_area <= 0} {
    error "$source holds no placed cell or no core"
  }
  set utilisation [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

  puts "layout: $source"
  puts [format "cells  %7d %10.1f um2" [dict get $counts cells] $cell_area]
  puts [format "taps   %7d %10.1f um2" [dict get $counts taps] $tap_area]
  puts [format "macros %7d %10.1f um2" [dict get $counts macros] $macro_area]
  puts [format "core           %10.1f um2 (fill and decap cells, %d, not counted)" $core_area [dict get $counts other]]
  lassign [recorded_figure] recorded recorded_by
  puts [format "utilisation %.2f %%, %s gives %.2f %%" $utilisation $recorded_by $recorded]

  set low [expr {$target_pct - $allowed_below}]
  set high [expr {$target_pct + $allowed_above}]
  set problems {}
  if {$utilisation < $low || $utilisation > $high} {
    lappend problems "outside the allowed band"
  }
  if {abs($utilisation - $recorded) > $agreement} {
    lappend problems "differs from $recorded_by by [format %.2f [expr {$utilisation - $recorded}]] point"
  }
  set figure [format "%.2f %% (target %.0f %%, allowed %.1f to %.1f %%)" $utilisation $target_pct $low $high]
  finish utilisation [expr {![llength $problems]}] [join [concat [list $figure] $problems] {; }]
}
