# Baradero-BRU

Baradero-BRU is the background reuse unit of a 16-channel NVR SoC. For every 16x16 macroblock of a camera's 1280x720 sub-stream it rescales the main stream's motion vectors, builds three candidates, searches +/-3 integer pel and then half-pel around them in a 64x48 background window with seven SAD lanes, and hands the vector of least cost to the sub-stream encoder. It also carries the decoder's 296-bit write bus across the die with a fixed delay of two cycles. The block is written in SystemVerilog and hardened flat in ASAP7 with nine SRAM macros. The main line is release 2.0, the 1.2 GHz speed grade, with the compute clock at 833 ps (SS, 0.63 V, 100 C); releases 1.0 and 1.1 run at 943 ps.

![Routed layout of release 1.0, sign-off run S3](doc/images/bru_layout.png)

## Releases

| Release | Commit | Make target | Sign-off runs | Clock `clk` |
| --- | --- | --- | --- | --- |
| 1.0 | d99019d, tag `v1.0` | `make release` | S3, S6 | 943 ps at SS |
| 1.1 | b9e2310, tag `v1.1` | `make eco1-release` | S7, S9 | 943 ps at SS |
| 2.0 | main line | `make signoff`, `make release` | to come | 833 ps at SS |

Each release is rebuilt from a checkout of its commit with an empty build folder. The lock holds the speed grade's bench and cases, which are release 1.1's. A rebuild of release 1.0 from its commit therefore reads a lock difference on `tb/bru_tb.sv` and the case files in its `lock` check, since that commit holds release 1.0's bench. Release 1.1's commit reads its bench from the patched copy, so its committed bench also differs from the lock.

Release 1.0 is the design of commit b9156fe, signed off by S3 (`runs/s3_signoff.rst`) and rebuilt by `make release` from a clean checkout of 6c962d3 as S6 (`runs/s5_release.rst`); commit d99019d records both. Release 1.1 adds MOTION_LEVEL and MOTION_COUNT (ID 0x42525502) as an ECO on release 1.0's routed database, signed off by S7 on commit 16f7837 (`runs/e1_motion_eco.rst`) and rebuilt by `make eco1-release` from a clean checkout of 5250c00 as S9 (`runs/s8_s9_both_releases.rst`); commit b9e2310 records both. Release 2.0 is release 1.1's function closed at 1.2 GHz. `doc/release_notes.rst` gives each release's contents and known limits.

## Targets and results

Release 2.0 is not signed off. Its column holds run G1, the flow on commit 21dd97b's RTL and settings with release 1.0's 407-row outline, through synthesis for 833 ps, placement, the clock tree and repair (the flow's own timing, not sign-off's), and the locked bench at 833 ps on commit 21dd97b. A '.' marks a figure not yet measured. The columns of releases 1.0 and 1.1 come from sign-off runs S3 and S7 at 943 ps and from the project's own scripts on their files (figures in `runs/signoff.csv`), unless a cell names another run. The SRAM views are typical-only, so every figure through an SRAM is an estimate.

