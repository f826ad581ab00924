# model side of the Liberty check: the block as its Liberty cell in a small top, its port budgets as external
# delays, each port group's worst slack against flat timing, and the arcs of every port

source [file join [file dirname [info script]] session.tcl]

set corner $::env(VIEWS_CORNER)
set side [side_of $corner]
set limit $::env(VIEWS_LIBERTY_LIMIT_PS)
set async_inputs $::env(VIEWS_ASYNC_INPUTS)
set liberty $::env(VIEWS_DIR)/$top\_$corner.lib

proc read_text {path} {
  set handle [open [need_file $path]]
  set text [read $handle]
  close $handle
  return $text
}

# flat side of this corner
proc read_flat_figures {corner} {
  set figures {}
  foreach line [split [read_text $::check_work/liberty_flat_$corner.tsv] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      group   { dict set figures group [lindex $fields 1] [lindex $fields 2] }
      async   { dict set figures async [lindex $fields 1] [lindex $fields 2] }
      arrival { dict set figures arrival [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
      port    { dict set figures port [lindex $fields 1] [lrange $fields 2 3] }
      ""      {}
      default { error "unread line in the flat figures: $line" }
    }
  }
  foreach key {group async arrival port} {
    if {![dict exists $figures $key]} {
      error "flat figures of $corner hold no $key lines"
    }
  }
  return $figures
}

# the ports of the final netlist, in its own declarations
proc netlist_ports {} {
  set text [read_text $::env(VIEWS_DIR)/$::top.v]
  set body [string range $text [string first ";" $text] [string first "\n wire " $text]]
  set ports {}
  foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $body] {
    lappend ports [list $direction [string trim $range] $name]
  }
  if {![llength $ports]} {
    error "no port declarations in $::top.v"
  }
  return $ports
}

# arcs of each pin of the model: {pin {related_pin timing_type ...}}
proc liberty_arcs {path} {
  set arcs {}
  set pin ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      dict set arcs $pin {}
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
      set pending $related
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      if {$pin eq ""} {
        error "timing group outside a pin in [file tail $path]"
      }
      dict lappend arcs $pin [list [expr {[info exists pending] ? $pending : ""}] $type]
      unset -nocomplain pending
    }
  }
  if {![dict size $arcs]} {
    error "no pins in [file tail $path]"
  }
  return $arcs
}

# budgets of the written constraints: {port {clock min max}} for each direction
proc sdc_budgets {path} {
  set budgets {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+-(min|max)\s.*\[get_ports\s+\{(\S+)\}\]$} \
        $line -> direction value clock side port]} {
      dict set budgets $port direction $direction
      dict set budgets $port clock $clock
      dict set budgets $port $side $value
    }
  }
  if {![dict size $budgets]} {
    error "no port budgets in [file tail $path]"
  }
  return $budgets
}

