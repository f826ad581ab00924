include = ["signoff/bru_1200_lp.limits.toml", "signoff/bru_1200_lp.power.toml"]
name = "bru_1200_lp"
design = "design.json"
patience = 3

[vars]
layout = "12_eco"                  # the ECO's layout; the ECO itself reads the parasitics of 11_final

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/$layout.def"
gds = "build/flow/bru.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]                    # scan ports, south edge: chains 0 to 14 on clk, 15 on hclk
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]                    # clocks
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]                    # resets: asynchronous in func, timed inputs in shift
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]                    # shift mode keeps the functional budgets
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "mv_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "px_*"
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[power]
mode = "func"
workload = "test=workload"

# the locked bench on a further case, C1's centre clamp (tests/cases/clamp), and its motion test with hclk at
# 9.7 ns, where the rst_n sweep must reach past the frame's capture on hclk
[[extra_bench]]
top = "bru_tb"
files = ["tb/bru_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=b2b +case=clamp", "+test=motion +hclk_ns=9.7"]

# the locked bench on the case window (tests/cases/window): zero-cost ties that raster order alone breaks, and true
# offsets on the outer edge of C0's window, whose rescaled centre lies one quarter-pel past a rounding boundary
[[extra_bench]]
top = "bru_tb"
files = ["tb/bru_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=b2b +case=window"]

# the locked bench on the case window_y (tests/cases/window_y): true offsets on the edges of C0's window in y,
# whose rescaled centre at RATIO_Y 0x1555 lies on a rounding boundary that each bit of the ratio from bit 6 up decides
[[extra_bench]]
top = "bru_tb"
files = ["tb/bru_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=b2b +case=window_y"]

# each reset's release at four phases and three hclk periods: no stream beat and no register data phase ends
# before the logic leaves reset, two edges after its reset port rises
[[extra_bench]]
top = "bru_release_tb"
files = ["tests/bru_release_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+phases=4"]

# the locked bench on the case overlap (tests/cases/overlap): pixel framing errors taken while the second
# macroblock's searches start and the first one's half-pel result drains, so the kill finds two macroblocks in flight
[[extra_bench]]
top = "bru_tb"
files = ["tb/bru_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=framing +case=overlap"]

# hresetn at each eighth of a clk period from 2.4 ns before to 15 ns after the end of a START's data phase, from
# within that data phase to past the START's arrival in the compute domain: the START is taken, its frame ends by
# its terminating word with BUSY held until then and no count, and the next frame takes its own beats and settings
[[extra_bench]]
top = "bru_fabric_reset_tb"
files = ["tests/bru_fabric_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+steps=8 +first_ns=-2.4 +last_ns=15"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the register slave answers every transfer with OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize[0]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers decode word addresses, a transfer is told by HTRANS[1] alone, HSIZE only separates words from smaller sizes, and no register field lies above bit 17"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst.u_rst_clk_sync.stage_q", "u_rst.u_rst_hclk_sync.stage_q"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through a two-stage synchroniser in each domain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_rst.u_hrst_hclk_sync.stage_q"]
modes = ["func"]
reason = "hresetn is asserted asynchronously and released through a two-stage synchroniser in hclk; the compute domain sees it only as the ABORT that the register slave sends"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.start_req_q", "u_cdc.abort_req_q", "u_cdc.start_seen_q", "u_cdc.abort_seen_q", "u_cdc.done_toggle_q", "u_cdc.error_toggle_q", "u_cdc.done_seen_q", "u_cdc.error_seen_q", "u_cdc.active_q"]
reason = "commands, their acknowledges and the frame-end events cross as toggles, and the compute activity as a level, each through a two-stage bru_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cfg_channel_q", "u_ahb.cfg_cols_q", "u_ahb.cfg_rows_q", "u_ahb.cfg_ratio_x_q", "u_ahb.cfg_ratio_y_q", "u_ahb.cfg_lambda_q", "u_ahb.cfg_motion_level_q"]
to = ["u_cdc.frame_channel_q", "u_cdc.frame_cols_q", "u_cdc.frame_rows_q", "u_cdc.frame_ratio_x_q", "u_cdc.frame_ratio_y_q", "u_cdc.frame_lambda_q", "u_cdc.frame_motion_level_q"]
reason = "the configuration is held on hclk from START until the next START, which waits for the acknowledge; clk loads it on the START toggle's synchronised edge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.motion_count_q"]
to = ["u_ahb.motion_count_q"]
reason = "the motion count holds from the frame's last result word until the next configuration is captured, which follows the frame-end event; hclk loads it with that event, out of the done toggle's synchroniser"

