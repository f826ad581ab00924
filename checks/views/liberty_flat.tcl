# flat side of the Liberty check: each port group's worst slack, the ports with timed paths and the clock arrivals
# at the registers that the port budgets count from

source [file join [file dirname [info script]] session.tcl]

set corner $::env(VIEWS_CORNER)
set side [side_of $corner]
set out $check_work/liberty_flat_$corner.tsv

run_check "views liberty $corner" {
  read_flat $corner $::env(VIEWS_MODEL_SDC)
  set handle [open $out.part w]
  foreach group $port_groups {
    puts $handle "group\t$group\t[group_slack $group $side]"
    puts $handle "async\t$group\t[group_slack $group $side 1]"
  }

  # the register whose arrival a budget counts from, early and late
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set budget_edge [at_mean_arrival $name]
    if {[llength $budget_edge] != 4} {
      error "no reference register for clock $name"
    }
    set reference [lindex $budget_edge end]
    foreach {kind property} {early arrival_min_rise late arrival_max_rise} {
      set value [get_property $reference $property]
      if {![string is double -strict $value] || abs($value) > 1e9} {
        error "no clock arrival at [get_full_name $reference]"
      }
      puts $handle "arrival\t$name\t$kind\t$value"
    }
  }

  # ports with a timed path on this corner's side
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} {
      continue
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set timed 0
    foreach path_end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {abs([$path_end slack]) < 1e20} {
        set timed 1
      }
    }
    puts $handle "port\t$name\t$direction\t$timed"
  }
  close $handle
  file rename -force $out.part $out
  puts "views liberty $corner: flat timing of [llength [get_ports *]] ports in [file tail $out]"
}
