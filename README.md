# Baradero-BRU

Baradero-BRU is the background reuse unit of a 16-channel NVR SoC. For every 16x16 macroblock of a camera's 1280x720 sub-stream it rescales the main stream's motion vectors, builds three candidates, searches +/-3 integer pel and then half-pel around them in a 64x48 background window with seven SAD lanes, and hands the vector of least cost to the sub-stream encoder. It also carries the decoder's 296-bit write bus across the die with a fixed delay of two cycles. The block is written in SystemVerilog and hardened flat in ASAP7 at 943 ps (SS, 0.63 V, 100 C), with nine SRAM macros.

![Routed layout](doc/images/bru_layout.png)

## Targets and results

The block is signed off: sign-off run S2 on commit 822b51c gave `SIGNOFF PASS bru: 29 passed` (`make signoff SIGNOFF_FLAGS=--record`; record in `runs/s2_signoff.rst`, figures in `runs/signoff.csv`). The figures below come from S2 and from the project's own scripts on S2's files, unless the row names another run. The SRAM views are typical-only, so every figure through an SRAM is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Compute clock `clk` | 943 ps at SS, 0.63 V, 100 C | setup slack +16.9 ps at SS, hold +7.8 ps at FF | S2, slack |
| Fabric clock `hclk` | 2.5 ns, asynchronous | met in both modes | S2, slack |
| Scan shift | 10 ns on both clocks | setup slack +740 ps at SS | S2, slack |
| Uncertainty, derates | 28 ps setup, 8 ps hold; 5% OCV, 10% on SRAMs | as specified | S2, sdc |
| Port budgets | pt_ 470, mv_ 380, px_ 330, res_ 420 ps; ahb_ 1.0 ns | as specified, from the mean clock arrival; port skew 11 ps | S2, sdc and clocks |
| Pass-through latency | exactly 2 cycles | 296 of 296 bits in 2 stages; checked every cycle by the bench | S2, check-latency and bench |
| Search latency L | at most 10 cycles | 6 cycles | S2, check-latency; RTL assertion in every bench run |
| Throughput, 7 lanes | at most 400 cycles a macroblock | 382 | S2, bench workload |
| Throughput, 4 to 6 lanes | about 730 | 718 | lanes regression on commit 747ecc5 |
| Stage balance | within 188.6 ps at SS | spread 144.4 ps | S2, check-balance |
| Fanout | at most 32 sinks on a data net | 32 | S2, check-fanout and electrical |
| Vt mix | SLVT at most 25% of cells | 5.8% | S2, check-vt |
| Outline | twice as wide as tall | 223.02 x 111.51 um, 2.000 | S2, goals |
| Utilisation | 54% | 54.03% | S2, placement and check-utilisation |
| IR drop | at most 3% a rail | VDD 1.80%, VSS 1.27% | S2, ir |
| Cells | about 48,000 placed | 41,180 | S2, placement |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, power to M9 | S2, routing |
| Clock tree | . | `clk` insertion 186 ps, skew 20 ps at SS | S2, clocks |
| Power | . | 74.2 mW at TT on the workload, 55.0 mW of it in the SRAMs | S2, power (estimate) |
| Bench | bit-exact, both latencies | 11 runs, 15 of 15 items, also on both netlists | S2, bench and gatesim |
| Coverage | 90% of lines and branches | 99.1% and 97.6% | S2, coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 95% | S2, mutants |
| DRC | no rule beyond a stock block's | clean | S2, drc |
| LVS | clean | clean | S2, lvs |
| Scan | 16 chains, full scan | 16 chains of 514 to 515 clk flops and 175 hclk flops shift correctly | S2's netlist, scan-test |

Sizing: `LANES` is 7, the planned value. The trial synthesis gave 30,696 cells at 7 lanes and 25,865 at 4 lanes; the synthesized netlist of S2 has 33,174 cells and the final layout 41,180, under the estimate of 48,000, which the specification's Size section explains.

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

The RTL is frozen at commit 7e9801c. From there on an RTL change needs a reason from a report, a review or a failing test, named in its commit message.

Closed:
- Every check of the sign-off command, in both modes at SS, TT and FF (run S2).
- The project's own measurements: utilisation, clocks, stage balance, Vt mix, fanout, both latencies (`make own-checks` on S2's files), the scan shift through all 16 chains, and the four-state reset check.
- The lanes regression at LANES 4 to 7, bit-exact.
- Every finding of the design review, with its test (`doc/design_review.rst`).

Open:
- Margins are thin: setup +16.9 ps at SS and hold +7.8 ps at FF. The worst setup path runs from the port `mv_tvalid` into the vector ingest's ready register, and the port-to-port path from `mv_tuser` to `mv_tready` leaves 183 ps of the period after both port budgets.
- IR drop holds at a feed-point pitch of 21.6 um; at 43.2 um a trial read 3.5% on VDD. The chip's share of the 3% must come from the levels above.
- The SRAM views are typical-only, so SRAM timing and power are estimates. The platform has no SRAM layout: the GDS carries them as black boxes.
- The DRC deck ran on a sample of the die's windows (56 of 276), as the sign-off command runs it.
- Four mutants of S2's draw survive. Each changes nothing that the ports can show within the specification, by the reasoning in `runs/s2_signoff.rst`; no test reaches them, and the design was not changed for them. In a second draw (seed 2, on an earlier bench) one mutant of the vector ingest's write address was not caught although a test could reach it in principle.
- The scan test runs without delays, so shift hold races are left to timing sign-off, which passes in `shift`.
