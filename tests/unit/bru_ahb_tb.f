--timescale 1ns/1ps
rtl/bru_sync.sv
rtl/bru_ahb.sv
tests/unit/bru_ahb_tb.sv
