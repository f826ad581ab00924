# parasitics of the final layout for the SS and FF views, extracted from the final DEF as sign-off extracts them

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_BUILD)/$::env(FINAL_STAGE).def

# the technology LEF gives no cut resistance; the platform's RC settings give it per cut in kohm
set tech [ord::get_db_tech]
set handle [open $::env(RC_SETTINGS)]
set cuts 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [$tech findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $handle
if {$cuts == 0} {
  error "views: no cut resistance in $::env(RC_SETTINGS)"
}

# the platform's rules hold one model, so both corners get the same parasitics
define_process_corner -ext_model_index 0 views
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {SS FF} {
  write_spef $::env(FLOW_BUILD)/views/$::env(DESIGN_TOP)_$corner.spef
}
exit
