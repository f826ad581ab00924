# Baradero-BRU

Baradero-BRU is the background reuse unit of a 16-channel NVR SoC. For every 16x16 macroblock of a camera's 1280x720 sub-stream it rescales the main stream's motion vectors, builds three candidates, searches +/-3 integer pel and then half-pel around them in a 64x48 background window with seven SAD lanes, and hands the vector of least cost to the sub-stream encoder. It also carries the decoder's 296-bit write bus across the die with a fixed delay of two cycles. The block is written in SystemVerilog and hardened flat in ASAP7 at 943 ps (SS, 0.63 V, 100 C), with nine SRAM macros.

![Routed layout of release 1.1](doc/images/bru_eco1_layout.png)

Release 1.1 adds the motion statistics (MOTION_LEVEL and MOTION_COUNT, ID 0x42525502) as an ECO on release 1.0's routed database: commit 5250c00, signed off by sign-off run S7 (`make eco1-signoff SIGNOFF_FLAGS=--record`), released by `make eco1-release` from a clean checkout of 5250c00 with an empty build folder (run S9: sign-off `SIGNOFF PASS bru_eco1: 31 passed` with S7's figures to the last digit, then the release run `SIGNOFF PASS bru_eco1: 32 passed` with the six faults of the views). The commit that records them carries the annotated tag `v1.1`. Release 1.0 has no spare cells, so the ECO adds cells, removes the dead ones and changes the base layers as well as the wires; `runs/e1_motion_eco.rst` records it.

Release 1.0: the design of commit b9156fe, signed off by sign-off run S3, with the views and release checks of commit 6c962d3, released by `make release` from a clean checkout of 6c962d3 with an empty build folder (sign-off run S6 and its release run, both passing). The commit that records them carries the annotated tag `v1.0`. `doc/release_notes.rst` gives its contents and known limits.

## Targets and results

Both releases are signed off. Release 1.1's sign-off run S7 on the ECO's layout of commit 16f7837 gave `SIGNOFF PASS bru_eco1: 30 passed` (`make eco1-signoff SIGNOFF_FLAGS=--record`; record in `runs/e1_motion_eco.rst`, figures in `runs/signoff.csv` under `bru_eco1`), with the own measurements, the scan shift test, the five checks of the views and the ECO's LEF against 1.0's all passing. From a clean checkout of 5250c00, `make signoff` (run S8) rebuilt release 1.0 with S3's figures to the last digit and its record check passing, and `make eco1-release` (run S9) rebuilt release 1.1 with S7's (record in `runs/s8_s9_both_releases.rst`). The column Release 1.1 comes from S7 and from the project's own scripts on S7's files.

Release 1.0: sign-off run S3 on the layout of commit b9156fe gave `SIGNOFF PASS bru: 29 passed` (`make signoff SIGNOFF_FLAGS=--record`; record in `runs/s3_signoff.rst`, figures in `runs/signoff.csv`), and the release run S4 (`signoff run signoff/bru.toml --release`, on commit a55ff7d with the same files) gave `SIGNOFF PASS bru: 30 passed`, its record check within 2% of S3's figures. `make release` from a clean checkout of commit 6c962d3 with an empty build folder rebuilt the layout and gave the same figures to the last digit: sign-off run S6 `SIGNOFF PASS bru: 30 passed` with the record check, the own measurements, the scan shift test and the five checks of the views passing, and then its release run `SIGNOFF PASS bru: 31 passed`, whose faults check took each check of the views to a bad copy (record in `runs/s5_release.rst`). The column Release 1.0 comes from S3 and from the project's own scripts on S3's files, unless the row names another run; S4 judged the same files. The SRAM views are typical-only, so every figure through an SRAM is an estimate.

