# where the launch and capture clock paths of the lanes' adder-tree pairs and of the worst paths part, with their CRPR, in func

source [file join [file dirname [info script]] common.tcl]

set report_file [file normalize $::env(PARTING_REPORT)]
set worst_count 100
set sessions {SS max FF min}

# the planned tree's cells by name; a tree builder's top has none of them
set trunk_pattern {^clktrunk_}
set tap_pattern {^clktap_(.+?)(_gates)?$}
set lane_tap_pattern {^clktap_lane[0-9]+(_gates)?$}
set pad_pattern {^clkpad_}

proc instance_name {pin_name} {
  set at [string last / $pin_name]
  if {$at < 0} {
    return ""
  }
  return [string range $pin_name 0 [expr {$at - 1}]]
}

proc lanes_in_rtl {} {
  set top_file [need_file $::env(PARTING_RTL_TOP)]
  set handle [open $top_file]
  set text [read $handle]
  close $handle
  if {![regexp {parameter\s+int\s+LANES\s*=\s*(\d+)} $text -> lanes]} {
    error "no LANES parameter in $top_file"
  }
  return $lanes
}

# the lane's registers of one kind, as cells
proc lane_registers {lane names} {
  set found {}
  foreach name $names {
    lappend found {*}[get_cells -quiet "g_lane\\\[$lane\\\].u_lane.$name"]
  }
  return $found
}

proc data_pins {cells} {
  return [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
}

proc clock_pin {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
  if {[llength $pins] != 1} {
    error "[get_full_name $cell] has [llength $pins] register clock pins"
  }
  return [lindex $pins 0]
}

# kind of tree cell at which two clock paths part; the level counts cells from the clock's port
proc tree_part {pin level} {
  set name [get_full_name $pin]
  set cell_name [instance_name $name]
  if {$cell_name eq ""} {
    return port
  }
  if {$cell_name eq "clktrunk_root" || ($level == 1 && ![regexp $::trunk_pattern $cell_name])} {
    return root
  }
  if {[regexp {^clktrunk_lane[0-9]+$} $cell_name]} {
    return "lane branch"
  }
  if {[regexp $::trunk_pattern $cell_name]} {
    return trunk
  }
  if {[regexp $::lane_tap_pattern $cell_name]} {
    return "lane branch"
  }
  if {[regexp $::tap_pattern $cell_name]} {
    return tap
  }
  if {[regexp $::pad_pattern $cell_name]} {
    return pad
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin is_register_clock]} {
    return register
  }
  if {[get_property $cell is_clock_gate]} {
    return "clock gate"
  }
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    if {[get_property $load is_register_clock]} {
      return leaf
    }
  }
  return "tree builder's buffer"
}

# the taps that a tree cell feeds through buffers, each once; a sink reached before any tap gives {-}
set taps_below [dict create]
proc taps_below {pin} {
  set key [get_full_name $pin]
  if {[dict exists $::taps_below $key]} {
    return [dict get $::taps_below $key]
  }
  set taps {}
  set nets [get_nets -quiet -of_objects $pin]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp $::tap_pattern [get_full_name $cell] -> tap]} {
        lappend taps $tap
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        set taps [list -]
        set nets {}
        break
      }
    }
  }
  set taps [lsort -unique $taps]
  dict set ::taps_below $key $taps
  return $taps
}

