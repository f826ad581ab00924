# eqcheck job: the RTL as gatesyn's reference against a layout netlist, scan held off and scan outputs left out

set folder $env(EQUIV_DIR)
set inputs $folder/in
set top $env(EQUIV_TOP)
file mkdir $inputs

# reference without the scan outputs, which the RTL ties low and the chains drive
set ref_command [list gatesyn ref --top $top -o $inputs/ref.v --findings $inputs/ref.findings --remove-port scan_out]
foreach lib [concat $env(EQUIV_LIBS) $env(EQUIV_MACRO_LIBS)] {
  lappend ref_command --lib $lib
}
foreach include $env(EQUIV_INCLUDES) {
  lappend ref_command -I $include
}
exec {*}$ref_command {*}$env(EQUIV_FILES) >@ stdout 2>@ stderr

# netlist copy with the scan outputs turned into plain wires
set handle [open $env(EQUIV_NETLIST)]
set netlist [read $handle]
close $handle
set header_end [string first ");" $netlist]
set header [string range $netlist 0 $header_end]
regsub {,\s*scan_out\s*\)} $header ")" header
regsub {\(\s*scan_out\s*,} $header "(" header
regsub {,\s*scan_out\s*,} $header "," header
set body [string range $netlist [expr {$header_end + 1}] end]
if {![regsub {\moutput (\[\d+:\d+\] )?scan_out;} $body {wire \1scan_out;} body]} {
  error "eqcheck job: no scan_out output in $env(EQUIV_NETLIST)"
}
set netlist "$header$body"
set handle [open $inputs/netlist.v w]
puts -nonewline $handle $netlist
close $handle

# register copies of the layout: the pairs that its copy stage wrote, each checked against the netlist
set pairs {}
if {$env(EQUIV_PAIRS) ne ""} {
  set handle [open $env(EQUIV_PAIRS)]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line ne ""} {
      lappend pairs [lrange [split $line "\t"] 0 1]
    }
  }
  close $handle
}
set copy_pattern {\\(\S*_copy\d+\S*) }
set found [lsort [lmap {whole name} [regexp -all -inline -line "^ SDFH\\S+ $copy_pattern" $netlist] {set name}]]
if {$found ne [lsort [lmap pair $pairs {lindex $pair 0}]]} {
  error "eqcheck job: the netlist holds [llength $found] register copies, the pairs file [llength $pairs]"
}

# With copies the proof takes two jobs, since the first pairs registers one to one: the reference against the
# netlist with each copy folded into its original, then the netlist against that folded netlist with each copy
# and original mapped onto the original. The second holds for copies that power up like their originals.
proc instance_pin {netlist instance pin} {
  set start [string first "\\$instance " $netlist]
  if {$start < 0} {
    error "eqcheck job: no instance $instance"
  }
  set end [string first ";" $netlist $start]
  if {![regexp "\\.$pin\\(\\s*(\\S+)\\s*\\)" [string range $netlist $start $end] whole net]} {
    error "eqcheck job: $instance has no pin $pin"
  }
  return $net
}
if {[llength $pairs]} {
  set folded $netlist
  set renames {}
  foreach pair $pairs {
    lassign $pair copy original
    dict set renames [instance_pin $netlist $copy QN] [instance_pin $netlist $original QN]
    set start [string first "\\$copy " $folded]
    set line_start [expr {[string last "\n" $folded $start] + 1}]
    set end [string first ";" $folded $start]
    set folded [string replace $folded $line_start [expr {$end + 1}]]
  }
  set lines {}
  foreach line [split $folded "\n"] {
    if {[regexp {^\s*wire (\S+)\s*;$} $line whole net] && [dict exists $renames $net]} continue
    lappend lines $line
  }
  set folded [join $lines "\n"]
  set mapped {}
  set from 0
  foreach {range} [regexp -all -inline -indices {\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?} $folded] {
    lassign $range first last
    set word [string range $folded $first $last]
    if {[dict exists $renames $word]} {
      append mapped [string range $folded $from [expr {$first - 1}]] [dict get $renames $word]
      set from [expr {$last + 1}]
    }
  }
  append mapped [string range $folded $from end]
  set handle [open $inputs/single.v w]
  puts -nonewline $handle $mapped
  close $handle

  file mkdir $inputs/copies
  set handle [open $inputs/copies/hints.lec w]
  set originals [lsort -unique [lmap pair $pairs {lindex $pair 1}]]
  set number 0
  foreach {register source} [concat {*}$pairs {*}[lmap original $originals {list $original $original}]] {
    puts $handle "word c$number = A:@q:$register"
    puts $handle "word o$number = B:@q:$source"
    puts $handle "map c$number = o$number"
    incr number
  }
  close $handle
}

# the synthesis stages guide the proof, where they are the netlist's own
set hints [expr {$env(EQUIV_STAGES) ne ""}]
if {$hints} {
  file copy -force $env(EQUIV_STAGES) $inputs/stages
}

# job: two clocks, so no pulse rule; scan enable held low as in functional mode
set findings [open $inputs/ref.findings]
set dont_care [regexp -line {^(x|undriven|full_case|parallel_case)\M} [read $findings]]
close $findings
set libraries [lmap lib [concat $env(EQUIV_LIBS) $env(EQUIV_MACRO_LIBS)] {format "'%s'" $lib}]
set job [open $folder/job.yaml w]
set candidate [expr {[llength $pairs] ? "in/single.v" : "in/netlist.v"}]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['$candidate', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: [expr {$dont_care ? {dont_care} : {free}}]"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'hclk'\]"
if {$hints} {
  puts $job "hints: \['in/stages'\]"
}
puts $job "clock_gates: as_enables"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "budget_wall_s: $env(EQUIV_BUDGET_S)"
puts $job "report_json: report.json"
close $job
puts "eqcheck job: $folder/job.yaml"

# second job: the netlist with its copies against the folded netlist
file delete $folder/job_copies.yaml
if {[llength $pairs]} {
  set job [open $folder/job_copies.yaml w]
  puts $job "input_paths:"
  puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
  puts $job "  - \['in/single.v', 'in/ref.v.boxes'\]"
  puts $job "verilog_design1_top: '$top'"
  puts $job "verilog_design2_top: '$top'"
  puts $job "liberty_files: \[[join $libraries {, }]\]"
  puts $job "mode: replace"
  puts $job "golden_x: free"
  puts $job "clock: \['clk', 'hclk'\]"
  puts $job "hints: \['in/copies'\]"
  puts $job "clock_gates: as_enables"
  puts $job "control_rule: off"
  puts $job "constants: {scan_en: 0}"
  puts $job "budget_wall_s: $env(EQUIV_BUDGET_S)"
  puts $job "report_json: report_copies.json"
  close $job
  puts "eqcheck job: $folder/job_copies.yaml, [llength $pairs] copies"
}
