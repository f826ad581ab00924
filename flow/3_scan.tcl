# scan flops in place of plain flops, scan enable on their SE and on the clock gates' test enable

source $::env(FLOW_DIR)/common.tcl

read_checkpoint 2_floorplan
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# every plain flop with a scan twin; the reset synchronisers keep their asynchronous-reset flops
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} continue
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    lappend kept "[$inst getName] [$master getName]"
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
foreach entry $kept {
  puts "scan: kept $entry"
}

# clock gates whose test enable synthesis tied low take the scan enable. The SRAM clock gates keep
# theirs tied low: the macros are disabled while scan_en is 1, so their clocks stay off in shift.
set gates 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] || $enable eq "NULL" || [string match $::env(MACRO_CLOCK_GATE) $master]} continue
  set net [$enable getNet]
  if {$net ne "NULL" && $net eq $scan_enable} continue
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$net eq "NULL" || $tied} {
    $enable connect $scan_enable
    incr gates
  } else {
    error "scan: clock gate [$inst getName] has its test enable on [$net getName]"
  }
}
puts "scan: $gates clock gates take the scan enable"

# each SRAM clock gate's test enable stays on a tie-low cell
set sram_gates 0
foreach inst [$block getInsts] {
  if {![string match $::env(MACRO_CLOCK_GATE) [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "scan: SRAM clock gate [$inst getName] has its test enable off its tie-low cell"
  }
  incr sram_gates
}
puts "scan: $sram_gates SRAM clock gates keep their test enable tied low"

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

global_connect
write_checkpoint_files 3_scan
exit
