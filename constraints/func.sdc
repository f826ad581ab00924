# functional mode: clk and hclk at their own periods, in ps and fF

# clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# test pins
# scan and test logic are idle in functional mode
set_case_analysis 0 [get_ports scan_en]
# scan and test logic are idle in functional mode
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# asynchronous resets
# rst_n is asserted asynchronously into its synchronisers, whose clear reaches the registers and SRAM pins behind them, so every way from it is bounded to one clk period
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asserted asynchronously, so hold is not timed
set_false_path -hold -from [get_ports rst_n]
# hresetn is asserted asynchronously into its synchroniser, whose clear reaches the register slave behind it, so its way to every register is bounded to one clk period
set_max_delay 833 -ignore_clock_latency -from [get_ports hresetn] -to [all_registers]
# the clear of the hclk synchronisers also reaches the read data of the register slave, which follows within one hclk period, its output delay included
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to [all_outputs]
# hresetn is asserted asynchronously, so hold is not timed
set_false_path -hold -from [get_ports hresetn]
