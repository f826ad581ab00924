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

# {cells taps macros} in um2; with scan, each plain flop counts as its scan twin
proc placed_areas {{with_scan 0}} {
  set db [ord::get_db]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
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
