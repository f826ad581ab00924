# scan shift mode: clk and hclk both at 100 MHz, in ps and fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# test pins
# every flop shifts through its scan input
set_case_analysis 1 [get_ports scan_en]
# test mode hands the reset ports straight to the logic, past their synchronisers
set_case_analysis 1 [get_ports test_mode]
# resets are held inactive while the chains shift
set_case_analysis 1 [get_ports rst_n]
# resets are held inactive while the chains shift
set_case_analysis 1 [get_ports hresetn]

source [file join [file dirname [info script]] common.sdc]
