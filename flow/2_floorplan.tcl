# floorplan: outline from the synthesized area and its growth, macros along the data flow, pins by edge, taps and power grid

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height $::env(ROW_HEIGHT)
set aspect $::env(DIE_ASPECT)
set target [expr {$::env(CORE_UTILISATION) / 100.0}]
set margin [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]
set halo $::env(MACRO_HALO)

# outline
# core height is n rows; a die exactly aspect times as wide as tall then needs this many sites a row
proc sites_for_rows {rows} {
  global aspect row_height margin site_width
  set sites [expr {($aspect * $rows * $row_height + 2 * ($aspect - 1) * $margin) / $site_width}]
  if {abs($sites - round($sites)) > 1e-6} {
    error "outline: $rows rows give [format %.4f $sites] sites, not a whole number"
  }
  return [expr {round($sites)}]
}

proc rows_for_area {area} {
  global aspect row_height margin site_width
  # core area = rows * h * (aspect * rows * h + 2 (aspect - 1) margin)
  set a [expr {$aspect * $row_height * $row_height}]
  set b [expr {2 * ($aspect - 1) * $margin * $row_height}]
  return [expr {round((-$b + sqrt($b * $b + 4 * $a * $area)) / (2 * $a))}]
}

proc make_outline {rows} {
  global margin row_height site_width
  set core_width [expr {[sites_for_rows $rows] * $site_width}]
  set core_height [expr {$rows * $row_height}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $::env(TRACKS)
}

lassign [placed_areas 1] cell_area tap_area macro_area
puts "floorplan: cells with scan twins [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"

# placement puts a buffer on each signal port, which the outline counts in
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr signal_ports
  }
}
set port_buffer_area [expr {$signal_ports * [master_area [$db findMaster $::env(PORT_BUFFER)]]}]
puts "floorplan: $signal_ports port buffers, [format %.1f $port_buffer_area] um2"

# the clock tree, hold buffers and repair add cells inside the same outline
set growth_area [expr {$cell_area * $::env(CELL_GROWTH) / 100.0}]
puts "floorplan: growth [format %.1f $growth_area] um2 ($::env(CELL_GROWTH)% of the cells)"

# spare-cell groups join after global placement
set spare_area 0.0
foreach name [concat [list $::env(SPARE_TIE)] $::env(SPARE_GATES) [lrepeat $::env(SPARE_FLOPS) $::env(SPARE_FLOP)]] {
  set spare_area [expr {$spare_area + $::env(SPARE_GROUPS) * [master_area [$db findMaster $name]]}]
}
puts "floorplan: $::env(SPARE_GROUPS) spare groups, [format %.1f $spare_area] um2"

# macros
set macro_names [concat {*}[lmap pair [concat $::env(MACRO_PAIRS_VECTORS) $::env(MACRO_PAIRS_BANKS)] {split $pair :}] u_cur]
foreach name $macro_names {
  set macro($name) [find_macro $name]
}

proc width_of {name} {
  return [microns [[$::macro($name) getMaster] getWidth]]
}

proc height_of {name} {
  return [microns [[$::macro($name) getMaster] getHeight]]
}

# channel between two facing macros: their output registers and the hold buffers of their inputs
proc channel_width {west east} {
  global db halo site_width
  set flop_area [master_area [$db findMaster $::env(CHANNEL_FLOP)]]
  set buffer_area [master_area [$db findMaster $::env(HOLD_BUFFER)]]
  set area 0.0
  foreach name [list $west $east] {
    foreach mterm [[$::macro($name) getMaster] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        set area [expr {$area + $flop_area}]
      } else {
        set area [expr {$area + $::env(CHANNEL_HOLD_BUFFERS) * $buffer_area}]
      }
    }
  }
  set length [expr {max([height_of $west], [height_of $east])}]
  set width [expr {$area / ($::env(CHANNEL_DENSITY) * $length) + 2 * $halo}]
  return [expr {ceil($width / $site_width) * $site_width}]
}

# a pair faces its pins across a channel: the west macro mirrored (pins east), the east one R0 (pins west)
set pairs [lmap pair [concat $::env(MACRO_PAIRS_VECTORS) $::env(MACRO_PAIRS_BANKS)] {split $pair :}]
set vector_count [llength $::env(MACRO_PAIRS_VECTORS)]
foreach pair $pairs {
  set channel($pair) [channel_width {*}$pair]
  puts "floorplan: channel [join $pair /] [format %.3f $channel($pair)] um"
}

proc group_width {group_pairs} {
  set width 0.0
  foreach pair $group_pairs {
    lassign $pair west east
    set width [expr {$width + [width_of $west] + $::channel($pair) + [width_of $east] + $::env(MACRO_BACK_GAP)}]
  }
  return $width
}

