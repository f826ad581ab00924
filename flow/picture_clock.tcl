# picture of the clk tree over the floorplan from a placed or routed DEF: trunk, taps, gates, pads and buffers

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]

# um a pixel
set resolution 0.2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the clk network by connection from the port: buffers, inverters and clock gates pass the clock on,
# every other load is a sink
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "clock picture: no clk port"
}
set tree_cells {}
set sink_count 0
set nets [list [$clock_port getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      incr sink_count
      continue
    }
    lappend tree_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# classes by name; an SRAM's gate drives its macro alone
set classes [dict create trunk {} tap {} gate_tap {} gate {} macro_gate {} pad {} buffer {} leaf {}]
foreach inst $tree_cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clktrunk_* $name]} {
    set class trunk
  } elseif {[string match clktap_*_gates $name]} {
    set class gate_tap
  } elseif {[string match clktap_* $name]} {
    set class tap
  } elseif {[string match clkpad_* $name]} {
    set class pad
  } elseif {[string match ICG* $master]} {
    set class gate
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set class macro_gate
      }
    }
  } elseif {[regexp {^clkbuf_(leaf|macro)_} $name]} {
    set class leaf
  } else {
    set class buffer
  }
  dict lappend classes $class $inst
}
if {![llength [dict get $classes trunk]] || ![llength [dict get $classes tap]]} {
  error "clock picture: no clktrunk_* or clktap_* cells on the clk network"
}

# the trunk nets: from the port to the root, and from the root and the trunk buffers to their loads
set trunk_nets [list [[$clock_port getNet] getName]]
foreach inst [dict get $classes trunk] {
  lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
}
set routed 1
foreach name $trunk_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    set routed 0
  }
}

# branch labels: the taps of one branch share a label, and branches whose labels would overlap are joined
set taps [dict create]
foreach inst [concat [dict get $classes tap] [dict get $classes gate_tap]] {
  regexp {^clktap_(.+?)(_gates)?$} [$inst getName] -> branch
  lassign [inst_centre $inst] x y
  if {![dict exists $taps $branch] || $x > [lindex [dict get $taps $branch] 0]} {
    dict set taps $branch [list $x $y]
  }
}
set branches {}
dict for {branch place} $taps {
  lappend branches [concat $branch $place]
}
# a label of size 8 is about 14 pixels high and 80 wide
set label_height [expr {14 * $resolution}]
set label_width [expr {80 * $resolution}]
set groups {}
foreach entry [lsort -real -index 2 $branches] {
  lassign $entry branch x y
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] members group_x group_south group_north
    if {abs($x - $group_x) < $label_width && $y - $group_north < $label_height} {
      lappend members $branch
      lset groups $index [list $members [expr {max($x, $group_x)}] $group_south $y]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list [list $branch] $x $y $y]
  }
}

# marks and colours of each class, drawn from the leaves up so that the trunk lies on top; the marks are
# escaped because Tcl reads a script in the system encoding, which is not UTF-8 where LANG is unset
set styles {
  leaf       {"\u25cf" #00b0b0 3 "leaf buffer"}
  buffer     {"\u25cf" #4a8cff 6 "tree buffer"}
  pad        {"\u25a0" #ff50ff 5 "balance pad"}
  gate       {"\u25b2" #40e040 7 "clock gate"}
  macro_gate {"\u25bc" #40e040 9 "SRAM clock gate"}
  gate_tap   {"\u25c6" #ffd700 9 "gate tap"}
  tap        {"\u25cf" #ffd700 9 "tap"}
  trunk      {"\u25a0" #ff4040 12 "root and trunk"}
}

proc draw_clock_tree {} {
  global block classes styles trunk_nets routed groups resolution sink_count
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # macros by name, faint
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [inst_centre $inst] x y
      gui::add_label $x $y [lindex [split [$inst getName] "./"] 0] center #606060 8
    }
  }

  # trunk wires, or flight lines where the nets are unrouted, in the red highlight group
  foreach name $trunk_nets {
    gui::highlight_net $name 4
  }

  dict for {class style} $styles {
    lassign $style mark colour size
    foreach inst [dict get $classes $class] {
      lassign [inst_centre $inst] x y
      gui::add_label $x $y $mark center $colour $size
    }
  }

  # names of the branches beside their taps, of the trunk buffers beside them, and the port
  set gap [expr {10 * $resolution}]
  foreach group $groups {
    lassign $group members x south north
    set y [expr {($south + $north) / 2.0}]
    set text [expr {[llength $members] > 2 ? "[lindex $members 0] to [lindex $members end]" : [join $members ", "]}]
    gui::add_label [expr {$x + $gap}] $y $text "left center" #ffd700 8
  }
  foreach inst [dict get $classes trunk] {
    lassign [inst_centre $inst] x y
    set text [string map {clktrunk_root root clktrunk_ "trunk "} [$inst getName]]
    gui::add_label [expr {$x - $gap}] $y $text "right center" #ff4040 8
  }
  set die [$block getDieArea]
  set die_west [microns [$die xMin]]
  set die_south [microns [$die yMin]]
  set die_east [microns [$die xMax]]
  set die_north [microns [$die yMax]]
  set pin_box [[lindex [$::clock_port getBPins] 0] getBBox]
  gui::add_label [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [expr {$die_south - $gap / 2}] clk "top center" white 8

  # legend in two rows of five columns and a caption, in a band under the die
  set line [expr {16 * $resolution}]
  set column [expr {($die_east - $die_west - 4 * $gap) / 5.0}]
  set entries {}
  foreach class [lreverse [dict keys $styles]] {
    lassign [dict get $styles $class] mark colour size label
    lappend entries "$mark $label ([llength [dict get $classes $class]])" $colour
  }
  lappend entries "\u2014 trunk [expr {$routed ? {wires} : {flight lines}}]" #ff4040
  set index 0
  foreach {text colour} $entries {
    set x [expr {$die_west + 2 * $gap + ($index % 5) * $column}]
    set y [expr {$die_south - (2.5 + $index / 5) * $line}]
    gui::add_label $x $y $text "left center" $colour 8
    incr index
  }
  set stage [file rootname [file tail $::env(PICTURE_DEF)]]
  gui::add_label [expr {$die_west + 2 * $gap}] [expr {$die_south - 4.5 * $line}] \
    "clk tree of [$block getName] at $stage: [llength $::tree_cells] tree cells, $sink_count sinks; other cells hidden" \
    "left center" #c0c0c0 8

  save_image -area [list [expr {$die_west - $gap}] [expr {$die_south - 5.5 * $line}] [expr {$die_east + $gap}] \
    [expr {$die_north + $gap}]] -resolution $resolution $::env(PICTURE_PNG)
}

# the display controls need the layout window, which opens offscreen for the one script and closes
file delete -force $::env(PICTURE_PNG)
gui::show {
  if {[catch draw_clock_tree message]} {
    set ::picture_error $message
  }
} false
if {[info exists picture_error]} {
  error "clock picture: $picture_error"
}
if {![file exists $::env(PICTURE_PNG)]} {
  error "clock picture: no image written"
}
puts "clock picture: [llength $tree_cells] cells of the clk network, $sink_count sinks, trunk [expr {$routed ? {routed} : {unrouted}}]"
dict for {class cells} $classes {
  puts "clock picture: $class [llength $cells]"
}
exit
