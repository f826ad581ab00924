# routing of the nets whose pins a metal-only change moved; every other net keeps its wires and vias

source $::env(FLOW_DIR)/common.tcl

set route_input $::env(ECO_ROUTE_INPUT)
set route_output $::env(ECO_ROUTE_OUTPUT)
set reports $::env(FLOW_BUILD)/reports
set started [clock seconds]

read_libraries
if {[file exists $build/$route_input.odb]} {
  read_db $build/$route_input.odb
} else {
  read_def $build/$route_input.def
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set cells_before [llength [$block getInsts]]

# layers of the change, as low-high
set route_layers $::env(ECO_ROUTE_LAYERS)
lassign [split $route_layers -] bottom_layer top_layer
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# changed nets: a name a line, or the patch record's lines "changed NAME"
set changed {}
set handle [open $::env(ECO_ROUTE_NETS)]
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 2 && [lindex $words 0] eq "changed"} {
    set name [lindex $words 1]
  } elseif {[llength $words] == 1} {
    set name [lindex $words 0]
  } else {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco route: $name is no signal net of $route_input"
  }
  lappend changed $net
}
close $handle
set changed [lsort -unique $changed]
if {$changed eq {}} {
  error "eco route: $::env(ECO_ROUTE_NETS) names no net"
}

# shapes of a wire: {via NAME X Y}, {wire LAYER X0 Y0 X1 Y1} or {patch LAYER X0 Y0 X1 Y1}
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      lappend shapes [list via [$via getName] $x $y]
    } else {
      set kind [expr {[$iterator isPatch] ? "patch" : "wire"}]
      lappend shapes [list $kind [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
        [$shape yMax]]
    }
  }
  return $shapes
}

# a via's boxes by layer, relative to its origin
set via_boxes [dict create]
proc via_boxes {name} {
  if {![dict exists $::via_boxes $name]} {
    set via [$::tech findVia $name]
    if {$via eq "NULL"} {
      set via [$::block findVia $name]
    }
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set ::via_boxes $name $boxes
  }
  return [dict get $::via_boxes $name]
}

# metal of the shapes as {LAYER X0 Y0 X1 Y1}, vias by their boxes
proc metal_boxes {shapes} {
  set boxes {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind name x y
      foreach box [via_boxes $name] {
        lassign $box layer x0 y0 x1 y1
        lappend boxes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    } else {
      lappend boxes [lrange $shape 1 end]
    }
  }
  return $boxes
}

# layers of a shape outside the change's layers; a V1 via's M1 pad lies on its pin and counts with V1
proc outside_layers {shape} {
  set found {}
  if {[lindex $shape 0] eq "via"} {
    set levels {}
    foreach box [via_boxes [lindex $shape 1]] {
      set layer [$::tech findLayer [lindex $box 0]]
      if {[$layer getType] eq "ROUTING"} {
        lappend levels [$layer getRoutingLevel]
      } else {
        set cut [$layer getName]
      }
    }
    set low [tcl::mathfunc::min {*}$levels]
    set high [tcl::mathfunc::max {*}$levels]
    if {$low < $::bottom_level - 1 || $high > $::top_level} {
      lappend found $cut
      foreach box [via_boxes [lindex $shape 1]] {
        set layer [$::tech findLayer [lindex $box 0]]
        if {[$layer getType] eq "ROUTING" && ([$layer getRoutingLevel] > $::top_level
            || [$layer getRoutingLevel] < $::bottom_level - 1)} {
          lappend found [$layer getName]
        }
      }
    }
  } else {
    set level [[$::tech findLayer [lindex $shape 1]] getRoutingLevel]
    if {$level < $::bottom_level || $level > $::top_level} {
      lappend found [lindex $shape 1]
    }
  }
  return $found
}

proc shapes_outside {shapes} {
  set found {}
  foreach shape $shapes {
    lappend found {*}[outside_layers $shape]
  }
  return [lsort -unique $found]
}

# cells by 10 um square, fill aside, and port shapes, to find the pins under a wire
set square [dbu 10.0]
set cells_by_square [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} continue
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $square}]} {$x <= [$box xMax] / $square} {incr x} {
    for {set y [expr {[$box yMin] / $square}]} {$y <= [$box yMax] / $square} {incr y} {
      dict lappend cells_by_square $x,$y $inst
    }
  }
}
set port_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend port_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bterm]
    }
  }
}

