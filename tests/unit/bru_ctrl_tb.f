--timescale 1ns/1ps
rtl/bru_reset_sync.sv
rtl/bru_rst.sv
rtl/bru_ahb.sv
rtl/bru_sync.sv
rtl/bru_cdc.sv
tests/unit/bru_ctrl_tb.sv