# top edge flush with the core, origin on the M4 pin grid
proc north_aligned_y {name} {
  set core [[ord::get_db_block] getCoreArea]
  set pin_grid 0.048
  return [expr {floor(([microns [$core yMax]] - [height_of $name]) / $pin_grid) * $pin_grid}]
}

# Rows end at a macro's keep-out. A rail that ends partway across a strap of its net takes no via there and
# reaches the next one up to two strap pitches back; on the top rows of the u_prev/u_bg0 pocket that stub of
# M2 carried a quarter of the VSS drop. So each macro may move east by whole sites to where the rows at its
# open sides end nearest past a strap of either net.
proc rail_stub {edge side} {
  global site_width
  set core [[ord::get_db_block] getCoreArea]
  set first [expr {[microns [$core xMin]] + $::env(PDN_MESH_PITCH) / 2}]
  set pitch $::env(PDN_STRAP_PITCH)
  set reach [expr {$::env(PDN_M5_WIDTH) / 2 + $site_width}]
  set longest 0.0
  foreach net_offset [list 0.0 [expr {$pitch / 2}]] {
    set origin [expr {$first + $net_offset}]
    if {$side eq "west"} {
      set column [expr {$origin + floor(($edge - $reach - $origin) / $pitch) * $pitch}]
      set stub [expr {$edge - $column}]
    } else {
      set column [expr {$origin + ceil(($edge + $reach - $origin) / $pitch) * $pitch}]
      set stub [expr {$column - $edge}]
    }
    set longest [expr {max($longest, $stub)}]
  }
  return $longest
}

proc place_for_rails {name x west_open east_open} {
  global halo site_width
  set best_x $x
  set best_stub Inf
  for {set step 0} {$step <= $::env(MACRO_RAIL_STEPS)} {incr step} {
    set candidate [expr {$x + $step * $site_width}]
    set stub 0.0
    if {$west_open} {
      set stub [expr {max($stub, [rail_stub [expr {$candidate - $halo}] west])}]
    }
    if {$east_open} {
      set stub [expr {max($stub, [rail_stub [expr {$candidate + [width_of $name] + $halo}] east])}]
    }
    if {$stub < $best_stub - 1e-6} {
      set best_stub $stub
      set best_x $candidate
    }
  }
  puts "floorplan: $name [format %.3f [expr {$best_x - $x}]] um east, longest rail stub [format %.2f $best_stub] um"
  return $best_x
}

# back-to-back macros stand a gap apart, since their M4 obstructions need the layer's spacing between them;
# their keep-out comes from the rows cut around them
set_macro_base_halo {0 0}

proc place_macros {} {
  global pairs channel
  foreach inst [macro_instances] {
    $inst setPlacementStatus PLACED
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_west [microns [$core xMin]]
  set core_east [microns [$core xMax]]

  # u_cur against the east edge, pins west towards the lanes
  set cur_x [expr {$core_east - [width_of u_cur]}]
  place_macro -macro_name [$::macro(u_cur) getName] -location [list $cur_x [north_aligned_y u_cur]] -orientation R0 -exact -allow_overlap

  # vectors and previous row west under mv_*, background banks centre-east under px_*
  set vector_pairs [lrange $pairs 0 [expr {$::vector_count - 1}]]
  set bank_pairs [lrange $pairs $::vector_count end]
  set vector_x [expr {$core_west + $::env(PASS_WEST_STRIP)}]
  set room [expr {$cur_x - $vector_x - [group_width $vector_pairs] - [group_width $bank_pairs]}]
  if {$room < 0} {
    error "floorplan: the north row is [format %.1f [expr {-$room}]] um wider than the core"
  }
  set bank_x [expr {$vector_x + [group_width $vector_pairs] + $room / 2}]

  foreach group [list [list $vector_x $vector_pairs] [list $bank_x $bank_pairs]] {
    lassign $group x group_pairs
    foreach pair $group_pairs {
      lassign $pair west east
      set x [expr {ceil($x / 0.054 - 1e-9) * 0.054}]
      set x [place_for_rails $west $x [expr {$pair eq [lindex $group_pairs 0]}] 1]
      place_macro -macro_name [$::macro($west) getName] -location [list $x [north_aligned_y $west]] -orientation MY -exact -allow_overlap
      set x [expr {$x + [width_of $west] + $channel($pair)}]
      set x [place_for_rails $east $x 1 [expr {$pair eq [lindex $group_pairs end]}]]
      place_macro -macro_name [$::macro($east) getName] -location [list $x [north_aligned_y $east]] -orientation R0 -exact -allow_overlap
      set x [expr {$x + [width_of $east] + $::env(MACRO_BACK_GAP)}]
    }
  }

  set bank_east [expr {[microns [[$::macro([lindex $bank_pairs end end]) getBBox] xMax]] + $::halo}]
  if {$bank_east > $cur_x - $::halo - $::env(PASS_EAST_STRIP)} {
    error "floorplan: the banks reach into the pass-through strip west of u_cur"
  }

  # earlier rounds' places are overwritten, so overlaps are checked only once all stand
  set placed [macro_instances]
  foreach inst $placed {
    $inst setPlacementStatus FIRM
    foreach other $placed {
      if {$other eq $inst} continue
      set a [$inst getBBox]
      set b [$other getBBox]
      if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
        error "floorplan: [$inst getName] overlaps [$other getName]"
      }
    }
  }
}

