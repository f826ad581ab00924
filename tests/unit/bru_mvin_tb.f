--timescale 1ns/1ps
rtl/bru_mvin.sv
tests/unit/bru_mvin_tb.sv
