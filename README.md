# Baradero-BRU

Baradero-BRU is the background reuse unit of a 16-channel NVR SoC. For every 16x16 macroblock of a camera's 1280x720 sub-stream it rescales the main stream's motion vectors, builds three candidates, searches +/-3 integer pel and then half-pel around them in a 64x48 background window with seven SAD lanes, and hands the vector of least cost to the sub-stream encoder. It also carries the decoder's 296-bit write bus across the die with a fixed delay of two cycles. The block is written in SystemVerilog and hardened flat in ASAP7 with nine SRAM macros. The main line is release 2.0, the 1.2 GHz speed grade, with the compute clock at 833 ps (SS, 0.63 V, 100 C), and release 2.1 adds a motion interrupt to it as a metal-only change on its spare cells; releases 1.0 and 1.1 run at 943 ps.

![Routed layout of release 2.1, release 2.0's layout with the ECO's wiring (sign-off run S17)](doc/images/bru_eco21_layout.png)

## Releases

| Release | Commit | Make target | Sign-off runs | Clock `clk` |
| --- | --- | --- | --- | --- | --- |
| 1.0 | d99019d | `make release` | S3, S6 | 943 ps at SS |
| 1.1 | b9e2310 | `make eco1-release` | S7, S9 | 943 ps at SS |
| 2.0 | 34f2a95 | `make release` | S13, S15 | 833 ps at SS |
| 2.1 | e1dc130 | `make eco21-release` | S17, S18 | 833 ps at SS |

Each release is rebuilt from a checkout of its commit with an empty build folder. The lock beside the project now holds limits only: release 1.x's, the speed grade's and release 2.1's (`signoff/bru_1200_eco1.limits.toml`). The main line builds release 2.0 with `make release` and release 2.1 with `make eco21-release` from one checkout. A rebuild at release 2.0's commit 34f2a95 beside this lock fails its `lock` check on 1 of the 3 locked files, `signoff/bru_1200_eco1.limits.toml`, which that commit lacks, and one at d99019d or b9e2310 on 2 of 3, also lacking `signoff/bru_1200.limits.toml` (lock-only runs beside the current lock); their other checks are not affected. Checked out where no lock lies beside the project, the lock check reads N/A.

Release 1.0 is the design of commit b9156fe, signed off by S3 (`runs/s3_signoff.rst`) and rebuilt by `make release` from a clean checkout of 6c962d3 as S6 (`runs/s5_release.rst`); commit d99019d records both. Release 1.1 adds MOTION_LEVEL and MOTION_COUNT (ID 0x42525502) as an ECO on release 1.0's routed database, signed off by S7 on commit 16f7837 (`runs/e1_motion_eco.rst`) and rebuilt by `make eco1-release` from a clean checkout of 5250c00 as S9 (`runs/s8_s9_both_releases.rst`); commit b9e2310 records both. Release 2.0 is release 1.1's function closed at 1.2 GHz: the layout of commit 53ffcb4 (run G5), signed off by S13 (`runs/s13_rail_stubs.rst`) and rebuilt by `make release SIGNOFF_JOBS=6` from a clean checkout of 34f2a95 as S15 (`runs/s14_s15_releases.rst`); the commits after 34f2a95 change records and documents only. Release 2.1 adds the MOTION interrupt (ID 0x42525503) as a metal-only ECO on release 2.0's routed database: the patch and routing stages of record E2 (`runs/e2_motion_irq_eco.rst`), signed off by S17 on commit 1059fb2 and rebuilt by `make eco21-release` from a clean checkout of e1dc130 as S18. `doc/release_notes.rst` gives each release's contents and known limits.

## Targets and results

