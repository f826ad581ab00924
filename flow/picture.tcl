# picture of a placed or routed layout from its DEF, without the power grid that would cover the cells

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the display settings need a window, so the straps leave this session's copy instead
foreach net [[ord::get_db_block] getNets] {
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
# um a pixel
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

# with a pairs file, the register copies and their originals alone over the macros, without wires
if {[info exists ::env(PICTURE_PAIRS)]} {
  set handle [open $::env(PICTURE_PAIRS)]
  set shown {}
  foreach line [split [string trim [read $handle]] "\n"] {
    foreach name [lrange [split $line "\t"] 0 1] {
      dict set shown [string map {[ \\[ ] \\]} $name] 1
    }
  }
  close $handle
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $shown [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "picture: [llength [$block getInsts]] instances shown"
}
save_image -resolution $resolution $::env(PICTURE_PNG)
exit
