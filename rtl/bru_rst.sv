// reset synchronisers: rst_n into both clock domains, hresetn into hclk

module bru_rst (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic rst_clk_n,
  output logic hrst_hclk_n,
  output logic rst_hclk_n
);

  // rst_n into clk
  bru_reset_sync u_rst_clk_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_clk_n)
  );

  // hresetn into hclk
  bru_reset_sync u_hrst_hclk_sync (
    .clk         (hclk),
    .rst_async_n (hresetn),
    .test_mode   (test_mode),
    .rst_sync_n  (hrst_hclk_n)
  );

  // rst_n into hclk
  bru_reset_sync u_rst_hclk_sync (
    .clk         (hclk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_hclk_n)
  );

endmodule
