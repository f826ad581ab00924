# timing sessions of the view checks: the files of one view set, port groups and their worst slack

source [file join [file dirname [info script]] .. common.tcl]

set port_groups $::env(VIEWS_PORT_GROUPS)

proc view_file {name} {
  return [need_file $::env(VIEWS_DIR)/$name]
}

proc read_spef_file {spef} {
  set handle [open [need_file $spef]]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# flat timing of the final netlist with one corner's libraries and parasitics, as sign-off reads the layout
proc read_flat {corner sdc} {
  read_corner_libraries $corner
  read_verilog [view_file $::top.v]
  link_design $::top
  read_spef_file $::env(VIEWS_DIR)/$::top\_$corner.spef
  set ::clock_tree_built 1
  uplevel #0 [list source [need_file $sdc]]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set missing [unannotated_drivers]
  if {[llength $missing]} {
    error "[llength $missing] loaded nets without parasitics, first [lindex $missing 0]"
  }
}

proc port_group {name} {
  foreach group $::port_groups {
    if {[string match $group* $name]} {
      return $group
    }
  }
  return ""
}

proc group_ports {group direction} {
  return [get_ports -quiet $group* -filter "direction == $direction"]
}

# worst slack, in ps, of the paths that start at the group's inputs or end at its outputs; NA without a constrained path
proc group_slack {group side {async 0}} {
  set worst ""
  foreach {direction option} {input -from output -to} {
    set ports [group_ports $group $direction]
    if {![llength $ports]} {
      continue
    }
    foreach path_end [find_timing_paths $option $ports -path_delay $side -group_path_count 200 -endpoint_path_count 4 \
        -sort_by_slack] {
      # paths from the asynchronous reset inputs through the synchronisers' clear are compared apart
      set start [get_full_name [lindex [[$path_end path] pins] end]]
      if {($start in $::env(VIEWS_ASYNC_INPUTS)) != $async} {
        continue
      }
      set slack [$path_end slack]
      if {abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    return NA
  }
  return [format %.2f [sta::time_sta_ui $worst]]
}

proc side_of {corner} {
  return [dict get {SS max FF min} $corner]
}
