// simulation model of the kit's clock-gating cell

module ICGx5_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_q;

  // the cell's latch is open while CLK is low and closes on the rising edge;
  // enables from rising-edge logic are settled by the falling edge, so a
  // falling-edge flip-flop holds the same value without a latch
  always_ff @(negedge CLK) begin
    enable_q <= ENA | SE;
  end

  assign GCLK = CLK & enable_q;

endmodule
