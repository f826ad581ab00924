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

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# each SRAM clock gate beside its macro's clock pin, in the pin channel, ahead of the chains and the tree;
# legalisation moves it to the nearest free sites, and the tree then takes its clock pin as a sink
set gates 0
foreach macro [macro_instances] {
  set pin [$macro findITerm $::env(MACRO_CLOCK_PIN)]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set gate [$driver getInst]
  set master [$gate getMaster]
  if {![string match $::env(MACRO_CLOCK_GATE) [$master getName]]} continue

  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set gap [dbu $halo]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set row_height [dbu $::env(ROW_HEIGHT)]
  set y [expr {min($pin_y, [$core yMax] - $row_height)}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "placement: [$gate getName] at [format %.2f [microns $x]] [format %.2f [microns $y]] um, beside [$macro getName]"
  incr gates
}
puts "placement: $gates SRAM clock gates beside their macros"

write_checkpoint_files 4_place_global
exit
