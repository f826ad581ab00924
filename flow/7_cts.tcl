# clock trees: the clk trunk at the floorplan's places, a subtree below each tap, the branches balanced;
# the hclk tree as before, SRAM clocks on the register tree, then setup and hold repair in both modes at SS and FF

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_plan.tcl

read_scenes 6_place
set_dont_use $::env(LAYOUT_DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]

# clock gates in LVT, as the rest of the clock tree; the RTL's gates, synthesized at the smallest size, take
# the size that drives a small subtree without a buffer of the tree builder's
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $::env(MACRO_CLOCK_GATE) [$master getName]]} continue
  if {[regexp {^ICGx[0-9p]+_ASAP7_75t_(L|R|SL)$} [$master getName]]} {
    $inst swapMaster [$db findMaster $::env(CLOCK_GATE_CELL)]
  }
}

# the tree builder puts macros on a tree of their own, clocked apart from their registers,
# so the SRAM clock pins leave their net while the trees are built. A gated SRAM goes back onto its
# gate's output, which drives it alone; the others get a leaf buffer of the register tree.
set macro_clocks {}
set gated_macros {}
foreach inst [macro_instances] {
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "clock tree: [$inst getName] has no clock"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match $::env(MACRO_CLOCK_GATE) [[[$driver getInst] getMaster] getName]]} {
    if {[llength [$net getITerms]] != 2} {
      error "clock tree: the gate of [$inst getName] drives more than its macro"
    }
    dict set gated_macros [$inst getName] [list $pin $net]
    $pin disconnect
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && $iterm ne $pin && [regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    error "clock tree: [$inst getName] shares its clock net [$net getName] with no register"
  }
  dict set macro_clocks [$inst getName] [list $pin $sinks]
  $pin disconnect
}
puts "clock tree: [dict size $macro_clocks] SRAM clock pins off the tree, [dict size $gated_macros] behind their gates"

# trunk: root, trunk buffers and taps at the plan's places, held where they stand
set clock_net [[$block findBTerm clk] getNet]
$clock_net setSigType CLOCK
set plan [clock_plan]
set trunk_nets [dict create]
foreach entry $plan {
  lassign $entry name master x y orientation driver
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  dict set trunk_nets $name $net
  puts "clock tree: $name $master at $x $y from [expr {$driver eq {} ? {the clk port} : $driver}]"
}

# each clock gate of the RTL stands at the middle of its registers, so that its subtree starts where its loads
# are; placement put several far away, at their enables (u_cur's read-data gate 115 um from its registers)
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] || [string match $::env(MACRO_CLOCK_GATE) $master]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
detailed_placement

# sinks of the clk port: each lane's by name, the rest to the nearest region tap; a branch's clock gates
# hang on its gate tap, its other sinks on its free-running tap
set region_taps {}
set macro_taps {}
foreach entry $plan {
  lassign $entry name master x y orientation driver
  if {[regexp {^clktap_([a-z_]+)$} $name -> branch] && ![string match lane* $branch] && ![string match *_gates $branch]} {
    if {[string match *_macros $branch]} {
      lappend macro_taps [list $branch [expr {$x + 0.5}] [expr {$y + 0.13}]]
    } else {
      lappend region_taps [list $branch [expr {$x + 0.5}] [expr {$y + 0.13}]]
    }
  }
}
set loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set counts [dict create]
foreach iterm $loads {
  set inst [$iterm getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} $name -> lane]} {
    set branch lane$lane
  } else {
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set branch ""
    set best 1e9
    foreach tap [expr {[string match $::env(MACRO_CLOCK_GATE) $master] ? $macro_taps : $region_taps}] {
      lassign $tap tap_branch tap_x tap_y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$distance < $best} {
        set best $distance
        set branch $tap_branch
      }
    }
  }
  if {[string match $::env(MACRO_CLOCK_GATE) $master]} {
    set net [dict get $trunk_nets clktap_$branch]
    dict incr counts "$branch gates"
  } elseif {[string match ICG* $master]} {
    set net [dict get $trunk_nets clktap_${branch}_gates]
    dict incr counts "$branch gates"
  } else {
    set net [dict get $trunk_nets clktap_$branch]
    dict incr counts "$branch registers"
  }
  $iterm disconnect
  $iterm connect $net
}
foreach entry $plan {
  lassign $entry name master x y orientation driver
  set input [[$block findInst $name] findITerm A]
  if {$driver eq ""} {
    $input connect $clock_net
  } else {
    $input connect [dict get $trunk_nets $driver]
  }
}
foreach branch [clock_plan_branches] {
  puts "clock tree: branch $branch with [expr {[dict exists $counts "$branch gates"] ? [dict get $counts "$branch gates"] : 0}] gates\
    and [expr {[dict exists $counts "$branch registers"] ? [dict get $counts "$branch registers"] : 0}] other sinks"
}

