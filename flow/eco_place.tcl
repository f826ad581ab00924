# placement and routing steps of an ECO that keeps its start's cells and fill in place

# fillers whose place overlaps any of the boxes {x0 y0 x1 y1} in dbu are removed; each is returned as
# {name master x y orient}, so that those not taken by a new cell can be put back as they were
proc clear_fill_in_boxes {boxes} {
  set block [ord::get_db_block]
  set bucket [dbu 5.0]
  set grid [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} continue
    set box [$inst getBBox]
    dict lappend grid "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" $inst
  }

  set removed [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set column [expr {$x0 / $bucket - 1}]} {$column <= $x1 / $bucket} {incr column} {
      for {set row [expr {$y0 / $bucket - 1}]} {$row <= $y1 / $bucket} {incr row} {
        if {![dict exists $grid "$column,$row"]} continue
        foreach inst [dict get $grid "$column,$row"] {
          set name [$inst getName]
          if {[dict exists $removed $name]} continue
          set filler [$inst getBBox]
          if {[$filler xMin] < $x1 && [$filler xMax] > $x0 && [$filler yMin] < $y1 && [$filler yMax] > $y0} {
            dict set removed $name $inst
          }
        }
      }
    }
  }
  set records {}
  foreach name [lsort [dict keys $removed]] {
    set inst [dict get $removed $name]
    lappend records [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
  return $records
}

# removed fillers that no moved cell overlaps go back under their own names; the names of the others are returned
proc restore_fill {records moved} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set bucket [dbu 5.0]
  set grid [dict create]
  foreach inst $moved {
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $bucket}]} {$column <= [$box xMax] / $bucket} {incr column} {
      for {set row [expr {[$box yMin] / $bucket}]} {$row <= [$box yMax] / $bucket} {incr row} {
        dict lappend grid "$column,$row" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set taken {}
  foreach record $records {
    lassign $record name master_name x y orient
    set master [$db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set overlapped 0
    set key "[expr {$x / $bucket}],[expr {$y / $bucket}]"
    foreach key [list "[expr {$x / $bucket}],[expr {$y / $bucket}]" "[expr {$x1 / $bucket}],[expr {$y / $bucket}]"] {
      if {![dict exists $grid $key]} continue
      foreach box [dict get $grid $key] {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x && $by0 < $y1 && $by1 > $y} {
          set overlapped 1
          break
        }
      }
      if {$overlapped} break
    }
    if {$overlapped} {
      lappend taken $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $taken
}

# a box around each cell's present place, widened by margin on every side
proc boxes_around {insts margin_um} {
  set margin [dbu $margin_um]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

# legalisation that moves only the given cells: every other placed cell, fill too, is locked meanwhile
proc legalise_only {movable} {
  set block [ord::get_db_block]
  set moving [dict create]
  foreach inst $movable {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# gaps left by removed fill get new fillers of their own names
proc refill {prefix} {
  filler_placement -prefix $prefix $::env(FILL_CELLS)
  global_connect
}

# detailed route after an incremental global route; a pin without access (DRT-1231) on a net that was not
# touched has that net's wires destroyed and the route run again
proc route_touched {report_name} {
  set block [ord::get_db_block]
  set report $::env(FLOW_BUILD)/reports/$report_name
  set call 1
  set retries 0
  set violations -1
  set more_nets 0
  while {$call <= $::env(ROUTE_CALLS)} {
    file delete -force $report
    if {[catch {detailed_route -output_drc $report \
        -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(ROUTE_TOP_LAYER) -verbose 1} message]} {
      if {![string match *DRT-1231* $message] || ![regexp {No access point for (.+)\.\s+[0-9]+ pins? ha} $message -> pin]} {
        error $message
      }
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [incr retries] > 20} {
        error "eco: $message"
      }
      puts "eco: no access to $pin, the wires of [[$iterm getNet] getName] go too"
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr more_nets
      continue
    }
    if {![file exists $report]} {
      error "eco: the router wrote no report of its violations"
    }
    set handle [open $report]
    set violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    puts "eco: detailed route call $call, $violations violations left"
    if {$violations == 0} break
    incr call
  }
  if {$violations != 0} {
    error "eco: [expr {$violations < 0 ? "no detailed route ran" : "$violations router violations left"}] after $::env(ROUTE_CALLS) calls"
  }
  return $more_nets
}

# pins of a net with their cells' masters and places, to tell which nets an edit touched
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getOrigin] \
      [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_net_pins {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set found [$net getName] [net_pins $net]
  }
  return $found
}

# nets that are new, or whose pins changed or moved, since the given record
proc touched_nets {before} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    lappend touched $net
  }
  return $touched
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
