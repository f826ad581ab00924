# clock trees for clk and hclk, SRAM clocks on the register tree, then setup and hold repair in both modes at SS and FF

source $::env(FLOW_DIR)/common.tcl

read_scenes 6_place
set_dont_use $::env(LAYOUT_DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]

# clock gates in LVT, as the rest of the clock tree
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(ICGx[0-9p]+_ASAP7_75t)_(R|SL)$} [$master getName] -> base vt]} {
    $inst swapMaster [$db findMaster ${base}_L]
  }
}

# the tree builder puts macros on a tree of their own, clocked apart from their registers,
# so the SRAM clock pins leave their net while the trees are built. A gated SRAM goes back onto its
# gate's output, which drives it alone; the others get a leaf buffer of the register tree.
set macro_clocks {}
set gated_macros {}
foreach inst [macro_instances] {
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "clock tree: [$inst getName] has no clock"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match $::env(MACRO_CLOCK_GATE) [[[$driver getInst] getMaster] getName]]} {
    if {[llength [$net getITerms]] != 2} {
      error "clock tree: the gate of [$inst getName] drives more than its macro"
    }
    dict set gated_macros [$inst getName] [list $pin $net]
    $pin disconnect
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && $iterm ne $pin && [regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    error "clock tree: [$inst getName] shares its clock net [$net getName] with no register"
  }
  dict set macro_clocks [$inst getName] [list $pin $sinks]
  $pin disconnect
}
puts "clock tree: [dict size $macro_clocks] SRAM clock pins off the tree, [dict size $gated_macros] behind their gates"

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# each SRAM clock pin gets a leaf buffer of its own, a copy of the leaf buffer of the nearest register that
# shared its net before the tree, on the same branch: the SRAM is clocked with its registers, and the
# SRAM's load stays off their leaf net
proc pin_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
dict for {name entry} $macro_clocks {
  lassign $entry pin sinks
  set nearest [lindex $sinks 0]
  foreach sink $sinks {
    if {[pin_distance $pin $sink] < [pin_distance $pin $nearest]} {
      set nearest $sink
    }
  }
  set leaf [[$nearest getNet] getFirstOutput]
  set leaf_buffer [$leaf getInst]
  set branch [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_[string map {. _ / _} $name]"]
  set leaf_net [odb::dbNet_create $block "clknet_macro_[string map {. _ / _} $name]"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  lassign [$pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock tree: $name on [$buffer getName], a copy of [$leaf_buffer getName] beside [[$nearest getInst] getName]"
}
dict for {name entry} $gated_macros {
  lassign $entry pin net
  $pin connect $net
  set gate [[$net getFirstOutput] getInst]
  puts "clock tree: $name on its gate [$gate getName]"
}
global_connect
detailed_placement

read_modes_again
estimate_parasitics -placement
report_stage 7_cts_built

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -warn_on_max_buffer_count
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_cts

write_checkpoint_files 7_cts
exit