Release 2.0 is the layout of commit 53ffcb4 (run G5). `make release SIGNOFF_JOBS=6` from a clean checkout of 34f2a95, with an empty build folder and the flow at 8 threads, rebuilt it byte for byte as run S15: its sign-off run gave `SIGNOFF PASS bru_1200: 30 passed` with the record check within 2% of S13 (every figure equal), and its release run `SIGNOFF PASS bru_1200: 31 passed` with the faults check, which takes each check of the views to a bad copy. The project's own measurements (7 of 7), the scan shift test and the checks of the views passed on S15's files. The 2.0 column comes from S15 and from the project's own scripts on S15's files unless a cell names another run (records in `runs/s13_rail_stubs.rst` and `runs/s14_s15_releases.rst`, figures in `runs/signoff.csv` under `bru_1200`, written by S13). The 2.1 column comes from sign-off run S17 on commit 1059fb2 and the project's own scripts on its files (record `runs/e2_motion_irq_eco.rst`, figures in `runs/signoff.csv` under `bru_1200_eco1`); `make eco21-release` from a clean checkout of e1dc130 repeated every figure as S18, and the lanes regression of the patched copy ran on the working build. The columns of releases 1.0 and 1.1 come from S3 and S7 at 943 ps. The SRAM views are typical-only, so every figure through an SRAM is an estimate.

