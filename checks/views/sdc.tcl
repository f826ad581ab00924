# SDC check: the written constraints of one mode, timed with the final netlist and SPEF at SS and FF, against
# the worst setup and hold slack of a sign-off run

source [file join [file dirname [info script]] session.tcl]

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set limit $::env(VIEWS_SDC_LIMIT_PS)

# sign-off's figure in ps, from its report
proc signoff_figure {key} {
  package require json
  set report [need_file $::env(VIEWS_SIGNOFF_DIR)/report.json]
  set handle [open $report]
  set figures [dict get [json::json2dict [read $handle]] figures]
  close $handle
  if {![dict exists $figures $key]} {
    error "no figure $key in $report"
  }
  return [expr {[dict get $figures $key] * 1000.0}]
}

proc worst_slack {side} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [$path_end slack]
    if {abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no constrained path for [dict get {max setup min hold} $side]"
  }
  return [sta::time_sta_ui $worst]
}

run_check "views sdc $mode $corner" {
  set signoff_setup [signoff_figure setup_slack_${mode}_${corner}_ns]
  set signoff_hold [signoff_figure hold_slack_${mode}_${corner}_ns]
  read_flat $corner [view_file ${top}_${mode}_$corner.sdc]
  set problems {}
  foreach {side expected} [list max $signoff_setup min $signoff_hold] {
    set name [dict get {max setup min hold} $side]
    set slack [worst_slack $side]
    set gap [expr {$slack - $expected}]
    puts [format "views sdc %s %s: %-5s slack %8.2f ps, sign-off %8.2f ps, gap %6.2f ps" $mode $corner $name $slack $expected $gap]
    if {abs($gap) > $limit} {
      lappend problems [format "%s %.2f ps against sign-off's %.2f ps" $name $slack $expected]
    }
  }
  finish "views sdc $mode $corner" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems {; }] : "setup and hold within $limit ps of sign-off"}]
}