proc meets {a0 b0 a1 b1 c0 d0 c1 d1} {
  return [expr {$a0 <= $c1 && $a1 >= $c0 && $b0 <= $d1 && $b1 >= $d0}]
}

# pins, as instance/pin or port names, whose shapes meet metal of the net's wire, with the net that each is on
proc touched_pins {net} {
  set found [dict create]
  foreach box [metal_boxes [wire_shapes $net]] {
    lassign $box layer x0 y0 x1 y1
    set insts {}
    for {set x [expr {$x0 / $::square}]} {$x <= $x1 / $::square} {incr x} {
      for {set y [expr {$y0 / $::square}]} {$y <= $y1 / $::square} {incr y} {
        if {[dict exists $::cells_by_square $x,$y]} {
          lappend insts {*}[dict get $::cells_by_square $x,$y]
        }
      }
    }
    foreach inst [lsort -unique $insts] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        foreach geometry [$iterm getGeometries] {
          lassign $geometry pin_layer rect
          if {[$pin_layer getName] eq $layer
              && [meets $x0 $y0 $x1 $y1 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
            dict set found "[$inst getName]/[[$iterm getMTerm] getName]" [$iterm getNet]
            break
          }
        }
      }
    }
    foreach port $::port_boxes {
      lassign $port port_layer c0 d0 c1 d1 bterm
      if {$port_layer eq $layer && [meets $x0 $y0 $x1 $y1 $c0 $d0 $c1 $d1]} {
        dict set found [$bterm getName] [$bterm getNet]
      }
    }
  }
  return $found
}

# Kinds: a net without wires is new; a net whose wires reach a pin that left it is routed anew within the
# change's layers; any other keeps its wires, and the router joins its new pins to them.
set kind [dict create]
set shapes_before [dict create]
foreach net $changed {
  set name [$net getName]
  set shapes [wire_shapes $net]
  dict set shapes_before $name $shapes
  if {$shapes eq {}} {
    dict set kind $name new
    continue
  }
  set left {}
  dict for {pin pin_net} [touched_pins $net] {
    if {$pin_net ne $net} {
      lappend left $pin
    }
  }
  if {$left ne {}} {
    dict set kind $name whole
    puts "eco route: $name reaches [join $left {, }], which left it; its wires go"
    odb::dbWire_destroy [$net getWire]
  } else {
    dict set kind $name branch
  }
}

# Every other signal net is held as a special net: the router keeps its wires as they are and routes around them.
set held {}
set free [dict create]
foreach net $changed {
  dict set free [$net getName] 1
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $free [$net getName]]} continue
  $net setSpecial
  lappend held $net
}
set freed {}

# guides for the nets without wires; they only steer the detailed route, so overflow is taken
set_routing_layers -signal $route_layers
global_route -allow_congestion

proc violations {report} {
  if {![file exists $report]} {
    error "eco route: the router wrote no report of its violations"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [list [regexp -all -line {^violation type:} $text] [lsort -unique [regexp -all -inline {net:\S+} $text]]]
}

# a held net that stands in the way is freed: it may move, and counts as rerouted
proc free_net {net} {
  dict set ::shapes_before [$net getName] [wire_shapes $net]
  set ::held [lsearch -all -inline -not -exact $::held $net]
  $net clearSpecial
  lappend ::freed $net
  puts "eco route: [$net getName] is freed for the router"
}

proc highest_level {nets} {
  set level $::top_level
  foreach net $nets {
    foreach shape [wire_shapes $net] {
      foreach box [metal_boxes [list $shape]] {
        set level [expr {max($level, [[$::tech findLayer [lindex $box 0]] getRoutingLevel])}]
      }
    }
  }
  return $level
}

proc layer_at {level} {
  foreach layer [$::tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level} {
      return [$layer getName]
    }
  }
}

