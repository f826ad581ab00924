# full path reports of a final layout in one mode and corner: stages and ports, hold, shift and setup slack by endpoint

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stages.tcl]

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set paths_dir [file normalize $::env(PATHS_DIR)]
set run_name $::env(PATHS_RUN)
set port_prefixes {pt_ mv_ px_ res_ ahb_ scan_}
set report_fields {slew cap fanout input_pins net}

# endpoints by setup slack, in ps: 10 ps bins to 100 ps, then coarser
set slack_bins {0 10 20 30 40 50 60 70 80 90 100 200 500 1000}

# the worst path end of a selection: {slack startpoint endpoint}, or empty where no path is timed
proc worst_path {side selection} {
  set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
    -slack_max 1e30]
  set worst {}
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property $path_end startpoint] [get_property $path_end endpoint]]
    }
  }
  return $worst
}

proc open_report {name} {
  set file $::paths_dir/$name
  set handle [open $file w]
  puts $handle "# written by checks/paths.tcl from run $::run_name"
  set files [string map [list $::check_dir/ {}] "[final_file netlist] with [final_file spef $::corner]"]
  puts $handle "mode $::mode, corner $::corner, $files of the run's folder"
  lappend ::written $file
  return $handle
}

# one section: the worst path of the selection, in full
proc report_worst {handle title side selection} {
  set worst [worst_path $side $selection]
  puts $handle "\n== $title"
  if {![llength $worst]} {
    puts $handle "no timed path"
    return
  }
  lassign $worst slack start end
  puts $handle "worst [expr {$side eq "max" ? "setup" : "hold"}] slack [picoseconds $slack] ps,\
    [get_full_name $start] -> [get_full_name $end]\n"
  sta::redirect_string_begin
  report_checks -from $start -to $end -path_delay $side -format full_clock_expanded -fields $::report_fields -digits 1
  set text [sta::redirect_string_end]
  if {[string trim $text] eq ""} {
    error "$title: the timer reports nothing from [get_full_name $start] to [get_full_name $end]"
  }
  puts -nonewline $handle $text
}

proc stage_reports {} {
  set handle [open_report setup_stages_$::mode\_$::corner.rpt]
  puts $handle "worst setup path of each search and cost stage, from every register of its clock in the fan-in of its end registers to their data pins"
  foreach {stage to} [balance_stages] {
    set end_cells [registers $to]
    set pins [data_pins $end_cells]
    set starts [lindex [stage_starts $end_cells $pins] 0]
    report_worst $handle "stage $stage" max [list -from $starts -to $pins]
  }
  close $handle
}

proc port_reports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set handle [open_report setup_ports_$::mode\_$::corner.rpt]
  puts $handle "worst setup path from the inputs and to the outputs of each port group"
  foreach prefix $::port_prefixes {
    foreach {direction option} {input -from output -to} {
      set ports [lmap port [get_ports -quiet $prefix* -filter "direction == $direction"] {
        if {[get_full_name $port] in $clock_ports} continue
        set port
      }]
      if {![llength $ports]} {
        error "no $direction port named $prefix*"
      }
      report_worst $handle "$prefix* ${direction}s ([llength $ports] ports)" max [list $option $ports]
    }
  }
  close $handle
}

# each endpoint once, at its worst setup slack
proc slack_bins_report {} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -slack_max 1e30]
  set slacks {}
  foreach path_end $ends {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  if {![dict size $slacks]} {
    error "no setup endpoint timed"
  }
  set edges $::slack_bins
  set counts [lrepeat [expr {[llength $edges] + 1}] 0]
  foreach slack [dict values $slacks] {
    set bin 0
    while {$bin < [llength $edges] && $slack >= [lindex $edges $bin]} {
      incr bin
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  set handle [open_report setup_slack_bins_$::mode\_$::corner.txt]
  puts $handle "endpoints by worst setup slack, each endpoint once; [dict size $slacks] endpoints"
  puts $handle [format "%-20s %9s %9s" "slack (ps)" endpoints cumulative]
  set total 0
  for {set bin 0} {$bin < [llength $counts]} {incr bin} {
    if {$bin == 0} {
      set label "below [lindex $edges 0]"
    } elseif {$bin == [llength $edges]} {
      set label "[lindex $edges end] and over"
    } else {
      set label "[lindex $edges [expr {$bin - 1}]] to [lindex $edges $bin]"
    }
    incr total [lindex $counts $bin]
    puts $handle [format "%-20s %9d %9d" $label [lindex $counts $bin] $total]
  }
  close $handle
}

# the worst path of each named port and register pin, where a change added paths: PATHS_PORTS and PATHS_PINS
proc focus_reports {side} {
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  set handle [open_report ${kind}_focus_$::mode\_$::corner.rpt]
  puts $handle "worst $kind path from or to each port, and to each register pin, that the change named"
  foreach name $::env(PATHS_PORTS) {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "no port $name"
    }
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    report_worst $handle "port $name" $side [list $option $port]
  }
  foreach name $::env(PATHS_PINS) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "no pin $name"
    }
    report_worst $handle "pin $name" $side [list -to $pin]
  }
  close $handle
}

run_check paths {
  # clk and hclk are asynchronous, so they have no common period
  suppress_msg 1010
  set ::written {}
  file mkdir $paths_dir
  read_timing $mode $corner
  set unannotated [unannotated_drivers]
  if {[llength $unannotated]} {
    error "[llength $unannotated] drivers of loaded nets have no parasitics, such as [lindex $unannotated 0]"
  }

  switch $mode,$corner {
    func,SS {
      stage_reports
      port_reports
      slack_bins_report
      if {[info exists ::env(PATHS_PORTS)]} {
        focus_reports max
      }
    }
    func,FF - shift,FF {
      set handle [open_report hold_$mode\_$corner.rpt]
      report_worst $handle "worst hold path" min {}
      close $handle
      if {$mode eq "func" && [info exists ::env(PATHS_PORTS)]} {
        focus_reports min
      }
    }
    shift,SS {
      set handle [open_report setup_$mode\_$corner.rpt]
      report_worst $handle "worst setup path" max {}
      close $handle
    }
    default {
      error "no reports defined for mode $mode at corner $corner"
    }
  }
  finish paths 1 "$mode at $corner: [join [lmap file $::written {file tail $file}] {, }] in $paths_dir"
}
