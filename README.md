# Baradero-BRU

Baradero-BRU is the background reuse unit of a 16-channel NVR SoC. For every 16x16 macroblock of a camera's 1280x720 sub-stream it rescales the main stream's motion vectors, builds three candidates, searches +/-3 integer pel and then half-pel around them in a 64x48 background window with seven SAD lanes, and hands the vector of least cost to the sub-stream encoder. It also carries the decoder's 296-bit write bus across the die with a fixed delay of two cycles. The block is written in SystemVerilog and hardened flat in ASAP7 with nine SRAM macros. The main line is release 2.2: the 1.2 GHz speed grade (`clk` at 833 ps at SS, 0.63 V, 100 C) with release 2.1's function and motion interrupt, its eight smaller SRAMs and the cost unit's pipeline clocked only in the cycles that use them, closed again on release 2.0's outline and abstract.

![Routed layout of release 2.2 (run S25)](doc/images/bru_layout.png)

## Targets and results

The release 2.2 column comes from run S25, `make release SIGNOFF_FLAGS=--record` from a clean checkout of commit ef7458d with an empty build folder, and from the project's own scripts on that run's files (record `runs/g6_g9_power_recovery.rst`, figures in `runs/signoff.csv` under `bru_1200_lp`); the commits after ef7458d change the CI design check of the placed layout (4c50afd), the power-by-unit script's classification of remapped gates, records, path reports and documents, none of which `make release` runs. The release 2.1 column comes from sign-off run S17 on commit 1059fb2, repeated by S18 from a clean checkout of e1dc130. The SRAM views are typical-only and abstract, so every figure through an SRAM, power and drop among them, is an estimate. The columns of releases 1.0, 1.1 and 2.0 are in the release notes.

