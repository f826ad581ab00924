// bank read alignment, reference-row registers and half-pel interpolation

module bru_ref #(
  parameter int LANES = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [63:0]  bank_data [4],
  input  logic         p1_ref_new,
  input  logic         p1_ref_shift,
  input  logic [3:0]   p1_word_select,
  input  logic [7:0]   p1_byte_select,
  input  logic         p1_half,
  input  logic [3:0]   p1_tag,
  input  logic         p2_half,
  input  logic         p2_half_b,
  output logic [127:0] lane_ref [LANES],
  output logic [3:0]   ref_tag
);

  localparam int ROW_BITS  = 22 * 8;
  localparam int HALF_BYTES = 18;

  logic [255:0]        word_rotated;
  logic [ROW_BITS-1:0] aligned;
  logic [ROW_BITS-1:0] row_q;
  logic [ROW_BITS-1:0] row_next;
  logic [8:0]          pair_sum [HALF_BYTES];
  logic [127:0]        half_next [3];
  logic [127:0]        half_q [3];
  logic [127:0]        newer_left;
  logic [127:0]        older_right;
  logic [127:0]        newer_left_q;
  logic [127:0]        older_right_q;
  logic [3:0]          row_tag_q;
  logic                row_clk;
  logic                pair_clk;
  logic [127:0]        half_ref [4];

  // 4-bank reorder, bank i holding the 8-byte words w with w mod 4 = i
  always_comb begin
    logic [255:0] banks;
    banks        = {bank_data[3], bank_data[2], bank_data[1], bank_data[0]};
    word_rotated = '0;
    for (int r = 0; r < 4; r++) begin
      word_rotated = word_rotated | ({256{p1_word_select[r]}} & ((banks >> (64 * r)) | (banks << (256 - 64 * r))));
    end
  end

  // byte alignment within the 32 bytes
  always_comb begin
    aligned = '0;
    for (int b = 0; b < 8; b++) begin
      aligned = aligned | ({ROW_BITS{p1_byte_select[b]}} & ROW_BITS'(word_rotated >> (8 * b)));
    end
  end

  // reference row, moved LANES bytes left for a second pass
  assign row_next = p1_ref_new ? aligned : (row_q >> (8 * LANES));

  bru_icg u_row_icg (
    .clk     (clk),
    .en      (p1_ref_new | p1_ref_shift | !rst_n),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      row_q <= '0;
    end else begin
      row_q <= row_next;
    end
  end

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      row_tag_q <= '0;
    end else if (p1_ref_new) begin
      row_tag_q <= p1_tag;
    end
  end

  assign ref_tag = row_tag_q;

  // half-pel rows of each new row pair, the older in row_q and the newer aligned
  always_comb begin
    for (int m = 0; m < HALF_BYTES; m++) begin
      pair_sum[m] = 9'(aligned[8*m +: 8]) + 9'(row_q[8*m +: 8]);
    end
    for (int i = 0; i < 16; i++) begin
      half_next[0][8*i +: 8] = 8'((10'(pair_sum[i]) + 10'(pair_sum[i + 1]) + 10'd2) >> 2);
      half_next[1][8*i +: 8] = 8'((10'(pair_sum[i + 1]) + 10'd1) >> 1);
      half_next[2][8*i +: 8] = 8'((10'(pair_sum[i + 1]) + 10'(pair_sum[i + 2]) + 10'd2) >> 2);
      newer_left[8*i +: 8]   = 8'((9'(aligned[8*i +: 8]) + 9'(aligned[8*(i + 1) +: 8]) + 9'd1) >> 1);
      older_right[8*i +: 8]  = 8'((9'(row_q[8*(i + 1) +: 8]) + 9'(row_q[8*(i + 2) +: 8]) + 9'd1) >> 1);
    end
  end

  bru_icg u_pair_icg (
    .clk     (clk),
    .en      ((p1_ref_new & p1_half) | !rst_n),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        half_q[k] <= '0;
      end
      newer_left_q  <= '0;
      older_right_q <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        half_q[k] <= half_next[k];
      end
      newer_left_q  <= newer_left;
      older_right_q <= older_right;
    end
  end

  // the second cycle of a pair takes the older row's right neighbours
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      half_ref[k] = half_q[k];
    end
    half_ref[3] = p2_half_b ? older_right_q : newer_left_q;
  end

  // lane inputs: lane k starts at byte k of the row
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    if (k < 4) begin : g_half
      assign lane_ref[k] = p2_half ? half_ref[k] : row_q[8*k +: 128];
    end else begin : g_whole
      assign lane_ref[k] = row_q[8*k +: 128];
    end
  end

endmodule