# Detailed route of the given nets with every other net held, changed nets too. The top layer is the highest
# that their wires already use, since the router routes anew a net that has wire above it. A call that leaves
# violations is run again; from the third call on, held nets that the violations name are freed first.
proc route_nets {nets report {calls 0}} {
  if {$calls == 0} {
    set calls $::env(ROUTE_CALLS)
  }
  set others {}
  foreach net [concat $::changed $::freed] {
    if {$net ni $nets} {
      $net setSpecial
      lappend others $net
    }
  }
  set first_freed [llength $::freed]
  set call 1
  set count -1
  while {$call <= $calls} {
    set top [layer_at [highest_level [concat $nets [lrange $::freed $first_freed end]]]]
    file delete -force $report
    detailed_route -output_drc $report -bottom_routing_layer $::bottom_layer -top_routing_layer $top -verbose 1
    lassign [violations $report] count names
    puts "eco route: call $call up to $top, $count violations left"
    if {$count == 0} break
    if {$call > 1} {
      foreach name $names {
        set net [$::block findNet [string range $name 4 end]]
        if {$net ne "NULL" && $net in $::held} {
          free_net $net
        }
      }
    }
    incr call
  }
  foreach net $others {
    $net clearSpecial
  }
  return $count
}

# shapes that a net gained or lost, as {gained lost}
proc shape_changes {before after} {
  set count [dict create]
  foreach shape $after {
    dict incr count $shape
  }
  set lost {}
  foreach shape $before {
    if {[dict exists $count $shape] && [dict get $count $shape] > 0} {
      dict incr count $shape -1
    } else {
      lappend lost $shape
    }
  }
  set gained {}
  dict for {shape left} $count {
    for {set index 0} {$index < $left} {incr index} {
      lappend gained $shape
    }
  }
  return [list $gained $lost]
}

# boxes {X0 Y0 X1 Y1} that cover the die but the holes, in columns between the holes' edges
proc boxes_around_holes {holes} {
  set die [$::block getDieArea]
  set xs [list [$die xMin] [$die xMax]]
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    lappend xs [expr {max([$die xMin], min([$die xMax], $x0))}] [expr {max([$die xMin], min([$die xMax], $x1))}]
  }
  set xs [lsort -integer -unique $xs]
  set boxes {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$x0 < $right && $x1 > $left} {
        lappend spans [list $y0 $y1]
      }
    }
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend boxes [list $left $y $right $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < [$die yMax]} {
      lappend boxes [list $left $y $right [$die yMax]]
    }
  }
  return $boxes
}

# Blockages on every layer above the change's, up to the nets' highest, with a hole around each of their own
# shapes there: their old wires stay, and their new pins join them within the change's layers.
proc block_above {nets} {
  set margin [dbu 0.1]
  set holes [dict create]
  foreach net $nets {
    foreach box [metal_boxes [wire_shapes $net]] {
      lassign $box layer x0 y0 x1 y1
      dict lappend holes $layer [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
        [expr {$y1 + $margin}]]
    }
  }
  set highest [highest_level $nets]
  set blockages {}
  set level 0
  foreach layer [$::tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      set level [$layer getRoutingLevel]
      set blocked [expr {$level > $::top_level && $level <= $highest}]
    } elseif {[$layer getType] eq "CUT"} {
      set blocked [expr {$level >= $::top_level && $level < $highest}]
    } else {
      continue
    }
    if {!$blocked} continue
    set name [$layer getName]
    foreach box [boxes_around_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]] {
      lappend blockages [odb::dbObstruction_create $::block $layer {*}$box]
    }
  }
  return $blockages
}

# first the nets that keep to the change's layers, then the branches of nets whose wires reach beyond them
set low_nets {}
set high_nets {}
foreach net $changed {
  set name [$net getName]
  if {[dict get $kind $name] eq "branch" && [shapes_outside [dict get $shapes_before $name]] ne {}} {
    lappend high_nets $net
  } else {
    lappend low_nets $net
  }
}
if {$low_nets ne {}} {
  route_nets $low_nets $reports/${route_output}_low_drc.rpt
}

