# the commands by which the flow runs synthesis, layout and the equivalence check

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# synthesis: gatesyn runs the script with the stage's settings in the environment
SYNTHESIS = gatesyn $(TOOLS_DIR)/synth.tcl

# layout: laypnr takes OpenROAD's commands and Tcl; each stage script ends the session itself
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit

# pictures and DEF reads for the target checks: open OpenROAD, which cannot read laypnr's .odb
OPEN_LAYOUT = openroad -no_init -no_splash -exit

# equivalence: the job writer makes the reference and the job, eqcheck proves the netlist against it
EQUIV_JOB = tclsh $(TOOLS_DIR)/eqcheck_job.tcl
EQUIV = eqcheck
EQUIV_BUDGET_S := 1800

# layout stream: KLayout's Python module merges the cells' layouts into the routed DEF
STREAM = $(or $(PYTHON_EXE),python3)

# simulation: four states, compiled and run at once
SIMULATE = poppy sim

# layout settings that only laypnr has, sourced by the placement stage
PLACE_HOOK := $(TOOLS_DIR)/place_hook.tcl

# layout settings that only laypnr has, sourced by the global route and ECO stages
ROUTE_HOOK := $(TOOLS_DIR)/route_hook.tcl

# layout settings that only laypnr has, sourced by the sessions that write the timing models
VIEWS_HOOK := $(TOOLS_DIR)/views_hook.tcl
