--timescale 1ns/1ps
rtl/bru_pt.sv
tests/unit/bru_pt_tb.sv
