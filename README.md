# Baradero-BRU

Baradero-BRU is the background reuse unit of a 16-channel NVR SoC. For every 16x16 macroblock of a camera's 1280x720 sub-stream it rescales the main stream's motion vectors, builds three candidates, searches +/-3 integer pel and then half-pel around them in a 64x48 background window with seven SAD lanes, and hands the vector of least cost to the sub-stream encoder. It also carries the decoder's 296-bit write bus across the die with a fixed delay of two cycles. The block is written in SystemVerilog and hardened flat in ASAP7 at 943 ps (SS, 0.63 V, 100 C), with nine SRAM macros.

![Routed layout](doc/images/bru_layout.png)

## Targets and results

RESULTS_TABLE

## Building and testing

- `make test`: what CI runs (`.ci/run` calls it): the model's tests, the generated cases against their generator, the bench and mutants through the sign-off command, the lanes regression, the four-state reset check, the flow through detailed placement with its checks and the equivalence proof, and the early sign-off on the placed design. It prints the count of passed and failed steps.
- `make signoff`: the whole flow to GDS, the hand-off views, a whole sign-off run and the project's own measurement scripts.
- `make flow-final`, `make flow-views`: the layout and the hand-off views alone (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) under `build/flow/`.
- `make cases`: regenerates `tests/cases/` from the model.

The build folder `build/` is created on first use. Every result is rebuilt from committed files.

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, configured in `signoff/bru.toml` with the specification's limits in `signoff/bru.limits.toml`. The flow also needs the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with OpenROAD, KLayout, Verilator, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 with NumPy, and GNU make.

## Documents

- `doc/specification.rst`: the specification, with the search arithmetic, latencies, units, memories, clocking and floorplan.
- `doc/interface.rst`: ports, stream framing, result word, registers, frame end and resets.
- `doc/design_review.rst`: the review of the plan, with the test or run that covers each finding.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of layout runs and a record of each run that decided something.

## Closed and open

CLOSED_OPEN
