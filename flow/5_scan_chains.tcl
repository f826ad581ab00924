# scan chains stitched by location after global placement: clk flops on the first chains, hclk flops on the last

source $::env(FLOW_DIR)/common.tcl

read_checkpoint 4_spares
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set hclk_chains $::env(SCAN_HCLK_CHAINS)
set stripe [dbu $::env(SCAN_STRIPE)]

# the input that a cell passes on towards its output: clock of a clock gate, data of a buffer or inverter
proc passed_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

# the port or flop output at the root of a net, through clock gates, buffers and inverters
proc net_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [passed_input [$driver getInst]]
    if {$input eq "NULL"} {
      return [$driver getInst]
    }
    set net [$input getNet]
  }
  return ""
}

proc clock_of {inst} {
  set root [net_root [[$inst findITerm CLK] getNet]]
  if {![string match port:* $root]} {
    error "chains: [$inst getName] has no clock port at the root of its clock"
  }
  return [string range $root 5 end]
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      error "chains: [$inst getName] takes the falling edge, which these chains do not order"
    }
    dict lappend flops [clock_of $inst] $inst
  }
}
# flops of other cells within a few gates before a pin
proc flops_before {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
      lappend found $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[flops_before $input [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set first_stages {}
dict for {clock members} $flops {
  foreach inst $members {
    foreach source [flops_before [$inst findITerm D] $::env(SCAN_SYNC_DEPTH)] {
      if {[string match SDF* [[$source getMaster] getName]] && [clock_of $source] ne $clock} {
        dict set first_stages $inst 1
        break
      }
    }
  }
}
puts "chains: [dict size $first_stages] flops take data from the other clock, first stages of synchronisers among them"

# serpentine order over stripes of rows, west to east and back
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $::stripe}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered [lsort -command {apply {{a b} {
    set by_band [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$by_band != 0} { return $by_band }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
  }}} $keyed]
  return [lmap entry $ordered {lindex $entry 2}]
}

# chain numbers of each clock
set clk_chains [expr {$chain_count - $hclk_chains}]
set numbers {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend numbers $i
}
set chains_of [dict create clk [lrange $numbers 0 [expr {$clk_chains - 1}]] hclk [lrange $numbers $clk_chains end]]
if {[lsort [dict keys $flops]] ne [lsort [dict keys $chains_of]]} {
  error "chains: flops on clocks [dict keys $flops], chains for [dict keys $chains_of]"
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# the constant that held a scan output low until now: its buffer and tie cell go once nothing reads them
proc drop_unread {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    drop_unread $input
  }
}

set record [open $::env(FLOW_BUILD)/5_scan_chains.chains w]
dict for {clock numbers} $chains_of {
  set ordered [serpentine [dict get $flops $clock]]
  set count [llength $ordered]
  set chain_total [llength $numbers]
  for {set k 0} {$k < $chain_total} {incr k} {
    set chain [lindex $numbers $k]
    set members [lrange $ordered [expr {$k * $count / $chain_total}] [expr {($k + 1) * $count / $chain_total - 1}]]
    # a chain never ends on the first stage of a synchroniser
    set end [expr {[llength $members] - 1}]
    while {$end >= 0 && [dict exists $first_stages [lindex $members $end]]} {
      incr end -1
    }
    if {$end < 0} {
      error "chains: chain $chain holds only first stages of synchronisers"
    }
    set members [concat [lrange $members 0 [expr {$end - 1}]] [lrange $members [expr {$end + 1}] end] [list [lindex $members $end]]]

    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous $scan_in
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    drop_unread $old
    $scan_out connect $previous

    set spares [llength [lsearch -all -glob [lmap inst $members {$inst getName}] spare_*]]
    puts $record "chain $chain clock $clock length [llength $members] in scan_in\[$chain\] out scan_out\[$chain\] spares $spares"
    foreach inst $members {
      puts $record "  [$inst getName]"
    }
    puts "chains: chain $chain on $clock, [llength $members] flops, $spares of them spares"
  }
}
close $record

write_checkpoint_files 5_scan_chains
write_verilog -remove_cells $::env(TAP_CELL) $build/5_scan_chains.v
exit
