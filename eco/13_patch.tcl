# functional patch of the released routed database: the patched netlist's cones of new registers and changed
# ports copied in, dead gates swept, new cells placed in free sites, new flops on the clock tree and the scan
# chains, touched nets routed again

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_place.tcl

set ::clock_tree_built 1
read_scenes $::env(ECO_START)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set prefix $::env(ECO_PREFIX)

proc sequential {master_name} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master_name]
}

# names as the database keeps them: a register's bus index escaped, its type suffix dropped for matching
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc register_key {name} {
  return [lindex [split [string map {\\ ""} $name] "$"] 0]
}

proc plain_name {name} {
  return [regsub -all {[^A-Za-z0-9_]} $name _]
}

# patched netlist: cells with their pins, the driver of each net, the input ports
set handle [open $::env(ECO_NETLIST)]
set text [read $handle]
close $handle

set input_ports [dict create]
foreach {whole range names} [regexp -all -inline {\n\s*input\s+(\[[0-9]+:[0-9]+\]\s*)?([^;]+);} $text] {
  foreach name [split $names ","] {
    set name [string trim $name]
    if {[regexp {\[([0-9]+):([0-9]+)\]} $range -> high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set input_ports "$name\[$bit\]" 1
      }
    } else {
      dict set input_ports $name 1
    }
  }
}

set cell_master [dict create]
set cell_pins [dict create]
set driver [dict create]
foreach statement [split [string map {");" "\x01"} $text] "\x01"] {
  set statement [string range $statement [expr {[string last ";" $statement] + 1}] end]
  if {![regexp {^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$} $statement -> master name body]} continue
  if {$master in {module endmodule}} continue
  set name [string range [string map {\\ ""} $name] 0 end]
  set master_db [$db findMaster $master]
  if {$master_db eq "NULL"} {
    error "patch: cell $name of unknown master $master in the patched netlist"
  }
  dict set cell_master $name $master
  set pins {}
  foreach {whole pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
    set net [string trim $net]
    lappend pins $pin $net
    set mterm [$master_db findMTerm $pin]
    if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT" && ![string match "\{*" $net]} {
      dict set driver $net [list $name $pin]
    }
  }
  dict set cell_pins $name $pins
}
puts "patch: [dict size $cell_master] cells in the patched netlist"

# registers on both sides, matched by name
set start_registers [dict create]
foreach inst [$block getInsts] {
  if {[sequential [[$inst getMaster] getName]]} {
    dict set start_registers [register_key [$inst getName]] $inst
  }
}
set patched_registers [dict create]
set new_registers {}
dict for {name master} $cell_master {
  if {![sequential $master]} continue
  set key [register_key $name]
  dict set patched_registers $key $name
  if {![dict exists $start_registers $key]} {
    lappend new_registers $name
  }
}
set new_registers [lsort -dictionary $new_registers]
foreach key [dict keys $start_registers] {
  if {![dict exists $patched_registers $key]} {
    error "patch: register $key of the start has no counterpart in the patched netlist"
  }
}
puts "patch: [llength $new_registers] new registers"

# copies
set net_map [dict create]
set new_insts {}
set new_flops {}

proc new_net {name} {
  set block [ord::get_db_block]
  set net_name "$::prefix[plain_name $name]"
  if {[$block findNet $net_name] ne "NULL"} {
    error "patch: net $net_name exists already"
  }
  return [odb::dbNet_create $block $net_name]
}

proc master_of {name} {
  return [$::db findMaster [dict get $::cell_master $name]]
}

