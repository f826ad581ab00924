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
set handle [open $inputs/netlist.v w]
puts -nonewline $handle "$header$body"
close $handle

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
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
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
