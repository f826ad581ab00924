# timing at placement: SS, ideal clocks, OCV derates and uncertainty from the functional constraints

source $::env(FLOW_DIR)/common.tcl

read_checkpoint 6_place
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

set report [open $::env(FLOW_BUILD)/reports/7_timing.rpt w]
puts $report "mode func, corner SS 0.63 V 100 C, ideal clocks, placement parasitics, OCV and uncertainty of the constraints"
puts $report ""

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  set cut [string last / $name]
  return [expr {$cut < 0 ? $name : [string range $name 0 [expr {$cut - 1}]]}]
}

# start, end and cells between them; the path's pins run from the end back to the clock source
proc describe {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start 0
  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {[get_property [lindex $pins $i] is_register_clock]} {
      set start $i
      break
    }
  }
  set data [lrange $pins $start end]
  set cells [lsort -unique [lmap pin [lrange $data 1 end-1] {instance_of $pin}]]
  set first [instance_of [lindex $data 0]]
  set last [instance_of [lindex $data end]]
  set between [llength [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $cells $first] $last]]
  return [list $first $last $between]
}

# worst paths, slack and total negative slack of each clock's endpoints
foreach clock {clk hclk} {
  set ends [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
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
  puts $report "clock $clock: endpoints [llength $ends], WNS [picoseconds $worst] ps, TNS [picoseconds $total] ps"
  puts "timing: clock $clock WNS [picoseconds $worst] ps TNS [picoseconds $total] ps"
  puts $report [format "  %-9s %-6s %-48s %s" "slack_ps" "cells" "start" "end"]
  foreach path_end [lrange $ends 0 9] {
    lassign [describe $path_end] start end cells
    puts $report [format "  %-9s %-6d %-48s %s" [picoseconds [$path_end slack]] $cells $start $end]
  }
  puts $report ""
}

# hold at placement, before the clock tree and hold repair
puts $report "hold WNS [picoseconds [sta::worst_slack_cmd min]] ps"
puts $report ""
close $report

report_checks -path_delay max -to [get_clocks clk] -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(FLOW_BUILD)/reports/7_timing_clk_worst.rpt
report_checks -path_delay max -to [get_clocks hclk] -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(FLOW_BUILD)/reports/7_timing_hclk_worst.rpt
check_setup -verbose > $::env(FLOW_BUILD)/reports/7_check_setup.rpt
exit
