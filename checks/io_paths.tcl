# paths from an input port to an output port in func at SS, of which the interface allows none

source [file join [file dirname [info script]] common.tcl]

set report_file [file normalize $::env(IO_REPORT)]
set exempt_ports $::env(IO_EXEMPT_PORTS)

# the output ports that an input reaches through enabled arcs, so that case analysis blocks the test pins
proc reached_outputs {input} {
  set outputs {}
  foreach pin [get_fanout -from $input -flat -endpoints_only -trace_arcs enabled] {
    set port [get_ports -quiet [get_full_name $pin]]
    if {$port ne "" && [get_property $port direction] eq "output"} {
      lappend outputs [get_full_name $port]
    }
  }
  return [lsort -unique $outputs]
}

proc report_pair {handle input output} {
  puts $handle "\n== $input -> $output"
  sta::redirect_string_begin
  report_checks -from [get_ports $input] -to [get_ports $output] -unconstrained -path_delay max \
    -format full_clock_expanded -fields {slew cap fanout input_pins net} -digits 1
  set text [sta::redirect_string_end]
  puts -nonewline $handle $text
  # the graph joins them, yet the timer found nothing to report
  if {[string trim $text] eq "" || [string match "*No paths found*" $text]} {
    puts $handle "the timer reports no path between these ports, which the timing graph joins"
  }
}

run_check io_paths {
  # clk and hclk are asynchronous, so they have no common period
  suppress_msg 1010
  # a placed design has no parasitics yet; the paths exist without them
  if {[info exists ::env(IO_NETLIST)] && $::env(IO_NETLIST) ne ""} {
    read_corner_libraries SS
    set netlist [need_file $::env(IO_NETLIST)]
    read_verilog $netlist
    link_design $top
    read_mode func
    set design "netlist $netlist, without parasitics"
  } else {
    read_timing func SS
    set design "netlist [final_file netlist] with [final_file spef SS]"
  }
  # a reset's clear reaches a register's output without a clock edge, so that way counts too
  set ::sta_preset_clear_arcs_enabled 1

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach name $exempt_ports {
    if {[get_ports -quiet $name] eq ""} {
      error "no port $name among the exempt ports"
    }
  }
  set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  set outputs [all_outputs]
  if {![llength $inputs] || ![llength $outputs]} {
    error "the design has [llength $inputs] data inputs and [llength $outputs] outputs"
  }

  # pairs by the graph, then by the timer's search with unconstrained paths included
  set pairs {}
  foreach input $inputs {
    foreach output [reached_outputs $input] {
      dict set pairs [list [get_full_name $input] $output] 1
    }
  }
  set ends [find_timing_paths -from $inputs -to $outputs -unconstrained -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1000 -slack_max 1e30]
  foreach path_end $ends {
    dict set pairs [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] 1
  }
  set failing {}
  set exempt {}
  foreach pair [lsort [dict keys $pairs]] {
    if {[lindex $pair 0] in $exempt_ports} {
      lappend exempt $pair
    } else {
      lappend failing $pair
    }
  }

  set handle [open $report_file w]
  puts $handle "# written by checks/io_paths.tcl from $::check_dir"
  puts $handle "mode func, corner SS, $design"
  puts $handle "[llength $inputs] input ports (clocks [join $clock_ports {, }] excluded), [llength $outputs] output ports"
  puts $handle "exempt inputs, whose paths are listed but pass: [expr {[llength $exempt_ports] ? [join $exempt_ports {, }] : "none"}]"
  if {[llength $failing]} {
    puts $handle "[llength $failing] pairs of ports joined by a path:"
  } else {
    puts $handle "no path from an input port to an output port"
  }
  foreach pair $failing {
    puts $handle "  [lindex $pair 0] -> [lindex $pair 1]"
  }
  if {[llength $exempt]} {
    puts $handle "[llength $exempt] pairs from exempt inputs:"
  }
  foreach pair $exempt {
    puts $handle "  [lindex $pair 0] -> [lindex $pair 1] (exempt)"
  }
  foreach pair [concat $failing $exempt] {
    report_pair $handle {*}$pair
  }
  close $handle

  set exempt_note ""
  if {[llength $exempt]} {
    set exempt_starts [lsort -unique [lmap pair $exempt {lindex $pair 0}]]
    set exempt_note "; [llength $exempt] more from the exempt [join $exempt_starts {, }]"
  }
  if {![llength $failing]} {
    finish io_paths 1 "no path from an input port to an output port in func at SS ([llength $inputs] inputs, [llength $outputs] outputs)$exempt_note; report $report_file"
  }
  set starts [lsort -unique [lmap pair $failing {lindex $pair 0}]]
  finish io_paths 0 "[llength $failing] paths from an input port to an output port in func at SS, from [join $starts {, }] (first [join [lindex $failing 0] { -> }])$exempt_note; report $report_file"
}