# last common pin of a path end's launch and capture clock paths, its cell, level, part and branch: the tap
# above it, or the one lane whose taps alone it feeds
proc parting {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return [list - - - - port -]
  }
  set launch [lreverse [[$path_end path] pins]]
  set capture_path [$path_end target_clk_path]
  if {$capture_path eq "NULL" || $capture_path eq ""} {
    error "no capture clock path to [get_full_name $end]"
  }
  set capture [lreverse [$capture_path pins]]
  set common 0
  while {$common < [llength $capture] && $common < [llength $launch]
         && [get_full_name [lindex $launch $common]] eq [get_full_name [lindex $capture $common]]} {
    incr common
  }
  if {$common == 0} {
    error "launch and capture clock paths of [get_full_name $end] share no source"
  }
  set cells {}
  set branch -
  foreach pin [lrange $capture 0 [expr {$common - 1}]] {
    set cell_name [instance_name [get_full_name $pin]]
    if {$cell_name eq "" || $cell_name in $cells} continue
    lappend cells $cell_name
    if {[regexp $::tap_pattern $cell_name -> tap]} {
      set branch $tap
    } elseif {[regexp $::trunk_pattern $cell_name] && $branch eq "-"} {
      set branch top
    }
  }
  set pin [lindex $capture [expr {$common - 1}]]
  if {$branch in {- top} && [get_property $pin direction] eq "output"} {
    set taps [taps_below $pin]
    if {[llength $taps] == 1 && [regexp {^lane[0-9]+$} [lindex $taps 0]]} {
      set branch [lindex $taps 0]
    }
  }
  set level [llength $cells]
  set cell_name [instance_name [get_full_name $pin]]
  set master [expr {$cell_name eq "" ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
  return [list [get_full_name $pin] [expr {$cell_name eq "" ? [get_full_name $pin] : $cell_name}] $master $level \
    [tree_part $pin $level] $branch]
}

# the timer's own CRPR of a path end, in ps, as a positive credit
proc crpr {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> value]} {
    error "the timer reports no CRPR on the path to [get_full_name [get_property $path_end endpoint]]"
  }
  return [format %.2f [expr {abs($value)}]]
}

proc path_row {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set launch [expr {[$start is_top_level_port] ? [get_full_name $start] : [get_full_name [get_cells -of_objects $start]]}]
  return [concat [list $launch [get_full_name $end] [format %.2f [get_property $path_end slack]] [crpr $path_end]] \
    [parting $path_end]]
}

# one corner: the lanes' pairs and the worst paths, a line each, closed by a count that the summary checks
proc measure_session {corner side} {
  read_timing func $corner
  set unannotated [unannotated_drivers]
  if {[llength $unannotated]} {
    error "[llength $unannotated] drivers of loaded nets have no parasitics, such as [lindex $unannotated 0]"
  }
  set rows [open $::check_work/clock_parting_$corner.tsv w]
  puts $rows "# func $corner [expr {$side eq "max" ? "setup" : "hold"}] [final_file netlist] [final_file spef $corner]"

  set lanes [lanes_in_rtl]
  set pair_count 0
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set differences [lane_registers $lane {diff_q*}]
    set sums [lane_registers $lane {low_sum_q* high_sum_q*}]
    set accumulators [lane_registers $lane {g_acc*.value_q* sad_q*}]
    if {![llength $differences] || ![llength $sums] || ![llength $accumulators]} {
      error "lane $lane: [llength $differences] difference, [llength $sums] sum and [llength $accumulators] accumulator registers in the netlist"
    }
    puts $rows [join [list lane $lane [llength [get_cells -quiet [list clktap_lane$lane clktap_lane${lane}_gates]]]] \t]
    foreach {stage launches captures} [list tree $differences $sums accumulate $sums $accumulators] {
      set targets [data_pins $captures]
      if {![llength $targets]} {
        error "lane $lane: no data pin among the capture registers of the $stage stage"
      }
      set stage_count 0
      foreach launch $launches {
        # the worst path of each pair: one start, each capture register its own end point
        foreach path_end [find_timing_paths -from [clock_pin $launch] -to $targets -path_delay $side \
                            -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
          puts $rows [join [concat pair $lane $stage [path_row $path_end]] \t]
          incr stage_count
        }
      }
      if {!$stage_count} {
        error "lane $lane: no timed path in the $stage stage"
      }
      incr pair_count $stage_count
    }
  }

  # left out: the asynchronous group (recovery and removal at the reset synchronisers) and the path delay group
  # (bounds set with -ignore_clock_latency from the resets and across the clocks, which take no clock path)
  set ends {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $::worst_count -endpoint_path_count 1 \
                      -slack_max 1e30 -sort_by_slack] {
    if {[$path_end is_path_delay] || [$path_end check_role] in {recovery removal}} continue
    lappend ends [list [get_property $path_end slack] $path_end]
  }
  if {[llength $ends] < $::worst_count} {
    error "[llength $ends] path ends found, fewer than $::worst_count"
  }
  foreach entry [lrange [lsort -real -index 0 $ends] 0 [expr {$::worst_count - 1}]] {
    set path_end [lindex $entry 1]
    puts $rows [join [concat worst [$path_end check_role] [path_row $path_end]] \t]
  }
  puts $rows [join [list end $pair_count $::worst_count] \t]
  close $rows
}