# Held wires on the blocked layers count as violations in this call, so its count is not read; the check below
# counts again without the blockages.
if {$high_nets ne {}} {
  puts "eco route: [llength $high_nets] branches beyond $route_layers, under blockages that the count includes"
  set blockages [block_above $high_nets]
  route_nets $high_nets $reports/${route_output}_high_drc.rpt 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# The router's own check of every changed and freed net against the held design. A branch that still changed
# shapes beyond the change's layers is routed anew within them, without its old wires, and checked again.
while {1} {
  set violations [route_nets [concat $changed $freed] $reports/${route_output}_drc.rpt]
  set anew {}
  foreach net $high_nets {
    set name [$net getName]
    if {[dict get $kind $name] ne "branch"} continue
    lassign [shape_changes [dict get $shapes_before $name] [wire_shapes $net]] gained lost
    set outside [shapes_outside [concat $gained $lost]]
    if {$outside ne {}} {
      puts "eco route: the branch of $name changes [join $outside {, }]; the net is routed anew"
      dict set kind $name whole
      odb::dbWire_destroy [$net getWire]
      lappend anew $net
    }
  }
  if {$anew eq {}} break
  global_route -allow_congestion
  route_nets $anew $reports/${route_output}_anew_drc.rpt
}
if {$violations != 0} {
  error "eco route: $violations violations left, see $reports/${route_output}_drc.rpt"
}
foreach net $held {
  $net clearSpecial
}
if {[llength [$block getInsts]] != $cells_before} {
  error "eco route: the router changed the cell count from $cells_before to [llength [$block getInsts]]"
}

write_checkpoint_files $route_output
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $build/$route_output.v

# rerouted nets: kind, pins, layers beyond the change's that the old wires had, and masks that changed
proc cut_layer {via_name} {
  foreach box [via_boxes $via_name] {
    if {[[$::tech findLayer [lindex $box 0]] getType] eq "CUT"} {
      return [lindex $box 0]
    }
  }
}
proc add_amount {table layer amount} {
  upvar $table lengths
  dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + $amount}]
}
set masks {}
set before_lengths [dict create]
set after_lengths [dict create]
set handle [open $reports/$route_output.rerouted w]
puts $handle "# net kind pins layers_beyond_${route_layers}_before masks_changed"
foreach net [concat $changed $freed] {
  set name [$net getName]
  set after [wire_shapes $net]
  if {$net in $freed} {
    dict set kind $name freed
  }
  set before [dict get $shapes_before $name]
  lassign [shape_changes $before $after] gained lost
  set changed_masks [shapes_outside [concat $gained $lost]]
  lappend masks {*}$changed_masks
  foreach {shapes table} [list $before before_lengths $after after_lengths] {
    foreach shape $shapes {
      if {[lindex $shape 0] eq "wire"} {
        lassign $shape wire layer x0 y0 x1 y1
        add_amount $table $layer [expr {abs(($x1 - $x0) - ($y1 - $y0))}]
      } elseif {[lindex $shape 0] eq "via"} {
        add_amount $table [cut_layer [lindex $shape 1]] 1
      }
    }
  }
  set outside [shapes_outside $before]
  puts $handle [format "%-40s %-6s %4d %-16s %s" $name [dict get $kind $name] \
    [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
    [expr {$outside eq {} ? "-" : [join $outside ,]}] [expr {$changed_masks eq {} ? "-" : [join $changed_masks ,]}]]
}
close $handle

# wire of the rerouted nets per layer before and after, in um on metal and in vias on cut layers
set handle [open $reports/$route_output.wire w]
puts $handle "# layer before after added"
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![dict exists $before_lengths $name] && ![dict exists $after_lengths $name]} continue
  set before [expr {[dict exists $before_lengths $name] ? [dict get $before_lengths $name] : 0}]
  set after [expr {[dict exists $after_lengths $name] ? [dict get $after_lengths $name] : 0}]
  if {[$layer getType] eq "ROUTING"} {
    puts $handle [format "%-4s %9.3f %9.3f %9.3f" $name [microns $before] [microns $after] \
      [microns [expr {$after - $before}]]]
  } else {
    puts $handle [format "%-4s %9d %9d %9d" $name $before $after [expr {$after - $before}]]
  }
}
close $handle

set masks [lsort -unique $masks]
set handle [open $reports/$route_output.record w]
puts $handle "nets_rerouted [expr {[llength $changed] + [llength $freed]}]"
foreach name {new branch whole} {
  puts $handle "nets_$name [llength [lsearch -all -exact [dict values $kind] $name]]"
}
puts $handle "nets_freed [llength $freed]"
puts $handle "router_violations $violations"
puts $handle "masks_beyond_$route_layers [expr {$masks eq {} ? "none" : [join $masks ,]}]"
puts $handle "seconds [expr {[clock seconds] - $started}]"
close $handle
puts "eco route: [llength $changed] changed and [llength $freed] freed nets routed, 0 violations, masks beyond\
  $route_layers changed: [expr {$masks eq {} ? "none" : [join $masks {, }]}]"
exit
