# gatesyn script of the synthesis stage; flow/settings.mk gives its inputs through the environment

set threads $env(SYNTH_THREADS)
set_thread_count $threads

# libraries: the first Vt named gives the flops, the macros come last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
unset_dont_use $env(SYNTH_CLOCK_GATE)

# sources
set read_options [list -top $env(SYNTH_TOP)]
foreach folder $env(SYNTH_INCLUDES) {
  lappend read_options -include $folder
}
foreach define $env(SYNTH_DEFINES) {
  lappend read_options -define $define
}
read_rtl {*}$read_options {*}$env(SYNTH_FILES)

# registers stay one to one with the RTL for the equivalence and register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates from register enables
set_clock_gating -cells $env(SYNTH_CLOCK_GATE)

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# margin for what layout loses: a late cell derate above the constraints' own
set_timing_derate -late $env(SYNTH_LATE_DERATE) -cell_delay

# the resets' asynchronous assertion is left to layout, which times its bound without the clock tree
set_false_path -from [get_ports $env(SYNTH_ASYNC_RESETS)]

file mkdir $env(SYNTH_STAGES)
synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)
write_hints $env(SYNTH_STAGES)

write_netlist $env(SYNTH_NETLIST)
report_results > $env(SYNTH_REPORTS)/synth_results.rpt
report_cell_usage -flat > $env(SYNTH_REPORTS)/synth_cells.rpt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/synth_paths.rpt
