# copies of the row registers that reach every lane, each copy placed among the sinks it takes over

source $::env(FLOW_DIR)/common.tcl

read_checkpoint 4_place_global
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set span [dbu $::env(REGISTER_COPY_SPAN)]
set slack_limit $::env(REGISTER_COPY_SLACK)

# each copy beside its original and the inverter of the copy's complement, for the equivalence job and the records;
# names as the netlist writes them
set pairs_file $::env(FLOW_BUILD)/reports/4_clone_registers.pairs
proc netlist_name {name} {
  return [string map {\\ {}} $name]
}

if {!$::env(REGISTER_COPIES)} {
  puts "copies: off"
  close [open $pairs_file w]
  write_checkpoint_files 4_clone_registers
  exit
}

estimate_parasitics -placement

# the buffers and inverters behind a register's output, and the pins they reach with their polarity,
# 0 for the register's QN and 1 for its complement
proc output_tree {net polarity} {
  set repeaters {}
  set sinks {}
  if {[llength [$net getBTerms]]} {
    error "copies: [$net getName] reaches a port"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set inverts [string match INV* $master]
      lassign [output_tree [[$inst findITerm Y] getNet] [expr {$polarity ^ $inverts}]] more_repeaters more_sinks
      lappend repeaters $inst {*}$more_repeaters
      lappend sinks {*}$more_sinks
    } else {
      lappend sinks [list $iterm $polarity]
    }
  }
  return [list $repeaters $sinks]
}

