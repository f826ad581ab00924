// decoder write bus carried across the block in two register stages

module bru_pt (
  input  logic         clk,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_strb,
  input  logic [7:0]   in_ctrl,
  output logic [255:0] out_data,
  output logic [31:0]  out_strb,
  output logic [7:0]   out_ctrl
);

  logic [255:0] r1_data_q;
  logic [31:0]  r1_strb_q;
  logic [7:0]   r1_ctrl_q;
  logic [255:0] r2_data_q;
  logic [31:0]  r2_strb_q;
  logic [7:0]   r2_ctrl_q;

  // no reset and no enable: every bit leaves exactly 2 cycles after it enters,
  // and neither reset may drop a decoder write

  // r1, west edge
  always_ff @(posedge clk) begin
    r1_data_q <= in_data;
    r1_strb_q <= in_strb;
    r1_ctrl_q <= in_ctrl;
  end

  // r2, east edge
  always_ff @(posedge clk) begin
    r2_data_q <= r1_data_q;
    r2_strb_q <= r1_strb_q;
    r2_ctrl_q <= r1_ctrl_q;
  end

  assign out_data = r2_data_q;
  assign out_strb = r2_strb_q;
  assign out_ctrl = r2_ctrl_q;

endmodule
