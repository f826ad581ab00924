--timescale 1ns/1ps
rtl/bru_reset_sync.sv
rtl/bru_rst.sv
tests/unit/bru_rst_tb.sv
