# places of the clk tree's root, trunk and taps, computed from the floorplan alone (die, macros, halos,
# pass-through strips, the clk pin and the fixed cells of the floorplan), shared by the tree stage and the tree report

# branches below the trunk: the regions that the data flow fills, and one branch a lane
proc clock_plan_branches {} {
  set branches {pass_west vector control pixel east}
  for {set lane 0} {$lane < $::env(CLOCK_LANES)} {incr lane} {
    lappend branches lane$lane
  }
  return $branches
}

# box of a macro with its halo, in um
proc clock_plan_macro_box {name} {
  set box [[find_macro $name] getBBox]
  set halo $::env(MACRO_HALO)
  return [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}

proc clock_plan_span {names} {
  set west 1e9
  set east -1e9
  set south 1e9
  foreach name $names {
    lassign [clock_plan_macro_box $name] x0 y0 x1 y1
    set west [expr {min($west, $x0)}]
    set east [expr {max($east, $x1)}]
    set south [expr {min($south, $y0)}]
  }
  return [list $west $east $south]
}

# areas where no tree cell may stand: macros with their halos and both pass-through strips, in um
proc clock_plan_keepouts {} {
  set core [[ord::get_db_block] getCoreArea]
  set core_west [microns [$core xMin]]
  set core_south [microns [$core yMin]]
  set core_north [microns [$core yMax]]
  set boxes {}
  foreach inst [macro_instances] {
    set levels [split [$inst getName] "/."]
    lappend boxes [clock_plan_macro_box [lindex $levels 0]]
  }
  lappend boxes [list $core_west $core_south [expr {$core_west + $::env(PASS_WEST_STRIP)}] $core_north]
  lassign [clock_plan_macro_box u_cur] cur_west
  lappend boxes [list [expr {$cur_west - $::env(PASS_EAST_STRIP)}] $core_south $cur_west $core_north]
  return $boxes
}

proc clock_plan_overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# the nearest legal place to a wish, in um: on a row and the site grid, clear of the keep-outs, of the
# floorplan's tap cells and of the tree cells already planned; rows are searched outwards from the wish
proc clock_plan_legal {x y master taken fixed} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set row_height $::env(ROW_HEIGHT)
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set core_west [microns [$core xMin]]
  set core_south [microns [$core yMin]]
  set core_east [microns [$core xMax]]
  set core_north [microns [$core yMax]]
  set keepouts [clock_plan_keepouts]
  set fixed [concat $fixed $taken]
  set row0 [expr {round(($y - $core_south) / $row_height)}]
  set column0 [expr {round(($x - $core_west) / $site)}]
  for {set step 0} {$step < 200} {incr step} {
    foreach row [list [expr {$row0 + $step}] [expr {$row0 - $step}]] {
      set row_y [expr {$core_south + $row * $row_height}]
      if {$row_y < $core_south || $row_y + $height > $core_north + 1e-6} continue
      for {set shift 0} {$shift < 40} {incr shift} {
        foreach column [list [expr {$column0 + $shift}] [expr {$column0 - $shift}]] {
          set cell_x [expr {$core_west + $column * $site}]
          if {$cell_x < $core_west || $cell_x + $width > $core_east + 1e-6} continue
          set box [list $cell_x $row_y [expr {$cell_x + $width}] [expr {$row_y + $height}]]
          if {![clock_plan_overlaps $box $keepouts] && ![clock_plan_overlaps $box $fixed]} {
            return [concat $box [clock_plan_row_orient $row_y]]
          }
        }
      }
    }
  }
  error "clock plan: no legal place near $x $y"
}

proc clock_plan_row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    if {abs([microns $row_y] - $y) < 1e-3} {
      return [$row getOrient]
    }
  }
  error "clock plan: no row at $y"
}