[[crossing]]
scheme = "other"
from = ["hresetn", "rst_n"]
modes = ["func"]
reason = "the synchronised resets assert asynchronously and every functional flop uses them at its D input; a flop that samples the assertion mid-cycle takes either value and is reset on the next edge, since each reset is held for at least 24 clk and 8 hclk cycles, and release is synchronous. The register slave's flops that hresetn does not clear (commands, held configuration, frame record) see its assertion only through slave_running_q, one flop, so they decide alike; the reset abort's set term samples it alone and sets on the next edge if it misses one. hresetn also clears the register slave's address-phase flops, whose input the idle bus holds at 0 across both edges of hresetn"

[[rebuilt]]
committed = "signoff/bru_1200_lp.power.toml"
built = "build/flow/reports/power_sources.toml"

# hand-off views: each check of `make views-check` passes on the views of this run's layout and fails on a bad
# copy; the SDC check compares with the figures of the sign-off run of `make signoff` in build/signoff/bru_1200.
# The commands name the copy's own build folder, since a make that starts the run exports the real one.
[[fault]]
name = "views_lef_moved_pin"
build = "checks/views/bad_copy.sh lef build/flow"
command = "make views-check-lef FLOW_BUILD=build/flow DESIGN_JSON=design.json VIEWS_SIGNOFF_DIR=build/signoff/bru_1200_lp"
says = "views lef: pin mv_tvalid: shapes"
needs = ["build/flow/views/bru.lef", "build/flow/$layout.def"]
release = true

[[fault]]
name = "views_liberty_dropped_arc"
build = "checks/views/bad_copy.sh liberty build/flow"
command = "make views-check-liberty FLOW_BUILD=build/flow DESIGN_JSON=design.json VIEWS_SIGNOFF_DIR=build/signoff/bru_1200_lp"
says = "res_ready: no setup_rising arc"
needs = ["build/flow/views/bru.v", "build/flow/views/bru_SS.lib", "build/flow/views/bru_FF.lib", "build/flow/views/bru_SS.spef", "build/flow/views/bru_FF.spef", "build/flow/views/bru_func.sdc", "build/flow/views/constraints/func.sdc", "build/flow/views/constraints/common.sdc"]
release = true

[[fault]]
name = "views_netlist_changed_cell"
build = "checks/views/bad_copy.sh netlist build/flow"
command = "make views-check-netlist FLOW_BUILD=build/flow DESIGN_JSON=design.json VIEWS_SIGNOFF_DIR=build/signoff/bru_1200_lp"
says = "Verdict: NOT-EQUIVALENT"
needs = ["build/flow/views/bru.v", "build/flow/1_synth.stages", "build/flow/reports/4_clone_registers.pairs"]
release = true

[[fault]]
name = "views_gds_moved_sram"
build = "checks/views/bad_copy.sh gds build/flow"
command = "make views-check-gds FLOW_BUILD=build/flow DESIGN_JSON=design.json VIEWS_SIGNOFF_DIR=build/signoff/bru_1200_lp"
says = "views gds: u_cur.u_ram:"
needs = ["build/flow/bru.gds", "build/flow/$layout.def"]
release = true

[[fault]]
name = "views_sdc_changed_budget"
build = "checks/views/bad_copy.sh sdc build/flow"
command = "make views-check-sdc FLOW_BUILD=build/flow DESIGN_JSON=design.json VIEWS_SIGNOFF_DIR=build/signoff/bru_1200_lp"
says = "VIEWS SDC FUNC SS FAIL: setup"
needs = ["build/flow/views/bru.v", "build/flow/views/bru_SS.spef", "build/flow/views/bru_FF.spef", "build/flow/views/bru_func_SS.sdc", "build/flow/views/bru_func_FF.sdc", "build/flow/views/bru_shift_SS.sdc", "build/flow/views/bru_shift_FF.sdc", "build/signoff/bru_1200_lp/report.json"]
release = true

[[fault]]
name = "lef_differs_from_release_2_0"
build = "checks/views/bad_copy.sh lef build/flow"
command = "make lef-check FLOW_BUILD=build/flow DESIGN_JSON=design.json"
says = "LEF FAIL: bru.lef differs from release 2.0's"
needs = ["build/flow/views/bru.lef"]
release = true
