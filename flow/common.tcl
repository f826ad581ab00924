# libraries, checkpoints and queries shared by the stage scripts

set build $::env(FLOW_BUILD)

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_checkpoint {name} {
  read_libraries
  read_db $::build/$name.odb
}

proc read_constraints {sdc} {
  read_sdc $sdc
  source $::env(RC_SETTINGS)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# both modes at both corners: setup at SS, hold at FF in each mode, and scan shift hold at FF;
# the SRAMs have one typical view, which serves both corners
proc read_scenes {name} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  set slow [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)]
  set fast [concat $::env(FAST_CORNER_LIBS) $::env(MACRO_LIBS)]
  foreach lib [concat $::env(CORNER_LIBS) $::env(FAST_CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $::build/$name.odb
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  define_scene func_slow -mode func -liberty $slow
  define_scene func_fast -mode func -liberty $fast
  define_scene shift_slow -mode shift -liberty $slow
  define_scene shift_fast -mode shift -liberty $fast
  source $::env(RC_SETTINGS)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# after the tree the port budgets count from the registers' mean clock arrival, so both modes are read again
proc read_modes_again {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
}

# the nets of the clk trunk, its taps and pads, which route on the trunk's layers, clear of M6 and M7, which the
# pass-through takes over the lane array; the routing hook gives them their layers
proc trunk_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clktrunk_|clktap_|clkpad_)} [$inst getName]]} {
      lappend nets [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
    }
  }
  if {![llength $nets]} {
    error "routing: no clk trunk in the layout"
  }
  puts "routing: [llength $nets] clk trunk nets on $::env(CLOCK_TRUNK_LAYERS)"
  return $nets
}

# both forms: the .odb for the next stage, the DEF for open tools and sign-off
proc write_checkpoint_files {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# the macro whose instance path holds this name as a whole level, as u_cur/u_macro or u_cur.u_ram
proc find_macro {name} {
  set found {}
  foreach inst [macro_instances] {
    set levels [split [$inst getName] "/."]
    if {$name in $levels} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name: [llength $found] instances found"
  }
  return [lindex $found 0]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the scan flop that takes a plain flop's place; empty for flops without one
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# {cells taps macros} in um2, filler cells aside; with scan, each plain flop counts as its scan twin
proc placed_areas {{with_scan 0}} {
  set db [ord::get_db]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master getName] in $::env(FILL_CELLS)} {
      continue
    } elseif {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getName] eq $::env(TAP_CELL)} {
      set taps [expr {$taps + $area}]
    } else {
      set twin [expr {$with_scan ? [scan_twin [$master getName]] : ""}]
      if {$twin ne ""} {
        set area [master_area [$db findMaster $twin]]
      }
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $taps $macros]
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

proc picoseconds {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

# worst slack and total negative slack of a scene's setup or hold checks, in ps; every scene has both kinds
proc scene_slack {scene side} {
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e30 -sort_by_slack]
  set worst ""
  set total 0.0
  foreach path_end $ends {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq ""} {
    error "timing: scene $scene has no [dict get {max setup min hold} $side] paths"
  }
  return [list [picoseconds $worst] [picoseconds $total] [llength $ends]]
}

# figures of a stage for the runs table, a line each, and the worst paths of each scene
proc report_stage {stage {more {}}} {
  set reports $::env(FLOW_BUILD)/reports
  set figures [open $reports/$stage.figures w]
  puts $figures "stage $stage"
  set setup_worst ""
  set setup_total 0.0
  set hold_worst ""
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    lassign [scene_slack $scene max] worst total count
    puts $figures "setup_wns_ps.$scene $worst"
    puts $figures "setup_tns_ps.$scene $total"
    if {$setup_worst eq "" || $worst < $setup_worst} {
      set setup_worst $worst
    }
    set setup_total [expr {$setup_total + $total}]
    lassign [scene_slack $scene min] worst total count
    puts $figures "hold_wns_ps.$scene $worst"
    puts $figures "hold_tns_ps.$scene $total"
    if {$hold_worst eq "" || $worst < $hold_worst} {
      set hold_worst $worst
    }
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} > $reports/${stage}_${scene}_setup.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} > $reports/${stage}_${scene}_hold.rpt
  }
  puts $figures "setup_wns_ps $setup_worst"
  puts $figures "setup_tns_ps [format %.1f $setup_total]"
  puts $figures "hold_wns_ps $hold_worst"
  lassign [placed_areas 0] cell_area tap_area macro_area
  puts $figures "cell_area_um2 [format %.1f $cell_area]"
  puts $figures "utilisation_pct [format %.2f [expr {100 * ($cell_area + $tap_area + $macro_area) / [core_area]}]]"
  puts $figures "instances [llength [[ord::get_db_block] getInsts]]"
  foreach {key value} $more {
    puts $figures "$key $value"
  }
  close $figures
  report_clock_skew > $reports/${stage}_clock_skew.rpt
  report_clock_skew -hold >> $reports/${stage}_clock_skew.rpt
  report_clock_latency > $reports/${stage}_clock_latency.rpt
}
