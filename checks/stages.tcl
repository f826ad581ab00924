# the stages of the stage balance check, read from its own text, the registers that a pattern names, and the
# registers that start a stage's paths

set stages_script [file join [file dirname [file normalize [info script]]] balance.tcl]

proc balance_stages {} {
  if {![file readable $::stages_script]} {
    error "no stage list: $::stages_script cannot be read"
  }
  set handle [open $::stages_script]
  set text [read $handle]
  close $handle
  set at [string first "\nset stages \{" $text]
  if {$at < 0} {
    error "no stage list in $::stages_script"
  }
  set command ""
  foreach line [split [string range $text [expr {$at + 1}] end] \n] {
    append command $line \n
    if {[info complete $command]} {
      break
    }
  }
  set stages [lindex $command 2]
  if {[llength $stages] == 0 || [llength $stages] % 2} {
    error "the stage list in $::stages_script is not one of stage and end registers"
  }
  return $stages
}

proc registers {patterns} {
  set found {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      error "no register matches $pattern"
    }
    lappend found {*}$cells
  }
  return $found
}

proc data_pins {cells} {
  set pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
  if {![llength $pins]} {
    error "no data pin among the registers"
  }
  return $pins
}

# Every start point in the fan-in of the end registers' data pins, through the arcs that case analysis leaves
# enabled. A register on the end registers' own clock starts a path of one cycle and is kept. Ports, the SRAM
# macros and registers on another clock are left out, by kind: {registers {kind names ...}}
proc stage_starts {end_cells pins} {
  set end_clocks {}
  foreach clock_pin [get_pins -of_objects $end_cells -filter "is_register_clock == 1"] {
    foreach clock [get_property $clock_pin clocks] {
      dict set end_clocks [get_name $clock] 1
    }
  }
  if {![dict size $end_clocks]} {
    error "no clock reaches the end registers"
  }

  set starts {}
  set left_out {}
  foreach pin [get_fanin -to $pins -flat -startpoints_only] {
    if {[get_property $pin is_port]} {
      dict lappend left_out port [get_full_name $pin]
      continue
    }
    if {![get_property $pin is_register_clock]} {
      error "[get_full_name $pin] starts a path into the end registers and is neither a port nor a register clock pin"
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
      dict lappend left_out sram [get_full_name $cell]
      continue
    }
    set shared 0
    foreach clock [get_property $pin clocks] {
      incr shared [dict exists $end_clocks [get_name $clock]]
    }
    if {!$shared} {
      dict lappend left_out "other clock" [get_full_name $cell]
      continue
    }
    lappend starts $cell
  }
  if {![llength $starts]} {
    set kinds [lmap {kind names} $left_out {list $kind [llength $names]}]
    error "no register on the end registers' clock starts a path into them, left out: [join $kinds {, }]"
  }
  return [list $starts $left_out]
}