| Target | Specification | Release 2.0 | Release 1.0, S3 | Release 1.1, S7 |
| --- | --- | --- | --- | --- |
| Compute clock `clk` | 833 ps at SS, 0.63 V, 100 C (943 ps for 1.0 and 1.1) | setup +21.3 ps at SS and hold +10.0 ps at FF after the clock tree and repair; -28.4 ps at SS at placement on ideal clocks (G1) | setup +31.6 ps at SS, hold +5.5 ps at FF | setup +30.9 ps at SS, hold +6.8 ps at FF |
| Fabric clock `hclk` | 2.5 ns, asynchronous | . | met in both modes | met in both modes |
| Scan shift | 10 ns on both clocks | . | setup +674 ps at SS | setup +672 ps at SS |
| Uncertainty, derates | 28 ps setup, 8 ps hold; 5% OCV, 10% on SRAMs | . | as specified | as specified |
| Port budgets | pt_ 470, mv_ 380, px_ 330, res_ 420 ps; ahb_ 1.0 ns | no port path fails at placement (G1) | as specified; port skew 11.2 ps | as specified; port skew 11.1 ps |
| Ports | no input reaches an output in `func` | . | none but the asynchronous assertion of `hresetn` | none but `hresetn` |
| Pass-through latency | exactly 2 cycles | checked every cycle in the 12 runs of the locked bench | 296 of 296 bits in 2 stages | 296 of 296 bits in 2 stages |
| Search latency L | at most 10 cycles | 6 cycles, RTL assertion in the locked bench | 6 cycles | 6 cycles |
| Throughput, 7 lanes | at most 400 cycles a macroblock | 382 (locked bench) | 382 | 382 |
| Throughput, 4 to 6 lanes | about 730 | . | 718 (lanes regression) | 718 (`make eco1-lanes`) |
| Stage balance | within 166.6 ps at SS (188.6 ps for 1.0 and 1.1) | spread 88.3 ps at placement (G1) | spread 100.9 ps | spread 100.9 ps |
| Fanout | at most 32 sinks on a data net | . | 32 | 32 |
| Vt mix | SLVT at most 25% of cells | about 8% at placement (G1) | 5.42% | 5.56% |
| Outline | twice as wide as tall, sized for 54% of the release's own cells | release 1.0's in G1; its own to be set | 224.10 x 112.05 um, 25,110 um2, 2.000 | unchanged (frozen) |
| Utilisation | 54% | 54.38% after repair, without spare cells (G1) | 54.30% | 54.56% |
| Spare cells | about 1% of the cells (2.0) | . | none | none |
| IR drop | at most 3% a rail; SRAMs at 3.40, 5.66 and 2.27 mW for 2.0 | . | VDD 2.55%, VSS 1.79% with feed points at 43.2 um | VDD 2.55%, VSS 1.79% |
| Cells | about 48,000 placed | 34,405 synthesized (8,373 registers); 45,102 instances after repair (G1) | 41,902 | 42,382 |
| Routing layers | signals M1 to M7, power M8 and M9 | . | signals M2 to M7, power to M9 | unchanged |
| Clock tree | . | . | `clk` insertion 184.5 ps, skew 25.4 ps at SS | `clk` insertion 184.2 ps, skew 25.4 ps at SS |
| Power | . | . | 74.9 mW at TT on the workload, 55.0 mW of it in the SRAMs | 75.0 mW at TT on the workload |
| Bench | bit-exact, both latencies | 12 runs pass at 833 ps (locked bench) | 11 runs, 15 of 15 items, also on both netlists | 12 runs, 16 of 16 items, also on both netlists |
| Coverage | 90% of lines and branches | . | 99.3% and 97.8% | 99.3% and 97.9% |
| Mutants | 85% of 30, 70% of 20 in control | . | 90% and 95% | 86.7% and 95% |
| DRC | no rule beyond a stock block's | . | clean | clean |
| LVS | clean | . | clean | clean |
| Scan | 16 chains, full scan | . | 15 chains of 540 to 541 `clk` flops and one of 175 `hclk` flops shift correctly | 15 chains of 540 to 557 `clk` flops and one of 223 `hclk` flops shift correctly |

## Building and testing

