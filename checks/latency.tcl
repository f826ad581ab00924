# both fixed latencies traced in the final netlist: the pass-through's 2 stages and the search latency L

source [file join [file dirname [info script]] common.tcl]

set pass_bits 296
set pass_stages 2
set search_latency_limit 10

proc cell_kind {cell} {
  if {[dict exists $::registers [get_full_name $cell]]} {
    return register
  }
  if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
    return stop
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return logic
}

proc output_nets {cell} {
  set nets {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# What a net reaches through buffers and inverters alone: {kind name inversions} for each register data pin,
# output port and other cell. Scan inputs and outputs are left out: a chain shifts through them only while
# scan_en is 1, and a tap at a chain's end leaves the functional path as it is.
proc through_buffers {net inversions} {
  set reached {}
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend reached [list port [get_full_name $port] $inversions]
    }
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set kind [cell_kind $cell]
    set name [get_full_name $cell]
    if {$kind eq "register"} {
      set role [get_property $pin lib_pin_name]
      if {$role eq "D"} {
        lappend reached [list register $name $inversions]
      } elseif {$role ni {SI SE}} {
        lappend reached [list other "$name/$role" $inversions]
      }
    } elseif {$kind in {buffer inverter}} {
      set turn [expr {$kind eq "inverter"}]
      foreach next [output_nets $cell] {
        lappend reached {*}[through_buffers $next [expr {$inversions + $turn}]]
      }
    } else {
      lappend reached [list other "$name ([get_property $cell ref_name])" $inversions]
    }
  }
  return $reached
}

# a register's connected outputs: {net inverts} each, QN inverting
proc register_outputs {name} {
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      lappend outputs [list $net [expr {[get_property $pin lib_pin_name] eq "QN"}]]
    }
  }
  if {![llength $outputs]} {
    error "register $name drives nothing"
  }
  return $outputs
}

# port bit -> one register -> one register -> the same output port bit, with an even count of inversions
proc trace_pass_bit {in_port} {
  set out_port [string map {pt_in_ pt_out_} $in_port]
  set net [get_nets -quiet $in_port]
  if {$net eq ""} {
    return "no net at $in_port"
  }
  set fronts [list [list $net 0]]
  set stages {}
  while {1} {
    set reached {}
    foreach front $fronts {
      lappend reached {*}[through_buffers {*}$front]
    }
    set others [lsearch -all -inline -index 0 $reached other]
    if {[llength $others]} {
      return "reaches [lindex $others 0 1] after [llength $stages] registers"
    }
    set ports [lsearch -all -inline -index 0 $reached port]
    set flops [lsearch -all -inline -index 0 $reached register]
    if {[llength $ports] && [llength $flops]} {
      return "reaches a port and a register after [llength $stages] registers"
    }
    if {[llength $ports]} {
      if {[llength $ports] != 1 || [lindex $ports 0 1] ne $out_port} {
        return "reaches [join [lmap entry $ports {lindex $entry 1}] {, }] instead of $out_port"
      }
      if {[lindex $ports 0 2] % 2} {
        return "reaches $out_port inverted"
      }
      if {[llength $stages] != $::pass_stages} {
        return "reaches $out_port through [llength $stages] registers"
      }
      return ""
    }
    if {[llength $flops] != 1} {
      return "reaches [llength $flops] registers after [llength $stages] registers"
    }
    lassign [lindex $flops 0] kind name inversions
    if {$name in $stages || [llength $stages] > $::pass_stages} {
      return "runs through [join $stages { -> }] -> $name"
    }
    lappend stages $name
    set fronts [lmap output [register_outputs $name] {list [lindex $output 0] [expr {$inversions + [lindex $output 1]}]}]
  }
}

