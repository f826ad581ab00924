// simulation model of the 256x128 SRAM macro

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // an unknown control or address with the macro enabled spoils every word
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
      for (int word = 0; word < 256; word++) begin
        mem[word] <= 'x;
      end
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // stricter than the macro: read data is unknown except in the cycle after a read
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
