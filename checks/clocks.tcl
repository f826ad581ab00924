# clock trees of the final layout: insertion delay and skew at SS and FF, and clock-path slew where the constraints limit it

source [file join [file dirname [info script]] common.tcl]

proc file_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# constraint files with a set_max_transition -clock_path line
proc clock_slew_files {} {
  set found {}
  foreach path [lsort [glob -nocomplain $::env(CHECK_SDC_DIR)/*.sdc]] {
    foreach line [split [file_text $path] \n] {
      if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
        lappend found [file tail $path]
      }
    }
  }
  return [lsort -unique $found]
}

# nominal arrival of the rising edge: midway between the early and the late arrival, so without the OCV derates
proc nominal_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    error "no propagated clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  if {![llength $values]} {
    return {NA NA NA NA}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

proc show {value} {
  if {$value eq "NA"} {
    return NA
  }
  return [picoseconds $value]
}

# an SRAM clock pin driven by a clock gate whose enable and test enable are both 0 under case analysis
proc gate_held_off {pin} {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_memory]} {
    return 0
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1 || ![get_property [get_cells -of_objects $driver] is_clock_gate]} {
    return 0
  }
  set gate [get_cells -of_objects $driver]
  foreach input {ENA SE} {
    set input_pin [get_pins -of_objects $gate -filter "lib_pin_name == $input"]
    if {[sta::pin_sim_logic_value $input_pin] ne "0"} {
      return 0
    }
  }
  return 1
}

# one mode at one corner
proc measure_session {mode corner} {
  set ::clock_slew_limits {}
  rename ::set_max_transition ::checks_set_max_transition
  proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
      set values [lsearch -all -inline -not -regexp $args {^-}]
      lassign $values limit objects
      foreach clock [get_clocks $objects] {
        dict set ::clock_slew_limits [get_name $clock] $limit
      }
    }
    uplevel 1 [list ::checks_set_max_transition {*}$args]
  }
  read_timing $mode $corner

  set unannotated [unannotated_drivers]
  set problems {}
  set clocks {}
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      lappend clocks [get_name $clock]
    }
  }
  set clocks [lsort $clocks]
  if {![llength $clocks]} {
    error "mode $mode defines no clock"
  }
  foreach name $clocks {
    set clock [get_clocks $name]
    lassign [clock_network $clock] pins tree sinks nets
    set registers [all_registers -clock $clock -clock_pins]

    # a tree: buffers or inverters between the port and every register
    set buffers [llength [lsearch -all [lmap cell $tree {expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}}] 1]]
    set gates [llength [lsearch -all [lmap cell $tree {get_property $cell is_clock_gate}] 1]]
    if {$buffers == 0} {
      lappend problems "$name has no clock tree"
    }
    # an SRAM whose clock gate the mode's case analysis holds off is clocked in no cycle of that mode
    set reached [dict create]
    foreach pin $sinks {
      dict set reached [get_full_name $pin] 1
    }
    set held_off {}
    set unreached 0
    foreach pin $registers {
      if {[dict exists $reached [get_full_name $pin]]} continue
      if {[gate_held_off $pin]} {
        lappend held_off [get_full_name $pin]
      } else {
        incr unreached
      }
    }
    if {[llength $registers] == 0 || $unreached} {
      lappend problems "$name: the tree reaches [llength $sinks] of [llength $registers] register clock pins"
    }
    if {[llength $held_off]} {
      puts "$name $mode $corner: [llength $held_off] SRAM clock pins behind gates that case analysis holds off: [join $held_off {, }]"
    }
    foreach net $nets {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[get_full_name $driver] in $unannotated} {
          lappend problems "$name: net [get_full_name $net] has no parasitics"
        }
      }
    }

    set flop_times {}
    set macro_times {}
    foreach pin $sinks {
      set time [nominal_arrival $pin]
      if {$time > [expr {[get_property $clock period] / 2.0}]} {
        lappend problems "$name reaches [get_full_name $pin] on its falling edge"
      }
      if {[get_property [get_cells -of_objects $pin] is_memory]} {
        lappend macro_times $time
      } else {
        lappend flop_times $time
      }
    }
    lassign [spread [concat $flop_times $macro_times]] low mean high skew
    lassign [spread $flop_times] flop_low flop_mean flop_high flop_skew
    lassign [spread $macro_times] macro_low macro_mean macro_high macro_skew
    puts [format "%-5s %-6s %-3s %6d flops %2d macros %4d buffers %3d gates   insertion %7s %7s %7s ps   skew %6s ps   flops alone %6s ps   macros %7s to %7s ps" \
      $name $mode $corner [llength $flop_times] [llength $macro_times] $buffers $gates \
      [show $low] [show $mean] [show $high] [show $skew] [show $flop_skew] [show $macro_low] [show $macro_high]]

    # slew at every pin of the tree, against the constraints' own limit
    if {[dict exists $::clock_slew_limits $name]} {
      set limit [dict get $::clock_slew_limits $name]
      set worst 0.0
      set worst_pin ""
      set over 0
      foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
          lappend problems "$name: no slew at [get_full_name $pin]"
          continue
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
          incr over
        }
      }
      puts [format "%-5s %-6s %-3s clock-path slew: %d pins, worst %s ps at %s, limit %s ps, %d over" \
        $name $mode $corner [llength $pins] [picoseconds $worst] $worst_pin $limit $over]
      if {$over} {
        lappend problems "$name: $over clock pins over the slew limit of $limit ps in $mode at $corner"
      }
    } elseif {[llength [clock_slew_files]]} {
      puts "$name $mode $corner: this mode sets no clock-path slew limit on $name"
    }
  }

  # slew at each SRAM clock pin, gated or not, against the tree's own limit at SS
  set limit $::env(CHECK_MACRO_CLOCK_SLEW_PS)
  set macro_pins {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_memory]} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $::env(CHECK_MACRO_CLOCK_PIN)} {
          lappend macro_pins $pin
        }
      }
    }
  }
  if {![llength $macro_pins]} {
    lappend problems "no SRAM clock pin found"
  }
  foreach pin $macro_pins {
    set slew [get_property $pin slew_max]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver_cell [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "none"}]
    if {![string is double -strict $slew]} {
      lappend problems "no slew at [get_full_name $pin]"
      continue
    }
    puts [format "%-6s %-3s SRAM clock pin %-22s slew %6s ps from %s" $mode $corner [get_full_name $pin] [picoseconds $slew] $driver_cell]
    if {$slew > $limit} {
      lappend problems "SRAM clock pin [get_full_name $pin] at [picoseconds $slew] ps, over $limit ps, in $mode at $corner"
    }
  }
  return $problems
}

# each session is a timer of its own, so that one corner and one mode are loaded at a time
if {[info exists ::env(CHECK_SESSION)]} {
  lassign [split $::env(CHECK_SESSION) :] mode corner
  run_check "clocks $mode $corner" {
    set problems [measure_session $mode $corner]
    finish "clocks $mode $corner" [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {; }] : "tree, arrivals and parasitics present"}]
  }
}

run_check clocks {
  set limited [clock_slew_files]
  set sessions {}
  if {[llength $limited]} {
    puts "clock-path slew limit set in [join $limited {, }]: slew measured at every tree pin in each mode at SS, TT and FF"
    foreach mode $::env(CHECK_MODES) {
      foreach corner {SS TT FF} {
        lappend sessions $mode:$corner
      }
    }
  } else {
    puts "no constraint file sets set_max_transition -clock_path, so clock-path slew is measured at the SRAM clock pins alone"
    foreach mode $::env(CHECK_MODES) {
      foreach corner {SS TT FF} {
        lappend sessions $mode:$corner
      }
    }
  }
  puts "SRAM clock pins: slew in each mode at SS, TT and FF, at most $::env(CHECK_MACRO_CLOCK_SLEW_PS) ps, the tree's limit at SS"
  puts "insertion: nominal arrival of the rising edge at each register clock pin from the clock's source edge, in ps"
  puts "skew: latest minus earliest of those arrivals, flops and SRAM clock pins together"
  set failed {}
  foreach session $sessions {
    set ::env(CHECK_SESSION) $session
    if {[catch {exec {*}$::env(CHECK_TIMER) [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $session
    }
  }
  unset ::env(CHECK_SESSION)
  finish clocks [expr {![llength $failed]}] [expr {[llength $failed] ? "failed in [join $failed {, }]" : "[llength $sessions] sessions: [join $sessions {, }]"}]
}
