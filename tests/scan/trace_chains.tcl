# scan chains of a netlist traced pin to pin against the chains file; writes each chain's length and polarity
# usage: tclsh trace_chains.tcl NETLIST CHAINS TABLE MODEL...

if {[llength $argv] < 4} {
  puts "TRACE FAIL: usage: trace_chains.tcl NETLIST CHAINS TABLE MODEL..."
  exit 2
}
lassign $argv netlist_file chains_file table_file
set model_files [lrange $argv 3 end]

proc read_text {file} {
  if {![file readable $file] || [file size $file] == 0} {
    puts "TRACE FAIL: missing input $file"
    exit 2
  }
  set handle [open $file r]
  set text [read $handle]
  close $handle
  return $text
}

# names as written by the router and as kept in the chains file, without escapes
proc plain {name} {
  return [string map {\\ ""} [string trim $name]]
}

set faults 0
proc fault {message} {
  incr ::faults
  if {$::faults <= 40} {
    puts "TRACE FAIL: $message"
  }
}

# output pins of every cell and macro, and the cells with a scan input, from their models
set outputs [dict create]
set scan_cells [dict create]
foreach file $model_files {
  set text [read_text $file]
  set start 0
  while {[regexp -start $start -indices {\mmodule\s+(\w+)} $text header name_range]} {
    set end [string first endmodule $text [lindex $header 1]]
    if {$end < 0} {
      set end [string length $text]
    }
    set name [string range $text {*}$name_range]
    set body [string range $text [lindex $header 1] $end]
    dict set outputs $name {}
    foreach {whole port} [regexp -all -inline {\moutput\s+(?:(?:logic|wire|reg)\s+)?(?:\[[^\]]*\]\s*)?(\w+)} $body] {
      dict lappend outputs $name $port
    }
    if {[regexp {\minput\s+(?:(?:logic|wire)\s+)?SI\M} $body]} {
      dict set scan_cells $name 1
    }
    set start $end
  }
}

# netlist: cell and pins of each instance, the driver of each net, the input ports
set text [read_text $netlist_file]
set cell_of [dict create]
set pins_of [dict create]
set driver_of [dict create]
set input_ports [dict create]
set unknown_cells [dict create]
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement whole high low port]} {
    if {$high eq ""} {
      dict set input_ports [plain $port] 1
    } else {
      for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
        dict set input_ports "[plain $port]\[$bit\]" 1
      }
    }
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement whole target source]} {
    dict set driver_of [plain $target] [list "assign [plain $target]" Y]
    dict set cell_of "assign [plain $target]" ASSIGN
    dict set pins_of "assign [plain $target]" [dict create A [plain $source]]
    continue
  }
  if {$statement eq "" || [regexp {^(module|endmodule|output|wire|inout)\M} $statement]} continue
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement whole cell name connections]} {
    fault "unread statement in $netlist_file: [string range $statement 0 80]"
    continue
  }
  set name [plain $name]
  dict set cell_of $name $cell
  if {![dict exists $outputs $cell]} {
    dict set unknown_cells $cell 1
  }
  set pins [dict create]
  foreach {whole pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
    set nets [lmap part [split [string trim $net " \n\{\}"] ,] {plain $part}]
    if {[llength $nets] == 1} {
      dict set pins $pin [lindex $nets 0]
    }
    if {[dict exists $outputs $cell] && $pin in [dict get $outputs $cell]} {
      foreach part $nets {
        dict set driver_of $part [list $name $pin]
      }
    }
  }
  dict set pins_of $name $pins
}
if {[dict size $cell_of] == 0} {
  puts "TRACE FAIL: no instances in $netlist_file"
  exit 2
}
if {[dict size $unknown_cells]} {
  fault "no model for cells [lsort [dict keys $unknown_cells]]"
}

# scan flops: every instance of a cell with a scan input
set scan_flops {}
dict for {name cell} $cell_of {
  if {[dict exists $scan_cells $cell]} {
    lappend scan_flops $name
  }
}

# the source of a net, back through buffers and inverters: {kind name pin inversions}
proc trace_back {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq ""} {
      return [list unconnected "" "" $inversions]
    }
    if {$net eq "1'b0" || $net eq "1'b1"} {
      return [list constant $net "" $inversions]
    }
    if {![dict exists $::driver_of $net]} {
      if {[dict exists $::input_ports $net]} {
        return [list port $net "" $inversions]
      }
      return [list undriven $net "" $inversions]
    }
    lassign [dict get $::driver_of $net] inst pin
    set cell [dict get $::cell_of $inst]
    set pins [dict get $::pins_of $inst]
    if {[regexp {^(BUF|HB|ASSIGN)} $cell] && [dict exists $pins A]} {
      set net [dict get $pins A]
      continue
    }
    if {[regexp {^INV} $cell] && [dict exists $pins A]} {
      incr inversions
      set net [dict get $pins A]
      continue
    }
    if {[dict exists $::scan_cells $cell]} {
      return [list flop $inst $pin $inversions]
    }
    return [list cell "$cell $inst" $pin $inversions]
  }
  return [list loop $net "" $inversions]
}