| Target | Specification | Release 2.2, S25 | Release 2.1, S17 |
| --- | --- | --- | --- |
| Power | at most 70.0 mW at TT on the workload at 833 ps (2.2) | 63.21 mW, 42.28 mW of it in the SRAMs | 85.7 mW, 62.1 mW of it in the SRAMs |
| Compute clock `clk` | 833 ps at SS, 0.63 V, 100 C | setup +39.7 ps at SS, hold +6.2 ps at FF | setup +29.7 ps at SS, hold +8.4 ps at FF |
| Placed timing | within 5% of the period at SS before detailed routing | +9.5 ps at SS before the tree and repair, +29.3 ps after them, +27.0 ps at global route (G9) | release 2.0's placement (-4.4 ps at SS, run G5) |
| Fabric clock `hclk` | 2.5 ns, asynchronous | met in both modes | met in both modes |
| Scan shift | 10 ns on both clocks | setup +610.8 ps at SS | setup +608.8 ps at SS |
| Uncertainty, derates | 28 ps setup, 8 ps hold; 5% OCV, 10% on SRAMs | as specified | as specified |
| Port budgets | pt_ 470, mv_ 380, px_ 330, res_ 420 ps; ahb_ 1.0 ns | as specified; worst port path `px_tvalid` +53.3 ps; port skew 9.2 ps | as specified; worst port path `res_ready` +29.7 ps; port skew 11.9 ps |
| Ports | no input reaches an output in `func` | none but `hresetn` | none but `hresetn` |
| Pass-through latency | exactly 2 cycles | 296 of 296 bits in 2 stages | 296 of 296 bits in 2 stages |
| Search latency L | at most 10 cycles | 6 cycles | 6 cycles |
| Throughput, 7 lanes | at most 400 cycles a macroblock; 16 channels at 15 frames/s need 1,389 at 833 ps | 382 | 382 |
| Throughput, 4 to 6 lanes | about 730 | 718 (`make lanes`, 48 of 48 runs bit-exact) | 718 |
| Stage balance | within 166.6 ps at SS | spread 73.9 ps | spread 73.7 ps |
| Fanout | at most 32 sinks on a data net | 32 | 32 |
| Vt mix | SLVT at most 25% of cells | 6.50% | 6.65% |
| Outline | twice as wide as tall, sized for 54% (release 2.0's for 2.1 and 2.2) | release 2.0's, 226.26 x 113.13 um; LEF equal to release 2.0's | release 2.0's (frozen) |
| Utilisation | 54% | 54.45% | 54.40% |
| IR drop | at most 3% a rail | VDD 1.30%, VSS 1.78% | VDD 1.81%, VSS 2.61% |
| Cells | about 48,000 placed | 44,855 placed; 35,490 synthesized | 44,497 placed |
| Clock tree | . | `clk` insertion 190.2 ps, skew 19.4 ps at SS among flip-flops; pin slew 33.4 ps at TT; SRAM clock pins at most 33.2 ps at SS | release 2.0's (frozen): `clk` insertion 198.6 ps at SS |
| Spare cells | about 1% of the cells | 432 in 48 groups, 96 of them scan flip-flops on their clock's chains | 29 used, 403 left |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, power to M9 | the change on M2 to M5 |
| Bench | bit-exact, both latencies | 12 runs and 5 extra runs, 16 of 16 items, also on both netlists | 12 runs and 2 extra, 16 of 16 items |
| Coverage | 90% of lines and branches | 99.47% and 98.06% | 99.47% and 98.05% |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 95%; seed 2 90% and 85%; seed 3 86.7% and 90% | 90% and 95%; seed 3 70% |
| DRC | no rule beyond a stock block's | clean on sign-off's 56 of 276 windows | clean on sign-off's sample windows |
| LVS | clean | clean | clean |
| Scan | 16 chains, full scan | 15 chains of 548 to 549 `clk` flops and one of 230 `hclk` flops shift correctly | release 2.0's 16 chains |

## Releases

| Release | Commit | Make target | Sign-off runs | Clock `clk` |
| --- | --- | --- | --- | --- |
| 1.0 | d99019d | `make release` | S3, S6 | 943 ps at SS |
| 1.1 | b9e2310 | `make eco1-release` | S7, S9 | 943 ps at SS |
| 2.0 | 34f2a95 | `make release` | S13, S15 | 833 ps at SS |
| 2.1 | e1dc130 | `make eco21-release` | S17, S18 | 833 ps at SS |
| 2.2 | ef7458d | `make release` | S25 | 833 ps at SS |

Each release is rebuilt from a checkout of its commit with an empty build folder. The lock beside the project holds release 2.1's bench and cases and the limits of releases 1.x, 2.0, 2.1 and 2.2 (`signoff/bru_1200_lp.limits.toml`). `signoff lock` at each older commit beside this lock fails on the locked files that the commit lacks or holds otherwise: 23 of 60 at d99019d and b9e2310, 8 at 34f2a95 and 7 at e1dc130 (2.0 and 2.1 hold another bench and lack the 2.2 limits). Their other checks were not rerun beside this lock. Checked out where no lock lies beside the project, the lock check reads N/A. `doc/release_notes.rst` gives each release's contents, figures and known limits.

## Building and testing

- `make test`: what CI runs (`.ci/run` calls it): the model's tests, the generated cases against their generator, the bench, the unit benches, mutants and coverage through the sign-off command, the 80 x 45 frame, the lanes regression, the four-state reset check, the flow through detailed placement with its design checks, floorplan and scan targets, input-to-output check and equivalence proof, and the early sign-off on the placed design. It prints the count of passed and failed steps.
- `make model-test`, `make cases`, `make cases-check`: the reference model's tests; `tests/cases/` regenerated from the model, or regenerated into a temporary folder and compared.
- `make bench`: the lock check and the locked bench on the RTL through the sign-off command. `make mutants` and `make coverage` run its mutant and coverage checks.
- `make unit`: the nine unit benches (register slave, crossings, control, both ingests, pass-through, resets, clock gate and SRAM wrappers).
- `make bench-full`, `make lanes`, `make xcheck`: the 80 x 45 frame at the design's clock period; the bench at every `LANES` value from 4 to 7; the four-state reset check.
- `make early`: the sign-off command's early check of constraints and taps on the placed design.
- `make signoff`: the whole flow to GDS with the ECO stage, the hand-off views, a whole sign-off run of `signoff/bru_1200_lp.toml` in `build/signoff/bru_1200_lp`, the project's own measurements, the scan shift test and the checks of the views (the LEF against release 2.0's among them).
- `make release`: all of `make signoff`, then the release run in `build/signoff/release`, whose faults check plants a bad copy of each view and requires its check to pass on the views and fail on the copy.
- `make flow-final`, `make flow-views`: the layout alone under `build/flow/` (to `11_final`, sign-off's extraction, the ECO stage `12_eco`, the GDS and pictures), and the hand-off views under `build/flow/views/` (GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes at SS and FF).
- `make views-check`, `make lef-check`: the project's checks of the views against the final layout and a sign-off run, and the LEF against release 2.0's (`views/bru_release_2_0.lef`).
- `make path-reports CHECK_DIR=build/signoff/bru_1200_lp`, `make doc-picture`, `make spare-table`, `make power-sources`: the full path reports into `runs/paths/`, this page's picture, the spare-cell table of the integration notes, and the supply feed points into `signoff/bru_1200_lp.power.toml`.
- `python3 checks/power_by_unit.py FOLDER`: a sign-off run's power by group, unit and register group (record P2).

The build folder `build/` is created on first use. Every result is rebuilt from committed files.

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, configured in `signoff/bru_1200_lp.toml` with the specification's limits in `signoff/bru_1200_lp.limits.toml`. The flow also needs the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions and steps, and OpenROAD, KLayout, Verilator, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 with NumPy and GNU make.

## Documents

- `doc/specification.rst`: the specification, with the search arithmetic, latencies, units, memories, clocking, the speed grade, the power recovery and the floorplan.
- `doc/interface.rst`: ports, stream framing, result word, registers, frame end and resets.
- `doc/design_review.rst`: the reviews of the plan and of each release, with the test or run that covers each finding.
- `doc/integration.rst`: the hand-off views, their checks and the notes for chip integration.
- `doc/release_notes.rst`: what each release contains, what was run on it, its figures and known limits.
- `runs/`: the table of layout runs, a record of each run that decided something, and the path reports of S25's layout (release 2.1's in `runs/paths/eco21`).