| Target | Specification | Release 2.1, S17 | Release 2.0, S15 | Release 1.0, S3 | Release 1.1, S7 |
| --- | --- | --- | --- | --- | --- |
| Compute clock `clk` | 833 ps at SS, 0.63 V, 100 C (943 ps for 1.0 and 1.1) | setup +29.7 ps at SS, hold +8.4 ps at FF | setup +28.8 ps at SS, hold +8.4 ps at FF | setup +31.6 ps at SS, hold +5.5 ps at FF | setup +30.9 ps at SS, hold +6.8 ps at FF |
| Placed timing | within 5% of the period at SS before detailed routing | release 2.0's placement; no cell moves | -4.4 ps at SS before setup repair, +29.6 ps after the tree and repair, +19.7 ps at global route (G5) | -10.7 ps (P1) | . |
| Fabric clock `hclk` | 2.5 ns, asynchronous | met in both modes; the new flip-flops' inputs at least +415.7 ps at SS | met in both modes | met in both modes | met in both modes |
| Scan shift | 10 ns on both clocks | setup +608.8 ps at SS | setup +608.9 ps at SS | setup +674 ps at SS | setup +672 ps at SS |
| Uncertainty, derates | 28 ps setup, 8 ps hold; 5% OCV, 10% on SRAMs | as specified | as specified | as specified | as specified |
| Port budgets | pt_ 470, mv_ 380, px_ 330, res_ 420 ps; ahb_ 1.0 ns | as specified; worst port path `res_ready` +29.7 ps; port skew 11.9 ps; new `ahb_` paths at least +630.9 ps at SS and +24.5 ps at FF | as specified; worst port path `res_ready` +28.8 ps; port skew 12.0 ps | as specified; port skew 11.2 ps | as specified; port skew 11.1 ps |
| Ports | no input reaches an output in `func` | none but `hresetn` | none but the asynchronous assertion of `hresetn` | none but `hresetn` | none but `hresetn` |
| Pass-through latency | exactly 2 cycles | 296 of 296 bits in 2 stages | 296 of 296 bits in 2 stages; checked every cycle by the bench | 296 of 296 bits in 2 stages | 296 of 296 bits in 2 stages |
| Search latency L | at most 10 cycles | 6 cycles | 6 cycles | 6 cycles | 6 cycles |
| Throughput, 7 lanes | at most 400 cycles a macroblock | 382 | 382 | 382 | 382 |
| Throughput, 4 to 6 lanes | about 730 | 718 (`make eco21-lanes`, 48 of 48 runs bit-exact) | 718 (`make lanes`, 48 of 48 runs bit-exact) | 718 | 718 |
| Stage balance | within 166.6 ps at SS (188.6 ps for 1.0 and 1.1) | spread 73.7 ps | spread 73.7 ps | spread 100.9 ps | spread 100.9 ps |
| Fanout | at most 32 sinks on a data net | 32 | 32 | 32 | 32 |
| Vt mix | SLVT at most 25% of cells | 6.65% | 6.65% | 5.42% | 5.56% |
| Outline | twice as wide as tall, sized for 54% of the release's own cells | release 2.0's (frozen) | 226.26 x 113.13 um, 25,596.8 um2 (goal 25,340 to 25,850 um2), 411 rows, 2.000 | 224.10 x 112.05 um, 25,110 um2, 2.000 | unchanged (frozen) |
| Utilisation | 54% | 54.40% | 54.40% | 54.30% | 54.56% |
| Spare cells | about 1% of the cells (2.0) | 29 used (26 gates, 3 flip-flops), 403 left | 432 in 48 groups, 96 of them scan flip-flops on their clock's chains | none | none |
| IR drop | at most 3% a rail; SRAMs at 3.40, 5.66 and 2.27 mW for 2.0 | VDD 1.81%, VSS 2.61% | VDD 1.81%, VSS 2.61% with feed points at 43.2 um | VDD 2.55%, VSS 1.79% | VDD 2.55%, VSS 1.79% |
| Cells | about 48,000 placed | 44,497 placed, 0 added, removed, moved or resized; 35,608 synthesized afresh | 44,497 placed; 35,239 synthesized (8,373 registers) | 41,902 | 42,382 |
| Routing layers | signals M1 to M7, power M8 and M9 | the change on M2 to M5; masks V1 to V4 and M2 to M5 changed | signals M2 to M7, power to M9 | signals M2 to M7, power to M9 | unchanged |
| Clock tree | . | release 2.0's (frozen); `clk` insertion 198.6 ps at SS | `clk` insertion 198.6 ps, skew 30.1 ps at SS (20.7 ps among flip-flops), pin slew 32.4 ps at TT | `clk` insertion 184.5 ps, skew 25.4 ps at SS | `clk` insertion 184.2 ps, skew 25.4 ps at SS |
| Power | . | 85.7 mW at TT on the workload, 62.1 mW of it in the SRAMs | 85.7 mW at TT on the workload, 62.1 mW of it in the SRAMs | 74.9 mW, 55.0 mW in the SRAMs | 75.0 mW |
| Bench | bit-exact, both latencies | 12 runs and 2 extra (case `clamp`, `test=motion` at 9.7 ns `hclk`), 16 of 16 items, also on both netlists | 12 runs and the extra case `clamp`, 16 of 16 items, also on both netlists | 11 runs, 15 of 15 items | 12 runs, 16 of 16 items |
| Coverage | 90% of lines and branches | 99.47% and 98.05% | 99.46% and 98.05% (99.3% and 97.9% by the locked bench alone) | 99.3% and 97.8% | 99.3% and 97.9% |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 95% | 90% and 95% | 90% and 95% | 86.7% and 95% |
| DRC | no rule beyond a stock block's | clean on sign-off's sample windows | clean on sign-off's 56 of 276 windows | clean | clean |
| LVS | clean | clean | clean | clean | clean |
| Scan | 16 chains, full scan | release 2.0's 16 chains shift correctly | 15 chains of 548 to 549 `clk` flops and one of 227 `hclk` flops shift correctly | 15 chains of 540 to 541 and one of 175 | 15 chains of 540 to 557 and one of 223 |

## Building and testing

