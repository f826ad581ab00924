--timescale 1ns/1ps
rtl/bru_icg.sv
rtl/bru_sram_icg.sv
rtl/bru_sram_256x64.sv
rtl/bru_sram_256x128.sv
rtl/bru_sram_128x64.sv
rtl/sim/ICGx1_ASAP7_75t_L.sv
rtl/sim/ICGx8DC_ASAP7_75t_L.sv
rtl/sim/fakeram_256x64.sv
rtl/sim/fakeram_256x128.sv
rtl/sim/fakeram7_128x64.sv
tests/unit/bru_sram_tb.sv
