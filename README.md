# Baradero-BRU

Baradero-BRU is the background reuse unit of a 16-channel NVR SoC. For every 16x16 macroblock of a camera's 1280x720 sub-stream it rescales the main stream's motion vectors, builds three candidates, searches +/-3 integer pel and then half-pel around them in a 64x48 background window with seven SAD lanes, and hands the vector of least cost to the sub-stream encoder. It also carries the decoder's 296-bit write bus across the die with a fixed delay of two cycles. The block is written in SystemVerilog and hardened flat in ASAP7 with nine SRAM macros. The main line is release 2.6: the 1.2 GHz speed grade (`clk` at 833 ps at SS, 0.63 V, 100 C) with register copies and a `clk` tree whose root, trunk and taps stand at places derived from the floorplan, and with a register slave and crossings in which the fabric reset `hresetn` never loses a START that the slave has accepted, closed again on release 2.0's outline and abstract.

![Routed layout of release 2.6 (run S34)](doc/images/bru_layout.png)

## Targets and results

The release 2.6 column comes from run S34, `make release SIGNOFF_FLAGS=--record` from a clean checkout of commit 2a710ed with an empty build folder, and from the project's own scripts on that run's files (record `runs/r11_fabric_reset_repaired.rst`, figures in `runs/signoff.csv` under `bru_1200_lp`); the commits after 2a710ed change records, documents, pictures and path reports only, none of which `make release` runs. The release 2.5 column comes from run S31, the same command on commit 50aed1c. The SRAM views are typical-only and abstract, so every figure through an SRAM, power and drop among them, is an estimate. The columns of releases 1.0 to 2.4 are in the release notes.