# the tree builder builds a tree on each free-running tap's net and on the output of each gate with more
# sinks than a gate drives alone; a gate tap drives its gates' clock pins itself, and the tree builder would
# put a buffer of its own under every net it is given
set tree_nets {}
foreach branch [clock_plan_branches] {
  lappend tree_nets clktap_${branch}_net
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match $::env(MACRO_CLOCK_GATE) [[$inst getMaster] getName]] == 0} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > $::env(CLOCK_GATE_DIRECT_SINKS) + 1} {
      lappend tree_nets [$output getName]
    }
  }
}
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
puts "clock tree: [llength $tree_nets] nets get a tree"

clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CLOCK_BRANCH_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# each SRAM clock pin gets a leaf buffer of its own, a copy of the leaf buffer of the nearest register that
# shared its net before the tree, on the same branch: the SRAM is clocked with its registers, and the
# SRAM's load stays off their leaf net
proc pin_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
dict for {name entry} $macro_clocks {
  lassign $entry pin sinks
  set nearest [lindex $sinks 0]
  foreach sink $sinks {
    if {[pin_distance $pin $sink] < [pin_distance $pin $nearest]} {
      set nearest $sink
    }
  }
  set leaf [[$nearest getNet] getFirstOutput]
  set leaf_buffer [$leaf getInst]
  set branch [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_[string map {. _ / _} $name]"]
  set leaf_net [odb::dbNet_create $block "clknet_macro_[string map {. _ / _} $name]"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  lassign [$pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock tree: $name on [$buffer getName], a copy of [$leaf_buffer getName] beside [[$nearest getInst] getName]"
}
dict for {name entry} $gated_macros {
  lassign $entry pin net
  $pin connect $net
  set gate [[$net getFirstOutput] getInst]
  puts "clock tree: $name on its gate [$gate getName]"
}
global_connect
detailed_placement

read_modes_again
estimate_parasitics -placement

# balance: the registers of every branch below a tap, free-running or behind a gate, and their arrival at SS
proc branch_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {![get_property $cell is_clock_gate]} {
        lappend found $pin
      }
    }
  }
  return $found
}

proc branch_roots {} {
  set roots {}
  foreach branch [clock_plan_branches] {
    lappend roots [list $branch free clktap_${branch}_net]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend roots [list [clock_branch_of $inst] [$inst getName] [[[$inst findITerm GCLK] getNet] getName]]
    }
  }
  return $roots
}

# the branch whose tap drives a gate, through the buffers of the tap's subtree
proc clock_branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[regexp {^clktap_([a-z0-9_]+)_gates_net$} [$net getName] -> branch]
        || [regexp {^clktap_([a-z0-9_]+_macros)_net$} [$net getName] -> branch]} {
      return $branch
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

proc arrival_range {pins} {
  set low 1e30
  set high -1e30
  set sum 0.0
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
    set sum [expr {$sum + $time}]
  }
  return [list $low [expr {$sum / [llength $pins]}] $high]
}

proc measure_branches {} {
  set measured {}
  foreach root [branch_roots] {
    lassign $root branch name net
    set pins [branch_sinks [get_nets $net]]
    if {![llength $pins]} continue
    lappend measured [concat $root [llength $pins] [arrival_range $pins]]
  }
  return $measured
}

proc branch_skew {measured} {
  set low 1e30
  set high -1e30
  foreach entry $measured {
    lassign $entry branch name net count minimum mean maximum
    set low [expr {min($low, $minimum)}]
    set high [expr {max($high, $maximum)}]
  }
  return [expr {$high - $low}]
}