# an input port's signal inside the layout: the output of its port buffer, or the port net where the flow
# left it unbuffered (test_mode); an input that release 1.0 left unread gets a port buffer of its own
proc port_signal {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "patch: no port $port in the layout"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $::env(PORT_BUFFER)] "$::prefix[plain_name buffer_$port]"]
    lappend ::new_insts $buffer
    [$buffer findITerm A] connect $net
    set output [new_net "input_$port"]
    [$buffer findITerm Y] connect $output
    return $output
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# the layout net that carries a net of the patched netlist, copying the cell that drives it where needed
proc layout_net {net} {
  if {[dict exists $::net_map $net]} {
    return [dict get $::net_map $net]
  }
  if {[dict exists $::input_ports $net]} {
    dict set ::net_map $net [port_signal $net]
    return [dict get $::net_map $net]
  }
  if {![dict exists $::driver $net]} {
    error "patch: net $net of the patched netlist has no driver that the patch can follow"
  }
  lassign [dict get $::driver $net] cell pin
  set master [dict get $::cell_master $cell]
  if {[sequential $master]} {
    set key [register_key $cell]
    if {[dict exists $::start_registers $key]} {
      set inst [dict get $::start_registers $key]
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net $net]
      }
      dict set ::net_map $net [$iterm getNet]
    } else {
      copy_register $cell
    }
  } elseif {[[master_of $cell] isBlock]} {
    error "patch: net $net comes from macro $cell, which the patch does not follow"
  } else {
    copy_cell $cell
  }
  return [dict get $::net_map $net]
}

# a logic cell: outputs first, so that its inputs' cones find them
proc copy_cell {cell} {
  set master [master_of $cell]
  set inst [odb::dbInst_create $::block $master "$::prefix[plain_name $cell]"]
  lappend ::new_insts $inst
  set inputs {}
  foreach {pin net} [dict get $::cell_pins $cell] {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set layout [new_net $net]
      $iterm connect $layout
      dict set ::net_map $net $layout
    } else {
      lappend inputs $iterm $net
    }
  }
  foreach {iterm net} $inputs {
    $iterm connect [layout_net $net]
  }
}

# a new register becomes its scan twin, named as synthesis named it; clock, scan input and scan enable
# are joined once it is placed
proc copy_register {cell} {
  set twin [scan_twin [dict get $::cell_master $cell]]
  if {$twin eq ""} {
    error "patch: new register $cell is a [dict get $::cell_master $cell], which has no scan twin"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $twin] [database_name $cell]]
  lappend ::new_insts $inst
  lappend ::new_flops [list $inst $cell]
  set pins [dict get $::cell_pins $cell]
  set output [dict get $pins QN]
  set layout [new_net $output]
  [$inst findITerm QN] connect $layout
  dict set ::net_map $output $layout
  [$inst findITerm D] connect [layout_net [dict get $pins D]]
}

set pins_before [signal_net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
global_route -start_incremental

# cones of the new registers
foreach cell $new_registers {
  if {[dict get $cell_master $cell] ne "" && [string match ICG* [dict get $cell_master $cell]]} {
    error "patch: new clock gate $cell, which the patch does not place on the clock tree"
  }
  if {![dict exists $net_map [dict get [dict get $cell_pins $cell] QN]]} {
    copy_register $cell
  }
}

# cones of the changed output ports, each joined at its port buffer's input
set unloaded {}
foreach port $::env(ECO_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "patch: no port $port in the layout"
  }
  set port_net [$bterm getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "patch: port $port has no port buffer"
  }
  set root [layout_net $port]
  set input [$buffer findITerm A]
  lappend unloaded [[$input getNet] getName]
  $input disconnect
  $input connect $root
}
puts "patch: [llength $new_insts] cells copied, [llength $new_flops] of them registers"

# dead gates: logic whose outputs no longer reach a pin, swept back from the nets that lost their loads
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      return 1
    }
  }
  return 0
}

set removed {}
while {[llength $unloaded] > 0} {
  set net [$block findNet [lindex $unloaded 0]]
  set unloaded [lrange $unloaded 1 end]
  if {$net eq "NULL" || [has_loads $net]} continue
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [sequential [$master getName]]} continue
    set live 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set live 1
      }
    }
    if {$live} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL" || [$input isSpecial]} continue
      $iterm disconnect
      lappend unloaded [$input getName]
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
puts "patch: [llength $removed] dead cells swept"

