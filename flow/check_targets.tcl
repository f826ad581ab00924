# floorplan and scan targets of a placed DEF: utilisation, outline, macros, keep-outs, pin sides, layers, chains, spares

source $::env(FLOW_DIR)/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(TARGETS_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "ok   $text"
}

set die [$block getDieArea]
set core [$block getCoreArea]

# outline: a rectangle exactly DIE_ASPECT times as wide as tall
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $::env(DIE_ASPECT)) > 1e-3} {
  fail "outline [format %.3f [microns [$die dx]]] x [format %.3f [microns [$die dy]]] um, aspect [format %.4f $aspect]"
} else {
  pass "outline [format %.3f [microns [$die dx]]] x [format %.3f [microns [$die dy]]] um, aspect [format %.4f $aspect]"
}

# utilisation: cells, taps and macros over the core, below the final target by what the later stages add
lassign [placed_areas 0] cell_area tap_area macro_area
set utilisation [expr {100 * ($cell_area + $tap_area + $macro_area) / [core_area]}]
set placed_target [expr {$::env(CORE_UTILISATION) - $::env(UTILISATION_AFTER_PLACEMENT)}]
set low [expr {$placed_target - $::env(UTILISATION_BAND)}]
set high [expr {$placed_target + $::env(UTILISATION_BAND)}]
set figure "utilisation [format %.2f $utilisation]% (cells [format %.1f $cell_area], taps [format %.1f $tap_area], macros [format %.1f $macro_area] um2), allowed [format %.1f $low] to [format %.1f $high]%"
if {$utilisation < $low || $utilisation > $high} {
  fail $figure
} else {
  pass $figure
}

# macros: mirrored west macro and R0 east macro in each facing pair, u_cur R0 against the east edge, all north-aligned
set pin_grid [dbu 0.048]
foreach pair [concat $::env(MACRO_PAIRS_VECTORS) $::env(MACRO_PAIRS_BANKS)] {
  lassign [split $pair :] west east
  lappend expected [list $west MY] [list $east R0]
}
lappend expected [list u_cur R0]
foreach entry $expected {
  lassign $entry name orient
  if {[catch {find_macro $name} inst]} {
    fail $inst
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    fail "macro $name is [$inst getOrient], not $orient"
  } else {
    pass "macro $name $orient"
  }
  if {[$core yMax] - [$box yMax] >= $pin_grid} {
    fail "macro $name top edge [format %.3f [microns [expr {[$core yMax] - [$box yMax]}]]] um below the core's"
  }
  if {$name eq "u_cur" && [$box xMax] != [$core xMax]} {
    fail "macro u_cur ends [format %.3f [microns [expr {[$core xMax] - [$box xMax]}]]] um short of the core's east edge"
  }
}

# keep-outs: no cell, tap included, within the halo of a macro
set halo [dbu $::env(MACRO_HALO)]
set intruders 0
set macros [macro_instances]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "keep-outs: no cell within [format %.2f $::env(MACRO_HALO)] um of a macro"
} else {
  fail "keep-outs: $intruders cells within [format %.2f $::env(MACRO_HALO)] um of a macro"
}