# a flow stage's DEF: its netlist and parasitics estimated from placement, laid out as in a sign-off run's
# folder; the estimate has one set of wire values, so SS and FF read the same file
proc prepare_stage {stage folder} {
  file mkdir $folder/layout $folder/parasitics
  read_corner_libraries SS
  foreach lef $::env(CHECK_LEFS) {
    read_lef [need_file $lef]
  }
  read_def [need_file $::check_dir/$stage.def]
  read_mode func
  source [need_file $::env(PARTING_RC_SETTINGS)]
  set_wire_rc -clock -layer $::env(PARTING_CLOCK_LAYER)
  estimate_parasitics -placement -spef_file $folder/parasitics/SS.spef
  file copy -force $folder/parasitics/SS.spef $folder/parasitics/FF.spef
  write_verilog $folder/layout/final.v
}

if {[info exists ::env(CHECK_SESSION)] && $::env(CHECK_SESSION) eq "prepare"} {
  run_check "clock parting stage" {
    prepare_stage $::env(PARTING_STAGE) $::env(PARTING_PREPARED)
    puts "clock parting: $::env(PARTING_STAGE).def with parasitics estimated from placement in $::env(PARTING_PREPARED)"
    exit 0
  }
}

if {[info exists ::env(CHECK_SESSION)]} {
  lassign [split $::env(CHECK_SESSION) :] corner side
  run_check "clock parting $corner" {
    measure_session $corner $side
    puts "clock parting at $corner: rows in $check_work/clock_parting_$corner.tsv"
    exit 0
  }
}

# summary over both corners, from the sessions' files alone
proc read_rows {corner} {
  set file [need_file $::check_work/clock_parting_$corner.tsv]
  set handle [open $file]
  set pairs {}
  set worst {}
  set taps {}
  set closed 0
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      pair {
        lassign $fields kind lane stage launch capture slack crpr pin cell master level part branch
        dict set pairs [list $lane $stage $launch $capture] [list $slack $crpr $pin $cell $master $level $part $branch]
      }
      worst {
        lappend worst [lrange $fields 1 end]
      }
      lane {
        dict set taps [lindex $fields 1] [lindex $fields 2]
      }
      end {
        lassign $fields kind pair_count worst_count
        if {$pair_count != [dict size $pairs] || $worst_count != [llength $worst]} {
          error "$file: [dict size $pairs] pairs and [llength $worst] worst paths, against $pair_count and $worst_count counted"
        }
        set closed 1
      }
    }
  }
  close $handle
  if {!$closed} {
    error "$file ends before its count line"
  }
  return [list $pairs $worst $taps]
}

proc mean_min {values} {
  if {![llength $values]} {
    return [list - -]
  }
  return [list [format %.2f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
    [format %.2f [tcl::mathfunc::min {*}$values]]]
}

# counts and CRPR by parting level and part; each entry {level part crpr ?crpr?}
proc level_table {handle title entries columns} {
  set groups [dict create]
  foreach entry $entries {
    lassign $entry level part
    dict lappend groups [list $level $part] [lrange $entry 2 end]
  }
  set lines [list $title [format "  %-6s %-22s %7s   %s" level part count [join [lmap column $columns {format "%-18s" "CRPR $column mean/min"}] " "]]]
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key level part
    set values [dict get $groups $key]
    set cells {}
    for {set column 0} {$column < [llength $columns]} {incr column} {
      lassign [mean_min [lmap value $values {lindex $value $column}]] mean minimum
      lappend cells [format "%-18s" "$mean / $minimum ps"]
    }
    lappend lines [format "  %-6s %-22s %7d   %s" $level $part [llength $values] [join $cells " "]]
  }
  foreach line $lines {
    puts $line
    puts $handle $line
  }
}