# places: each new cell at the mean of the cells that it shares a net with, the start's cells fixed;
# clock and scan nets, which are not joined yet, and wide nets do not pull
set positions [dict create]
set neighbours [dict create]
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_insts {
  set points {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $new_names [$neighbour getName]]} {
        lappend moving [$neighbour getName]
      } else {
        set box [$neighbour getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  dict set neighbours [$inst getName] [list $points $moving]
  if {[llength $points] > 0} {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set positions [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  } else {
    dict set positions [$inst getName] $centre
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    lassign [dict get $neighbours $name] points moving
    foreach other $moving {
      lappend points [dict get $positions $other]
    }
    if {[llength $points] == 0} continue
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set positions $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
# clock: the new flops of a clock are grouped by the nearest leaf buffer of that clock that no clock gate
# drives, and each group gets a copy of that buffer on the same parent net, since every leaf already has its
# full load of sinks
proc clock_root {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 40} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || ![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

proc nearest {point candidates} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    set box [$other getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set leaf_roots [dict create]
set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {[dict exists $leaf_roots $name]} continue
  set root [clock_root $net]
  dict set leaf_roots $name $root
  if {$root eq ""} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      dict lappend leaf_buffers $root [$iterm getInst]
    }
  }
}

# a clock's new flops split west to east into as few groups as the leaf size allows
set by_clock [dict create]
foreach flop $new_flops {
  lassign $flop inst cell
  set clock [dict get [dict get $cell_pins $cell] CLK]
  if {![dict exists $leaf_buffers $clock]} {
    error "patch: no leaf buffer of clock $clock for $cell"
  }
  dict lappend by_clock $clock [list [lindex [dict get $positions [$inst getName]] 0] $inst]
}
set groups {}
foreach clock [lsort [dict keys $by_clock]] {
  set flops [lmap entry [lsort -real -index 0 [dict get $by_clock $clock]] {lindex $entry 1}]
  set count [expr {([llength $flops] + $::env(ECO_LEAF_SINKS) - 1) / $::env(ECO_LEAF_SINKS)}]
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * [llength $flops] / $count}]
    set last [expr {($group + 1) * [llength $flops] / $count - 1}]
    lappend groups [list $clock [lrange $flops $first $last]]
  }
}

set clock_sinks {}
set clock_buffers {}
set number 0
foreach group $groups {
  lassign $group clock sinks
  set x 0.0
  set y 0.0
  foreach inst $sinks {
    lassign [dict get $positions [$inst getName]] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set middle [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
  set buffer [nearest $middle [dict get $leaf_buffers $clock]]
  set copy [odb::dbInst_create $block [$buffer getMaster] "${prefix}clkbuf_${number}_$clock"]
  set leaf [odb::dbNet_create $block "${prefix}clknet_${number}_$clock"]
  $leaf setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $leaf
  foreach inst $sinks {
    [$inst findITerm CLK] connect $leaf
    lappend clock_sinks [list [$inst getName] $clock [$leaf getName]]
  }
  dict set positions [$copy getName] $middle
  lappend new_insts $copy
  lappend clock_buffers [list [$copy getName] [$buffer getName] [llength $sinks]]
  incr number
}

foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# fill goes only where the new cells go; legalisation moves nothing else
set fill_cleared [clear_fill_in_boxes [boxes_around $new_insts $::env(ECO_FILL_MARGIN)]]
legalise_only $new_insts
set fill_removed [restore_fill $fill_cleared $new_insts]
set moved_most 0.0
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  set box [$inst getBBox]
  set moved [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
  set moved_most [expr {max($moved_most, $moved)}]
}
puts "patch: [llength $fill_removed] fillers removed, [expr {[llength $fill_cleared] - [llength $fill_removed]}] put back,\
  new cells at most [format %.2f [microns $moved_most]] um from their aim"

# scan: each new flop goes into the chain of its clock just ahead of the nearest flop there, and takes
# that flop's scan input and scan enable
set handle [open $::env(ECO_START_CHAINS)]
set chain_lines [split [string trim [read $handle]] "\n"]
close $handle
set chains {}
foreach line $chain_lines {
  if {[regexp {^chain\s+([0-9]+)\s+clock\s+(\S+)\s+length\s+([0-9]+)\s+in\s+(\S+)\s+out\s+(\S+)} $line -> number clock length in out]} {
    lappend chains [dict create number $number clock $clock in $in out $out flops {}]
  } elseif {[string trim $line] ne ""} {
    set chain [lindex $chains end]
    dict lappend chain flops [string trim $line]
    lset chains end $chain
  }
}
foreach chain $chains {
  if {[llength [dict get $chain flops]] == 0} {
    error "patch: chain [dict get $chain number] of the chains file has no flops"
  }
}

set members [dict create]
foreach chain $chains {
  foreach name [dict get $chain flops] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "patch: flop $name of chain [dict get $chain number] is not in the layout"
    }
    dict lappend members [dict get $chain clock] $inst
  }
}