| Target | Specification | Release 2.6, S34 | Release 2.5, S31 |
| --- | --- | --- | --- |
| Power | at most 70.0 mW at TT on the workload at 833 ps (2.2) | 64.65 mW, 42.28 mW of it in the SRAMs and 5.25 mW in the clock network | 64.46 mW, 42.27 mW of it in the SRAMs and 4.78 mW in the clock network |
| Compute clock `clk` | 833 ps at SS, 0.63 V, 100 C | setup +34.7 ps at SS, hold +9.0 ps at FF | setup +27.9 ps at SS, hold +9.1 ps at FF |
| Placed timing | within 5% of the period at SS before detailed routing | -33.5 ps at SS before the tree and repair, +26.0 ps at `12_eco` by the flow's extraction after them | -25.3 ps at SS before the tree and repair, +24.4 ps at `12_eco` by the flow's extraction after them |
| Fabric clock `hclk` | 2.5 ns, asynchronous | met in both modes | met in both modes |
| Scan shift | 10 ns on both clocks | setup +618.2 ps at SS | setup +612.1 ps at SS |
| Uncertainty, derates | 28 ps setup, 8 ps hold; 5% OCV, 10% on SRAMs | as specified | as specified |
| Register copies | the current and reference rows duplicated by placed timing | both rows: 78 registers under 120 ps (34 current-row, 44 reference-row) take 175 copies | both rows: 53 registers under 120 ps (16 current-row, 37 reference-row) take 141 copies |
| Port budgets | pt_ 470, mv_ 380, px_ 330, res_ 420 ps; ahb_ 1.0 ns | as specified; worst port path `mv_tvalid` +53.6 ps; port skew 11.6 ps | as specified; worst port path `res_ready` +49.9 ps; port skew 12.9 ps |
| Ports | no input reaches an output in `func` | none but `hresetn` | none but `hresetn` |
| Resets | each reset alone, in mid-traffic, the first cycle after it, at its minimum length, in each cycle of a transfer between clocks | `hresetn` at 168 points from within a START's data phase to past its crossing ends that frame by its terminating word, and released before `rst_n` it leaves COMPUTE_RESET at 1 and holds the START's write until the compute domain leaves reset | a START accepted up to 4.7 ns before `hresetn` is lost, and `hresetn` released before `rst_n` reads COMPUTE_RESET 0 and takes a START into the compute reset |
| Pass-through latency | exactly 2 cycles | 296 of 296 bits in 2 stages | 296 of 296 bits in 2 stages |
| Search latency L | at most 10 cycles | 6 cycles | 6 cycles |
| Throughput, 7 lanes | at most 400 cycles a macroblock; 16 channels at 15 frames/s need 1,389 at 833 ps | 382 | 382 |
| Throughput, 4 to 6 lanes | about 730 | 718 (`make lanes`, 48 of 48 runs bit-exact, CI on 2a710ed) | 718 (`make lanes`, 48 of 48 runs bit-exact, CI on 50aed1c) |
| Stage balance | within 166.6 ps at SS | spread 81.4 ps, each stage's paths starting at every register that feeds it, the sequencer's included | spread 87.1 ps; 87.1 ps by either measure on its layout rebuilt |
| Fanout | at most 32 sinks on a data net | 32 | 32 |
| Vt mix | SLVT at most 25% of cells | 6.64% | 8.06% |
| Outline | twice as wide as tall, sized for 54% (release 2.0's for 2.1 to 2.6) | release 2.0's, 226.26 x 113.13 um; LEF equal to release 2.0's | release 2.0's, 226.26 x 113.13 um; LEF equal to release 2.0's |
| Utilisation | 54% | 54.70% | 54.77% |
| IR drop | at most 3% a rail | VDD 1.34%, VSS 1.83% | VDD 1.35%, VSS 1.82% |
| Cells | about 48,000 placed | 45,562 placed, 175 of them register copies; 35,829 synthesized | 45,026 placed, 141 of them register copies; 35,524 synthesized |
| Clock tree | top set by the floorplan; skew at most 30 ps among the `clk` flip-flops at SS, the tree's limit (2.5) | planned top of 37 cells as the tree report finds it, subtrees within 10 ps; `clk` mean arrival 273.5 ps (263.5 to 286.1 ps), skew 22.6 ps at SS among flip-flops; SRAM clock pins 274.5 to 285.0 ps | planned top of 37 cells; `clk` mean arrival 232.9 ps (219.5 to 245.5 ps), skew 26.0 ps at SS among flip-flops; SRAM clock pins 225.8 to 248.0 ps |
| Spare cells | about 1% of the cells | 432 in 48 groups, 96 of them scan flip-flops on their clock's chains | 432 in 48 groups, 96 of them scan flip-flops on their clock's chains |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, clock trunk M4 and M5, power to M9 | signals M2 to M7, clock trunk M4 and M5, power to M9 |
| Bench | bit-exact, both latencies | 12 runs and 7 extra runs, 16 of 16 items, also on both netlists | 12 runs and 5 extra runs, 16 of 16 items, also on both netlists |
| Coverage | 90% of lines and branches | 99.47% and 98.07% | 99.47% and 98.07% |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 90%; seed 2 90% and 85%; seed 3 86.7% and 95% | 90% and 95% (the RTL of release 2.4; seeds 2 and 3 not rerun) |
| DRC | no rule beyond a stock block's | clean on sign-off's sample windows | clean on sign-off's sample windows |
| LVS | clean | clean | clean |
| Scan | 16 chains, full scan | 15 chains of 560 to 561 `clk` flops and one of 232 `hclk` flops shift correctly | 15 chains of 558 to 559 `clk` flops and one of 230 `hclk` flops shift correctly |

## Releases

| Release | Commit | Make target | Sign-off runs | Clock `clk` |
| --- | --- | --- | --- | --- |
| 1.0 | d99019d | `make release` | S3, S6 | 943 ps at SS |
| 1.1 | b9e2310 | `make eco1-release` | S7, S9 | 943 ps at SS |
| 2.0 | 34f2a95 | `make release` | S13, S15 | 833 ps at SS |
| 2.1 | e1dc130 | `make eco21-release` | S17, S18 | 833 ps at SS |
| 2.2 | ef7458d | `make release` | S25 | 833 ps at SS |
| 2.3 | 54aabb3 | `make release` | S27 | 833 ps at SS |
| 2.4 | 28213c6 | `make release` | S29 | 833 ps at SS |
| 2.5 | 50aed1c | `make release` | S30, S31 | 833 ps at SS |
| 2.6 | 2a710ed | `make release` | S32 to S34 | 833 ps at SS |

Each release is rebuilt from a checkout of its commit with an empty build folder. The lock beside the project holds release 2.1's bench and cases, the limits of releases 1.x, 2.0, 2.1 and 2.2 (`signoff/bru_1200_lp.limits.toml`), and a pending row `balance` for the stage spread, which the project does not copy, since release 2.6 meets the spread. `signoff lock` at each older commit beside this lock fails on the locked files that the commit lacks or holds otherwise: 23 of 60 at d99019d and b9e2310, 8 at 34f2a95 and 7 at e1dc130 (2.0 and 2.1 hold another bench and lack the 2.2 limits). Their other checks were not rerun beside this lock. Checked out where no lock lies beside the project, the lock check reads N/A. `doc/release_notes.rst` gives each release's contents, figures and known limits.

## Building and testing

- `make test`: what CI runs (`.ci/run` calls it): the model's tests, the generated cases against their generator, the bench, the unit benches and the bad copies of the current-row clear, mutants and coverage through the sign-off command, the 80 x 45 frame, the lanes regression, the four-state reset check, the flow through detailed placement with its design checks, floorplan and scan targets, input-to-output check and equivalence proof, the early sign-off on the placed design, and the clock tree stage with the tree report's fault runs. It prints the count of passed and failed steps.
- `make model-test`, `make cases`, `make cases-check`: the reference model's tests; `tests/cases/` regenerated from the model, or regenerated into a temporary folder and compared.
- `make bench`: the lock check and the locked bench on the RTL through the sign-off command, then the top-level benches of `tests/` on the simulator (each reset's release, and `hresetn` at each point of an accepted START's crossing). `make mutants` and `make coverage` run the mutant and coverage checks over all of them.
- `make unit`: the nine unit benches (register slave, crossings, control, both ingests, pass-through, resets, clock gate and SRAM wrappers).
- `make unit-faults`: the SRAM wrappers' unit bench on three bad copies of the 256x128 wrapper (without the read register's clear in D, without the reset term in its clock gate's enable, and with bit 5 of the reset value set), which it must fail, and on the wrapper itself, which it must pass.
- `make bench-full`, `make lanes`, `make xcheck`: the 80 x 45 frame at the design's clock period; the bench at every `LANES` value from 4 to 7; the four-state reset check.
- `make early`: the sign-off command's early check of constraints and taps on the placed design.
- `make signoff`: the whole flow to GDS with the ECO stage, the hand-off views, a whole sign-off run of `signoff/bru_1200_lp.toml` in `build/signoff/bru_1200_lp`, the project's own measurements, the tree report, the scan shift test and the checks of the views (the LEF against release 2.0's among them).
- `make release`: all of `make signoff`, then the release run in `build/signoff/release`, whose faults check plants a bad copy of each view and requires its check to pass on the views and fail on the copy.
- `make flow-final`, `make flow-views`: the layout alone under `build/flow/` (to `11_final`, sign-off's extraction, the ECO stage `12_eco`, the GDS and pictures), and the hand-off views under `build/flow/views/` (GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes at SS and FF).
- `make views-check`, `make lef-check`: the project's checks of the views against the final layout and a sign-off run, and the LEF against release 2.0's (`views/bru_release_2_0.lef`).
- `make path-reports CHECK_DIR=build/signoff/bru_1200_lp`, `make doc-picture`, `make spare-table`, `make power-sources`: the full path reports into `runs/paths/`, this page's picture with the picture of the register copies (`doc/images/bru_copies.png`), the spare-cell table of the integration notes, and the supply feed points into `signoff/bru_1200_lp.power.toml`.
- `make flow-equiv`, `make flow-equiv-fault`: the proof of the placed netlist against the RTL (with register copies, in two steps), and the same proof on a copy of the netlist whose first register copy takes another register's data, which must not pass.
- `make tree-report CHECK_DIR=FOLDER`, `make tree-report-faults`, `make tree-ci`: the `clk` tree of a sign-off run's layout (or of a flow stage, `TREE_STAGE=7_cts`) against the plan computed again from its floorplan, with each tap's, lane's, gate's and SRAM's arrival at SS and the skew among the flip-flops, judged against 30 ps on extracted parasitics; its fault runs, which require it to fail on the tree stage's layout with one tap moved and on the placement before the tree, and to pass on the tree stage's layout; and the tree stage followed by the fault runs, CI's step.
- `make clock-parting CHECK_DIR=FOLDER`, `make clock-picture`: where the launch and capture clock paths of every lane's adder-tree and accumulate pairs and of the 100 worst setup and hold paths part, with their CRPR at SS and FF, failing where a lane's pair parts above the lane's branch; and the picture of the tree over the floorplan (`doc/images/bru_clock_tree.png`).
- `make row-depth CHECK_DIR=FOLDER`: the sinks and the buffer and inverter depth behind each row register and copy of a flow folder's `11_final` or a sign-off run's layout (record R9).
- `python3 checks/power_by_unit.py FOLDER`: a sign-off run's power by group, unit and register group (record P2).

The build folder `build/` is created on first use. Every result is rebuilt from committed files.

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, configured in `signoff/bru_1200_lp.toml` with the specification's limits in `signoff/bru_1200_lp.limits.toml`. The flow also needs the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions and steps, and OpenROAD, KLayout, Verilator, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 with NumPy and GNU make.

## Documents

- `doc/specification.rst`: the specification, with the search arithmetic, latencies, units, memories, clocking, the speed grade, the power recovery, the register copies, the clock tree plan, the fabric reset repair and the floorplan.
- `doc/interface.rst`: ports, stream framing, result word, registers, frame end and resets.
- `doc/design_review.rst`: the reviews of the plan and of each release, with the test or run that covers each finding.
- `doc/integration.rst`: the hand-off views, their checks and the notes for chip integration.
- `doc/release_notes.rst`: what each release contains, what was run on it, its figures and known limits.
- `runs/`: the table of layout runs, a record of each run that decided something, and the path reports of S34's layout (release 2.1's in `runs/paths/eco21`).

