// two-stage synchroniser for one bit, cleared synchronously from the receiving domain

module bru_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic async_in,
  output logic sync_out
);

  logic [1:0] stage_q;

  // the first stage feeds only the second, so it has a whole cycle to settle
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], async_in};
    end
  end

  assign sync_out = stage_q[1];

endmodule