## Closed and open

The RTL is that of commit bffb484 (release 2.1's function with the SRAM clock gates and the cost unit's stage gates), and `LANES` is 7. Release 2.2 is `SIGNOFF PASS bru_1200_lp` in the sign-off and release runs of S25.

Closed:
- Release 2.2 (S25, record G6 to G9): power 63.21 mW at TT on the workload against the ceiling of 70.0 mW and release 2.0's 85.7 mW (S15). The SRAM clock gates take 20.4 mW off (S19), and the cost unit's stage gates 2.0 mW more (S20). `make release SIGNOFF_FLAGS=--record` from a clean checkout of ef7458d with an empty build folder took 76.5 minutes: its sign-off run gave `SIGNOFF PASS bru_1200_lp: 29 passed`, the own measurements (7 of 7), the scan shift test and the checks of the views (6 of 6) passed, and its release run gave `SIGNOFF PASS bru_1200_lp: 31 passed; not applicable: frozen, antenna, levels`, with the faults 6 of 6 (the five views' and the LEF against release 2.0's) and the record 20 of 20.
- Where the power goes, before any change (record P2, S15 and S18): 31.73 mW fixed SRAM power, 29.06 mW at the SRAM clock pins, 1.16 mW SRAM leakage, 0.060 mW standard-cell leakage; seven standard-cell changes traced, of which the cost unit's is made.
- Review of release 2.2: LP-1 (no Vt change; SLVT 6.50%), LP-L1 to LP-L5, R22-1 (scan insertion had put the SRAM gates' test enable on `scan_en`), R22-L2 (a gate legalised 26 um from its macro).
- The wrappers' unit bench: a macro edge in exactly the enabled cycles, none while `scan_en` is 1, every read through the read-data register; it fails on a gate always open, on a test enable on `scan_en` and on an enable from reads alone.
- Mutants (record V2): the default draw 90% and 95%, seed 2 27/30 and 17/20, seed 3 26/30 and 18/20, with the cases `window` and `overlap` and the release bench added for seed 3's survivors; each remaining survivor argued unseen at the ports.
- Sources on one line: release 2.1's patched sources are the committed ones; the lock passes with 60 files and no pending row.
- The abstract equals release 2.0's (`make lef-check`, a release fault).
- Releases 2.0 and 2.1 build from their commits (table above).
- CI: `.ci/run` in a fresh clone of 515d48c, with the lock beside it and an empty HOME, passed 11 of 11 steps in 19.6 minutes (and in 18.0 minutes on 4c50afd); the commits after 515d48c change documents only.

Open:
- The SRAM views are typical-only and abstract, so every power, drop and SRAM timing figure is an estimate; the workload's activity has no glitches.
- A gated macro takes its clock an ICGx8DC after its leaf: the gated macros arrive up to 42.1 ps after the flip-flops' mean at SS (review row R22-L1), looser than release 2.1's balance; sign-off's timing passes.
- Hold margin stays thin: +6.2 ps at FF (S25).
- Six further standard-cell changes of record P2 (0.4 to 0.9 mW each) are not made, and synthesis's own clock gating takes no enable while registers are kept for the equivalence checks (record P2).
- Surviving mutants: 7, 19, 26 and 99 in the default draw, 2, 27, 30, 90, 104 and 113 at seed 2, and 5, 13, 22, 30, 107 and 109 at seed 3, each unseen at the ports for the reasons in record V2. The case `overlap` rests on a timing window of about 11 cycles that an RTL change could move.
- The DRC deck ran on sign-off's sample of 56 of the die's 276 windows.
- Register copies stay off (RV-4): the current-row and reference-row registers are buffered by repair.
- Releases 1.0, 1.1, 2.0 and 2.1 rebuilt at their own commits beside this lock fail its lock check (`signoff lock` at each commit: 23, 23, 8 and 7 of 60 locked files missing or changed); their other checks were not rerun beside it.
