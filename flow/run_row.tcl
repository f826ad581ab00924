# one row of the runs table: the last stage that this run reached and the figures of the stages up to it

set build $env(FLOW_BUILD)
set stages {1_synth 2_floorplan 3_scan 4_place_global 5_scan_chains 6_place 7_cts 8_route_global 9_route 10_fill 11_final 12_eco}
set columns {date synth_inputs stage setup_wns_ps setup_tns_ps hold_wns_ps overflow router_violations cell_area_um2 utilisation_pct}

proc checkpoint {stage} {
  return [expr {$stage eq "1_synth" ? "$::build/1_synth.v" : "$::build/$stage.odb"}]
}

# a stage counts as reached if its checkpoint is no older than the one before it, so a later stage left
# from an earlier run ends the count
set reached ""
set previous 0
foreach stage $stages {
  set file [checkpoint $stage]
  if {![file exists $file] || [file mtime $file] < $previous} break
  set reached $stage
  set previous [file mtime $file]
}
if {$reached eq ""} {
  error "runs table: no stage of this run has a checkpoint in $build"
}

# figures of the reached stages, later ones over earlier ones; a stage writes them after the checkpoint before it
set figures [dict create stage $reached]
set previous 0
foreach stage [lrange $stages 0 [lsearch $stages $reached]] {
  set file $build/reports/$stage.figures
  set written_after $previous
  set previous [file mtime [checkpoint $stage]]
  if {![file exists $file] || [file mtime $file] < $written_after} continue
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2 && [lindex $line 0] ne "stage"} {
      dict set figures {*}$line
    }
  }
  close $handle
}
dict set figures date [clock format [clock seconds] -format %Y-%m-%dT%H:%M -gmt 1]
set handle [open $build/stamps/synth.sha256]
dict set figures synth_inputs [string range [lindex [exec sha256sum << [read $handle]] 0] 0 11]
close $handle

set row [lmap column $columns {expr {[dict exists $figures $column] ? [dict get $figures $column] : "NA"}}]
set table $build/runs.tsv
set exists [file exists $table]
set handle [open $table a]
if {!$exists} {
  puts $handle [join $columns \t]
}
puts $handle [join $row \t]
close $handle
puts [join $columns \t]
puts [join $row \t]
