# a copy of a DEF with one placed instance moved, for the fault runs of the tree report

if {[llength $argv] != 5} {
  puts stderr "usage: tclsh [file tail [info script]] INPUT.def OUTPUT.def INSTANCE DX_UM DY_UM"
  exit 2
}
lassign $argv input output instance dx dy

set source [open $input]
set copy [open $output.partial w]
set units ""
set section ""
set inside 0
set moved ""
while {[gets $source line] >= 0} {
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line -> units
  if {[regexp {^\s*COMPONENTS\s} $line]} {
    set section components
  } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
    set section ""
  }

  # a component may run over several lines up to its semicolon; its place follows PLACED or FIXED
  if {$section eq "components" && $moved eq ""} {
    if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} {
      set inside [expr {$name eq $instance}]
    }
    if {$inside && [regexp {^(.*\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?[0-9]+)\s+(-?[0-9]+)(\s*\).*)$} $line -> head x y tail]} {
      if {$units eq ""} {
        puts stderr "no distance units before the components of $input"
        exit 1
      }
      set new_x [expr {$x + round($dx * $units)}]
      set new_y [expr {$y + round($dy * $units)}]
      set line "$head$new_x $new_y$tail"
      set moved "$x $y to $new_x $new_y"
      set inside 0
    }
    if {[string match *\;* $line]} {
      set inside 0
    }
  }
  puts $copy $line
}
close $source
close $copy

if {$moved eq ""} {
  file delete $output.partial
  puts stderr "$instance: no placed component of that name in $input"
  exit 1
}
file rename -force $output.partial $output
puts "$instance moved from $moved (database units of 1/$units um) in $output"
