# timing at placement: both modes at SS and FF, ideal clocks, placement parasitics, OCV and uncertainty of the constraints

source $::env(FLOW_DIR)/common.tcl
source [file join $::env(ROOT) checks stages.tcl]

# worst data delay and its slack in each search and cost stage, and their spread: arrival at an end register's D
# pin, which with ideal clocks counts from the launch edge at 0; properties are in the constraints' ps
proc report_stages {stage scene} {
  set report [open $::env(FLOW_BUILD)/reports/${stage}_stages.rpt w]
  puts $report "data delay: arrival at the end register's D pin from the launch edge, ideal clocks, $scene, late"
  puts $report [format "%-12s %8s %8s  %s" stage delay_ps slack_ps "worst path"]
  set delays {}
  foreach {name to} [balance_stages] {
    set end_cells [registers $to]
    set pins [data_pins $end_cells]
    set starts [lindex [stage_starts $end_cells $pins] 0]
    set path_ends [find_timing_paths -scenes $scene -from $starts -to $pins -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
    if {![llength $path_ends]} {
      error "stages: no timed path in stage $name"
    }
    set worst ""
    foreach path_end $path_ends {
      set points [get_property $path_end points]
      set delay [get_property [lindex $points end] arrival]
      if {$worst eq "" || $delay > [lindex $worst 0]} {
        set worst [list $delay [get_property $path_end slack] \
          [get_full_name [get_cells -of_objects [get_property [lindex $points 0] pin]]] \
          [get_full_name [get_cells -of_objects [get_property [lindex $points end] pin]]]]
      }
    }
    lassign $worst delay slack start end
    dict set delays $name $delay
    puts $report [format "%-12s %8.1f %8.1f  %s -> %s" $name $delay $slack $start $end]
  }
  set sorted [lsort -real -index 1 [lmap {name delay} $delays {list $name $delay}]]
  set spread [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}]
  puts $report [format "spread %.1f ps (%s to %s)" $spread [lindex $sorted 0 0] [lindex $sorted end 0]]
  close $report
}

read_scenes 6_place
estimate_parasitics -placement
report_stage 6_place
report_stages 6_place func_slow
check_setup -verbose > $::env(FLOW_BUILD)/reports/6_place_check_setup.rpt
exit
