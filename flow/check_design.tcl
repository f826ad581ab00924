# design checks of one mode: constraints that match nothing, unconstrained endpoints, macro placement, supply pins

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set mode $::env(CHECK_MODE)
set failures 0

proc fail {text} {
  puts "FAIL $::mode: $text"
  incr ::failures
}

# queries that find nothing, and the exceptions as written
set ::empty_queries {}
set ::exceptions {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
foreach command {set_false_path set_max_delay set_multicycle_path} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND $args]
    ::checked_COMMAND {*}$args
  }]
}
read_constraints $::env(CHECK_SDC)
estimate_parasitics -placement

foreach query $::empty_queries {
  fail "constraint query matches nothing: $query"
}

# each exception must cover a path of this mode; a hold-only exception covers the same paths as their setup side
proc selection {arguments} {
  set chosen {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to}} {
      lappend chosen $word [lindex $arguments [incr i]]
    }
  }
  return $chosen
}
proc readable {arguments} {
  return [lmap word $arguments {
    if {[string match -* $word] || [catch {lmap object $word {get_full_name $object}} names]} {
      set word
    } else {
      set names
    }
  }]
}

foreach exception $::exceptions {
  lassign $exception command arguments
  set paths [find_timing_paths {*}[selection $arguments] -path_delay max -unconstrained -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "$command [readable $arguments] covers no path"
  }
}
puts "CHECK $mode: [llength $::exceptions] exceptions, [llength $::empty_queries] empty queries"

# An SRAM whose clock gate the mode's case analysis holds off, enable and test enable both 0, takes no clock
# edge in that mode: its clock pin is unclocked, and its inputs and the registers that it alone feeds have no
# check. Those pins, and no others, may stand in check_setup's lists.
proc held_off_sram {cell} {
  if {![get_property $cell is_memory]} {
    return 0
  }
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $::env(MACRO_CLOCK_PIN)"]
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return 0
  }
  set gate [get_cells -quiet -of_objects $driver]
  if {![get_property $gate is_clock_gate]} {
    return 0
  }
  foreach input {ENA SE} {
    if {[sta::pin_sim_logic_value [get_pins -quiet -of_objects $gate -filter "lib_pin_name == $input"]] ne "0"} {
      return 0
    }
  }
  return 1
}

proc behind_held_off_sram {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  if {[held_off_sram [get_cells -quiet -of_objects $pin]]} {
    return 1
  }
  # a register's data pin driven by such an SRAM's output, through buffers and inverters
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_cells -quiet -of_objects $driver]
    if {[held_off_sram $cell]} {
      return 1
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return 0
    }
    set pin [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      return 0
    }
  }
  return 0
}

# every endpoint constrained, every input and output with its delay
set setup_report $::env(FLOW_BUILD)/reports/check_setup_$mode.rpt
check_setup -verbose > $setup_report
set handle [open $setup_report]
set findings [string trim [read $handle]]
close $handle
set warning ""
set held_off 0
foreach line [concat [split $findings "\n"] [list "Warning: end"]] {
  if {[string match Warning* $line]} {
    if {$warning ne "" && ($others || !$items)} {
      fail "check_setup: $warning ($others of $items listed not behind a held-off SRAM, such as $example)"
    }
    set warning $line
    set items 0
    set others 0
    set example ""
  } elseif {[string trim $line] ne ""} {
    incr items
    if {[behind_held_off_sram [string trim $line]]} {
      incr held_off
    } else {
      incr others
      if {$example eq ""} {
        set example [string trim $line]
      }
    }
  }
}
if {$held_off} {
  puts "CHECK $mode: $held_off pins of SRAMs whose clock gate case analysis holds off, or of registers that only they feed, in check_setup's lists"
}

# macros: placed and fixed inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [macro_instances]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % max($grid, 1) || $y % max($grid, 1)} {
    fail "macro $name is off the manufacturing grid"
  }
  set symmetry [[$inst getMaster] getSymmetryX]
  if {[$inst getOrient] in {MY R180} && ![[$inst getMaster] getSymmetryY]} {
    fail "macro $name is [$inst getOrient] without Y symmetry"
  }
  if {[$inst getOrient] in {MX R180} && !$symmetry} {
    fail "macro $name is [$inst getOrient] without X symmetry"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set b [$other getBBox]
    if {[$box xMax] > [$b xMin] && [$b xMax] > [$box xMin] && [$box yMax] > [$b yMin] && [$b yMax] > [$box yMin]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "CHECK $mode: [llength $macros] macros"

# supply pins: each on a supply net of its kind, and each net joined to the grid
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
# cells join the rails only once legalised; before that the grid alone is checked
set grid_options [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} joined] || !$joined} {
    fail "supply net $net has shapes or pins cut off from its grid"
  }
}
puts "CHECK $mode: $supply_pins supply pins"

if {$failures} {
  puts "CHECK $mode: FAILED with $failures findings"
  exit 1
}
puts "CHECK $mode: PASS"
exit 0
