# stage balance of the search pipeline after the SRAM output registers, at SS with the layout's parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stages.tcl]

# Each stage ends at its own registers and starts at the registers that feed its logic in the RTL: the stage
# before it, and the stage's own registers where they feed back (row shift, accumulators, best so far).
# The sequencer's registers (selects, enables and the macroblock context, which holds still through a search)
# start no measured path.
# stage, start registers, end registers
set stages {
  align       {u_bg0.rd_data_q* u_bg1.rd_data_q* u_bg2.rd_data_q* u_bg3.rd_data_q* u_ref.row_q*}
              {u_ref.row_q* u_ref.half_q* u_ref.newer_left_q* u_ref.older_right_q*}
  absolute    {u_ref.row_q* u_ref.half_q* u_ref.newer_left_q* u_ref.older_right_q* u_cur.rd_data_q*}
              {g_lane*.u_lane.diff_q*}
  tree        {g_lane*.u_lane.diff_q*}
              {g_lane*.u_lane.low_sum_q* g_lane*.u_lane.high_sum_q*}
  accumulate  {g_lane*.u_lane.low_sum_q* g_lane*.u_lane.high_sum_q* g_lane*.u_lane.g_acc*.value_q*}
              {g_lane*.u_lane.g_acc*.value_q* g_lane*.u_lane.sad_q*}
  mv_error    {g_lane*.u_lane.sad_q* u_cost.group_q[0]* u_cost.int_best_q*}
              {u_cost.sad1_q* u_cost.err_x_q* u_cost.err_y_q*}
  mv_distance {u_cost.sad1_q* u_cost.err_x_q* u_cost.err_y_q*}
              {u_cost.sad2_q* u_cost.diff_q*}
  penalty     {u_cost.sad2_q* u_cost.diff_q* u_cost.lambda2_q*}
              {u_cost.sad3_q* u_cost.product_high_q* u_cost.product_low_q*}
  cost        {u_cost.sad3_q* u_cost.product_high_q* u_cost.product_low_q* u_cost.group_q[3]*}
              {u_cost.position_q*}
  compare     {u_cost.position_q*}
              {u_cost.pair_q*}
  select      {u_cost.pair_q* u_cost.group_q[5]* u_cost.int_best_q* u_cost.half_best_q*}
              {u_cost.int_best_q* u_cost.half_best_q* u_cost.final_q*}
}

# 20% of the 833 ps period
set allowed_spread 166.6

proc data_pins {cells} {
  set pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
  if {![llength $pins]} {
    error "no data pin among the stage's registers"
  }
  return $pins
}

# data delay: arrival at the end register's D pin minus the launch clock's arrival at the start register's
# clock pin, late at SS with the 5% OCV derate; clock-to-output, logic and wires, without the tree or setup
proc launch_arrival {start} {
  set clock_pin [get_pins -of_objects [get_cells $start] -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    error "no single clock pin on $start"
  }
  return [get_property $clock_pin arrival_max_rise]
}

# the longest data delay among the worst paths to each end register
proc worst_delay {from to} {
  set ends [find_timing_paths -from $from -to [data_pins $to] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 3 -unique_paths_to_endpoint -slack_max 1e30]
  if {![llength $ends]} {
    error "no timed path"
  }
  # Every path is read before any pin's arrival is asked for: that question makes the timer drop its path ends.
  # The end and slack are read before the points, which leave the end unreadable once expanded.
  set paths {}
  foreach path_end $ends {
    set end [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set arrival [get_property [lindex $points end] arrival]
    set start [get_full_name [get_cells -of_objects [get_property [lindex $points 0] pin]]]
    lappend paths [list $arrival $start $end $slack]
  }
  set worst ""
  foreach path $paths {
    lassign $path arrival start end slack
    set delay [expr {$arrival - [launch_arrival $start]}]
    if {$worst eq "" || $delay > [lindex $worst 0]} {
      set worst [list $delay $start $end $slack]
    }
  }
  return [linsert $worst end [llength $ends]]
}

run_check balance {
  read_timing func SS
  set unannotated [unannotated_drivers]
  if {[llength $unannotated]} {
    error "[llength $unannotated] drivers of loaded nets have no parasitics, such as [lindex $unannotated 0]"
  }

  puts "data delay: arrival at the end register's D pin minus the launch clock's arrival at the start register's clock pin, SS, late, 5% OCV, extracted parasitics"
  puts [format "%-12s %8s %6s %8s  %s" stage delay_ps paths slack_ps "worst path"]
  set delays {}
  foreach {stage from to} $stages {
    lassign [worst_delay [registers $from] [registers $to]] delay start end slack count
    dict set delays $stage $delay
    puts [format "%-12s %8s %6d %8s  %s -> %s" $stage [picoseconds $delay] $count [picoseconds $slack] $start $end]
  }

  set sorted [lsort -real -index 1 [lmap {stage delay} $delays {list $stage $delay}]]
  lassign [lindex $sorted 0] short_stage short_delay
  lassign [lindex $sorted end] long_stage long_delay
  set spread [expr {$long_delay - $short_delay}]
  finish balance [expr {$spread <= $allowed_spread}] \
    "spread [picoseconds $spread] ps at SS ($long_stage [picoseconds $long_delay] ps, $short_stage [picoseconds $short_delay] ps), allowed $allowed_spread ps"
}
