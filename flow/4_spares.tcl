# spare-cell groups on a grid over the core outside the macros and the pass-through strips, after global placement

source $::env(FLOW_DIR)/common.tcl

read_checkpoint 4_clone_registers
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set halo $::env(MACRO_HALO)
set row_height $::env(ROW_HEIGHT)

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "spares: no cell $name"
  }
  return $found
}

# the cell kind in an instance name: NAND2 of NAND2x1_ASAP7_75t_L
proc kind_of {name} {
  regexp {^([A-Z]+[0-9]*)x} $name -> kind
  return [string tolower $kind]
}

# one group: a tie cell, the gates, then the flops
set tie_master [master $::env(SPARE_TIE)]
set gate_masters [lmap name $::env(SPARE_GATES) {master $name}]
set flop_master [master $::env(SPARE_FLOP)]
set flops_per_group $::env(SPARE_FLOPS)
set group_masters [concat [list $tie_master] $gate_masters [lrepeat $flops_per_group $flop_master]]
set group_width 0.0
foreach cell $group_masters {
  set group_width [expr {$group_width + [microns [$cell getWidth]]}]
}
set group_size [llength $group_masters]

set wanted $::env(SPARE_GROUPS)
puts "spares: $wanted groups of $group_size cells"

# keep-outs: each macro with its halo, the west pass-through strip and the strip west of u_cur
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]
set blocked {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend blocked [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}
lappend blocked [list $core_west $core_south [expr {$core_west + $::env(PASS_WEST_STRIP)}] $core_north]
set cur_west [expr {[microns [[[find_macro u_cur] getBBox] xMin]] - $halo}]
lappend blocked [list [expr {$cur_west - $::env(PASS_EAST_STRIP)}] $core_south $cur_west $core_north]

proc is_free {x_low y_low x_high y_high} {
  global blocked core_west core_east core_south core_north
  if {$x_low < $core_west || $x_high > $core_east || $y_low < $core_south || $y_high > $core_north} {
    return 0
  }
  foreach box $blocked {
    lassign $box bx_low by_low bx_high by_high
    if {$x_high > $bx_low && $x_low < $bx_high && $y_high > $by_low && $y_low < $by_high} {
      return 0
    }
  }
  return 1
}

# group origins on a square grid, a row and whole sites, each group one row tall and centred on its point
proc grid_points {pitch} {
  global core_west core_east core_south core_north group_width row_height site_width
  set points {}
  set columns [expr {int(($core_east - $core_west) / $pitch)}]
  set rows [expr {int(($core_north - $core_south) / $pitch)}]
  set x_start [expr {$core_west + ($core_east - $core_west - $columns * $pitch) / 2}]
  set y_start [expr {$core_south + ($core_north - $core_south - $rows * $pitch) / 2}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x_start + ($column + 0.5) * $pitch - $group_width / 2}]
      set y [expr {$y_start + ($row + 0.5) * $pitch}]
      set x [expr {$core_west + round(($x - $core_west) / $site_width) * $site_width}]
      set y [expr {$core_south + floor(($y - $core_south) / $row_height) * $row_height}]
      if {[is_free $x $y [expr {$x + $group_width}] [expr {$y + $row_height}]]} {
        lappend points [list $row $column $x $y]
      }
    }
  }
  return $points
}

# the pitch that the free area asks for, then the nearest pitch in steps of a row whose grid gives that many groups
set free_area [expr {($core_east - $core_west) * ($core_north - $core_south)}]
set free_samples 0
set sample_count 0
for {set x [expr {$core_west + 0.5}]} {$x < $core_east} {set x [expr {$x + 1.0}]} {
  for {set y [expr {$core_south + 0.5}]} {$y < $core_north} {set y [expr {$y + 1.0}]} {
    incr sample_count
    incr free_samples [is_free $x $y $x $y]
  }
}
set free_area [expr {$free_area * $free_samples / $sample_count}]
set first_pitch [expr {sqrt($free_area / $wanted)}]
set best ""
for {set step -20} {$step <= 20} {incr step} {
  set pitch [expr {$first_pitch + $step * $row_height}]
  if {$pitch < 2 * $group_width} continue
  set count [llength [grid_points $pitch]]
  set miss [expr {abs($count - $wanted)}]
  if {$best eq "" || $miss < [lindex $best 0] || ($miss == [lindex $best 0] && $pitch > [lindex $best 1])} {
    set best [list $miss $pitch $count]
  }
}
lassign $best miss pitch count
if {$miss} {
  error "spares: no grid pitch gives $wanted groups, the nearest gives $count"
}
set points [grid_points $pitch]
puts "spares: free core [format %.0f $free_area] um2, pitch [format %.2f $pitch] um, $count groups"

