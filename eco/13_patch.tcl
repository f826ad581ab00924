# metal-only patch: spare cells of the start database take the change's gates and flip-flops, nothing is placed

source $::env(FLOW_DIR)/common.tcl

read_checkpoint $::env(ECO_START)
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set prefix $::env(ECO_NET_PREFIX)

# pins of every signal net before the patch
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "patch: net [$net getName] has no driving cell"
}

# registers keep their RTL name, with the bit's brackets escaped and synthesis's suffix after a dollar sign
proc register {name} {
  set name [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "patch: register $name: [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# a trace of the description, to the net it ends on
proc trace_net {trace} {
  set steps [lassign $trace kind]
  switch $kind {
    reg {
      set steps [lassign $steps name pin]
      set net [pin_net [register $name] $pin]
    }
    input {
      set steps [lassign $steps port]
      set loads [[[$::block findBTerm $port] getNet] getITerms]
      if {[llength $loads] != 1} {
        error "patch: input $port has [llength $loads] loads, not its input buffer alone"
      }
      set net [pin_net [[lindex $loads 0] getInst] Y]
    }
    output {
      set steps [lassign $steps port]
      set buffer [[driver_of [[$::block findBTerm $port] getNet]] getInst]
      set net [pin_net $buffer A]
    }
    default {
      error "patch: unknown trace $trace"
    }
  }
  foreach step $steps {
    lassign $step master pin
    set cell [[driver_of $net] getInst]
    if {[[$cell getMaster] getName] ne $master} {
      error "patch: trace $trace meets [$cell getName] ([[$cell getMaster] getName]), not $master"
    }
    set net [pin_net $cell $pin]
  }
  return $net
}

# the description: signals, flip-flops, gates and ports
set signals [dict create]
set flops {}
set gates {}
set outputs {}
proc signal {name trace} {
  dict set ::signals $name [trace_net $trace]
}
proc flop {name inst d_net} {
  lappend ::flops [list $name $inst $d_net]
}
proc gate {master out pins} {
  lappend ::gates [list $master $out $pins]
}
proc output {port net} {
  lappend ::outputs [list $port $net]
}
source $::env(ECO_CHANGE)

# new nets, named with the prefix
proc new_net {name} {
  set net [odb::dbNet_create $::block $::prefix$name]
  if {$net eq "NULL"} {
    error "patch: net $::prefix$name exists already"
  }
  dict set ::signals $name $net
  return $net
}

# Spares and their tie nets are dont_touch, so that no repair takes them; the hold is lifted while a spare is
# wired and put back on every tie net and spare afterwards.
set held_nets {}
set held_insts {}
proc lift_hold {inst} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::held_insts $inst
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend ::held_nets $net
    }
  }
}

proc spare_inputs_tied {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "patch: spare [$inst getName] has an open input"
    }
    if {![string match "*TIELO*" [[[[driver_of $net] getInst] getMaster] getName]]} {
      error "patch: spare [$inst getName] pin [[$iterm getMTerm] getName] is not tied, so it is in use"
    }
  }
}

# flip-flops: D takes the new net, QN keeps its chain net and becomes the signal NAME_n
set used {}
set roles [dict create]
foreach flop $flops {
  lassign $flop name inst_name d_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no spare flip-flop $inst_name"
  }
  set d [$inst findITerm D]
  if {![string match "*TIELO*" [[[[driver_of [$d getNet]] getInst] getMaster] getName]]} {
    error "patch: spare flip-flop $inst_name has D in use"
  }
  lift_hold $inst
  $d disconnect
  $d connect [new_net $d_name]
  dict set signals ${name}_n [pin_net $inst QN]
  lappend used $inst
  dict set roles $inst_name "flip-flop $name"
}

# free spare gates, by master
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match "*TIELO*" $master] || $inst in $used} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $master $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# mean place of the cells on a net, the spares aside
proc net_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] && $inst ni $::used} continue
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Each gate's output net is made first, so that a gate can read a later gate's output. Gates are then placed in
# order, each on the free spare of its master nearest the mean of the cells that its nets already reach.
foreach gate $gates {
  if {![dict exists $signals [lindex $gate 1]]} {
    new_net [lindex $gate 1]
  }
}
foreach gate $gates {
  lassign $gate master out pins
  set points {}
  dict for {pin name} $pins {
    if {![dict exists $signals $name]} {
      error "patch: gate $out reads $name, which nothing defines"
    }
    set point [net_centre [dict get $signals $name]]
    if {$point ne {}} {
      lappend points $point
    }
  }
  set point [net_centre [dict get $signals $out]]
  if {$point ne {}} {
    lappend points $point
  }
  if {$points eq {}} {
    error "patch: gate $out has no placed cell to go near"
  }
  set x [expr {([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]) / [llength $points]}]
  set y [expr {([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]) / [llength $points]}]
  if {![dict exists $free $master] || [dict get $free $master] eq {}} {
    error "patch: no free spare $master for $out"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $free $master] {
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  spare_inputs_tied $best
  lift_hold $best
  dict for {pin name} $pins {
    set iterm [$best findITerm $pin]
    $iterm disconnect
    $iterm connect [dict get $signals $name]
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [dict get $signals $out]
    }
  }
  lappend used $best
  dict set roles [$best getName] "$master $out"
  puts "patch: $out on [$best getName], [format %.1f [microns $best_distance]] um from its cells"
}

# ports: the output buffer takes the new net, and the old one now feeds the change alone
foreach item $outputs {
  lassign $item port name
  set buffer [[driver_of [[$block findBTerm $port] getNet]] getInst]
  set iterm [$buffer findITerm A]
  $iterm disconnect
  $iterm connect [dict get $signals $name]
}

foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}
foreach inst $held_insts {
  $inst setDoNotTouch 1
}

# every new net driven once and read, and no net past the fanout limit
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [net_pins $net]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  lappend changed $net
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers != 1 || $loads == 0} {
    error "patch: net $name has $drivers drivers and $loads loads"
  }
  if {$loads > $::env(ECO_MAX_FANOUT)} {
    error "patch: net $name has $loads sinks, over $::env(ECO_MAX_FANOUT)"
  }
}

write_checkpoint_files $::env(ECO_OUTPUT)
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $build/$::env(ECO_OUTPUT).v

# the record: spares used and what each now does, and the nets whose pins changed
set handle [open $reports/$::env(ECO_OUTPUT).record w]
puts $handle "spares_used [dict size $roles]"
puts $handle "nets_changed [llength $changed]"
dict for {inst role} $roles {
  puts $handle "used $inst $role"
}
foreach net $changed {
  puts $handle "changed [$net getName]"
}
close $handle
puts "patch: [dict size $roles] spares used, [llength $changed] nets changed"
exit