run_check "views liberty $corner" {
  set flat [read_flat_figures $corner]
  set ports [netlist_ports]

  # a top with the block as its only cell
  set top_file $check_work/liberty_top_$corner.v
  set handle [open $top_file w]
  puts $handle "module ${top}_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $handle "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
  }
  puts $handle "  $top u_$top ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $handle "endmodule"
  close $handle

  read_liberty [need_file $liberty]
  read_verilog $top_file
  link_design ${top}_top

  # clocks as written for the block, propagated, since an ideal clock takes the model's clock tree delay off
  # the capture a second time; each budget counts from the arrival at a register, which the model holds inside
  # its arcs, so the external delays move by that register's late arrival for setup and its early one for hold
  set sdc_text [read_text [view_file ${top}_func_$corner.sdc]]
  set clocks 0
  foreach {match name period} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+)} $sdc_text] {
    create_clock -name $name -period $period [get_ports $name]
    incr clocks
  }
  set_propagated_clock [all_clocks]
  foreach {match kind value name} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $sdc_text] {
    set_clock_uncertainty -$kind $value [get_clocks $name]
  }
  if {$clocks == 0} {
    error "no clocks in ${top}_func_$corner.sdc"
  }
  set arrival [dict get $flat arrival]
  dict for {port budget} [sdc_budgets [view_file ${top}_func_$corner.sdc]] {
    set clock [dict get $budget clock]
    set early [dict get $arrival $clock early]
    set late [dict get $arrival $clock late]
    if {[dict get $budget direction] eq "input"} {
      set_input_delay -clock $clock -max [expr {[dict get $budget max] + $late}] [get_ports $port]
      set_input_delay -clock $clock -min [expr {[dict get $budget min] + $early}] [get_ports $port]
    } else {
      set_output_delay -clock $clock -max [expr {[dict get $budget max] - $late}] [get_ports $port]
      set_output_delay -clock $clock -min [expr {[dict get $budget min] - $early}] [get_ports $port]
    }
  }
  # the model's delay arcs are nominal and its check arcs hold the block's own derates, so the top takes the
  # constraints' overall derates as the block's layout did
  set derates 0
  foreach {match kind value} [regexp -all -inline -line {^set_timing_derate -(early|late) (\S+)$} $sdc_text] {
    set_timing_derate -$kind $value
    incr derates
  }
  if {$derates == 0} {
    error "no overall derates in ${top}_func_$corner.sdc"
  }
  foreach {match value name} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $sdc_text] {
    set_load -pin_load $value [get_ports $name]
  }

  # each group's worst slack, model against flat
  set problems {}
  foreach group $port_groups {
    set model [group_slack $group $side]
    set flat_slack [dict get $flat group $group]
    if {$model eq "NA" || $flat_slack eq "NA"} {
      if {$model ne $flat_slack} {
        lappend problems "$group: model $model, flat $flat_slack"
      }
      set gap NA
    } else {
      set gap [format %.2f [expr {$model - $flat_slack}]]
      if {abs($gap) > $limit} {
        lappend problems "$group: model $model ps, flat $flat_slack ps"
      }
    }
    puts [format "views liberty %s: %-5s %s slack model %8s ps  flat %8s ps  gap %6s ps" $corner $group \
      [dict get {max setup min hold} $side] $model $flat_slack $gap]
  }
  # the asynchronous reset inputs' paths to outputs, through the synchronisers' clear: shown, not judged
  foreach group $port_groups {
    set model [group_slack $group $side 1]
    set flat_slack [dict get $flat async $group]
    if {$model ne "NA" || $flat_slack ne "NA"} {
      puts [format "views liberty %s: %-5s %s slack from the reset inputs, model %8s ps  flat %8s ps, not judged" \
        $corner $group [dict get {max setup min hold} $side] $model $flat_slack]
    }
  }

  # arcs: a setup and a hold check on every input that flat timing reaches, a clock-to-output arc on every output,
  # and no arc from an input to an output but from the asynchronous reset inputs
  set arcs [liberty_arcs $liberty]
  set untimed {}
  dict for {port entry} [dict get $flat port] {
    lassign $entry direction timed
    if {!$timed} {
      lappend untimed $port
      continue
    }
    if {![dict exists $arcs $port]} {
      lappend problems "$port: not in the model"
      continue
    }
    set types [lmap arc [dict get $arcs $port] {lindex $arc 1}]
    set needed [expr {$direction eq "input" ? [dict get {max setup_rising min hold_rising} $side] : "rising_edge"}]
    if {$port in $async_inputs} {
      continue
    }
    if {$needed ni $types} {
      lappend problems "$port: no $needed arc"
    }
  }
  set through {}
  dict for {pin entries} $arcs {
    foreach arc $entries {
      lassign $arc related type
      if {$type eq "combinational"} {
        if {$related in $async_inputs} {
          lappend through "$related to $pin"
        } elseif {"input-to-output arc $related to $pin" ni $problems} {
          lappend problems "input-to-output arc $related to $pin"
        }
      }
    }
  }
  puts "views liberty $corner: [llength $untimed] ports without a timed path in flat timing, so without arcs: [join $untimed { }]"
  puts "views liberty $corner: [llength $through] arcs from the asynchronous resets [join [lsort -unique [lmap arc $through {lindex $arc 0}]] {, }] to outputs"
  finish "views liberty $corner" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "every group within $limit ps of flat timing, every timed port with its arcs"}]
}
