# sinks and repeater depth behind each row register and copy of a final layout

source [file join [file dirname [info script]] common.tcl]

set groups {
  current   u_cur.rd_data_q*
  reference u_ref.row_q*
}

# repeaters passed from a net to each real sink; the next flop's scan input on the chain is no sink
proc sink_depths {net depth} {
  set depths {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend depths {*}[sink_depths $output [expr {$depth + 1}]]
      }
    } else {
      lappend depths $depth
    }
  }
  return $depths
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {double([tcl::mathfunc::sum {*}$values]) / [llength $values]}]
}

proc tcl::mathfunc::sum {args} {
  set total 0
  foreach value $args {
    incr total $value
  }
  return $total
}

run_check row_depth {
  set source [read_layout]
  set block [ord::get_db_block]
  set table [open $check_work/row_depth.tsv w]
  puts $table "driver\tgroup\tsinks\tdepth_max\tdepth_mean"
  set summary {}
  foreach {group pattern} $groups {
    set drivers 0
    set copies 0
    set sink_counts {}
    set all_depths {}
    set driver_depths {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {![string match $pattern $name] || ![string match SDF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm QN]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "$name has no QN net"
      }
      set depths [sink_depths [$output getNet] 0]
      if {![llength $depths]} {
        error "$name drives no sink"
      }
      incr drivers
      if {[string match *_copy* $name]} {
        incr copies
      }
      lappend sink_counts [llength $depths]
      lappend all_depths {*}$depths
      lappend driver_depths [tcl::mathfunc::max {*}$depths]
      puts $table [format "%s\t%s\t%d\t%d\t%.2f" $name $group [llength $depths] [tcl::mathfunc::max {*}$depths] [mean $depths]]
    }
    if {!$drivers} {
      error "no register matches $pattern"
    }
    set direct [llength [lsearch -all -exact $all_depths 0]]
    set line [format "%s row: %d drivers (%d copies), sinks a driver %.2f (max %d), repeater depth to a sink %.2f (max %d), driver's deepest sink %.2f, sinks driven directly %d of %d" \
      $group $drivers $copies [mean $sink_counts] [tcl::mathfunc::max {*}$sink_counts] [mean $all_depths] \
      [tcl::mathfunc::max {*}$all_depths] [mean $driver_depths] $direct [llength $all_depths]]
    puts $line
    lappend summary $line
  }
  close $table
  finish row_depth 1 "[file tail $source]: [join $summary {; }]"
}