# flops clocked by port, through the tree's gates and buffers; the hclk ones mark the register slave
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set flop_count [dict create]
set hclk_x 0.0
set hclk_y 0.0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port $inst]
  dict incr flop_count $port
  if {$port eq $::env(SPARE_HCLK_CLOCK)} {
    lassign [$inst getLocation] x y
    set hclk_x [expr {$hclk_x + $x}]
    set hclk_y [expr {$hclk_y + $y}]
  }
}
foreach clock [list $::env(SPARE_CLOCK) $::env(SPARE_HCLK_CLOCK)] {
  if {![dict exists $flop_count $clock]} {
    error "spares: no scan flop on clock $clock"
  }
}
set hclk_flops [dict get $flop_count $::env(SPARE_HCLK_CLOCK)]
set hclk_point [list [microns [expr {$hclk_x / $hclk_flops}]] [microns [expr {$hclk_y / $hclk_flops}]]]

# the groups nearest the register slave take hclk flops, as many as hclk's share of the flops asks, one at least
set all_flops [expr {[tcl::mathop::+ {*}[dict values $flop_count]]}]
set hclk_groups [expr {max(1, int(ceil($count * double($hclk_flops) / $all_flops)))}]
set by_distance [lsort -real -index 0 [lmap point $points {
  lassign $point row column x y
  list [expr {abs($x + $group_width / 2 - [lindex $hclk_point 0]) + abs($y - [lindex $hclk_point 1])}] $row $column
}]]
set hclk_places {}
foreach entry [lrange $by_distance 0 [expr {$hclk_groups - 1}]] {
  lappend hclk_places "[lindex $entry 1]_[lindex $entry 2]"
}
puts "spares: $hclk_flops of $all_flops flops on $::env(SPARE_HCLK_CLOCK), $hclk_groups groups near them at\
  [format %.1f [lindex $hclk_point 0]] [format %.1f [lindex $hclk_point 1]] um"

set clock_nets [dict create]
foreach clock [list $::env(SPARE_CLOCK) $::env(SPARE_HCLK_CLOCK)] {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# groups: every gate input and flop data input on the group's tie cell; outputs open; scan inputs left to the stitching
set record [open $::env(FLOW_BUILD)/reports/4_spares.rpt w]
set cells 0
set spare_flops 0
set area 0.0
foreach point $points {
  lassign $point row column x y
  set group "spare_r${row}_c${column}"
  set clock [expr {"${row}_${column}" in $hclk_places ? $::env(SPARE_HCLK_CLOCK) : $::env(SPARE_CLOCK)}]
  set tie_net [odb::dbNet_create $block "${group}_tie"]
  set place_x $x
  set names {}
  set flop_number 0
  foreach cell $group_masters {
    set kind [kind_of [$cell getName]]
    if {$cell eq $flop_master} {
      set name "${group}_flop$flop_number"
      incr flop_number
    } else {
      set name "${group}_$kind"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {$cell eq $tie_master} {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      } elseif {$cell eq $flop_master} {
        switch -- $pin {
          CLK { $iterm connect [dict get $clock_nets $clock] }
          D { $iterm connect $tie_net }
          SE { $iterm connect $scan_enable }
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {$cell ne $flop_master} {
      $inst setDoNotTouch 1
    } else {
      incr spare_flops
    }
    $inst setOrient R0
    $inst setLocation [dbu $place_x] [dbu $y]
    $inst setPlacementStatus PLACED
    set place_x [expr {$place_x + [microns [$cell getWidth]]}]
    set area [expr {$area + [master_area $cell]}]
    lappend names $name
    incr cells
  }
  $tie_net setDoNotTouch 1
  puts $record "group $group clock $clock x [format %.3f $x] y [format %.3f $y] cells [join $names { }]"
}
puts $record "spares groups $count cells $cells flops $spare_flops area_um2 [format %.1f $area] pitch_um [format %.2f $pitch]"
close $record
puts "spares: $count groups, $cells cells, $spare_flops flops, [format %.1f $area] um2"

global_connect
write_checkpoint_files 4_spares
exit
