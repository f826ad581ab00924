# Baradero-BRU

Baradero-BRU is the background reuse unit of a 16-channel NVR SoC. For every 16x16 macroblock of a camera's 1280x720 sub-stream it rescales the main stream's motion vectors, builds three candidates, searches +/-3 integer pel and then half-pel around them in a 64x48 background window with seven SAD lanes, and hands the vector of least cost to the sub-stream encoder. It also carries the decoder's 296-bit write bus across the die with a fixed delay of two cycles. The block is written in SystemVerilog and hardened flat in ASAP7 at 943 ps (SS, 0.63 V, 100 C), with nine SRAM macros.

![Routed layout](doc/images/bru_layout.png)

Release 1.0: the design of commit b9156fe, signed off by sign-off run S3, with the views and release checks of commit 6c962d3, released by `make release` from a clean checkout of 6c962d3 with an empty build folder (sign-off run S6 and its release run, both passing). The commit that records them carries the annotated tag `v1.0`. `doc/release_notes.rst` gives its contents and known limits.

## Targets and results

The block is signed off. Sign-off run S3 on the layout of commit b9156fe gave `SIGNOFF PASS bru: 29 passed` (`make signoff SIGNOFF_FLAGS=--record`; record in `runs/s3_signoff.rst`, figures in `runs/signoff.csv`), and the release run S4 (`signoff run signoff/bru.toml --release`, on commit a55ff7d with the same files) gave `SIGNOFF PASS bru: 30 passed`, its record check within 2% of S3's figures. `make release` from a clean checkout of commit 6c962d3 with an empty build folder rebuilt the layout and gave the same figures to the last digit: sign-off run S6 `SIGNOFF PASS bru: 30 passed` with the record check, the own measurements, the scan shift test and the five checks of the views passing, and then its release run `SIGNOFF PASS bru: 31 passed`, whose faults check took each check of the views to a bad copy (record in `runs/s5_release.rst`). The figures below come from S3 and from the project's own scripts on S3's files, unless the row names another run; S4 judged the same files. The SRAM views are typical-only, so every figure through an SRAM is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Compute clock `clk` | 943 ps at SS, 0.63 V, 100 C | setup slack +31.6 ps at SS, hold +5.5 ps at FF | S3, slack |
| Fabric clock `hclk` | 2.5 ns, asynchronous | met in both modes | S3, slack |
| Scan shift | 10 ns on both clocks | setup slack +674 ps at SS | S3, slack |
| Uncertainty, derates | 28 ps setup, 8 ps hold; 5% OCV, 10% on SRAMs | as specified | S3, sdc |
| Port budgets | pt_ 470, mv_ 380, px_ 330, res_ 420 ps; ahb_ 1.0 ns | as specified, from the mean clock arrival; port skew 11.2 ps | S3, sdc and clocks |
| Ports | no input reaches an output in `func` | none, apart from the asynchronous assertion of `hresetn` | S3, check-io-paths; `runs/paths/` |
| Pass-through latency | exactly 2 cycles | 296 of 296 bits in 2 stages; checked every cycle by the bench | S3, check-latency and bench |
| Search latency L | at most 10 cycles | 6 cycles | S3, check-latency; RTL assertion in every bench run |
| Throughput, 7 lanes | at most 400 cycles a macroblock | 382 | S3, bench workload |
| Throughput, 4 to 6 lanes | about 730 | 718 | lanes regression on the RTL of S3 |
| Stage balance | within 188.6 ps at SS | spread 100.9 ps | S3, check-balance |
| Fanout | at most 32 sinks on a data net | 32 | S3, check-fanout and electrical |
| Vt mix | SLVT at most 25% of cells | 5.42% | S3, check-vt |
| Outline | twice as wide as tall; 223.02 x 111.51 um within 1% | 224.10 x 112.05 um, 25,110 um2, 2.000 | S3, goals |
| Utilisation | 54% | 54.30% | S3, placement and check-utilisation |
| IR drop | at most 3% a rail | VDD 2.55%, VSS 1.79% with feed points at 43.2 um | S3, ir |
| Cells | about 48,000 placed | 41,902 | S3, placement |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, power to M9 | S3, routing |
| Clock tree | . | `clk` insertion 184.5 ps, skew 25.4 ps at SS | S3, clocks |
| Power | . | 74.9 mW at TT on the workload, 55.0 mW of it in the SRAMs | S3, power (estimate) |
| Bench | bit-exact, both latencies | 11 runs, 15 of 15 items, also on both netlists | S3, bench and gatesim |
| Coverage | 90% of lines and branches | 99.3% and 97.8% | S3, coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 95% | S3, mutants |
| DRC | no rule beyond a stock block's | clean | S3, drc |
| LVS | clean | clean | S3, lvs |
| Scan | 16 chains, full scan | 15 chains of 540 to 541 `clk` flops and one of 175 `hclk` flops shift correctly | S3's netlist, scan-test |

