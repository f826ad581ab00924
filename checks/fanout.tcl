# sinks of every data net in the final routed database against the fanout limit

source [file join [file dirname [info script]] common.tcl]

set max_sinks 32

run_check fanout {
  set source [read_layout]
  read_corner_libraries SS
  read_mode func
  set block [ord::get_db_block]

  # clock nets: every net that a functional clock reaches, from its port through buffers and clock gates
  set clock_nets [dict create]
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    lassign [clock_network $clock] pins tree sinks nets
    foreach net $nets {
      dict set clock_nets [[sta::sta_to_db_net $net] getName] 1
    }
  }
  if {![dict size $clock_nets]} {
    error "no clock net found"
  }

  # sinks: input pins of cells and macros, and output ports
  set counts [dict create data 0 clock 0 supply 0]
  set worst 0
  set worst_net ""
  set over {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      dict incr counts supply
      continue
    }
    if {[dict exists $clock_nets $name]} {
      dict incr counts clock
      continue
    }
    dict incr counts data
    set sinks 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr sinks
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        incr sinks
      }
    }
    if {$sinks > $worst} {
      set worst $sinks
      set worst_net $name
    }
    if {$sinks > $max_sinks} {
      lappend over [list $name $sinks]
    }
  }
  if {[dict get $counts data] == 0} {
    error "$source holds no data net"
  }

  puts "layout: $source"
  puts "nets: [dict get $counts data] data, [dict get $counts clock] clock (left out), [dict get $counts supply] supply (left out)"
  foreach entry [lrange [lsort -integer -decreasing -index 1 $over] 0 19] {
    puts "  over: [lindex $entry 0] [lindex $entry 1] sinks"
  }
  finish fanout [expr {![llength $over]}] \
    "worst data net $worst_net with $worst sinks, [llength $over] nets over $max_sinks"
}
