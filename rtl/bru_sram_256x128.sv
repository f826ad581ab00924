// 256x128 single-port SRAM with its read-data register

module bru_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic         wr_ready
);

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_addr;
  logic [127:0] ram_rd_out;
  logic         rd_valid_q;
  logic         rd_data_clk;
  logic [127:0] rd_data_q;

  // port arbitration: a read wins the cycle
  assign wr_ready   = !rd_en;
  assign ram_write  = wr_en & !rd_en;
  assign ram_addr   = rd_en ? rd_addr : wr_addr;
  assign ram_enable = (rd_en | wr_en) & !scan_en;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_addr),
    .wd_in   (wr_data),
    .rd_out  (ram_rd_out)
  );

  // The macro output is valid only in the cycle after a read, so the register
  // is clocked in that cycle alone and holds otherwise. The flag needs no
  // reset: each cycle's inputs set it, and the requester's own reset clears rd_en.
  always_ff @(posedge clk) begin
    rd_valid_q <= rd_en & !scan_en;
  end

  // The read register is cleared in reset, as the reference row is, so that the
  // layout's copies of it hold the same value as the original from reset on.
  bru_icg u_rd_data_icg (
    .clk     (clk),
    .en      (rd_valid_q | !rst_n),
    .test_en (scan_en),
    .gclk    (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk) begin
    if (!rst_n) begin
      rd_data_q <= '0;
    end else begin
      rd_data_q <= ram_rd_out;
    end
  end

  assign rd_data = rd_data_q;

endmodule