proc describe {source} {
  lassign $source kind name pin
  switch $kind {
    flop {return "flop $name ($pin)"}
    port {return "port $name"}
    unconnected {return "nothing"}
    default {return "$kind $name"}
  }
}

# chains file: a header line per chain, then its flops from scan input to scan output
set chains [dict create]
set chain ""
foreach line [split [read_text $chains_file] "\n"] {
  if {[regexp {^chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)\s+in\s+(\S+)\s+out\s+(\S+)} $line whole chain clock length port_in port_out]} {
    if {[dict exists $chains $chain]} {
      fault "chain $chain is listed twice in $chains_file"
    }
    dict set chains $chain [dict create clock $clock length $length in [plain $port_in] out [plain $port_out] flops {}]
  } elseif {[string trim $line] ne ""} {
    if {$chain eq ""} {
      fault "$chains_file: a flop before the first chain: [string trim $line]"
      continue
    }
    dict with chains $chain {
      lappend flops [plain $line]
    }
  }
}

# one chain for each scan input of the netlist
set chain_count 0
while {[dict exists $input_ports "scan_in\[$chain_count\]"]} {
  incr chain_count
}
if {$chain_count == 0} {
  fault "the netlist has no scan_in port"
}
for {set number 0} {$number < $chain_count} {incr number} {
  if {![dict exists $chains $number]} {
    fault "chain $number is missing from $chains_file"
  }
}

# each chain link by link: scan input, each flop's scan input, scan output
set chained [dict create]
set table [open $table_file w]
foreach number [lsort -integer [dict keys $chains]] {
  set record [dict get $chains $number]
  set flops [dict get $record flops]
  set length [llength $flops]
  if {$length != [dict get $record length]} {
    fault "chain $number: [dict get $record length] flops in its header, $length listed"
  }
  if {[dict get $record in] ne "scan_in\[$number\]" || [dict get $record out] ne "scan_out\[$number\]"} {
    fault "chain $number runs from [dict get $record in] to [dict get $record out]"
  }

  set inverting_flops 0
  set inverters 0
  set link_faults 0
  set expected [list port [dict get $record in]]
  foreach flop $flops {
    if {![dict exists $pins_of $flop]} {
      fault "chain $number: flop $flop is not in the netlist"
      incr link_faults
      set expected [list missing $flop]
      continue
    }
    if {[dict exists $chained $flop]} {
      fault "chain $number: flop $flop is also on chain [dict get $chained $flop]"
    }
    dict set chained $flop $number
    set pins [dict get $pins_of $flop]
    if {![dict exists $scan_cells [dict get $cell_of $flop]]} {
      fault "chain $number: $flop ([dict get $cell_of $flop]) is no scan flop"
      incr link_faults
      set expected [list missing $flop]
      continue
    }
    set source [trace_back [expr {[dict exists $pins SI] ? [dict get $pins SI] : ""}]]
    incr inverters [lindex $source 3]
    if {[lrange $source 0 1] ne $expected} {
      incr link_faults
      fault "chain $number: scan input of $flop comes from [describe $source], the chains file has [lindex $expected 1]"
    }

    # shift mode needs the scan enable itself on every flop
    set enable [trace_back [expr {[dict exists $pins SE] ? [dict get $pins SE] : ""}]]
    if {[lrange $enable 0 1] ne {port scan_en} || [lindex $enable 3] % 2} {
      fault "chain $number: scan enable of $flop comes from [describe $enable] with [lindex $enable 3] inversions"
    }
    set expected [list flop $flop]
  }

  # a flop inverts when the chain leaves it by QN
  set out_net [dict get $record out]
  set source [trace_back $out_net]
  incr inverters [lindex $source 3]
  if {[lrange $source 0 1] ne $expected} {
    incr link_faults
    fault "chain $number: [dict get $record out] comes from [describe $source], the chains file has [lindex $expected 1]"
  }
  foreach flop $flops {
    set next_pin QN
    if {[dict exists $pins_of $flop] && ![dict exists [dict get $pins_of $flop] QN]} {
      set next_pin Q
    }
    if {$next_pin eq "QN"} {
      incr inverting_flops
    }
  }
  set inverting [expr {($inverting_flops + $inverters) % 2}]
  puts $table "chain $number clock [dict get $record clock] length $length inverting $inverting"
  puts "TRACE chain $number clock [dict get $record clock]: $length flops, $inverting_flops leave by QN,\
        $inverters inverters between them, [expr {$inverting ? "inverting" : "not inverting"}],\
        $link_faults links differ from the chains file"
}
close $table

# every scan flop of the netlist on a chain
set unchained {}
foreach flop $scan_flops {
  if {![dict exists $chained $flop]} {
    lappend unchained $flop
  }
}
if {[llength $unchained]} {
  fault "[llength $unchained] scan flops on no chain, first [lindex $unchained 0]"
}

if {$faults} {
  puts "TRACE FAIL: $faults faults in [dict size $chains] chains"
  exit 1
}
puts "TRACE PASS: [dict size $chains] chains, [dict size $chained] flops, as the chains file lists them"