| Target | Specification | Release 1.0 | Release 1.1 | Source |
| --- | --- | --- | --- | --- |
| Compute clock `clk` | 943 ps at SS, 0.63 V, 100 C | setup slack +31.6 ps at SS, hold +5.5 ps at FF | setup +30.9 ps at SS, hold +6.8 ps at FF | S3, slack; S7 |
| Fabric clock `hclk` | 2.5 ns, asynchronous | met in both modes | met in both modes | S3, slack; S7 |
| Scan shift | 10 ns on both clocks | setup slack +674 ps at SS | setup slack +672 ps at SS | S3, slack; S7 |
| Uncertainty, derates | 28 ps setup, 8 ps hold; 5% OCV, 10% on SRAMs | as specified | as specified | S3, sdc; S7 |
| Port budgets | pt_ 470, mv_ 380, px_ 330, res_ 420 ps; ahb_ 1.0 ns | as specified, from the mean clock arrival; port skew 11.2 ps | as specified; port skew 11.1 ps | S3, sdc and clocks; S7 |
| Ports | no input reaches an output in `func` | none, apart from the asynchronous assertion of `hresetn` | none, apart from `hresetn` | S3, check-io-paths; `runs/paths/`; S7 |
| Pass-through latency | exactly 2 cycles | 296 of 296 bits in 2 stages; checked every cycle by the bench | 296 of 296 bits in 2 stages | S3, check-latency and bench; S7 |
| Search latency L | at most 10 cycles | 6 cycles | 6 cycles | S3, check-latency; RTL assertion in every bench run; S7 |
| Throughput, 7 lanes | at most 400 cycles a macroblock | 382 | 382 | S3, bench workload; S7 |
| Throughput, 4 to 6 lanes | about 730 | 718 | 718 | lanes regression on the RTL of S3; on release 1.1's patched RTL by `make eco1-lanes` |
| Stage balance | within 188.6 ps at SS | spread 100.9 ps | spread 100.9 ps | S3, check-balance; S7 |
| Fanout | at most 32 sinks on a data net | 32 | 32 | S3, check-fanout and electrical; S7 |
| Vt mix | SLVT at most 25% of cells | 5.42% | 5.56% | S3, check-vt; S7 |
| Outline | twice as wide as tall; 223.02 x 111.51 um within 1% | 224.10 x 112.05 um, 25,110 um2, 2.000 | unchanged (frozen) | S3, goals; S7 |
| Utilisation | 54% | 54.30% | 54.56% | S3, placement and check-utilisation; S7 |
| IR drop | at most 3% a rail | VDD 2.55%, VSS 1.79% with feed points at 43.2 um | VDD 2.55%, VSS 1.79% | S3, ir; S7 |
| Cells | about 48,000 placed | 41,902 | 42,382 | S3, placement; S7 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, power to M9 | unchanged | S3, routing; S7 |
| Clock tree | . | `clk` insertion 184.5 ps, skew 25.4 ps at SS | `clk` insertion 184.2 ps, skew 25.4 ps at SS | S3, clocks; S7 |
| Power | . | 74.9 mW at TT on the workload, 55.0 mW of it in the SRAMs | 75.0 mW at TT on the workload | S3, power (estimate); S7 |
| Bench | bit-exact, both latencies | 11 runs, 15 of 15 items, also on both netlists | 12 runs, 16 of 16 items, also on both netlists; the 80 x 45 frame by `make eco1-bench-full` | S3, bench and gatesim; S7 |
| Coverage | 90% of lines and branches | 99.3% and 97.8% | 99.3% and 97.9% | S3, coverage; S7 |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 95% | 86.7% and 95% | S3, mutants; S7 |
| DRC | no rule beyond a stock block's | clean | clean | S3, drc; S7 |
| LVS | clean | clean | clean | S3, lvs; S7 |
| Scan | 16 chains, full scan | 15 chains of 540 to 541 `clk` flops and one of 175 `hclk` flops shift correctly | 15 chains of 540 to 557 `clk` flops and one of 223 `hclk` flops shift correctly | S3's netlist, scan-test; S7 |
| ECO on release 1.0's database | no start cell moved; the ECO's own goals | . | 0 moved; 560 added, 80 removed, 2 resized, 995 nets routed again | S7, frozen and goals |

Sizing: `LANES` is 7, the planned value and the most the requirements accept. The synthesized netlist of S3 has 34,184 cells and the final layout 41,902, under the estimate of 48,000, which the specification's Size section explains. No logic is added to reach the estimate.

## Building and testing