proc part_table {handle title entries columns} {
  set groups [dict create]
  foreach entry $entries {
    dict lappend groups [lindex $entry 1] [lrange $entry 2 end]
  }
  set lines [list $title]
  foreach part [lsort [dict keys $groups]] {
    set values [dict get $groups $part]
    set cells {}
    for {set column 0} {$column < [llength $columns]} {incr column} {
      lassign [mean_min [lmap value $values {lindex $value $column}]] mean minimum
      lappend cells "CRPR [lindex $columns $column] mean $mean ps, minimum $minimum ps"
    }
    lappend lines [format "  %-22s %7d   %s" $part [llength $values] [join $cells "; "]]
  }
  foreach line $lines {
    puts $line
    puts $handle $line
  }
}

run_check "clock parting" {
  need_file $::env(PARTING_RTL_TOP)
  set stage $::env(PARTING_STAGE)
  set source "[final_file netlist] with [final_file spef SS] and [final_file spef FF]"
  if {$stage ne ""} {
    need_file $check_dir/$stage.def
    set prepared $check_work/parting_$stage
    file delete -force $prepared
    set ::env(CHECK_SESSION) prepare
    set ::env(PARTING_PREPARED) $prepared
    if {[catch {exec {*}$::env(PARTING_DATABASE) [info script] >@ stdout 2>@ stderr}]} {
      error "no netlist and parasitics written for $check_dir/$stage.def"
    }
    set source "$check_dir/$stage.def, parasitics estimated from placement"
    set check_dir $prepared
    set ::env(CHECK_DIR) $prepared
  }
  need_file [final_file netlist]
  foreach {corner side} $sessions {
    need_file [final_file spef $corner]
  }
  set failed {}
  foreach {corner side} $sessions {
    set ::env(CHECK_SESSION) $corner:$side
    file delete $check_work/clock_parting_$corner.tsv
    if {[catch {exec {*}$::env(CHECK_TIMER) [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  unset ::env(CHECK_SESSION)
  if {[llength $failed]} {
    error "the timer's session failed at [join $failed {, }]"
  }
  lassign [read_rows SS] setup_pairs setup_worst lane_taps
  lassign [read_rows FF] hold_pairs hold_worst

  set unmatched {}
  foreach key [concat [dict keys $setup_pairs] [dict keys $hold_pairs]] {
    if {![dict exists $setup_pairs $key] || ![dict exists $hold_pairs $key]} {
      lappend unmatched $key
    }
  }
  if {[llength $unmatched]} {
    error "[llength $unmatched] pairs timed at one corner alone, such as [lindex $unmatched 0]"
  }

  set handle [open $report_file w]
  puts $handle "clock parting in func of $source"
  puts $handle "setup at SS, hold at FF"
  puts $handle "parting pin: the last pin common to the launch and capture clock paths; level: cells from the clock's port to it"
  puts $handle "CRPR: the clock reconvergence pessimism credit in the timer's report of each path, in ps"

  # pairs in the lanes
  set lanes {}
  set above {}
  set above_stages {}
  set changed 0
  set tree_entries {}
  set accumulate_entries {}
  set pair_lines {}
  set order [lsort -dictionary -index 0 [lmap key [dict keys $setup_pairs] {
    lassign $key lane stage launch capture
    list [list $lane [expr {$stage eq "tree" ? 0 : 1}] $launch $capture] $key
  }]]
  foreach key [lmap entry $order {lindex $entry 1}] {
    lassign $key lane stage launch capture
    lassign [dict get $setup_pairs $key] setup_slack setup_crpr pin cell master level part branch
    lassign [dict get $hold_pairs $key] hold_slack hold_crpr hold_pin
    if {$hold_pin ne $pin} {
      incr changed
    }
    dict incr lanes $lane
    lappend ${stage}_entries [list $level $part $setup_crpr $hold_crpr]
    set line [format "%-2s %-10s %-44s %-48s %8s %6s %8s %6s  %-48s %-22s %2s %-22s %s" $lane $stage $launch $capture \
      $setup_slack $setup_crpr $hold_slack $hold_crpr $pin $master $level $part $branch]
    lappend pair_lines $line
    # a lane's pair parts at or below one of the lane's own taps, at SS and at FF
    set hold_branch [lindex [dict get $hold_pairs $key] 7]
    if {$branch ne "lane$lane" || $hold_branch ne "lane$lane"} {
      dict lappend above $lane $line
      dict incr above_stages $lane,$stage
    }
  }
  if {![dict size $lanes]} {
    error "no adder-tree pair read"
  }

  set summary [list "layout: $source"]
  lappend summary "pairs: [dict size $setup_pairs] in [dict size $lanes] lanes, [llength $tree_entries] tree (diff_q to low_sum_q and high_sum_q), [llength $accumulate_entries] accumulate (low_sum_q and high_sum_q to g_acc\[*\].value_q and sad_q)"
  if {$changed} {
    lappend summary "pairs whose hold path at FF parts at another pin than the setup path at SS: $changed"
  }
  foreach line $summary {
    puts $line
    puts $handle $line
  }
  level_table $handle "tree pairs by parting level and part (parting of the setup path at SS)" $tree_entries {SS FF}
  level_table $handle "accumulate pairs by parting level and part" $accumulate_entries {SS FF}
  part_table $handle "pairs by part, CRPR of the setup path at SS and of the hold path at FF" [concat $tree_entries $accumulate_entries] {SS FF}

  set lane_lines {}
  foreach lane [lsort -integer [dict keys $lanes]] {
    set count [expr {[dict exists $above $lane] ? [llength [dict get $above $lane]] : 0}]
    set taps [expr {[dict exists $lane_taps $lane] ? [dict get $lane_taps $lane] : 0}]
    set stages [lmap stage {tree accumulate} {
      format "%s %d" $stage [expr {[dict exists $above_stages $lane,$stage] ? [dict get $above_stages $lane,$stage] : 0}]
    }]
    lappend lane_lines [format "lane %s: %5d pairs, %5d part above the lane's branch (%s)%s%s" $lane [dict get $lanes $lane] $count \
      [join $stages {, }] [expr {$taps ? "" : ", no clktap_lane$lane or clktap_lane${lane}_gates in the netlist"}] [expr {$count ? ", FAIL" : ""}]]
  }
  foreach line $lane_lines {
    puts $line
    puts $handle $line
  }

  # worst paths
  foreach {title rows column} [list "$worst_count worst setup paths at SS" $setup_worst SS "$worst_count worst hold paths at FF" $hold_worst FF] {
    set entries [lmap row $rows {
      lassign $row role launch end slack value pin cell master level part branch
      list $level $part $value
    }]
    set slacks [lmap row $rows {lindex $row 3}]
    set line "$title (groups clk, hclk and gated clock; asynchronous and path delay left out): slack [tcl::mathfunc::min {*}$slacks] to [tcl::mathfunc::max {*}$slacks] ps"
    puts $line
    puts $handle $line
    level_table $handle "  by parting level and part" $entries $column
  }

  puts $handle "\n== adder-tree pairs: lane, stage, launch register, capture pin, setup slack and CRPR at SS, hold slack and CRPR at FF, parting pin, its cell, level, part, branch"
  foreach line $pair_lines {
    puts $handle $line
  }
  puts $handle "\n== pairs parting above their lane's branch"
  dict for {lane lines} $above {
    foreach line $lines {
      puts $handle $line
    }
  }
  foreach {title rows} [list "$worst_count worst setup paths at SS" $setup_worst "$worst_count worst hold paths at FF" $hold_worst] {
    puts $handle "\n== $title: check, launch, end point, slack, CRPR, parting pin, its cell, level, part, branch"
    foreach row $rows {
      lassign $row role launch end slack value pin cell master level part branch
      puts $handle [format "%-14s %-44s %-48s %8s %6s  %-48s %-22s %2s %-22s %s" $role $launch $end $slack $value $pin $master $level $part $branch]
    }
  }
  close $handle

  set lanes_above [lsort -integer [dict keys $above]]
  set above_count [tcl::mathop::+ 0 {*}[lmap lane $lanes_above {llength [dict get $above $lane]}]]
  puts "report: $report_file"
  finish "clock parting" [expr {![llength $lanes_above]}] [expr {[llength $lanes_above] \
    ? "$above_count of [dict size $setup_pairs] pairs part above their lane's branch, in lanes [join $lanes_above {, }]" \
    : "[dict size $setup_pairs] pairs in [dict size $lanes] lanes part within their lane's branch"}]
}
