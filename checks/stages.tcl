# the stages of the stage balance check, read from its own text, and the registers that a pattern names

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
  if {[llength $stages] == 0 || [llength $stages] % 3} {
    error "the stage list in $::stages_script is not one of stage, start and end registers"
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
