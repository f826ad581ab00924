// two-stage reset synchroniser: asynchronous assertion, release after two clock edges

module bru_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage_q;

  // the only flip-flops with an asynchronous reset: the output falls as soon
  // as the reset port does and rises after two edges of clk
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // test mode hands the reset port straight to the logic, so scan capture controls it
  assign rst_sync_n = test_mode ? rst_async_n : stage_q[1];

endmodule