set tree_report [open $::env(FLOW_BUILD)/reports/7_cts_balance.rpt w]
proc report_branches {title measured} {
  puts $::tree_report "$title"
  set low 1e30
  set high -1e30
  foreach entry $measured {
    lassign $entry branch name net count minimum mean maximum
    puts $::tree_report [format "  %-10s %-50s %5d sinks  %7.1f %7.1f %7.1f ps" $branch $name $count $minimum $mean $maximum]
    set low [expr {min($low, $minimum)}]
    set high [expr {max($high, $maximum)}]
  }
  puts $::tree_report [format "  all clk branches: %.1f to %.1f ps, skew %.1f ps" $low $high [expr {$high - $low}]]
  puts "clock tree: $title: clk registers [format %.1f $low] to [format %.1f $high] ps, skew [format %.1f [expr {$high - $low}]] ps"
}

# early branches wait for the latest: each round pads every branch whose middle arrival lies most of a pad's
# delay before the latest middle: the free-running registers at their tap, the gates at their gate tap where
# all of a branch's gates are early, and each gate for the rest, between itself and its subtree where the tree
# builder gave it one, else at its clock pin, since a pad cannot drive a gate's registers alone. An SRAM's gate
# is a branch of its own, so that the SRAM is clocked with the registers.
set pad_master $::env(CLOCK_PAD_BUFFER)
set pad_delay $::env(CLOCK_PAD_DELAY)
set pads 0
# a pad's name is clkpad_<count>_ with the number that insert_buffer appends
proc add_pad {what name location} {
  incr ::pads
  set pad_name clkpad_${::pads}_
  if {$what eq "input"} {
    set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == A || lib_pin_name == CLK"]
    insert_buffer -buffer_cell $::pad_master -load_pins $pin -location $location -buffer_name $pad_name \
      -net_name ${pad_name}net
  } else {
    insert_buffer -buffer_cell $::pad_master -net [get_nets $name] -location $location -buffer_name $pad_name \
      -net_name ${pad_name}net
  }
  return $pad_name
}
proc inst_location {name} {
  lassign [[[ord::get_db_block] findInst $name] getLocation] x y
  return [list [microns $x] [microns $y]]
}

proc branch_latest {measured} {
  set latest -1e30
  foreach entry $measured {
    lassign $entry branch name net count minimum mean maximum
    set latest [expr {max($latest, $maximum)}]
  }
  return $latest
}

puts $tree_report "trunk arrivals at SS, ps"
foreach entry $plan {
  set name [lindex $entry 0]
  puts $tree_report [format "  %-24s A %7.1f Y %7.1f" $name [get_property [get_pins $name/A] arrival_max_rise] [get_property [get_pins $name/Y] arrival_max_rise]]
}
set measured [measure_branches]
report_branches "before balance" $measured

