# the clk tree of one layout: its top against the floorplan's plan, taps, gate copies, added cells and arrivals at SS

set checks_dir [file dirname [file normalize [info script]]]

# the plan is the flow's own procedure on the flow's floorplan queries; the flow's common file reads its build
# folder from the environment, which neither the plan nor this report uses
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) ""
}
source [file join $checks_dir .. flow common.tcl]
source [file join $checks_dir .. flow clock_plan.tcl]
# the checks' helpers last, so that theirs hold where both files define one
source [file join $checks_dir common.tcl]

set plan_settings {MACRO_HALO PASS_WEST_STRIP PASS_EAST_STRIP ROW_HEIGHT TAP_CELL CLOCK_LANES CLOCK_TRUNK_BUFFER CLOCK_TAP_BUFFER}
# a planned cell stands where the plan puts it to the database unit
set place_tolerance_um 0.0005

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is not in the environment"
  }
  return $::env($name)
}

proc skew_limit {} {
  foreach name {TREE_MAX_SKEW_PS CTS_MAX_SKEW} {
    if {[info exists ::env($name)] && [string is double -strict $::env($name)]} {
      return $::env($name)
    }
  }
  error "no skew limit: neither TREE_MAX_SKEW_PS nor CTS_MAX_SKEW is set"
}

# A DEF named outright or a stage of the flow's build folder is timed with parasitics estimated from placement;
# a sign-off run's final layout with its extracted parasitics at SS.
proc read_tree_layout {} {
  set def ""
  if {[info exists ::env(TREE_DEF)] && $::env(TREE_DEF) ne ""} {
    set def $::env(TREE_DEF)
  } elseif {[info exists ::env(TREE_STAGE)] && $::env(TREE_STAGE) ne ""} {
    set def $::check_dir/$::env(TREE_STAGE).def
  }
  if {$def eq ""} {
    set source [read_layout]
    read_corner_libraries SS
    read_parasitics SS
    return [list $source "extracted ([final_file spef SS])" 1]
  }
  foreach lef $::env(CHECK_LEFS) {
    read_lef [need_file $lef]
  }
  read_def [need_file $def]
  read_corner_libraries SS
  source [need_file [setting TREE_RC_SETTINGS]]
  set_wire_rc -clock -layer [setting TREE_CLOCK_LAYER]
  estimate_parasitics -placement
  return [list $def "estimated from placement" 0]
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
    return {}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc arrival_text {values} {
  if {![llength $values]} {
    return "no sinks"
  }
  lassign [spread $values] low mean high
  return [format "%7.1f %7.1f %7.1f ps" $low $mean $high]
}

# The clk network from its port: each cell that passes the clock, with the cell that drives it ("" for the port)
# and its level, the count of cells from the port with itself; each register clock pin with the cell that drives it.
proc walk_clock {name} {
  set queue {}
  foreach source [get_property [get_clocks $name] sources] {
    # a port's net carries the port's name in a flat layout
    set net [get_nets -quiet [get_full_name $source]]
    if {$net eq ""} {
      error "$name: no net at its source [get_full_name $source]"
    }
    lappend queue [list $net "" 0]
  }
  set ::parent [dict create]
  set ::level [dict create]
  set ::cell_of [dict create]
  set ::output_net [dict create]
  set ::sinks {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver depth
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend ::sinks [list $pin $driver]
        continue
      }
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[dict exists $::parent $cell_name]} continue
      foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {$name ni [lmap one [get_property $out clocks] {get_name $one}]} continue
        dict set ::parent $cell_name $driver
        dict set ::level $cell_name [expr {$depth + 1}]
        dict set ::cell_of $cell_name $cell
        foreach next [get_nets -quiet -of_objects $out] {
          dict set ::output_net $cell_name $next
          lappend queue [list $next $cell_name [expr {$depth + 1}]]
        }
      }
    }
  }
}

# tree cells from a cell up to the port, nearest first
proc ancestors {cell} {
  if {[dict exists $::ancestor_cache $cell]} {
    return [dict get $::ancestor_cache $cell]
  }
  set chain {}
  set current $cell
  while {$current ne ""} {
    lappend chain $current
    set current [dict get $::parent $current]
  }
  dict set ::ancestor_cache $cell $chain
  return $chain
}