## Closed and open

The RTL is that of commit 290c614 (release 2.5's with the register slave and crossings mended), and `LANES` is 7. Release 2.6 is `SIGNOFF PASS bru_1200_lp` in the sign-off and release runs of S34.

Closed:
- Release 2.6 (S34, record R11): `hresetn` clears no crossing, and `rst_n` clears both ends of every one. A START that the slave has accepted reaches the compute domain whatever `hresetn` does, and the slave ends that frame with an ABORT that follows the START; a data phase that meets `hresetn`'s fall ends on the next edge, with every flip-flop that takes a START deciding alike (review row RF-1). COMPUTE_RESET holds through `hresetn`, so a CTRL write waits while `rst_n` holds the compute domain. The fabric-reset bench (`hresetn` at 168 points from 2.4 ns before to 15 ns after the end of a START's data phase), the control unit bench's release-order case and the crossings unit bench's check of crossings in flight fail on release 2.5's RTL and pass (review row SR-4). The locked bench passes 16 of 16 at 382 cycles a macroblock, and the ID stays 0x42525503.
- `make release SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` from a clean checkout of 2a710ed with an empty build folder: its sign-off run gave `SIGNOFF PASS bru_1200_lp: 29 passed`, the own measurements (7 of 7), the tree report, the scan shift test and the checks of the views (6 of 6) passed, and its release run gave `SIGNOFF PASS bru_1200_lp: 31 passed; not applicable: frozen, antenna, levels`, with the faults 6 of 6 and the record 20 of 20, in 79.2 minutes beside a CI run. Setup +34.7 ps at SS, hold +9.0 ps at FF, power 64.65 mW at TT on the workload (ceiling 70.0 mW), IR drop 1.34% and 1.83%, utilisation 54.70%.
- Utilisation: the mended RTL's layouts needed about 800 more hold buffers than release 2.5's and read 55.06%, over the band. The hold repairs may now take the kit's RVT delay cells, which give about twice a buffer's delay for the area; with 5,332 hold buffers (348.7 um2, against 5,266 and 430.2 um2 in release 2.5) the final utilisation is 54.70%.
- Clock tree: with the data phase's flip-flop the tree read 32.3 ps on sign-off's extraction, over its 30 ps; the tree builder now holds each subtree to 10 ps (20 ps in release 2.5), and the skew among the 8,408 `clk` flip-flops at SS is 22.6 ps on the sign-off layout, with the 37 planned cells as planned.
- Stage balance: each stage's paths now start at every register that feeds its end registers, the sequencer's selects, stage registers and macroblock context included. The spread is 81.4 ps on S34 (tree 743.3 ps, select 661.9 ps), within 166.6 ps, and the sequencer's registers start the longest paths of align, absolute and accumulate; on release 2.5's layout rebuilt it reads 87.1 ps, as the old measure did. The locked pending row `balance` is not copied.
- Interface description: the ingests' limit of ended frames (8), the words of a frame whose cause arrives after its last macroblock has started, no error count at `rst_n` for a frame that `hresetn` has ended, the clock ratios, the edge on which `mv_tready` and `px_tready` rise, and when BUSY and a refused START's error become visible.
- Mutants: the case `window_y` catches the draw at seed 3's survivor 9 (bit 6 of the frame's RATIO_Y held at 0), which left seed 3 at 25 of 30 on commit 1a67cd1; on this RTL seed 3 catches 26 of 30 and seed 2 27 of 30.
- CI: `.ci/run` in a fresh clone of 2a710ed, with the lock beside it and an empty HOME, passed 13 of 13 steps in 20.2 minutes beside the release run S34.
- Release 2.5 builds from 50aed1c and release 2.4 from 28213c6 with `make release` (S31, S29). Neither `make release` was run again in this release's work; release 2.5's layout was rebuilt by the flow alone for the comparisons of record R11, and its figures at `12_eco` equal S31's. Run S33 released commit 1a67cd1, before review row RF-1 was mended; record R11 keeps its figures.

