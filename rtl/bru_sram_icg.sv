// clock gate of an SRAM macro's clock pin

module bru_sram_icg (
  input  logic clk,
  input  logic en,
  output logic gclk
);

  // ICGx8DC: the macro clock pin loads 25 fF, and the smaller gates miss the
  // tree's 50 ps slew limit at SS with that load. The test enable is tied low,
  // since the macro is disabled while scan_en is 1.
  ICGx8DC_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (en),
    .SE   (1'b0),
    .GCLK (gclk)
  );

endmodule
