# pictures of a metal-only change: the die and a close view, with the macros, the used spares and their nets' wires

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# the display settings need a window, so the straps leave this session's copy instead
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# used spares and the nets whose pins changed, from the patch's record
set marked {}
set routed [dict create]
set handle [open $::env(PICTURE_RECORD)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^used (\S+) } $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "picture: no cell $name"
      exit 1
    }
    lappend marked $inst
  } elseif {[regexp {^changed (\S+)$} $line -> name]} {
    dict set routed $name 1
  }
}
close $handle
if {$marked eq {}} {
  puts "picture: no used spare in $::env(PICTURE_RECORD)"
  exit 1
}

# a headless session draws no highlight, so the copy keeps only those cells, wires and the macros
set keep [dict create]
foreach inst $marked {
  dict set keep [$inst getName] 1
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && ![dict exists $routed [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $keep [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)

# close view: the box around the used spares, with a margin
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst $marked {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set units [$block getDbUnitsPerMicron]
set margin [expr {3.0 * $units}]
save_image -resolution $::env(PICTURE_CLOSE_RESOLUTION) \
  -area [list [expr {($x0 - $margin) / $units}] [expr {($y0 - $margin) / $units}] [expr {($x1 + $margin) / $units}] \
  [expr {($y1 + $margin) / $units}]] $::env(PICTURE_CLOSE_PNG)
puts "picture: [llength $marked] spares marked, [dict size $routed] nets drawn, close view of\
  [format %.1f [expr {($x1 - $x0) / $units}]] x [format %.1f [expr {($y1 - $y0) / $units}]] um"
exit
