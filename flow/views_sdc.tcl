# constraints of one mode as timed at one corner, in a session with that corner's libraries alone: each port
# budget counts from the register whose clock arrival is nearest that corner's mean. The open timer reads the
# final DEF and the SPEF view, as sign-off does, since the layout tool's arrivals differ from sign-off's by a
# picosecond or two and picked a register 2 ps early at SS in run S13.

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set libraries [dict get [dict create SS $::env(CORNER_LIBS) FF $::env(FAST_CORNER_LIBS)] $corner]
set views $::env(FLOW_BUILD)/views
set top $::env(DESIGN_TOP)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(FLOW_BUILD)/$::env(FINAL_STAGE).def
read_spef $views/${top}_$corner.spef
set ::clock_tree_built 1
read_sdc [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

# the writer names the library on every driving cell; the name is left to the session that reads the file
set sdc $views/${top}_${mode}_$corner.sdc
write_sdc $sdc
set handle [open $sdc]
set text [read $handle]
close $handle
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle
exit