Sizing: `LANES` is 7, the planned value and the most the requirements accept. The synthesized netlist of S3 has 34,184 cells and the final layout 41,902, under the estimate of 48,000, which the specification's Size section explains. No logic is added to reach the estimate.

## Building and testing

- `make test`: what CI runs (`.ci/run` calls it): the model's tests, the generated cases against their generator, the bench and mutants through the sign-off command, the lanes regression, the four-state reset check, the flow through detailed placement with its checks, the input-to-output check and the equivalence proof, and the early sign-off on the placed design. It prints the count of passed and failed steps.
- `make signoff`: the whole flow to GDS with the ECO, the hand-off views, a whole sign-off run, the project's own measurement scripts and scan shift test, and the checks of the views.
- `make release`: all of `make signoff`, then the release run (`signoff run signoff/bru.toml --release`), whose faults check plants a bad copy of each view and requires its check to pass on the views and fail on the copy.
- `make flow-final`: the layout alone under `build/flow/`: the flow to `11_final`, sign-off's extraction of it, the ECO stage `12_eco` at those parasitics, the GDS and the pictures.
- `make flow-views`: the hand-off views under `build/flow/views/`: GDS (`build/flow/bru.gds`, the SRAMs as the platform's black boxes), abstract LEF, the final netlist with scan, Liberty at SS and FF, SPEF at SS and FF, and the SDC of `func` and `shift`.
- `make views-check`: the project's checks of the views against the final layout and a sign-off run (`VIEWS_SIGNOFF_DIR`, default `build/signoff/bru`); `checks/views/bad_copies.sh` shows each check failing on a bad copy for the planted reason.
- `make path-reports CHECK_DIR=build/signoff/bru`: the full path reports of `runs/paths/`.
- `make cases`: regenerates `tests/cases/` from the model.

The build folder `build/` is created on first use. Every result is rebuilt from committed files.

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, configured in `signoff/bru.toml` with the specification's limits in `signoff/bru.limits.toml`. The flow also needs the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with OpenROAD, KLayout, Verilator, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 with NumPy, and GNU make.

## Documents

- `doc/specification.rst`: the specification, with the search arithmetic, latencies, units, memories, clocking and floorplan.
- `doc/interface.rst`: ports, stream framing, result word, registers, frame end and resets.
- `doc/design_review.rst`: the reviews of the plan and of the layout, with the test or run that covers each finding.
- `doc/integration.rst`: the hand-off views, their checks and the notes for chip integration.
- `doc/release_notes.rst`: what release 1.0 contains, what was run on it, and its known limits.
- `runs/`: the table of layout runs, a record of each run that decided something, and the path reports of S3.

## Closed and open

The RTL is frozen at commit 7e9801c. Since then it changed once, for review finding RV-1 (commit 1f4fc62: the two-entry stream input registers).

Closed:
- Every check of the sign-off command, in both modes at SS, TT and FF, with the outline in the limits (run S3, again in S6 from a clean checkout), and the release bars with the faults of the views (S6's release run).
- The hand-off views and their five checks: Liberty at SS and FF within 0.6 ps of flat timing in every port group, LEF, netlist proof, SDC within 0.22 ps of sign-off, and GDS (S6; `doc/integration.rst`).
- The project's own measurements: utilisation, clocks, stage balance, Vt mix, fanout, both latencies and the input-to-output check (`make own-checks` on S3's files), the scan shift through all 16 chains, and the four-state reset check.
- The lanes regression at LANES 4 to 7, bit-exact.
- Every finding of the plan's reviews, and RV-1, RV-2, RV-3, RV-5, RV-6 and RV-7 of the layout review, with their tests and runs (`doc/design_review.rst`).
- IR drop with feed points at 43.2 um (run R4, and S3).
- The ECO stage: on S3's layout it repaired the 17 slew misses of the `scan_en` tree that sign-off had found (run R6).

Open:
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
