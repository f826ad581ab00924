// 256x64 single-port SRAM with its read-data register

module bru_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic        wr_ready
);

  logic        ram_enable;
  logic        ram_clk;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_rd_out;
  logic        rd_valid_q;
  logic        rd_data_clk;
  logic [63:0] rd_data_q;

  // port arbitration: a read wins the cycle
  assign wr_ready   = !rd_en;
  assign ram_write  = wr_en & !rd_en;
  assign ram_addr   = rd_en ? rd_addr : wr_addr;
  assign ram_enable = (rd_en | wr_en) & !scan_en;

  // the macro's clock runs only in the cycles in which it is enabled
  bru_sram_icg u_ram_icg (
    .clk  (clk),
    .en   (ram_enable),
    .gclk (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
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

  bru_icg u_rd_data_icg (
    .clk     (clk),
    .en      (rd_valid_q),
    .test_en (scan_en),
    .gclk    (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk) begin
    rd_data_q <= ram_rd_out;
  end

  assign rd_data = rd_data_q;

endmodule
