# final files of a layout and the session steps that every own check uses

set check_dir [file normalize $::env(CHECK_DIR)]
set check_work [file normalize $::env(CHECK_WORK)]
set top $::env(CHECK_TOP)
file mkdir $check_work

# the last line of every check, and its exit status
proc finish {name passed figure} {
  puts "[string toupper $name] [expr {$passed ? "PASS" : "FAIL"}]: $figure"
  exit [expr {$passed ? 0 : 1}]
}

# a check that can't read its inputs fails
proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    finish $name 0 $message
  }
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing input file $path"
  }
  return $path
}

# A sign-off run's folder holds layout/ and parasitics/; the flow's build folder holds the last stage's files and views/.
# The flow's own .odb is left aside: its DEF holds the same layout in a form every reader takes.
proc final_file {kind {corner ""}} {
  set dir $::check_dir
  set signoff [file isdirectory $dir/layout]
  # a flow folder's views are extracted from its last stage, so its netlist and layout are that stage's too
  if {!$signoff && ![info exists ::env(FINAL_STAGE)]} {
    error "$dir is a flow folder and FINAL_STAGE is not set"
  }
  set stage [expr {$signoff ? "" : $::env(FINAL_STAGE)}]
  switch $kind {
    netlist { set path [expr {$signoff ? "$dir/layout/final.v" : "$dir/$stage.v"}] }
    def     { set path [expr {$signoff ? "$dir/layout/final.def" : "$dir/$stage.def"}] }
    odb     { set path [expr {$signoff ? "$dir/layout/final.odb" : ""}] }
    spef    { set path [expr {$signoff ? "$dir/parasitics/$corner.spef" : "$dir/views/$::top\_$corner.spef"}] }
    figures { set path [expr {$signoff ? "$dir/report.json" : "$dir/reports/$stage.figures"}] }
    default { error "no final file of kind $kind" }
  }
  return $path
}

proc corner_libraries {corner} {
  set name CHECK_LIBS_$corner
  if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
    error "no libraries given for corner $corner ($name)"
  }
  return $::env($name)
}

# The kit's clock gate conditions its falling arc on ENA or SE, so a gate held open by scan_en passes no rising
# edge and the registers behind it lose their clock. The copy drops that condition; the arc stays as drawn.
proc timer_view {lib} {
  if {![string match *SEQ* [file tail $lib]]} {
    return $lib
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    return $lib
  }
  file mkdir $::check_work/liberty
  set copy $::check_work/liberty/[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

proc read_corner_libraries {corner} {
  suppress_msg 1212
  foreach lib [corner_libraries $corner] {
    read_liberty [timer_view [need_file $lib]]
  }
}

# the layout's parasitics; a flat name may hold the divider, so the file's own divider is taken
proc read_parasitics {corner} {
  set spef [need_file [final_file spef $corner]]
  set handle [open $spef]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# the final layout in the database: a sign-off run's .odb, else the DEF with the kit's LEFs
proc read_layout {} {
  set odb [final_file odb]
  if {$odb ne ""} {
    read_db [need_file $odb]
    return $odb
  }
  foreach lef $::env(CHECK_LEFS) {
    read_lef [need_file $lef]
  }
  set def [need_file [final_file def]]
  read_def $def
  return $def
}

# a mode's constraints as sign-off reads them: after the tree, clocks propagated
proc read_mode {mode} {
  set ::clock_tree_built 1
  uplevel #0 [list source [need_file $::env(CHECK_SDC_DIR)/$mode.sdc]]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

# the final netlist with one corner's libraries and parasitics and one mode's constraints
proc read_timing {mode corner} {
  read_corner_libraries $corner
  read_verilog [need_file [final_file netlist]]
  link_design $::top
  read_parasitics $corner
  read_mode $mode
}

# driver pins of loaded nets that the parasitics miss
proc unannotated_drivers {} {
  set report $::check_work/annotation_[pid].txt
  report_parasitic_annotation -report_unannotated > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  file delete $report
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "no parasitic annotation report"
  }
  set missing {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    # a port's net carries the port's name in a flat netlist
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend missing $name
    }
  }
  return $missing
}

# every pin that the clock reaches, the cells of its tree and its register clock pins
proc clock_network {clock} {
  set name [get_name $clock]
  set pins {}
  set tree {}
  set sinks {}
  set seen {}
  set nets {}
  set all_nets {}
  # a port's net carries the port's name in a flat netlist
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet [get_full_name $source]]
    if {$net eq ""} {
      error "$name: no net at its source [get_full_name $source]"
    }
    lappend nets $net
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend pins $pin
        if {[get_property $pin is_register_clock]} {
          lappend sinks $pin
          continue
        }
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        if {[dict exists $seen $cell_name]} {
          continue
        }
        dict set seen $cell_name 1
        set driven 0
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          if {$name in [lmap one [get_property $out clocks] {get_name $one}]} {
            lappend pins $out
            lappend next {*}[get_nets -quiet -of_objects $out]
            set driven 1
          }
        }
        if {$driven} {
          lappend tree $cell
        }
      }
    }
    lappend all_nets {*}$nets
    set nets $next
  }
  return [list $pins $tree $sinks $all_nets]
}

proc picoseconds {value} {
  return [format %.1f $value]
}
