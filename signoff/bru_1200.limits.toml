# Baradero-BRU 1.2 GHz speed grade (release 2.0): sign-off limits of the specification. One level: bru, hardened flat.
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the estimate of 48,000 placed cells

[limits]
ir_drop_pct = 3                    # static IR drop, each rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]                            # each macro reading every cycle at 1.2 GHz: 3, 5 and 2 mW at 1.06 GHz, times 943/833
macro_mw.fakeram_256x64 = 3.40
macro_mw.fakeram_256x128 = 5.66
macro_mw.fakeram7_128x64 = 2.27

[timing]
max_fanout = 32                    # sinks on any data net after routing

[[timing.clock]]                   # compute clock, 1.2 GHz at SS, 0.63 V, 100 C
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]                   # fabric clock, 400 MHz, asynchronous to clk
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]                   # scan shift, 100 MHz, every clock
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets stay in picoseconds: the neighbours' wires and logic do not shrink with the block's clock
[[timing.port]]                    # pass-through bus, distant neighbours
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]                    # vector stream
name = "mv_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]                    # pixel stream
name = "px_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]                    # result port
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]                    # AHB-Lite, on hclk
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]                           # nine SRAM macros: 7 x 256x64, 1 x 256x128, 1 x 128x64
figure = "macro_area_um2"
min = 6681.0

[[goal]]                           # outline twice as wide as tall
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02

[[goal]]                           # throughput: cycles a macroblock, 7 lanes
figure = "bench_mb_cycles"
max = 400

[[goal]]                           # outline for 54% utilization of the frozen RTL: die 226.26 x 113.13 um, within 1%
figure = "die_area_um2"
min = 25340.0
max = 25850.0