proc sink_point {sink} {
  lassign [[lindex $sink 0] getAvgXY] found x y
  if {!$found} {
    set box [[[lindex $sink 0] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# half-perimeter of the sinks' box, and the axis along which it is longer
proc extent {sinks} {
  set xs [lmap sink $sinks {lindex [sink_point $sink] 0}]
  set ys [lmap sink $sinks {lindex [sink_point $sink] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {$width + $height}] [expr {$width >= $height ? 0 : 1}]]
}

# halves at the median along the longer side until every cluster fits the span; the pins of one cell stay together
proc clusters {sinks} {
  lassign [extent $sinks] size axis
  if {$size <= $::span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set ::axis_now $axis
  set ordered [lsort -command {apply {{a b} {
    set difference [expr {[lindex [sink_point $a] $::axis_now] - [lindex [sink_point $b] $::axis_now]}]
    expr {$difference < 0 ? -1 : $difference > 0 ? 1 : 0}
  }}} $sinks]
  set half [expr {[llength $ordered] / 2}]
  while {$half < [llength $ordered] - 1 &&
         [[lindex $ordered $half 0] getInst] eq [[lindex $ordered [expr {$half - 1}] 0] getInst]} {
    incr half
  }
  return [concat [clusters [lrange $ordered 0 [expr {$half - 1}]]] [clusters [lrange $ordered $half end]]]
}

proc centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [sink_point $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc distance {point inst} {
  lassign [$inst getLocation] x y
  return [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
}

# a copy of q[3]$_DFF_P_ is q[3]_copy1$_DFF_P_: the register's name, the copy's number, then the cell's suffix
proc copy_name {name number} {
  set cut [string first "\$" $name]
  if {$cut < 0} {
    return "${name}_copy$number"
  }
  return "[string range $name 0 [expr {$cut - 1}]]_copy$number[string range $name $cut end]"
}

proc place_at {inst point} {
  $inst setOrient R0
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# registers with slack under the limit at SS whose sinks spread beyond one span
set candidates [get_cells -quiet $::env(REGISTER_COPY_CELLS)]
if {![llength $candidates]} {
  error "copies: no register matches $::env(REGISTER_COPY_CELLS)"
}
set registers {}
set table [open $::env(FLOW_BUILD)/reports/4_clone_registers.slack w]
puts $table "register\tslack_ps\tsinks\textent_um\trepeaters"
set histogram {}
foreach cell $candidates {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    error "copies: [$inst getName] is no scan flop"
  }
  set slack [get_property [get_pins -of_objects $cell -filter "lib_pin_name == QN"] slack_max]
  lassign [output_tree [[$inst findITerm QN] getNet] 0] repeaters sinks
  set size [lindex [extent $sinks] 0]
  puts $table [format "%s\t%.1f\t%d\t%.1f\t%d" [$inst getName] $slack [llength $sinks] [expr {double($size) / [$block getDbUnitsPerMicron]}] [llength $repeaters]]
  dict incr histogram [expr {int(floor($slack / 10.0)) * 10}]
  if {$slack >= $slack_limit || $size <= $span} continue
  lappend registers [list $inst $repeaters $sinks]
}
close $table

# slack of the candidates in 10 ps bins, for the choice of the limit
foreach bin [lsort -integer [dict keys $histogram]] {
  puts [format "copies: slack %4d to %4d ps: %d registers" $bin [expr {$bin + 10}] [dict get $histogram $bin]]
}

set copies 0
set inverters 0
set drivers {}
set copy_pairs {}
foreach entry $registers {
  lassign $entry original repeaters sinks
  set name [$original getName]
  set inverter_master ""
  foreach repeater $repeaters {
    if {[string match INV* [[$repeater getMaster] getName]]} {
      set inverter_master [$repeater getMaster]
      break
    }
  }

  # the old tree goes; repair after stitching buffers each copy's net as its load needs
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach repeater $repeaters {
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }

  # the original keeps the cluster nearest to it and stays in place
  set groups [clusters $sinks]
  set kept 0
  for {set k 1} {$k < [llength $groups]} {incr k} {
    if {[distance [centroid [lindex $groups $k]] $original] < [distance [centroid [lindex $groups $kept]] $original]} {
      set kept $k
    }
  }

  set number 0
  for {set k 0} {$k < [llength $groups]} {incr k} {
    set group [lindex $groups $k]
    set point [centroid $group]
    if {$k == $kept} {
      set driver $original
    } else {
      incr number
      set driver [odb::dbInst_create $block [$original getMaster] [copy_name $name $number]]
      foreach iterm [$original getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$driver findITerm QN] connect [odb::dbNet_create $block "[$driver getName]_qn"]
      place_at $driver $point
      incr copies
      lappend copy_pairs [list [$driver getName] $name]
    }
    lappend drivers $driver
    set output [[$driver findITerm QN] getNet]
    set complement ""
    foreach sink $group {
      lassign $sink iterm polarity
      if {$polarity} {
        if {$complement eq ""} {
          set inverter [odb::dbInst_create $block $inverter_master "[$driver getName]_inv"]
          [$inverter findITerm A] connect $output
          set complement [odb::dbNet_create $block "[$driver getName]_q"]
          [$inverter findITerm Y] connect $complement
          place_at $inverter $point
          incr inverters
        }
        $iterm connect $complement
      } else {
        $iterm connect $output
      }
    }
  }
  puts "copies: $name drives [llength $sinks] pins in [llength $groups] clusters"
}
puts "copies: [llength $registers] registers, $copies copies, $inverters inverters"

# each copied register and each copy sized by its cluster's load: the smallest of the allowed scan flops whose
# worst slack at placement lies within the tolerance of the best one's; repair sizes no flip-flop
set sizes [lmap name $::env(REGISTER_COPY_SIZES) {[ord::get_db] findMaster $name}]
set tolerance $::env(REGISTER_COPY_SIZE_TOLERANCE)
estimate_parasitics -placement
set chosen_sizes {}
set size_table [open $::env(FLOW_BUILD)/reports/4_clone_registers.sizes w]
puts $size_table "driver\t[join $::env(REGISTER_COPY_SIZES) "\t"]\tchosen"
foreach driver $drivers {
  set cell [sta::find_instance [$driver getName]]
  set slacks {}
  foreach master $sizes {
    $driver swapMaster $master
    lappend slacks [get_property [get_pins -of_objects $cell -filter "lib_pin_name == QN"] slack_max]
  }
  set best [tcl::mathfunc::max {*}$slacks]
  set chosen 0
  while {[lindex $slacks $chosen] < $best - $tolerance} {
    incr chosen
  }
  $driver swapMaster [lindex $sizes $chosen]
  dict incr chosen_sizes [[lindex $sizes $chosen] getName]
  puts $size_table [format "%s\t%s\t%s" [$driver getName] [join [lmap slack $slacks {format %.1f $slack}] "\t"] [[lindex $sizes $chosen] getName]]
}
close $size_table
dict for {master count} $chosen_sizes {
  puts "copies: $count drivers sized to $master"
}

set pairs [open $pairs_file w]
foreach entry $copy_pairs {
  lassign $entry copy original
  set inverter [expr {[$block findInst "${copy}_inv"] eq "NULL" ? "-" : [netlist_name "${copy}_inv"]}]
  puts $pairs [join [list [netlist_name $copy] [netlist_name $original] $inverter] "\t"]
}
close $pairs

global_connect
write_checkpoint_files 4_clone_registers
exit