proc insert_taps {} {
  global halo
  tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo
}

# outline sized so that the final cells, taps and macros fill the target share of the core; taps follow the rows
set final_cell_area [expr {$cell_area + $growth_area + $port_buffer_area + $spare_area}]
set rows [rows_for_area [expr {($final_cell_area + $macro_area) / $target}]]
puts "floorplan: [format %.2f [expr {100 * $target}]]% asks for $rows rows"

# an outline frozen with the RTL holds its row count, and the utilisation follows the cells
if {$::env(OUTLINE_ROWS) ne ""} {
  set rows $::env(OUTLINE_ROWS)
}
for {set round 1} {$round <= 6} {incr round} {
  make_outline $rows
  place_macros
  insert_taps
  lassign [placed_areas 1] cell_area tap_area macro_area
  set utilisation [expr {($final_cell_area + $tap_area + $macro_area) / [core_area]}]
  puts "floorplan: round $round, $rows rows, final utilisation [format %.2f [expr {100 * $utilisation}]]%"
  set next [rows_for_area [expr {($final_cell_area + $tap_area + $macro_area) / $target}]]
  if {$::env(OUTLINE_ROWS) ne ""} {
    set next $rows
  }
  if {$next == $rows} break
  tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
  set rows $next
}
if {$next != $rows} {
  error "floorplan: the outline did not settle"
}

# keep-outs: the rows around each macro are cut for the halo, and a blockage keeps global placement out too
foreach inst [macro_instances] {
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {max([microns [$box xMin]] - $halo, [microns [[$block getCoreArea] xMin]])}] \
    [expr {max([microns [$box yMin]] - $halo, [microns [[$block getCoreArea] yMin]])}] \
    [expr {min([microns [$box xMax]] + $halo, [microns [[$block getCoreArea] xMax]])}] \
    [expr {min([microns [$box yMax]] + $halo, [microns [[$block getCoreArea] yMax]])}]]
}

# pins by edge, evenly along a stretch and on the layer's tracks
suppress_message PPL 70
proc track_coordinate {layer value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set origins [$grid getGridY]
  } else {
    set origins [$grid getGridX]
  }
  set best [lindex $origins 0]
  set target [dbu $value]
  foreach origin $origins {
    if {abs($origin - $target) < abs($best - $target)} {
      set best $origin
    }
  }
  return [microns $best]
}

proc ports_like {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

proc spread {count start end} {
  set step [expr {($end - $start) / $count}]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    lappend places [expr {$start + ($i + 0.5) * $step}]
  }
  return $places
}

set die [$block getDieArea]
set die_west [microns [$die xMin]]
set die_east [microns [$die xMax]]
set die_south [microns [$die yMin]]
set die_north [microns [$die yMax]]
set core [$block getCoreArea]
set layer_ns $::env(PIN_LAYER_NORTH_SOUTH)
set layer_ew $::env(PIN_LAYER_EAST_WEST)
set layer_over $::env(PIN_LAYER_OVER_MACRO)

# pass-through: bit i enters west and leaves east on the same row, so R1 to R2 runs straight across
set pass_in [ports_like {pt_in_data* pt_in_strb* pt_in_ctrl*}]
set pass_out [ports_like {pt_out_data* pt_out_strb* pt_out_ctrl*}]
set cur_box [$macro(u_cur) getBBox]
set pass_y [spread [llength $pass_in] [microns [$core yMin]] [microns [$core yMax]]]
# east pins: the southmost on M4, the rest on M6 over and beside u_cur, as release 1.0 has them; M4 is the
# macro's own layer, so no M4 pin may lie over it
set east_low $::env(PASS_EAST_PINS_LOW)
set index 0
foreach in_name $pass_in out_name $pass_out y $pass_y {
  set west_y [track_coordinate $layer_ew $y]
  place_pin -pin_name $in_name -layer $layer_ew -location [list $die_west $west_y] -force_to_die_boundary
  if {$index >= $east_low} {
    set layer $layer_over
  } elseif {$y >= [microns [$cur_box yMin]]} {
    error "floorplan: $out_name would lie on $layer_ew over u_cur at y $y um"
  } else {
    set layer $layer_ew
  }
  place_pin -pin_name $out_name -layer $layer -location [list $die_east [track_coordinate $layer $y]] -force_to_die_boundary
  incr index
}

