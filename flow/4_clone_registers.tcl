# copies of the row registers that reach every lane, each copy placed among the sinks it takes over

source $::env(FLOW_DIR)/common.tcl

read_checkpoint 4_place_global
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set span [dbu $::env(REGISTER_COPY_SPAN)]
set slack_limit $::env(REGISTER_COPY_SLACK)

if {!$::env(REGISTER_COPIES)} {
  puts "copies: off"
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
foreach cell $candidates {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    error "copies: [$inst getName] is no scan flop"
  }
  set slack [get_property [get_pins -of_objects $cell -filter "lib_pin_name == QN"] slack_max]
  lassign [output_tree [[$inst findITerm QN] getNet] 0] repeaters sinks
  if {$slack >= $slack_limit || [lindex [extent $sinks] 0] <= $span} continue
  lappend registers [list $inst $repeaters $sinks]
}

set copies 0
set inverters 0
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
      set driver [odb::dbInst_create $block [$original getMaster] "${name}_copy$number"]
      foreach iterm [$original getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$driver findITerm QN] connect [odb::dbNet_create $block "${name}_copy${number}_qn"]
      place_at $driver $point
      incr copies
    }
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

global_connect
write_checkpoint_files 4_clone_registers
exit