set stitched {}
foreach flop $new_flops {
  lassign $flop inst cell
  set clock [dict get [dict get $cell_pins $cell] CLK]
  set next [nearest [centre $inst] [dict get $members $clock]]
  set scan_input [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_input
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set name [$inst getName]
  set next_name [$next getName]
  set index 0
  foreach chain $chains {
    set flops [dict get $chain flops]
    set position [lsearch -exact $flops $next_name]
    if {$position >= 0} {
      dict set chain flops [linsert $flops $position $name]
      lset chains $index $chain
      lappend stitched [list $name [dict get $chain number] $next_name]
      break
    }
    incr index
  }
  dict lappend members $clock $inst
}

set handle [open $::build/$::env(ECO_OUTPUT).chains w]
foreach chain $chains {
  puts $handle "chain [dict get $chain number] clock [dict get $chain clock] length [llength [dict get $chain flops]]\
    in [dict get $chain in] out [dict get $chain out]"
  foreach name [dict get $chain flops] {
    puts $handle "  $name"
  }
}
close $handle

global_connect

# wires of every net whose pins changed or moved
set touched [touched_nets $pins_before]
destroy_wires $touched
puts "patch: [llength $touched] nets to route again"
if {[catch {global_route -end_incremental -congestion_report_file $reports/$::env(ECO_OUTPUT)_congestion.rpt} message]} {
  puts "patch: global route: $message"
  exit 1
}
set more_nets [route_touched $::env(ECO_OUTPUT)_drc.rpt]

refill $::env(ECO_FILL_PREFIX)
check_placement -verbose
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "patch: supply net $net has shapes cut off from its grid"
  }
}

write_checkpoint_files $::env(ECO_OUTPUT)
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $build/$::env(ECO_OUTPUT).v

# record: cells added and removed, fill removed, new clock sinks and chain places, chain lengths
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && [[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
    incr added
  }
}
set handle [open $reports/$::env(ECO_OUTPUT).record w]
puts $handle "cells_added $added"
puts $handle "registers_added [llength $new_flops]"
puts $handle "clock_buffers_added [llength $clock_buffers]"
puts $handle "cells_removed [llength $removed]"
puts $handle "fillers_removed [llength $fill_removed]"
puts $handle "nets_rerouted [expr {[llength $touched] + $more_nets}]"
puts $handle "moved_most_um [format %.2f [microns $moved_most]]"
foreach chain $chains {
  puts $handle "chain_length.[dict get $chain number] [llength [dict get $chain flops]]"
}
foreach inst $new_insts {
  puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $handle "removed $name"
}
foreach name $fill_removed {
  puts $handle "fill_removed $name"
}
foreach entry $clock_buffers {
  puts $handle "clock_buffer [join $entry]"
}
foreach sink $clock_sinks {
  puts $handle "clock_sink [join $sink]"
}
foreach entry $stitched {
  puts $handle "scan [join $entry]"
}
close $handle
puts "patch: $added cells added, [llength $removed] removed, [llength $fill_removed] fillers removed,\
  [expr {[llength $touched] + $more_nets}] nets routed again"
exit
