--timescale 1ns/1ps
rtl/bru_icg.sv
rtl/sim/ICGx1_ASAP7_75t_L.sv
rtl/bru_pxin.sv
tests/unit/bru_pxin_tb.sv