# pin sides by prefix, and their layers
proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set sides {
  pt_in_* west pt_out_* east mv_* north px_* north res_* south ahb_* south
  clk south hclk south rst_n south hresetn south scan_* south test_mode south
}
set cur_box [[find_macro u_cur] getBBox]
set misplaced 0
set east_pins {}
set top_layer [[$tech findLayer [lindex [split $::env(SIGNAL_LAYERS) -] 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {$wanted eq "" || [llength $pins] != 1} {
    fail "pin $name: no side for its prefix, or [llength $pins] shapes"
    incr misplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side [edge_of $box]
  if {$side ne $wanted} {
    fail "pin $name on the $side edge, not $wanted"
    incr misplaced
  }
  if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
    fail "pin $name on $layer, above the signal layers"
    incr misplaced
  }
  if {[string match pt_out_* $name]} {
    lappend east_pins [list [$box yMin] [$box yMax] $name $layer]
  }
}

# east pins: release 1.0's layers, the southmost on M4 and the rest on M6, and none on M4 over u_cur
set index 0
foreach pin [lsort -integer -index 0 $east_pins] {
  lassign $pin y_low y_high name layer
  set layer_wanted [expr {$index < $::env(PASS_EAST_PINS_LOW) ? $::env(PIN_LAYER_EAST_WEST) : $::env(PIN_LAYER_OVER_MACRO)}]
  if {$layer ne $layer_wanted} {
    fail "pin $name on $layer, not $layer_wanted"
    incr misplaced
  } elseif {$layer ne $::env(PIN_LAYER_OVER_MACRO) && $y_high > [$cur_box yMin]} {
    fail "pin $name on $layer over u_cur"
    incr misplaced
  }
  incr index
}
if {$misplaced == 0} {
  pass "pins: [llength [$block getBTerms]] on their edges and layers"
}

# layers: signals on M1 to M7, supply pins on M9
lassign [split $::env(SIGNAL_LAYERS) -] low_layer high_layer
if {[[$tech findLayer $low_layer] getRoutingLevel] < 1 || [[$tech findLayer $high_layer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
  fail "signal layers $::env(SIGNAL_LAYERS) reach beyond M1 to M7"
} else {
  pass "signal layers $::env(SIGNAL_LAYERS)"
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set layers {}
  if {$supply ne "NULL"} {
    foreach bterm [$supply getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  if {[lsort -unique $layers] ne {M9}} {
    fail "supply $net pins on [lsort -unique $layers], not M9"
  } else {
    pass "supply $net pins on M9"
  }
}

# chains: each scan_in reaches its scan_out through scan flops, across buffers and inverters
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$out getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} { return 1 }
      }
    }
  }
  return 0
}

set recorded {}
if {![file exists $::env(TARGETS_CHAINS)]} {
  fail "chains: no record $::env(TARGETS_CHAINS)"
} else {
  set handle [open $::env(TARGETS_CHAINS)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> chain clock length]} {
      dict set recorded $chain [list $clock $length]
    }
  }
  close $handle
}
set stitched 0
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port "scan_out\[$chain\]"
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chain $chain: no scan_in\[$chain\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set broken ""
  while {![reaches_port $net $port]} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set broken "[llength $loads] scan inputs after $length flops"
      break
    }
    incr length
    set net [[[lindex $loads 0] findITerm QN] getNet]
    if {$net eq "NULL" || $length > 100000} {
      set broken "open after $length flops"
      break
    }
  }
  if {$broken ne ""} {
    fail "chain $chain: $broken"
    continue
  }
  if {![dict exists $recorded $chain]} {
    fail "chain $chain: not in the record"
    continue
  }
  if {[lindex [dict get $recorded $chain] 1] != $length} {
    fail "chain $chain: $length flops, the record says [lindex [dict get $recorded $chain] 1]"
    continue
  }
  incr stitched
  incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$stitched != $::env(SCAN_CHAINS) || $chained != $scan_flops} {
  fail "chains: $stitched of $::env(SCAN_CHAINS) stitched, $chained of $scan_flops scan flops on them"
} else {
  pass "chains: $stitched stitched, $chained scan flops on them"
}

# spares: every group whole, each cell of its kind; their flops are among the chained ones above
set group_masters [concat [list $::env(SPARE_TIE)] $::env(SPARE_GATES) [lrepeat $::env(SPARE_FLOPS) $::env(SPARE_FLOP)]]
set spare_count 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spare_count
  set master [[$inst getMaster] getName]
  if {$master ni $group_masters} {
    fail "spare [$inst getName] is a $master"
  }
  if {$master eq $::env(SPARE_FLOP)} {
    incr spare_flops
  }
}
set spare_wanted [expr {$::env(SPARE_GROUPS) * [llength $group_masters]}]
if {$spare_count != $spare_wanted} {
  fail "spares: $spare_count cells, not $spare_wanted in $::env(SPARE_GROUPS) groups"
} else {
  pass "spares: $spare_count cells in $::env(SPARE_GROUPS) groups, $spare_flops flops"
}

if {$failures} {
  puts "TARGETS FAIL: $failures findings in $::env(TARGETS_DEF)"
  exit 1
}
puts "TARGETS PASS: $::env(TARGETS_DEF)"
exit 0
