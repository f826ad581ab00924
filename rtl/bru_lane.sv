// one SAD lane: 16 absolute differences, a two-stage adder tree and its accumulators

module bru_lane #(
  parameter int   ACCS      = 7,
  parameter logic CARRY_TAG = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] ref_row,
  input  logic [127:0] cur_row,
  input  logic [3:0]   ref_tag,
  input  logic         p2_row_first,
  input  logic         p4_load,
  input  logic [13:0]  p4_read_select,
  input  logic [13:0]  p4_write_select,
  input  logic         p4_last,
  output logic [15:0]  sad,
  output logic         acc_row_first,
  output logic [3:0]   acc_tag
);

  logic [7:0]  diff_q [16];
  logic [10:0] low_sum_q;
  logic [10:0] high_sum_q;
  logic [15:0] acc_q [ACCS];
  logic [15:0] acc_base;
  logic [15:0] acc_sum;
  logic [15:0] sad_q;
  logic        sad_clk;
  logic [10:0] low_sum;
  logic [10:0] high_sum;

  // absolute differences
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!rst_n) begin
        diff_q[i] <= '0;
      end else if (cur_row[8*i +: 8] >= ref_row[8*i +: 8]) begin
        diff_q[i] <= cur_row[8*i +: 8] - ref_row[8*i +: 8];
      end else begin
        diff_q[i] <= ref_row[8*i +: 8] - cur_row[8*i +: 8];
      end
    end
  end

  // adder tree, two halves
  always_comb begin
    low_sum  = '0;
    high_sum = '0;
    for (int i = 0; i < 8; i++) begin
      low_sum  = low_sum + 11'(diff_q[i]);
      high_sum = high_sum + 11'(diff_q[i + 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_sum_q  <= '0;
      high_sum_q <= '0;
    end else begin
      low_sum_q  <= low_sum;
      high_sum_q <= high_sum;
    end
  end

  // accumulate, the first row adding to zero
  always_comb begin
    acc_base = '0;
    for (int n = 0; n < ACCS; n++) begin
      acc_base = acc_base | (acc_q[n] & {16{p4_read_select[n]}});
    end
  end

  assign acc_sum = acc_base + 16'(low_sum_q) + 16'(high_sum_q);

  for (genvar n = 0; n < ACCS; n++) begin : g_acc
    logic        acc_clk;
    logic [15:0] value_q;

    bru_icg u_acc_icg (
      .clk     (clk),
      .en      ((p4_load & p4_write_select[n]) | !rst_n),
      .test_en (scan_en),
      .gclk    (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= acc_sum;
      end
    end

    assign acc_q[n] = value_q;
  end

  // finished SAD
  bru_icg u_sad_icg (
    .clk     (clk),
    .en      ((p4_load & p4_last) | !rst_n),
    .test_en (scan_en),
    .gclk    (sad_clk)
  );

  always_ff @(posedge sad_clk) begin
    if (!rst_n) begin
      sad_q <= '0;
    end else begin
      sad_q <= acc_sum;
    end
  end

  assign sad = sad_q;

  // row tag for the latency check
  if (CARRY_TAG) begin : g_tag
    logic [3:0] diff_tag_q;
    logic [3:0] sum_tag_q;
    logic [3:0] acc_tag_q;
    logic       diff_first_q;
    logic       sum_first_q;
    logic       acc_first_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        diff_tag_q   <= '0;
        sum_tag_q    <= '0;
        acc_tag_q    <= '0;
        diff_first_q <= 1'b0;
        sum_first_q  <= 1'b0;
        acc_first_q  <= 1'b0;
      end else begin
        diff_tag_q   <= ref_tag;
        sum_tag_q    <= diff_tag_q;
        acc_tag_q    <= sum_tag_q;
        diff_first_q <= p2_row_first;
        sum_first_q  <= diff_first_q;
        acc_first_q  <= sum_first_q & p4_load;
      end
    end

    assign acc_row_first = acc_first_q;
    assign acc_tag       = acc_tag_q;
  end else begin : g_no_tag
    assign acc_row_first = 1'b0;
    assign acc_tag       = '0;
  end

endmodule
