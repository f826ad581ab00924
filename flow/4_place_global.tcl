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

write_checkpoint_files 4_place_global
exit
