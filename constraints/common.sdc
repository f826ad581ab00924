# constraints of every mode, sourced by each mode's file after its clocks and case analysis, in ps and fF

# uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_fanout 32 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]
# the SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay $sram_cells
# the SRAMs have a typical view only
set_timing_derate -late 1.10 -cell_delay $sram_cells

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# pass-through bus
set_input_delay {*}$clk_edge -max 470 [get_ports pt_in_*]
set_input_delay {*}$clk_edge -min 0 [get_ports pt_in_*]
set_output_delay {*}$clk_edge -max 470 [get_ports pt_out_*]
set_output_delay {*}$clk_edge -min 0 [get_ports pt_out_*]

# vector stream
set_input_delay {*}$clk_edge -max 380 [get_ports {mv_tvalid mv_tdata* mv_tlast mv_tuser}]
set_input_delay {*}$clk_edge -min 0 [get_ports {mv_tvalid mv_tdata* mv_tlast mv_tuser}]
set_output_delay {*}$clk_edge -max 380 [get_ports mv_tready]
set_output_delay {*}$clk_edge -min 0 [get_ports mv_tready]

# pixel stream
set_input_delay {*}$clk_edge -max 330 [get_ports {px_tvalid px_tdata* px_tlast px_tuser*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {px_tvalid px_tdata* px_tlast px_tuser*}]
set_output_delay {*}$clk_edge -max 330 [get_ports px_tready]
set_output_delay {*}$clk_edge -min 0 [get_ports px_tready]

# result port
set_input_delay {*}$clk_edge -max 420 [get_ports res_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports res_ready]
set_output_delay {*}$clk_edge -max 420 [get_ports {res_valid res_data*}]
set_output_delay {*}$clk_edge -min 0 [get_ports {res_valid res_data*}]

# AHB-Lite slave
set_input_delay {*}$hclk_edge -max 1000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$hclk_edge -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$hclk_edge -max 1000 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]
set_output_delay {*}$hclk_edge -min 0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]

# resets, on their own clocks
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_input_delay {*}$hclk_edge 0 [get_ports hresetn]

# clock crossings
# clk and hclk are asynchronous: a crossing into two-stage synchronisers or held data is bounded to one clk period
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# clk and hclk are asynchronous: hold across the crossing has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# clk and hclk are asynchronous: a crossing into two-stage synchronisers or held data is bounded to one clk period
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# clk and hclk are asynchronous: hold across the crossing has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# scan ports
# chains 0 to 14 hold clk flops and chain 15 holds hclk flops; scan ports take the budgets of the south edge
set clk_scan {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_input_delay {*}$clk_edge -max 420 [get_ports $clk_scan -filter "direction == input"]
set_input_delay {*}$clk_edge -min 0 [get_ports $clk_scan -filter "direction == input"]
set_output_delay {*}$clk_edge -max 420 [get_ports $clk_scan -filter "direction == output"]
set_output_delay {*}$clk_edge -min 0 [get_ports $clk_scan -filter "direction == output"]
set_input_delay {*}$hclk_edge -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_edge -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_edge -min 0 [get_ports {scan_out[15]}]