- `make test`: what CI runs (`.ci/run` calls it): the model's tests, the generated cases against their generator, the bench and mutants through the sign-off command, the 80 x 45 frame, the lanes regression, the four-state reset check, the flow through detailed placement with its design checks, floorplan and scan targets, input-to-output check and equivalence proof, and the early sign-off on the placed design. It prints the count of passed and failed steps.
- `make model-test`: the reference model's tests.
- `make cases`: regenerates `tests/cases/` from the model. `make cases-check` regenerates them into a temporary folder and compares.
- `make bench`: the lock check and the locked bench on the RTL through the sign-off command. `make mutants` and `make coverage` run its mutant and coverage checks.
- `make bench-full`: the 80 x 45 frame (3,600 macroblocks) at the design's clock period, which the sign-off runs leave out for time.
- `make lanes`: the bench at every `LANES` value from 4 to 7.
- `make xcheck`: the four-state reset check, no control output unknown after reset.
- `make early`: the sign-off command's early check of constraints and taps on the placed design.
- `make scan-test`: the scan shift test through every chain of the final netlist.
- `make signoff`: the whole flow to GDS with the ECO stage, the hand-off views, a whole sign-off run of `signoff/bru_1200.toml` in `build/signoff/bru_1200`, the project's own measurements, the scan shift test and the checks of the views.
- `make release`: all of `make signoff`, then the release run, whose faults check plants a bad copy of each view and requires its check to pass on the views and fail on the copy.
- `make flow-final`: the layout alone under `build/flow/`: the flow to `11_final`, sign-off's extraction of it, the ECO stage `12_eco` at those parasitics, the GDS, the pictures and the run's row of figures.
- `make flow-views`: the hand-off views under `build/flow/views/`: GDS (`build/flow/bru.gds`, the SRAMs as the platform's black boxes), abstract LEF, the final netlist with scan, Liberty at SS and FF, SPEF at SS and FF, and the SDC of `func` and `shift`.
- `make views-check`: the project's checks of the views against the final layout and a sign-off run (`VIEWS_SIGNOFF_DIR`, default `build/signoff/bru_1200`).
- `make path-reports CHECK_DIR=build/signoff/bru_1200`: the full path reports of a final layout into `runs/paths/`.
- `make doc-picture`: the layout picture of this page from the final DEF.
- `make power-sources`: the supply feed points that the flow derives from the final die, into `signoff/bru_1200.power.toml`.

The build folder `build/` is created on first use. Every result is rebuilt from committed files.

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, configured in `signoff/bru_1200.toml` with the specification's limits in `signoff/bru_1200.limits.toml`. The flow also needs the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions and steps, and OpenROAD, KLayout, Verilator, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 with NumPy, and GNU make.

## Documents

- `doc/specification.rst`: the specification, with the search arithmetic, latencies, units, memories, clocking, the speed grade and the floorplan.
- `doc/interface.rst`: ports, stream framing, result word, registers, frame end and resets.
- `doc/design_review.rst`: the reviews of the plan, of the layout, of release 1.1's ECO and of release 2.0, with the test or run that covers each finding.
- `doc/integration.rst`: the hand-off views, their checks and the notes for chip integration.
- `doc/release_notes.rst`: what each release contains, what was run on it, and its known limits.
- `runs/`: the table of layout runs, a record of each run that decided something, and the path reports of S3.

## Closed and open

Release 2.0 keeps release 1.1's RTL function, frozen since commit 21dd97b.

Closed:
- One source line: release 1.1's RTL, model, bench, cases and unit benches are the committed sources. The lock check passes with 53 locked files, the model's 94 tests pass, and the locked bench passes its 12 runs at 833 ps with 382 cycles a macroblock (commit 21dd97b).
- The pipeline is not re-cut (SG-1): synthesized for 833 ps, the RTL places with -28.4 ps at SS on ideal clocks, within 5% of the period, and meets after the clock tree and repair with +21.3 ps at SS and +10.0 ps of hold at FF (G1). L stays 6, with four search stages and six cost stages.
- The stream slices and result FIFO stay release 1.1's (SG-2), since no port path fails at placement in G1.
- Register copies stay off, and the flow relies on none (SG-3).

Open:
- Spare cells (SG-4): the flow's spare-cell stage, with the spare flip-flops on their clock's chain, and the scan shift test with them in.
- Outline (SG-5): the speed grade's own outline, sized for 54% of its cells with the spare cells, and its die area as a goal in the limits. G1 ran on release 1.0's outline.
- The speed grade's sign-off run (`make signoff`): every '.' of the 2.0 column, among them hold at FF, the stage balance on the final layout, coverage and mutants (SG-L3), and the views with their checks.
- IR drop with the SRAMs at 1.2 GHz (SG-L2): the grid change is tried on the first placement, with the feed points at 43.2 um.
- The rescale multiplier gets a register stage only if a routed layout shows its path failing (SG-L1).
- RV-4: the current-row and reference-row registers are buffered by repair, not copied (run R5).
- The picture above is release 1.0's layout until the speed grade's is routed.