# A pad whose branch then ends more than half a pad past the latest arrival before the round is taken back,
# and that branch, its free-running registers or its gates, takes no further pads.
set settled {}
set history [list [list 0 [branch_skew $measured] {}]]
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  if {[branch_skew $measured] <= $::env(CLOCK_BALANCE_SKEW)} break
  set latest -1e30
  foreach entry $measured {
    lassign $entry branch name net count minimum mean maximum
    set latest [expr {max($latest, ($minimum + $maximum) / 2.0)}]
  }
  set wanted [dict create]
  foreach entry $measured {
    lassign $entry branch name net count minimum mean maximum
    set count [expr {int(floor(($latest - ($minimum + $maximum) / 2.0) / $pad_delay + 0.4))}]
    if {"$branch $name" in $settled || ($name ne "free" && "$branch gates" in $settled) || "$branch whole" in $settled} {
      set count 0
    }
    dict set wanted $branch $name $count
  }
  set round_pads [dict create]
  dict for {branch members} $wanted {
    # a lane whose registers and gates are all early waits at its own buffer
    if {[regexp {^lane([0-9]+)$} $branch -> lane]} {
      set whole [tcl::mathfunc::min {*}[dict values $members]]
      for {set pad 0} {$pad < $whole} {incr pad} {
        dict lappend round_pads "$branch whole" [add_pad input clktrunk_lane$lane [inst_location clktrunk_lane$lane]]
      }
      dict for {name count} $members {
        dict set members $name [expr {$count - $whole}]
      }
    }
    set gate_counts [dict values [dict remove $members free]]
    set common [expr {[llength $gate_counts] ? [tcl::mathfunc::min {*}$gate_counts] : 0}]
    set gate_tap [expr {[string match *_macros $branch] ? "clktap_$branch" : "clktap_${branch}_gates"}]
    for {set pad 0} {$pad < $common} {incr pad} {
      dict lappend round_pads "$branch gates" [add_pad input $gate_tap [inst_location $gate_tap]]
    }
    dict for {name count} $members {
      if {$name eq "free"} {
        for {set pad 0} {$pad < $count} {incr pad} {
          dict lappend round_pads "$branch free" [add_pad input clktap_$branch [inst_location clktap_$branch]]
        }
        continue
      }
      set gate [[ord::get_db_block] findInst $name]
      set output [[$gate findITerm GCLK] getNet]
      for {set pad $common} {$pad < $count} {incr pad} {
        if {[$output getName] in $::tree_nets} {
          dict lappend round_pads "$branch $name" [add_pad output [$output getName] [inst_location $name]]
        } else {
          dict lappend round_pads "$branch $name" [add_pad input $name [inst_location $name]]
        }
      }
    }
  }
  set added [llength [concat {*}[dict values $round_pads]]]
  puts "clock tree: balance round $round added $added pads"
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
  set latest_before [branch_latest $measured]
  set measured [measure_branches]
  report_branches "after balance round $round" $measured

  # pads that made their branch the latest are taken back
  set late_keys {}
  foreach entry $measured {
    lassign $entry branch name net count minimum mean maximum
    if {$maximum <= $latest_before + $pad_delay / 2.0} continue
    foreach key [list "$branch $name" "$branch gates" "$branch whole"] {
      if {[dict exists $round_pads $key] && $key ni $late_keys && ($key ne "$branch gates" || $name ne "free")} {
        lappend late_keys $key
      }
    }
  }
  if {[llength $late_keys]} {
    set bases {}
    foreach key $late_keys {
      lappend bases {*}[dict get $round_pads $key]
      lappend settled $key
    }
    set removed {}
    foreach inst [$block getInsts] {
      if {[regexp {^(clkpad_[0-9]+_)[0-9]*$} [$inst getName] -> base] && $base in $bases} {
        lappend removed [$inst getName]
      }
    }
    remove_buffers [get_cells $removed]
    detailed_placement
    estimate_parasitics -placement
    set measured [measure_branches]
    report_branches "round $round, [llength $removed] pads taken back from [join $late_keys {, }]" $measured
  }
  lappend history [list $round [branch_skew $measured] [concat {*}[dict values $round_pads]]]
}

# the rounds after the one with the least skew are taken back
set best [lindex [lsort -real -index 1 $history] 0]
set later {}
foreach entry $history {
  if {[lindex $entry 0] > [lindex $best 0]} {
    lappend later {*}[lindex $entry 2]
  }
}
set removed {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkpad_[0-9]+_)[0-9]*$} [$inst getName] -> base] && $base in $later} {
    lappend removed [$inst getName]
  }
}
if {[llength $removed]} {
  remove_buffers [get_cells $removed]
  detailed_placement
  estimate_parasitics -placement
  set measured [measure_branches]
  report_branches "rounds after round [lindex $best 0] taken back, [llength $removed] pads" $measured
}
close $tree_report

# the tree is accepted before routing only within the skew limit, on the late arrivals at SS
if {[branch_skew $measured] > $::env(CTS_MAX_SKEW)} {
  error "clock tree: [format %.1f [branch_skew $measured]] ps of skew among the clk registers after the balance, over $::env(CTS_MAX_SKEW) ps"
}

# the port budgets follow the balanced tree's mean arrival
read_modes_again
estimate_parasitics -placement

# the trunk and the pads stay as they are through repair, the ECO and the views, and so do the subtrees'
# buffers, since timing repair would otherwise resize them and undo the balance
foreach inst [$block getInsts] {
  if {[regexp {^(clktrunk_|clktap_|clkpad_)} [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[regexp {^clkbuf_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
report_stage 7_cts_built

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -warn_on_max_buffer_count
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_cts

write_checkpoint_files 7_cts
exit
