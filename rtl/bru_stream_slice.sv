// two-entry register slice of a valid/ready stream, ready taken from a register

module bru_stream_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_q;
  logic             main_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             in_take;
  logic             out_take;
  logic             main_free;
  logic             spare_valid_next;

  assign in_take          = in_valid & ready_q;
  assign out_take         = main_valid_q & out_ready;
  assign main_free        = !main_valid_q | out_take;
  assign spare_valid_next = (spare_valid_q | (in_take & main_valid_q)) & !out_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      main_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      ready_q       <= !spare_valid_next;
      main_valid_q  <= spare_valid_q | in_take | !main_free;
      spare_valid_q <= spare_valid_next;
    end
  end

  // a beat that finds the main entry held waits in the spare one
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (spare_valid_q) begin
        main_data_q <= spare_data_q;
      end else if (in_take) begin
        main_data_q <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_take && !main_free) begin
      spare_data_q <= in_data;
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid_q;
  assign out_data  = main_data_q;

endmodule
