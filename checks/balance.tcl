# stage balance of the search and cost pipelines after the SRAM output registers, at SS with the layout's parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stages.tcl]

# Each stage is named by its end registers. Its paths start at every register on their clock in the timing
# graph's fan-in of their D pins, so the stage before, the stage's own registers where they feed back (row shift,
# accumulators, best so far), the sequencer's selects, stage registers and macroblock context, and the clk reset
# synchroniser all count. No exception in the constraints covers a path between clk registers.
# Left out: ports, since no port path runs register to register (rst_n's assertion through the synchroniser's
# clear has its own max delay); hclk registers, whose crossing is bounded to one clk period without clock latency;
# the SRAM macros, whose read ends at the output registers before the first stage; and clock-gate enables, such as
# the accumulators' write selects, which are not D pins.
# stage, end registers
set stages {
  align       {u_ref.row_q* u_ref.half_q* u_ref.newer_left_q* u_ref.older_right_q*}
  absolute    {g_lane*.u_lane.diff_q*}
  tree        {g_lane*.u_lane.low_sum_q* g_lane*.u_lane.high_sum_q*}
  accumulate  {g_lane*.u_lane.g_acc*.value_q* g_lane*.u_lane.sad_q*}
  mv_error    {u_cost.sad1_q* u_cost.err_x_q* u_cost.err_y_q*}
  mv_distance {u_cost.sad2_q* u_cost.diff_q*}
  penalty     {u_cost.sad3_q* u_cost.product_high_q* u_cost.product_low_q*}
  cost        {u_cost.position_q*}
  compare     {u_cost.pair_q*}
  select      {u_cost.int_best_q* u_cost.half_best_q* u_cost.final_q*}
}

# 20% of the 833 ps period
set allowed_spread 166.6

# worst paths read at each end register; the slack orders them, the data delay picks among them
set paths_per_end 3

# data delay: arrival at the end register's D pin minus the launch clock's arrival at the start register's
# clock pin, late at SS with the 5% OCV derate; clock-to-output, logic and wires, without the tree or setup
proc launch_arrival {start} {
  set clock_pin [get_pins -of_objects [get_cells $start] -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    error "no single clock pin on $start"
  }
  return [get_property $clock_pin arrival_max_rise]
}

# the longest data delay among the worst paths to each end register: {delay start end slack paths exceptions}
proc worst_delay {starts pins} {
  set ends [find_timing_paths -from $starts -to $pins -path_delay max -group_path_count 100000 \
    -endpoint_path_count $::paths_per_end -unique_paths_to_endpoint -slack_max 1e30]

  # Every path is read before any pin's arrival is asked for: that question makes the timer drop its path ends.
  # The end and slack are read before the points, which leave the end unreadable once expanded.
  set paths {}
  set exceptions 0
  foreach path_end $ends {
    # a path that ends under a max delay is no one-cycle path
    if {![$path_end is_check]} {
      incr exceptions
      continue
    }
    set end [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set arrival [get_property [lindex $points end] arrival]
    set start [get_full_name [get_cells -of_objects [get_property [lindex $points 0] pin]]]
    lappend paths [list $arrival $start $end $slack]
  }
  if {![llength $paths]} {
    error "no timed path"
  }

  set launches {}
  set worst ""
  foreach path $paths {
    lassign $path arrival start end slack
    if {![dict exists $launches $start]} {
      dict set launches $start [launch_arrival $start]
    }
    set delay [expr {$arrival - [dict get $launches $start]}]
    if {$worst eq "" || $delay > [lindex $worst 0]} {
      set worst [list $delay $start $end $slack]
    }
  }
  return [concat $worst [llength $paths] $exceptions]
}

# unit of a flat register name, lanes and banks together (g_lane, u_bg)
proc unit_of {name} {
  if {[string first . $name] < 0} {
    return top
  }
  set unit [lindex [split $name .] 0]
  regsub {(\[[0-9]+\]|[0-9]+)$} $unit {} unit
  return $unit
}

proc by_unit {names} {
  set counts {}
  foreach name $names {
    dict incr counts [unit_of $name]
  }
  set sorted [lsort -integer -decreasing -stride 2 -index 1 $counts]
  return [join [lmap {unit count} $sorted {list $unit $count}] ", "]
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
  set origins {}
  foreach {stage to} $stages {
    if {[catch {
      set end_cells [registers $to]
      set pins [data_pins $end_cells]
      lassign [stage_starts $end_cells $pins] starts left_out
      lassign [worst_delay $starts $pins] delay start end slack count exceptions
    } message]} {
      error "stage $stage: $message"
    }
    dict set delays $stage $delay
    puts [format "%-12s %8s %6d %8s  %s -> %s" $stage [picoseconds $delay] $count [picoseconds $slack] $start $end]

    set start_names [lmap cell $starts {get_full_name $cell}]
    set omitted {}
    foreach {kind names} $left_out {
      lappend omitted [expr {$kind eq "port" ? "port [join $names {, }]" : "$kind [llength $names] ([by_unit $names])"}]
    }
    if {$exceptions} {
      lappend omitted "$exceptions paths under an exception"
    }
    lappend origins [format "%-12s %5d %6d  %s; left out: %s" $stage [llength $end_cells] [llength $starts] \
      [by_unit $start_names] [expr {[llength $omitted] ? [join $omitted {; }] : "none"}]]
  }

  puts "\nstart registers: every register on the end registers' clock in the fan-in of their D pins"
  puts [format "%-12s %5s %6s  %s" stage ends starts "by unit; left out"]
  puts [join $origins \n]

  set sorted [lsort -real -index 1 [lmap {stage delay} $delays {list $stage $delay}]]
  lassign [lindex $sorted 0] short_stage short_delay
  lassign [lindex $sorted end] long_stage long_delay
  set spread [expr {$long_delay - $short_delay}]
  finish balance [expr {$spread <= $allowed_spread}] \
    "spread [picoseconds $spread] ps at SS ($long_stage [picoseconds $long_delay] ps, $short_stage [picoseconds $short_delay] ps), allowed $allowed_spread ps"
}