Open:
- Release 2.2's 19.4 ps of skew, the aim, is not reached: 22.6 ps (record R11).
- The mean `clk` arrival at SS is 273.5 ps, against 232.9 ps in release 2.5 and 182.5 ps in release 2.4, and the clock network takes 5.25 mW at TT. Port budgets count from the registers' mean arrival, so they do not move.
- The tree report's own placement estimate of the tree stage reads 30.5 ps (CI on 2a710ed), against 22.6 ps on sign-off's extraction; the report judges the limit on extracted parasitics only and says so.
- No clock gate is copied: the flow's proof pairs register copies, not gates.
- The timing model carries no path from `hresetn` to an output; the checks of the views show those paths apart and do not judge them.
- The `rst_n` exception covers the reset synchroniser's test-mode bypass, which synthesis merged into the reset's fan-out (6,991 end points in `func` at SS in S29; not counted again since); these paths are timed under the exception's 833 ps bound (record R9).
- The proof's second step holds for copies that power up like their originals, which their reset gives. A bad copy reads no answer, not a counterexample.
- Mutants: the default draw's survivors 7, 19 and 26, and 97 and 100 among the control mutants, and those of seeds 2 and 3 are argued unobservable in record R11; 97, 100 and 104 were not run beside the design. By the locked bench alone seed 3 reads 21 of 30; the release binds the default draw.
- RF-1 rests on path delays that zero-delay simulation cannot show; the mend is judged by its structure and by the fabric-reset bench's offsets within the data phase.
- The SRAM views are typical-only and abstract, so every power, drop and SRAM timing figure is an estimate; the workload's activity has no glitches.
- Hold margin stays thin: +9.0 ps at FF (S34).
- Six further standard-cell power changes of record P2 are not made.
- The DRC deck ran on sign-off's sample of the die's windows.
- Releases 1.0, 1.1, 2.0 and 2.1 rebuilt at their own commits beside this lock fail its lock check; their other checks were not rerun beside it.