proc is_gate {cell} {
  return [get_property [dict get $::cell_of $cell] is_clock_gate]
}

# the driver that the plan names: the first cell above that is not a balance pad
proc planned_driver {cell} {
  set driver [dict get $::parent $cell]
  set pads 0
  while {[string match clkpad_* $driver]} {
    incr pads
    set driver [dict get $::parent $driver]
  }
  return [list $driver $pads]
}

# a copy of a gate carries its original's name with _copy<k>, as the register copies do
proc original_gate {name} {
  regsub -all {_(copy|clone|dup)_?[0-9]+} $name {} original
  return $original
}

proc area_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  return [master_area $master]
}

proc load_of {cell} {
  if {![dict exists $::output_net $cell]} {
    return [list 0 0.0]
  }
  set net [dict get $::output_net $cell]
  set pins [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr pins [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  set farads [$net capacitance [sta::cmd_scene] max]
  return [list $pins [sta::capacitance_sta_ui $farads]]
}

proc output_arrival {cell} {
  set out [get_pins -of_objects [dict get $::cell_of $cell] -filter "direction == output"]
  return [nominal_arrival [lindex $out 0]]
}

proc plan_cell_text {entry} {
  lassign $entry name master x y orientation driver
  return [format "%-24s %-20s at %8.3f %8.3f %-2s from %s" $name $master $x $y $orientation \
    [expr {$driver eq "" ? "the clk port" : $driver}]]
}

run_check tree {
  foreach name $plan_settings {
    setting $name
  }
  set limit [skew_limit]
  lassign [read_tree_layout] source parasitics extracted
  read_mode func
  set block [ord::get_db_block]
  set problems {}
  puts "layout: $source"
  puts "parasitics: $parasitics; arrivals at SS in func, nominal (midway between early and late), in ps"

  walk_clock clk
  set ::ancestor_cache [dict create]
  if {![llength $::sinks]} {
    error "clk reaches no register clock pin"
  }
  if {$extracted} {
    set unannotated [unannotated_drivers]
    dict for {cell net} $::output_net {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[get_full_name $driver] in $unannotated} {
          lappend problems "clk net [get_full_name $net] has no parasitics"
        }
      }
    }
  }

  # each sink: its arrival, the cells above it, its tap and its gates
  set flop_times {}
  set flops_below [dict create]
  set srams_below [dict create]
  set times_below [dict create]
  set free_tap_times [dict create]
  set lane_times [dict create]
  set sram_lines {}
  set untapped 0
  foreach sink $::sinks {
    lassign $sink pin driver
    set time [nominal_arrival $pin]
    set memory [get_property [get_cells -of_objects $pin] is_memory]
    set chain [expr {$driver eq "" ? {} : [ancestors $driver]}]
    set tap ""
    set gated 0
    foreach cell $chain {
      if {$memory} {
        dict incr srams_below $cell
      } else {
        dict incr flops_below $cell
      }
      dict lappend times_below $cell $time
      if {$tap eq "" && [string match clktap_* $cell]} {
        set tap $cell
      }
      if {$tap eq "" && [is_gate $cell]} {
        set gated 1
      }
    }
    if {$memory} {
      lappend sram_lines [list [get_full_name $pin] $time $tap]
      continue
    }
    lappend flop_times $time
    if {$tap eq ""} {
      incr untapped
    } elseif {!$gated} {
      dict lappend free_tap_times $tap $time
    }
    if {[regexp {^clktap_(lane[0-9]+)(_gates)?$} $tap -> lane]} {
      dict lappend lane_times $lane $time
    }
  }
  if {![llength $flop_times]} {
    error "clk reaches no flip-flop"
  }

  # root, trunk and taps as the layout has them
  puts "\ntop of the clk tree: place (um, lower left), master, level from the clk port, load on its net, registers below"
  set top_cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk(trunk|tap)_} [$inst getName]]} {
      lappend top_cells [$inst getName]
    }
  }
  set top_cells [lsort -command {apply {{a b} {
    set level_a [expr {[dict exists $::level $a] ? [dict get $::level $a] : 999}]
    set level_b [expr {[dict exists $::level $b] ? [dict get $::level $b] : 999}]
    expr {$level_a != $level_b ? $level_a - $level_b : [string compare $a $b]}
  }}} $top_cells]
  if {![llength $top_cells]} {
    puts "  none: the layout has no cell named clktrunk_* or clktap_*"
  }
  foreach name $top_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set place [format "%-24s %-20s at %8.3f %8.3f %-2s" $name [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]]
    if {![dict exists $::level $name]} {
      puts "  $place  not on the clk tree"
      continue
    }
    lassign [load_of $name] pins load
    lassign [planned_driver $name] driver pads
    set flops [expr {[dict exists $flops_below $name] ? [dict get $flops_below $name] : 0}]
    set srams [expr {[dict exists $srams_below $name] ? [dict get $srams_below $name] : 0}]
    puts [format "  %s  level %2d  load %4d pins %7.1f fF  %5d flops %d SRAMs  from %s%s  output at %6.1f ps" \
      $place [dict get $::level $name] $pins $load $flops $srams [expr {$driver eq "" ? "the clk port" : $driver}] \
      [expr {$pads ? " through $pads pads" : ""}] [output_arrival $name]]
  }

  # the plan recomputed on this layout's floorplan, cell by cell
  set plan [clock_plan]
  puts "\nplan: [llength $plan] cells recomputed from this layout's die, macros, tap cells, clk pin and rows"
  set planned_names {}
  set missing {}
  set matched 0
  foreach entry $plan {
    lassign $entry name master x y orientation driver
    lappend planned_names $name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      puts "  [plan_cell_text $entry]  missing"
      continue
    }
    set faults {}
    set layout_master [[$inst getMaster] getName]
    if {$layout_master ne $master} {
      lappend faults "master $layout_master"
    }
    lassign [$inst getLocation] layout_x layout_y
    set dx [expr {[microns $layout_x] - $x}]
    set dy [expr {[microns $layout_y] - $y}]
    if {abs($dx) > $place_tolerance_um || abs($dy) > $place_tolerance_um} {
      lappend faults [format "moved by %+.3f %+.3f um" $dx $dy]
    }
    if {[$inst getOrient] ne $orientation} {
      lappend faults "orientation [$inst getOrient]"
    }
    if {![dict exists $::level $name]} {
      lappend faults "not on the clk tree"
    } elseif {[lindex [planned_driver $name] 0] ne $driver} {
      set layout_driver [lindex [planned_driver $name] 0]
      lappend faults "driven from [expr {$layout_driver eq "" ? "the clk port" : $layout_driver}]"
    }
    if {[llength $faults]} {
      puts "  [plan_cell_text $entry]  [join $faults {, }]"
      lappend problems "$name [join $faults {, }]"
    } else {
      puts "  [plan_cell_text $entry]  as planned"
      incr matched
    }
  }
  foreach name $top_cells {
    if {$name ni $planned_names} {
      puts "  $name is in the layout and not in the plan"
      lappend problems "$name not in the plan"
    }
  }
  if {[llength $missing]} {
    lappend problems "[llength $missing] of [llength $plan] planned cells missing ([join [lrange $missing 0 4] {, }][expr {[llength $missing] > 5 ? ", ..." : ""}])"
  }
  puts "plan: $matched of [llength $plan] cells as planned"

  # each clock gate with its copies, its branch and its subtree's arrivals
  set gates [dict create]
  set copies [dict create]
  dict for {cell driver} $::parent {
    if {![is_gate $cell]} continue
    set original [original_gate $cell]
    if {$original eq $cell} {
      dict set gates $cell 1
    } else {
      dict lappend copies $original $cell
    }
  }
  puts "\nclock gates: [dict size $gates], level, master, branch (tap), sinks below, arrival min mean max, copies"
  foreach gate [lsort [dict keys $gates]] {
    set chain [ancestors $gate]
    set tap [lsearch -inline -glob $chain clktap_*]
    set flops [expr {[dict exists $flops_below $gate] ? [dict get $flops_below $gate] : 0}]
    set srams [expr {[dict exists $srams_below $gate] ? [dict get $srams_below $gate] : 0}]
    set times [expr {[dict exists $times_below $gate] ? [dict get $times_below $gate] : {}}]
    set copy_text "no copies"
    if {[dict exists $copies $gate]} {
      set copy_text "copies: [join [lmap copy [dict get $copies $gate] {
        format "%s (%s, %d sinks)" $copy [lsearch -inline -glob [ancestors $copy] clktap_*] \
          [expr {[dict exists $times_below $copy] ? [llength [dict get $times_below $copy]] : 0}]
      }] {, }]"
    }
    puts [format "  %-52s level %2d %-20s %-24s %4d flops %d SRAMs  %s  %s" $gate [dict get $::level $gate] \
      [get_property [dict get $::cell_of $gate] ref_name] [expr {$tap eq "" ? "no tap" : $tap}] $flops $srams \
      [arrival_text $times] $copy_text]
  }
  dict for {original copy_list} $copies {
    if {![dict exists $gates $original]} {
      puts "  copies of no gate in the layout ($original): [join $copy_list {, }]"
    }
  }

  # cells that the tree adds, by kind
  set kinds {trunk taps pads builder copies other}
  set kind_names {trunk "trunk buffers" taps "taps" pads "balance pads" builder "tree builder's buffers" \
    copies "gate copies" other "other clock buffers"}
  set counts [dict create]
  set areas [dict create]
  foreach kind $kinds {
    dict set counts $kind 0
    dict set areas $kind 0.0
  }
  dict for {cell driver} $::parent {
    set object [dict get $::cell_of $cell]
    if {[string match clktrunk_* $cell]} {
      set kind trunk
    } elseif {[string match clktap_* $cell]} {
      set kind taps
    } elseif {[string match clkpad_* $cell]} {
      set kind pads
    } elseif {[string match clkbuf_* $cell] && ![string match clkbuf_macro_* $cell]} {
      set kind builder
    } elseif {[get_property $object is_clock_gate]} {
      if {[original_gate $cell] eq $cell} continue
      set kind copies
    } elseif {[get_property $object is_buffer] || [get_property $object is_inverter]} {
      set kind other
    } else {
      continue
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [area_of [get_property $object ref_name]]}]
  }
  puts "\ncells the clk tree adds"
  set total_count 0
  set total_area 0.0
  foreach kind $kinds {
    puts [format "  %-24s %5d cells %8.2f um2" [dict get $kind_names $kind] [dict get $counts $kind] [dict get $areas $kind]]
    incr total_count [dict get $counts $kind]
    set total_area [expr {$total_area + [dict get $areas $kind]}]
  }
  puts [format "  %-24s %5d cells %8.2f um2" total $total_count $total_area]

  # arrivals by branch, SRAM clock pin and over all clk flip-flops
  puts "\narrivals at SS, min mean max"
  foreach tap [lsort [dict keys $free_tap_times]] {
    set times [dict get $free_tap_times $tap]
    puts [format "  free branch %-28s %5d flops  %s" $tap [llength $times] [arrival_text $times]]
  }
  foreach lane [lsort -dictionary [dict keys $lane_times]] {
    set times [dict get $lane_times $lane]
    puts [format "  lane branch %-28s %5d flops  %s" $lane [llength $times] [arrival_text $times]]
  }
  if {$untapped} {
    puts "  $untapped clk flip-flops lie below no tap"
  }
  lassign [spread $flop_times] low mean high
  set skew [expr {$high - $low}]
  foreach line [lsort -index 0 $sram_lines] {
    lassign $line pin time tap
    puts [format "  SRAM clock pin %-34s %7.1f ps, %+6.1f ps from the flip-flops' mean, %s" $pin $time \
      [expr {$time - $mean}] [expr {$tap eq "" ? "no tap" : "below $tap"}]]
  }
  puts [format "  all clk flip-flops: %d, %s, skew %.1f ps, limit %s ps" [llength $flop_times] \
    [arrival_text $flop_times] $skew $limit]
  # the limit holds on extracted parasitics; a placement estimate of the wires is reported, not judged
  if {!$extracted} {
    puts "  skew on parasitics estimated from placement: reported, not judged against the limit"
    set skew_text [format "skew %.1f ps estimated from placement, not judged" $skew]
  } elseif {$skew > $limit} {
    lappend problems [format "skew %.1f ps among %d clk flip-flops, over %s ps" $skew [llength $flop_times] $limit]
  } else {
    set skew_text [format "skew %.1f ps within %s ps" $skew $limit]
  }
  puts ""

  finish tree [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {; }] : \
    [format "top as planned (%d cells), %s over %d clk flip-flops, %d cells added (%.2f um2)" \
      [llength $plan] $skew_text [llength $flop_times] $total_count $total_area]}]
}