# the plan: a list of {name master x y orientation driver}, places in um of the lower left corner. The root stands over
# the clk pin; two trunk buffers feed the west and the east half; each branch has two taps side by side, one for
# the branch's free-running registers and one for its clock gates. The lanes' subtrees are the smallest, so
# their taps hang one trunk buffer lower, which the other branches' deeper subtrees make up, and each lane has a
# buffer of its own over its two taps, so that every path within a lane parts below the lane's branch.
proc clock_plan {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set core_west [microns [$core xMin]]
  set core_south [microns [$core yMin]]
  set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set tap_master [$db findMaster $::env(CLOCK_TAP_BUFFER)]
  if {$trunk_master eq "NULL" || $tap_master eq "NULL"} {
    error "clock plan: no master $::env(CLOCK_TRUNK_BUFFER) or $::env(CLOCK_TAP_BUFFER)"
  }

  # the band of standard cells under the north row of macros, and the spans of the two macro groups
  lassign [clock_plan_span {u_vec0 u_vec1 u_vec2 u_prev}] vector_west vector_east vector_south
  lassign [clock_plan_span {u_bg0 u_bg1 u_bg2 u_bg3}] bank_west bank_east bank_south
  lassign [clock_plan_macro_box u_cur] cur_west
  set band_top [expr {min($vector_south, $bank_south)}]
  set band [expr {$band_top - $core_south}]
  set strip_east [expr {$core_west + $::env(PASS_WEST_STRIP)}]
  set east_strip [expr {$cur_west - $::env(PASS_EAST_STRIP)}]

  set clock_pin [$block findBTerm clk]
  if {$clock_pin eq "NULL"} {
    error "clock plan: no clk port"
  }
  set pin_box [$clock_pin getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

  # wishes, centre of each cell
  set middle [expr {$core_south + $band / 2.0}]
  set wishes [list \
    clktrunk_root $trunk_master $pin_x [expr {$core_south + 2 * $::env(ROW_HEIGHT)}] "" \
    clktrunk_west $trunk_master [expr {($strip_east + $bank_west) / 2.0}] $middle clktrunk_root \
    clktrunk_east $trunk_master [expr {($bank_west + $east_strip) / 2.0}] $middle clktrunk_root \
    clktrunk_lanes $trunk_master [expr {($bank_west + $bank_east) / 2.0 - 3.0}] [expr {$core_south + 0.4 * $band}] clktrunk_east]
  set regions [dict create \
    pass_west [list clktrunk_west [expr {$strip_east + 2.0}] $middle] \
    vector [list clktrunk_west [expr {($vector_west + $vector_east) / 2.0}] [expr {$band_top - $band / 4.0}]] \
    control [list clktrunk_west [expr {($vector_east + $bank_west) / 2.0}] [expr {$core_south + $band / 4.0}]] \
    pixel [list clktrunk_east [expr {($bank_west + $bank_east) / 2.0}] [expr {$band_top - $band / 8.0}]] \
    east [list clktrunk_east [expr {$east_strip - 2.0}] $middle]]
  # lane taps side by side at the centre of the lane array, under the banks
  set lane_x [expr {($bank_west + $bank_east) / 2.0}]
  set lane_y [expr {$core_south + 0.4 * $band}]
  set lanes $::env(CLOCK_LANES)
  for {set lane 0} {$lane < $lanes} {incr lane} {
    dict set regions lane$lane [list clktrunk_lanes $lane_x [expr {$lane_y + ($lane - ($lanes - 1) / 2.0) * 4 * $::env(ROW_HEIGHT)}]]
  }
  # the SRAMs' gates stand at the macros' clock pins, in the north row: a tap of their own under each macro group
  # keeps their long wires off the gate taps
  lappend wishes clktap_vector_macros $tap_master [expr {($vector_west + $vector_east) / 2.0}] \
    [expr {$band_top - $::env(ROW_HEIGHT)}] clktrunk_west
  lappend wishes clktap_pixel_macros $tap_master [expr {($bank_west + $bank_east) / 2.0}] \
    [expr {$band_top - $::env(ROW_HEIGHT)}] clktrunk_east
  foreach branch [clock_plan_branches] {
    lassign [dict get $regions $branch] driver x y
    if {[string match lane* $branch]} {
      set lane [string range $branch 4 end]
      lappend wishes clktrunk_lane$lane $tap_master [expr {$x - 1.5}] $y $driver
      set driver clktrunk_lane$lane
    }
    lappend wishes clktap_$branch $tap_master $x $y $driver
    lappend wishes clktap_${branch}_gates $tap_master [expr {$x + 1.5}] $y $driver
  }

  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
      set box [$inst getBBox]
      lappend taps [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set plan {}
  set taken {}
  foreach {name master x y driver} $wishes {
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set box [clock_plan_legal [expr {$x - $width / 2.0}] [expr {$y - $height / 2.0}] $master $taken $taps]
    lappend taken [lrange $box 0 3]
    lassign $box x0 y0 x1 y1 orientation
    lappend plan [list $name [$master getName] [format %.3f $x0] [format %.3f $y0] $orientation $driver]
  }
  return $plan
}