- `make test`: what CI runs (`.ci/run` calls it): the model's tests, the generated cases against their generator, the bench and mutants through the sign-off command, the lanes regression, the four-state reset check, the flow through detailed placement with its checks, the input-to-output check and the equivalence proof, the early sign-off on the placed design, and for release 1.1 the patched copy's model tests, cases, bench, mutants, 80 x 45 frame and four-state check. It prints the count of passed and failed steps.
- `make signoff`: the whole flow to GDS with the ECO, the hand-off views, a whole sign-off run, the project's own measurement scripts and scan shift test, and the checks of the views.
- `make release`: all of `make signoff`, then the release run (`signoff run signoff/bru.toml --release`), whose faults check plants a bad copy of each view and requires its check to pass on the views and fail on the copy.
- `make eco1-signoff`: release 1.1 from a clean checkout: release 1.0's layout, the patch of `eco/motion_stats.patch` applied to a copy, the ECO's stages on 1.0's database, the views of 1.1, the ECO's sign-off run (`signoff/bru_eco1.toml`), the own measurements, the scan shift test, the checks of the views and the check that 1.1's LEF equals 1.0's. `make eco1-release` adds the release run of `signoff/bru_eco1.toml`.
- `make eco1-source`: the patched copy of the RTL, model, bench and tests under `build/eco1/src`, and its design description `build/eco1/design.json`. `make eco1-bench`, `eco1-coverage`, `eco1-mutants`, `eco1-model-test`, `eco1-cases-check`, `eco1-xcheck`, `eco1-lanes` and `eco1-bench-full` (the 80 x 45 frame, 3,600 macroblocks) test it; CI runs all but coverage and the lanes regression, which `make eco1-lanes` ran with 48 of 48 runs bit-exact at LANES 4 to 7.
- `make flow-final`: the layout alone under `build/flow/`: the flow to `11_final`, sign-off's extraction of it, the ECO stage `12_eco` at those parasitics, the GDS and the pictures.
- `make flow-views`: the hand-off views under `build/flow/views/`: GDS (`build/flow/bru.gds`, the SRAMs as the platform's black boxes), abstract LEF, the final netlist with scan, Liberty at SS and FF, SPEF at SS and FF, and the SDC of `func` and `shift`.
- `make views-check`: the project's checks of the views against the final layout and a sign-off run (`VIEWS_SIGNOFF_DIR`, default `build/signoff/bru`); `checks/views/bad_copies.sh` shows each check failing on a bad copy for the planted reason.
- `make path-reports CHECK_DIR=build/signoff/bru`: the full path reports of `runs/paths/`.
- `make cases`: regenerates `tests/cases/` from the model.

The build folder `build/` is created on first use. Every result is rebuilt from committed files.

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, configured in `signoff/bru.toml` (release 1.0) and `signoff/bru_eco1.toml` (release 1.1), both with the specification's limits in `signoff/bru.limits.toml`. GNU patch applies release 1.1's patch. The flow also needs the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with OpenROAD, KLayout, Verilator, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 with NumPy, and GNU make.

## Documents

- `doc/specification.rst`: the specification, with the search arithmetic, latencies, units, memories, clocking and floorplan.
- `doc/interface.rst`: ports, stream framing, result word, registers, frame end and resets.
- `doc/design_review.rst`: the reviews of the plan and of the layout, with the test or run that covers each finding.
- `doc/integration.rst`: the hand-off views, their checks and the notes for chip integration.
- `doc/release_notes.rst`: what releases 1.0 and 1.1 contain, what was run on them, and their known limits.
- `runs/`: the table of layout runs, a record of each run that decided something (E1 for release 1.1's ECO), and the path reports of S3.
- `eco/`: release 1.1: the patch, its make files, the patch stage's script and the [frozen] table's writer.

## Closed and open

The RTL is frozen at commit 7e9801c. Since then it changed once, for review finding RV-1 (commit 1f4fc62: the two-entry stream input registers).

Closed:
- Release 1.1: every check of the sign-off command on the ECO's layout (`signoff/bru_eco1.toml`, run S7), the [frozen] comparison with release 1.0's database (ports, pins, pin order, outline, placement and clock tree, with the 80 removed cells and 82 clock-tree changes listed) and the ECO's goals; the views of 1.1 and their five checks, its LEF equal to 1.0's; the own measurements and the scan shift test on S7's files; the review rows EC-1 to EC-8 (`doc/design_review.rst`).
- The lanes regression on release 1.1's patched RTL: 48 of 48 runs bit-exact at LANES 4 to 7, with 718 cycles a macroblock at 4 to 6 lanes (`make eco1-lanes`).
- Release 1.0's database rebuilds unchanged with the parameterised ECO stage: its `12_eco` DEF and netlist were byte-identical to S3's (run E1's record, EC-2).
- Every check of the sign-off command, in both modes at SS, TT and FF, with the outline in the limits (run S3, again in S6 from a clean checkout), and the release bars with the faults of the views (S6's release run).
- The hand-off views and their five checks: Liberty at SS and FF within 0.6 ps of flat timing in every port group, LEF, netlist proof, SDC within 0.22 ps of sign-off, and GDS (S6; `doc/integration.rst`).
- The project's own measurements: utilisation, clocks, stage balance, Vt mix, fanout, both latencies and the input-to-output check (`make own-checks` on S3's files), the scan shift through all 16 chains, and the four-state reset check.
- The lanes regression at LANES 4 to 7, bit-exact.
- Every finding of the plan's reviews, and RV-1, RV-2, RV-3, RV-5, RV-6 and RV-7 of the layout review, with their tests and runs (`doc/design_review.rst`).
- IR drop with feed points at 43.2 um (run R4, and S3).
- The ECO stage: on S3's layout it repaired the 17 slew misses of the `scan_en` tree that sign-off had found (run R6).

Open:
- Release 1.0 has no spare cells, so release 1.1's ECO is not a metal-only change: it adds 560 cells, removes 80, resizes 2, and 2,614 fillers give way to the new cells (run E1). Sign-off's placement check does not judge fill, so the [frozen] table lists the removed cells and the clock-tree changes, and the fillers are counted in the record.
- Release 1.1's mutants meet the bar with no margin, 26 of 30 and 19 of 20 in control (S7). Survivors: 3 (a reset constant of a lane accumulator, which release 1.0's run proved equivalent and whose proof now runs out of time), and 7, 18, 25 and 99 as in release 1.0.
- The sign-off bench reaches motion counts up to 81, so count bits 7 to 11 are exercised only by the 80 x 45 frame of `make eco1-bench-full`, which CI runs but sign-off's bench does not (it would be a thirteenth run, and about 15 minutes more in gate simulation).
- The unit benches of the crossings and control leave release 1.1's new ports unconnected; the count is tested at the top only.
- RV-4, register copies from placed timing: the flow's copy stage gains 102 ps on the lane-input stage but 6.5 ps on the worst path, and the equivalence proof finds no relation between registers with copies, so the stage stays off (run R5).
- Simultaneous switching at a gate whose inputs carry one signal is timed neither by sign-off nor by the Liberty models, which are written as sign-off times the block. The layout tool, which does time it, adds 5.2 ps on an AO331x1 of `mv_tvalid`'s path at SS, which has 69.7 ps of slack (S3 record, Views).
- Hold margin is thin: +5.5 ps at FF, on the path from `px_tdata` into the pixel input register with the specification's minimum input delay of 0 ps, and +2.5 ps without a driving cell on the inputs, as the views' constraints have them (S6, Liberty check).
- The block's drop at 43.2 um is 2.55% on VDD, which leaves the chip 0.45% of the 3%.
- The SRAM views are typical-only, so SRAM timing and power are estimates. The platform has no SRAM layout: the GDS carries them as black boxes.
- The DRC deck ran on the sign-off command's sample of the die's windows.
- Surviving mutants, each with its reason in `runs/s3_signoff.rst` and the bench's notes: in the default draw 7 (reset value of `left_x_q`, read only after the left macroblock loads it), 18 (done-acknowledge synchroniser not cleared, a difference gone within a reset of the minimum length), 25 (`frame_on_q` stuck at 1 in the normal end, which needs a last-of-frame word with no frame running) and 99 (median also loaded at count 14, after its only use); in the seed 2 draw 2 and 114 (a kept beat in an error or kill cycle is flushed before it is written), 26, 29 and 105 (median selection cases that the stable ranks never reach) and 90 (C0 address loaded every cycle, while its source cannot move). No test reaches them, and the design was not changed for them.
- Branches that a test could reach and none does: the skip count held at 7, a kill in seeking in the cycle of the marker's take, and C1's centre clamp.
- The scan test runs without delays, so shift hold races are left to timing sign-off, which passes in `shift`.
- The flow's own extraction reads up to 7 ps less setup slack than sign-off's; the ECO and the SPEF views use sign-off's extraction (run R6).