# a register group's name, bits and the synthesis suffix taken off
proc register_group {name} {
  regsub {\$.*$} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

# Register stages from the banks' read-data pins, level by level through any logic: the depth at which a
# register first takes the banks' data. Clock gates and SRAM inputs end a path.
proc bank_depths {banks accumulator_pattern limit} {
  set nets {}
  foreach bank $banks {
    lappend nets {*}[output_nets $bank]
  }
  set seen [dict create]
  for {set depth 1} {$depth <= $limit} {incr depth} {
    set reached {}
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $pin]
          set name [get_full_name $cell]
          if {[dict exists $seen $name]} {
            continue
          }
          set kind [cell_kind $cell]
          if {$kind eq "register"} {
            if {[get_property $pin lib_pin_name] eq "D"} {
              dict set seen $name $depth
              lappend reached $name
            }
          } elseif {$kind ne "stop"} {
            dict set seen $name $depth
            lappend next {*}[output_nets $cell]
          }
        }
      }
      set nets $next
    }
    if {![llength $reached]} {
      error "the banks' data reaches no register at depth $depth"
    }
    set groups [dict create]
    foreach name $reached {
      dict incr groups [register_group $name]
    }
    set shown [lrange [lsort -integer -decreasing -stride 2 -index 1 $groups] 0 11]
    puts [format "  depth %2d: %5d registers: %s" $depth [llength $reached] \
      [join [lmap {group count} $shown {string cat $group " " $count}] {, }]]
    if {[llength [lsearch -all -glob $reached $accumulator_pattern]]} {
      return $depth
    }
    foreach name $reached {
      foreach output [register_outputs $name] {
        lappend nets [lindex $output 0]
      }
    }
  }
  error "the banks' data reaches no accumulator within $limit register stages"
}

run_check latency {
  read_corner_libraries SS
  read_verilog [need_file [final_file netlist]]
  link_design $top
  set ::registers [dict create]
  foreach cell [all_registers -cells] {
    dict set ::registers [get_full_name $cell] 1
  }
  if {![dict size $::registers]} {
    error "the netlist holds no register"
  }

  # pass-through: every bit of the three input buses
  set in_ports [get_ports -quiet {pt_in_data* pt_in_strb* pt_in_ctrl*}]
  set out_ports [get_ports -quiet {pt_out_data* pt_out_strb* pt_out_ctrl*}]
  set problems {}
  if {[llength $in_ports] != $pass_bits || [llength $out_ports] != $pass_bits} {
    lappend problems "the netlist has [llength $in_ports] pass-through inputs and [llength $out_ports] outputs, not $pass_bits"
  }
  set failed_bits 0
  foreach port $in_ports {
    set name [get_full_name $port]
    set fault [trace_pass_bit $name]
    if {$fault ne ""} {
      incr failed_bits
      if {$failed_bits <= 10} {
        puts "  pass-through $name: $fault"
      }
    }
  }
  set pass_figure "[expr {[llength $in_ports] - $failed_bits}] of [llength $in_ports] pass-through bits in exactly $pass_stages register stages"
  puts $pass_figure
  if {$failed_bits} {
    lappend problems "$failed_bits pass-through bits fail"
  }

  # search latency: register stages from the banks' read data to the lane accumulators, plus the read cycle
  set banks {}
  foreach cell [get_cells -quiet u_bg*] {
    if {[get_property $cell is_memory]} {
      lappend banks $cell
    }
  }
  if {[llength $banks] != 4} {
    error "[llength $banks] background banks found, not 4"
  }
  puts "register stages from the background banks' read data:"
  set stages [bank_depths $banks {*u_lane.g_acc*.value_q*} $search_latency_limit]
  set latency [expr {$stages + 1}]

  set package [need_file $::env(CHECK_RTL_PACKAGE)]
  set handle [open $package]
  set text [read $handle]
  close $handle
  if {![regexp {localparam\s+int\s+SEARCH_LATENCY\s*=\s*(\d+)\s*;} $text -> rtl_latency]} {
    error "no SEARCH_LATENCY in $package"
  }
  set search_figure "search latency $latency cycles: the read cycle and $stages register stages to the accumulators; RTL constant $rtl_latency, limit $search_latency_limit"
  puts $search_figure
  if {$latency != $rtl_latency} {
    lappend problems "the netlist's search latency $latency differs from the RTL's $rtl_latency"
  }
  if {$latency > $search_latency_limit} {
    lappend problems "search latency $latency over $search_latency_limit cycles"
  }

  finish latency [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems {; }] : "$pass_figure; $search_figure"}]
}