- `make test`: what CI runs (`.ci/run` calls it): the model's tests, the generated cases against their generator, the bench, the unit benches, mutants and coverage through the sign-off command, the 80 x 45 frame, the lanes regression, the four-state reset check, the flow through detailed placement with its design checks, floorplan and scan targets, input-to-output check and equivalence proof, the early sign-off on the placed design, and release 2.1's model tests, cases, bench, unit benches, mutants, coverage and four-state check on the patched copy. It prints the count of passed and failed steps.
- `make model-test`: the reference model's tests.
- `make cases`: regenerates `tests/cases/` from the model. `make cases-check` regenerates them into a temporary folder and compares.
- `make bench`: the lock check and the locked bench on the RTL through the sign-off command. `make mutants` and `make coverage` run its mutant and coverage checks.
- `make unit`: the nine unit benches (register slave, crossings, control, both ingests, pass-through, resets, clock gate and SRAM wrappers).
- `make bench-full`: the 80 x 45 frame (3,600 macroblocks) at the design's clock period, which the sign-off runs leave out for time.
- `make lanes`: the bench at every `LANES` value from 4 to 7.
- `make xcheck`: the four-state reset check, no control output unknown after reset.
- `make early`: the sign-off command's early check of constraints and taps on the placed design.
- `make scan-test`: the scan shift test through every chain of the final netlist.
- `make signoff`: the whole flow to GDS with the ECO stage, the hand-off views, a whole sign-off run of `signoff/bru_1200.toml` in `build/signoff/bru_1200`, the project's own measurements, the scan shift test and the checks of the views.
- `make release`: all of `make signoff`, then the release run in `build/signoff/release`, whose faults check plants a bad copy of each view and requires its check to pass on the views and fail on the copy.
- `make flow-final`: the layout alone under `build/flow/`: the flow to `11_final`, sign-off's extraction of it, the ECO stage `12_eco` at those parasitics, the GDS, the pictures and the run's row of figures.
- `make flow-views`: the hand-off views under `build/flow/views/`: GDS (`build/flow/bru.gds`, the SRAMs as the platform's black boxes), abstract LEF, the final netlist with scan, Liberty at SS and FF, SPEF at SS and FF, and the SDC of `func` and `shift` at SS and at FF.
- `make views-check`: the project's checks of the views against the final layout and a sign-off run (`VIEWS_SIGNOFF_DIR`, default `build/signoff/bru_1200`).
- `make path-reports CHECK_DIR=build/signoff/bru_1200`: the full path reports of a final layout into `runs/paths/`.
- `make doc-picture`: the layout picture of this page from the final DEF.
- `make spare-table`: the table of spare cells in the integration notes (`doc/spare_cells.rst`), from the final layout.
- `make power-sources`: the supply feed points that the flow derives from the final die, into `signoff/bru_1200.power.toml`.

Release 2.1 is built from the same checkout, in `build/eco21/`:

- `make eco21-source`: release 2.0's sources with `eco/motion_irq.patch`, in `build/eco21/src`, and its design description. `make eco21-diff ECO21_WORK=DIR` writes the patch from a folder with release 2.0's sources in `a/` and release 2.1's in `b/`.
- `make eco21-model-test`, `eco21-cases-check`, `eco21-bench`, `eco21-unit`, `eco21-mutants`, `eco21-coverage`, `eco21-bench-full`, `eco21-xcheck` and `eco21-lanes`: the checks of release 2.0 above, on the patched copy.
- `make eco21-layout`: release 2.0's final layout, the patched RTL synthesised afresh (the reference of the equivalence check), the patch stage `13_patch` on the spare cells and the routing stage `14_eco`, the GDS and the picture.
- `make eco21-views`: the hand-off views of the ECO's layout under `build/eco21/flow/views/`.
- `make eco21-signoff`: the ECO's layout and views, a whole sign-off run of `signoff/bru_1200_eco1.toml` in `build/signoff/bru_1200_eco1`, the own measurements, the scan shift test, the checks of the views, the LEF against release 2.0's (`make eco21-lef-check`) and the masks against release 2.0's (`make eco21-mask-check`).
- `make eco21-release`: all of `make eco21-signoff`, then the release run in `build/signoff/eco21-release`, with the faults of the views, of the LEF and of the masks.
- `make eco21-path-reports`, `eco21-spare-table` and `eco21-pictures`: the path reports of the ECO's sign-off run in `runs/paths/eco21/`, the spare-cell table with each used spare's function (`doc/spare_cells_2_1.rst`), and the pictures of the ECO's layout and its used spares.

The build folder `build/` is created on first use. Every result is rebuilt from committed files.

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, configured in `signoff/bru_1200.toml` with the specification's limits in `signoff/bru_1200.limits.toml`, and for release 2.1 in `signoff/bru_1200_eco1.toml` with `signoff/bru_1200_eco1.limits.toml`. The flow also needs the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions and steps, and OpenROAD, KLayout, Verilator, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 with NumPy, GNU make and GNU patch.

## Documents

- `doc/specification.rst`: the specification, with the search arithmetic, latencies, units, memories, clocking, the speed grade and the floorplan.
- `doc/interface.rst`: ports, stream framing, result word, registers, frame end and resets.
- `doc/design_review.rst`: the reviews of the plan, of the layout, of release 1.1's ECO, of release 2.0 and of release 2.1, with the test or run that covers each finding.
- `doc/integration.rst`: the hand-off views, their checks and the notes for chip integration.
- `doc/release_notes.rst`: what each release contains, what was run on it, and its known limits.
- `runs/`: the table of layout runs, a record of each run that decided something, the path reports of S15's layout, and in `runs/paths/eco21/` those of release 2.1's layout (S17).

## Closed and open

The RTL is frozen at commit 21dd97b, release 1.1's function merged into the main line, and has not changed since. `LANES` is 7. Release 2.1's RTL change lives in `eco/motion_irq.patch`.

Closed:
- Release 2.1 (S17, record E2): the motion interrupt on 29 spare cells of release 2.0's layout, 0 cells added, removed, moved or resized, 66 nets rerouted on M2 to M5, and the masks V1 to V4 and M2 to M5 changed; `SIGNOFF PASS bru_1200_eco1` with 30 checks on commit 1059fb2, with frozen, equiv, rtl and crossings among them, setup +29.7 ps at SS and hold +8.4 ps at FF; own measurements 7 of 7, scan shift test, LEF equal to release 2.0's and the mask check passed. `make eco21-release` from a clean checkout of e1dc130 with an empty build folder rebuilt the layout byte for byte (the same DEF) in 74.5 minutes as S18: its sign-off run gave `SIGNOFF PASS bru_1200_eco1: 31 passed` with the record within 2% of S17 (every figure equal), then the own measurements, scan shift test, checks of the views (the netlist's among them), LEF and mask checks passed, and its release run gave `SIGNOFF PASS bru_1200_eco1: 32 passed` with the seven faults caught.
- Review of release 2.1: M21-1 (no new crossing) and the lesser rows, with M21-L10 (sign-off's frozen M1 and V1 via pads) and M21-L11 (the read phase's slew) raised by the routed patch.
- Release 2.1's bench runs the `rst_n` sweep past the capture at any `hclk` period it accepts, and passes at 9.7 ns as an extra run of its configuration.
- Release 2.0: `make release` from a clean checkout of 34f2a95 with an empty build folder rebuilt G5's layout byte for byte and passed its sign-off run (30 checks), its release run (31 checks, the five faults of the views caught), the own measurements, the scan shift test and the checks of the views (S15).
- Sign-off of the speed grade: every check of the sign-off command on the layout of commit 53ffcb4, in both modes at SS, TT and FF, with the outline's die area goal met (S13 and S15).
- CI: `.ci/run` in a fresh clone of 0a60fbf, with the lock beside it and an empty HOME, passed 18 of 18 steps in 19.6 minutes, release 2.1's bench, unit benches, mutants and coverage among them; the commits after it change records and documents only.
- Lock: `signoff lock` passes with the 3 locked limits files; no item is pending.
- One source line: release 1.1's RTL, model, bench, cases and unit benches are the committed sources.
- The pipeline is not re-cut (SG-1): synthesized for 833 ps, the RTL meets the period after the tree and repair, before detailed routing, in every run (+21.3 ps in G1, +18.7 ps in G3, +24.5 ps in G4, +29.6 ps in G5), and the stages spread by 73.7 ps on the final layout. L stays 6 (runs G1 and S15).
- The stream slices and result FIFO stay release 1.1's (SG-2): the worst port path is `res_ready` into the result FIFO at +28.8 ps at SS, and hold passes at FF (S15).
- Register copies stay off, and the flow relies on none (SG-3).
- Spare cells (SG-4): 48 groups, 432 cells with 96 scan flip-flops on their clock's chains (run R7), listed with their places in the integration notes.
- Outline (SG-5): 411 rows, 226.26 x 113.13 um, 25,596.8 um2, at 54.40% (S15), with the pins on release 1.0's edges, order and layers, inside the limits' die area goal.
- IR drop with the SRAMs at 1.2 GHz (SG-L2, SG-L4): a 4.32 um strap and mesh pitch with 1.15 um M8 and M9 stripes (runs R7, S11 and S12), and the macros moved so that the rows at their open sides end just past a strap (run S13): 1.81% on VDD and 2.61% on VSS.
- The unit benches, run by `make unit` and CI, connect release 1.1's motion ports and check the count through each reset; they also reach the ingests' kill at a marker's take and the held skip count. The case `clamp` reaches C1's centre clamp.

Open:
- The drop on VSS is 2.61%, which leaves the chip 0.39% of the 3% (S15). The new peak lies at the other end of the pocket between `u_prev` and `u_bg0`, and 70% of it lies in the M9 and M8 stripes and the feed point's neighbourhood, which the feed pitch and the LEF's spacing bound (S13 record).
- Hold margin is thin: +8.4 ps at FF on the scan path from a spare flip-flop into the reference row register (S15).
- Placed timing before any setup repair moves by tens of picoseconds with small changes of the layout: +1.4 ps in G3, -55.1 ps in G4 and -4.4 ps in G5 for the same netlist. The flow repairs setup after the clock tree, where every run met the period.
- The project's path reports time the port budgets from a register that its own timer session picks, and its clock gate view differs from sign-off's, so their port slacks can differ from sign-off's by about 2 ps: `res_ready` reads +30.8 ps there against sign-off's +28.8 ps.
- Surviving mutants 7, 18, 25 and 99 in the default draw, and 2, 26, 29, 90, 105 and 114 at seed 2, each unreachable from the ports for the reasons in the V1 record (`runs/v1_speed_grade_verification.rst`); no test reaches them, and the design was not changed for them.
- Release 2.0's bench `+test=motion` fails at `+hclk_ns=9.7`, with no mutant: its 16-cycle `rst_n` sweep is shorter than the `hclk` capture at that period. It passes from 4.0 to 7.13 ns, and release 2.0's configuration does not run it at 9.7 ns (V1); release 2.1's bench mends it.
- The DRC deck ran on sign-off's sample of 56 of the die's 276 windows, and did not flag the M8 and M9 spacing of R7's mesh, which the router found.
- RV-4: the current-row and reference-row registers are buffered by repair, not copied (run R5).
- The SRAM views are typical-only, so SRAM timing and power are estimates. The platform has no SRAM layout: the GDS carries them as black boxes.
- Simultaneous switching at a gate whose inputs carry one signal is timed neither by sign-off nor by the Liberty models (S3 record, Views).
- Releases 1.0, 1.1 and 2.0 rebuilt at their own commits beside the current lock fail its lock check, as the section Releases says.
- Release 2.1: the late frame-end flip-flop's clear is not seen at the ports, since `hresetn` also clears MOTION_COUNT, which qualifies the set. Sign-off's frozen check cannot hold M1 through a metal change, since it counts each new V1 via's M1 pad as M1; the project's mask check holds it (M21-L10). The flow's own equivalence job proves the ECO's netlist only without synthesis hints (record E2).
