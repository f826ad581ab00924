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
  input  logic [4:0]   p1_align,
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
  logic [8*HALF_BYTES-1:0] older_q;
  logic [8:0]          pair_sum_q [HALF_BYTES];
  logic [3:0]          row_tag_q;
  logic                row_clk;
  logic                pair_clk;
  logic [127:0]        half_ref [4];

  // 4-bank reorder: bank i holds the 8-byte words w with w mod 4 = i
  always_comb begin
    case (p1_align[4:3])
      2'd0:    word_rotated = {bank_data[3], bank_data[2], bank_data[1], bank_data[0]};
      2'd1:    word_rotated = {bank_data[0], bank_data[3], bank_data[2], bank_data[1]};
      2'd2:    word_rotated = {bank_data[1], bank_data[0], bank_data[3], bank_data[2]};
      default: word_rotated = {bank_data[2], bank_data[1], bank_data[0], bank_data[3]};
    endcase
  end

  // byte alignment within the 32 bytes
  assign aligned = ROW_BITS'(word_rotated >> (8 * p1_align[2:0]));

  // reference row; the second pass moves it LANES bytes left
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

  // half-pel row pair: the older row and the vertical sums
  bru_icg u_pair_icg (
    .clk     (clk),
    .en      ((p1_ref_new & p1_half) | !rst_n),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (!rst_n) begin
      older_q <= '0;
    end else begin
      older_q <= row_q[8*HALF_BYTES-1:0];
    end
  end

  always_ff @(posedge pair_clk) begin
    for (int m = 0; m < HALF_BYTES; m++) begin
      if (!rst_n) begin
        pair_sum_q[m] <= '0;
      end else begin
        pair_sum_q[m] <= 9'(aligned[8*m +: 8]) + 9'(row_q[8*m +: 8]);
      end
    end
  end

  // half-pel rows: diagonal left, vertical, diagonal right, horizontal
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      half_ref[0][8*i +: 8] = 8'((10'(pair_sum_q[i]) + 10'(pair_sum_q[i + 1]) + 10'd2) >> 2);
      half_ref[1][8*i +: 8] = 8'((10'(pair_sum_q[i + 1]) + 10'd1) >> 1);
      half_ref[2][8*i +: 8] = 8'((10'(pair_sum_q[i + 1]) + 10'(pair_sum_q[i + 2]) + 10'd2) >> 2);
      if (p2_half_b) begin
        half_ref[3][8*i +: 8] = 8'((9'(older_q[8*(i + 1) +: 8]) + 9'(older_q[8*(i + 2) +: 8]) + 9'd1) >> 1);
      end else begin
        half_ref[3][8*i +: 8] = 8'((9'(row_q[8*i +: 8]) + 9'(row_q[8*(i + 1) +: 8]) + 9'd1) >> 1);
      end
    end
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
