# global placement, timing-driven at SS, with the pass-through stages held to their strips

source $::env(FLOW_DIR)/common.tcl

read_checkpoint 3_scan
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(LAYOUT_DONT_USE)

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo $::env(MACRO_HALO)

# the flop behind a port, or in front of one, through buffers and inverters
proc flop_at_port {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set input [expr {[$bterm getIoType] eq "INPUT"}]
      if {$input && ![$iterm isInputSignal] || !$input && ![$iterm isOutputSignal]} continue
      if {[regexp {^(SDF|DFF)} $master]} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master]} {
        foreach other [$inst getITerms] {
          if {$input && [$other isOutputSignal] || !$input && [$other isInputSignal]} {
            set next [$other getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc hold_in_strip {name ports x_low x_high} {
  global block core
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x_low] [$core yMin] [dbu $x_high] [$core yMax]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $ports [$bterm getName]]} continue
    set flop [flop_at_port $bterm]
    if {$flop eq ""} {
      error "placement: no flop at port [$bterm getName]"
    }
    $group addInst $flop
    incr count
  }
  puts "placement: $count flops of $ports between [format %.2f $x_low] and [format %.2f $x_high] um"
}

# R1 within the west strip that the macros leave free, R2 just west of u_cur
set core_west [microns [$core xMin]]
hold_in_strip pass_first pt_in_* $core_west [expr {$core_west + $::env(PASS_WEST_STRIP) - $halo}]
set cur_west [expr {[microns [[[find_macro u_cur] getBBox] xMin]] - $halo}]
hold_in_strip pass_second pt_out_* [expr {$cur_west - $::env(PASS_EAST_STRIP)}] $cur_west

# Each SRAM clock gate on the row of its macro's clock pin, at the row's end in the pin channel, and held
# there as firm, so that the placer fills the channel around it. Facing macros share a channel, so a gate
# whose sites are taken goes one row down.
# the row segment at height y nearest to x; rows stop short of the macros by the halo and the site grid
proc row_at {x y} {
  set found ""
  set nearest 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set distance [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    if {$found eq "" || $distance < $nearest} {
      set found $row
      set nearest $distance
    }
  }
  if {$found eq ""} {
    error "placement: no row at [microns $y] um"
  }
  return $found
}

# taps and other fixed cells of the floorplan that a gate's sites would cover
proc overlaps_fixed {x y width} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
      return 1
    }
  }
  return 0
}

set gates 0
set taken {}
foreach macro [macro_instances] {
  set pin [$macro findITerm $::env(MACRO_CLOCK_PIN)]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set gate [$driver getInst]
  set master [$gate getMaster]
  if {![string match $::env(MACRO_CLOCK_GATE) [$master getName]]} continue

  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set west [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])}]
  if {$west} {
    set edge [expr {[$box xMin] - [dbu $halo] - 1}]
  } else {
    set edge [expr {[$box xMax] + [dbu $halo]}]
  }
  set y [expr {min($pin_y, [$core yMax] - 1)}]
  while 1 {
    set row [row_at $edge $y]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$row_box xMin]
    if {$west} {
      set x [expr {$origin + ([$row_box xMax] - [$master getWidth] - $origin) / $site * $site}]
    } else {
      set x $origin
    }
    set y [$row_box yMin]
    set step [expr {$west ? -$site : $site}]
    while {[overlaps_fixed $x $y [$master getWidth]]} {
      incr x $step
    }
    set free 1
    foreach other $taken {
      lassign $other x_low x_high y_other
      if {$y == $y_other && $x < $x_high && $x + [$master getWidth] > $x_low} {
        set free 0
      }
    }
    if {$free && abs($x - $edge) < [dbu $::env(MACRO_CLOCK_GATE_REACH)]} break
    set y [expr {$y - 1}]
  }
  lappend taken [list $x [expr {$x + [$master getWidth]}] $y]
  $gate setOrient [$row getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  puts "placement: [$gate getName] at [format %.3f [microns $x]] [format %.3f [microns $y]] um, beside [$macro getName]"
  incr gates
}
puts "placement: $gates SRAM clock gates beside their macros"

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)


write_checkpoint_files 4_place_global
exit
