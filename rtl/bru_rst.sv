// reset synchronisers: each reset into each clock domain

module bru_rst (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic rst_clk_n,
  output logic hrst_clk_n,
  output logic hrst_hclk_n,
  output logic rst_hclk_n
);

  // these are the only flip-flops with an asynchronous reset: each output
  // falls as soon as its reset port does and rises after two edges of its clock
  logic [1:0] rst_clk_sync_q;
  logic [1:0] hrst_clk_sync_q;
  logic [1:0] hrst_hclk_sync_q;
  logic [1:0] rst_hclk_sync_q;

  // rst_n into clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_clk_sync_q <= 2'b00;
    end else begin
      rst_clk_sync_q <= {rst_clk_sync_q[0], 1'b1};
    end
  end

  // hresetn into clk
  always_ff @(posedge clk or negedge hresetn) begin
    if (!hresetn) begin
      hrst_clk_sync_q <= 2'b00;
    end else begin
      hrst_clk_sync_q <= {hrst_clk_sync_q[0], 1'b1};
    end
  end

  // hresetn into hclk
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrst_hclk_sync_q <= 2'b00;
    end else begin
      hrst_hclk_sync_q <= {hrst_hclk_sync_q[0], 1'b1};
    end
  end

  // rst_n into hclk
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      rst_hclk_sync_q <= 2'b00;
    end else begin
      rst_hclk_sync_q <= {rst_hclk_sync_q[0], 1'b1};
    end
  end

  // test mode hands the reset ports straight to the logic, so scan capture controls them
  assign rst_clk_n   = test_mode ? rst_n   : rst_clk_sync_q[1];
  assign hrst_clk_n  = test_mode ? hresetn : hrst_clk_sync_q[1];
  assign hrst_hclk_n = test_mode ? hresetn : hrst_hclk_sync_q[1];
  assign rst_hclk_n  = test_mode ? rst_n   : rst_hclk_sync_q[1];

endmodule