# streams on the north edge, above the RAMs they fill
set vector_names [lrange $macro_names 0 [expr {2 * $vector_count - 1}]]
set bank_names [lrange $macro_names [expr {2 * $vector_count}] end-1]
set vector_west [microns [[$macro([lindex $vector_names 0]) getBBox] xMin]]
set vector_east [microns [[$macro([lindex $vector_names end]) getBBox] xMax]]
set bank_west [microns [[$macro([lindex $bank_names 0]) getBBox] xMin]]
set bank_east [microns [[$macro([lindex $bank_names end]) getBBox] xMax]]
set vector_ports [ports_like {mv_tvalid mv_tready mv_tdata* mv_tlast mv_tuser}]
set pixel_ports [ports_like {px_tvalid px_tready px_tdata* px_tlast px_tuser*}]
foreach {ports west east} [list $vector_ports $vector_west $vector_east $pixel_ports $bank_west $bank_east] {
  foreach name $ports x [spread [llength $ports] $west $east] {
    place_pin -pin_name $name -layer $layer_ns -location [list [track_coordinate $layer_ns $x] $die_north] -force_to_die_boundary
  }
}

# south edge: AHB-Lite and its clock west, test in the middle, compute clock and results east
set scan_ports {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_ports [concat [ports_like {ahb_*}] {hclk hresetn scan_en test_mode} $scan_ports {clk rst_n} [ports_like {res_valid res_ready res_data*}]]
foreach name $south_ports x [spread [llength $south_ports] [microns [$core xMin]] [microns [$core xMax]]] {
  place_pin -pin_name $name -layer $layer_ns -location [list [track_coordinate $layer_ns $x] $die_south] -force_to_die_boundary
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a place: $unplaced"
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

if {[info exists ::env(FLOORPLAN_STOP_BEFORE_GRID)]} {
  write_db $build/2_floorplan_nogrid.odb
  exit
}
source $::env(FLOW_DIR)/power_grid.tcl

# report
lassign [placed_areas 1] cell_area tap_area macro_area
set report [open $::env(FLOW_BUILD)/reports/2_floorplan.rpt w]
foreach kind {flops clock_gates logic taps macros} {
  set count($kind) 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    incr count(macros)
  } elseif {$master eq $::env(TAP_CELL)} {
    incr count(taps)
  } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
    incr count(flops)
  } elseif {[string match ICG* $master]} {
    incr count(clock_gates)
  } else {
    incr count(logic)
  }
}
puts $report "cells flops $count(flops) clock_gates $count(clock_gates) logic $count(logic) taps $count(taps) macros $count(macros)"
puts $report "die_um [format %.3f [expr {$die_east - $die_west}]] x [format %.3f [expr {$die_north - $die_south}]]"
puts $report "core_um [format %.3f [microns [$core dx]]] x [format %.3f [microns [$core dy]]]"
puts $report "rows $rows"
puts $report "cell_area_um2 [format %.1f $cell_area] (with scan twins)"
puts $report "port_buffer_area_um2 [format %.1f $port_buffer_area]"
puts $report "growth_area_um2 [format %.1f $growth_area] ($::env(CELL_GROWTH)% of the cells)"
puts $report "spare_area_um2 [format %.1f $spare_area] ($::env(SPARE_GROUPS) groups)"
puts $report "tap_area_um2 [format %.1f $tap_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_area_um2 [format %.1f [core_area]]"
puts $report "utilisation_pct [format %.2f [expr {100 * ($cell_area + $port_buffer_area + $tap_area + $macro_area) / [core_area]}]] (floorplan)"
puts $report "final_utilisation_pct [format %.2f [expr {100 * ($final_cell_area + $tap_area + $macro_area) / [core_area]}]] (planned)"
foreach name $macro_names {
  set box [$macro($name) getBBox]
  puts $report "macro $name [$macro($name) getName] [$macro($name) getOrient] [format %.3f [microns [$box xMin]]] [format %.3f [microns [$box yMin]]]"
}
foreach pair $pairs {
  puts $report "channel [join $pair /] [format %.3f $channel($pair)]"
}
close $report

write_checkpoint_files 2_floorplan
exit
