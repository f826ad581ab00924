// cost of each searched position, integer and half-pel select

module bru_cost
  import bru_pkg::*;
#(
  parameter int LANES = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  step_t       p4_step,
  input  logic [15:0] lane_sad [LANES],
  input  logic [7:0]  ctx_lambda [2],
  input  logic [9:0]  ctx_mvp_x [2],
  input  logic [9:0]  ctx_mvp_y [2],
  input  logic [5:0]  ctx_cand_x [2][3],
  input  logic [5:0]  ctx_cand_y [2][3],
  output logic        int_best_valid,
  output logic        int_best_slot,
  output logic [5:0]  int_best_x,
  output logic [5:0]  int_best_y,
  output logic        final_valid,
  output logic        final_slot,
  output logic [9:0]  final_mv_x,
  output logic [9:0]  final_mv_y,
  output logic [16:0] final_cost,
  output logic [1:0]  final_cand
);

  localparam logic [7:0] KEY_CENTRE = 8'd4;

  // a searched position: cost, tie-break order and vector in quarter-pel
  typedef struct packed {
    logic [16:0] cost;
    logic [7:0]  key;
    logic [9:0]  mv_x;
    logic [9:0]  mv_y;
  } position_t;

  typedef struct packed {
    logic       valid;
    logic       slot;
    logic       half;
    logic       half_b;
    logic       mb_first;
    logic       int_last;
  } group_t;

  function automatic position_t lesser(position_t a, position_t b);
    if ({b.cost, b.key} < {a.cost, a.key}) begin
      return b;
    end
    return a;
  endfunction

  function automatic logic [9:0] magnitude(logic [9:0] value);
    if (value[9]) begin
      return 10'(-value);
    end
    return value;
  endfunction

  group_t      group_q [0:5];
  logic        tag_pass_q;
  logic [1:0]  tag_cand_q;
  logic [2:0]  tag_dy_q;
  logic [6:0]  tag_lanes_q;

  logic [9:0]  pos_x [7];
  logic [9:0]  pos_y [7];
  logic [7:0]  pos_key [7];

  logic [15:0] s1_sad_q [7];
  logic [7:0]  s1_key_q [7];
  logic [9:0]  s1_mv_x_q [7];
  logic [9:0]  s1_mv_y_q [7];
  logic        s1_valid_q [7];
  logic [9:0]  s1_err_x_q [7];
  logic [9:0]  s1_err_y_q [7];
  logic [7:0]  s1_lambda_q;

  logic [15:0] s2_sad_q [7];
  logic [7:0]  s2_key_q [7];
  logic [9:0]  s2_mv_x_q [7];
  logic [9:0]  s2_mv_y_q [7];
  logic        s2_valid_q [7];
  logic [8:0]  s2_diff_q [7];
  logic [7:0]  s2_lambda_q;

  logic [15:0] s3_sad_q [7];
  logic [7:0]  s3_key_q [7];
  logic [9:0]  s3_mv_x_q [7];
  logic [9:0]  s3_mv_y_q [7];
  logic        s3_valid_q [7];
  logic [14:0] s3_penalty_q [7];

  position_t   s4_position_q [7];
  position_t   s5_pair_q [2];
  position_t   level1 [4];
  position_t   level2 [2];
  position_t   group_best;
  position_t   centre;

  position_t   int_best_q;
  logic        int_best_valid_q;
  logic        int_best_slot_q;
  position_t   half_best_q;
  position_t   final_q;
  logic        final_valid_q;
  logic        final_slot_q;

  // group tag, registered beside the lanes' SADs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q[0]  <= '0;
      tag_pass_q  <= 1'b0;
      tag_cand_q  <= '0;
      tag_dy_q    <= '0;
      tag_lanes_q <= '0;
    end else begin
      group_q[0].valid    <= p4_step.valid & p4_step.last;
      group_q[0].slot     <= p4_step.slot;
      group_q[0].half     <= p4_step.half;
      group_q[0].half_b   <= p4_step.half_b;
      group_q[0].mb_first <= !p4_step.half & (p4_step.cand == 2'd0) & (p4_step.dy == 3'd0) & !p4_step.pass;
      group_q[0].int_last <= p4_step.int_last;
      tag_pass_q          <= p4_step.pass;
      tag_cand_q          <= p4_step.cand;
      tag_dy_q            <= p4_step.dy;
      tag_lanes_q         <= p4_step.lanes;
    end
    for (int k = 1; k <= 5; k++) begin
      if (!rst_n) begin
        group_q[k] <= '0;
      end else begin
        group_q[k] <= group_q[k-1];
      end
    end
  end



  // positions of the group: integer offsets, or the half-pel ring
  always_comb begin
    logic signed [9:0] cand_x;
    logic signed [9:0] cand_y;
    logic signed [9:0] step_x;
    logic signed [9:0] step_y;
    logic [2:0]        dx;
    logic [1:0]        ring_x;
    logic [1:0]        ring_y;

    cand_x = '0;
    cand_y = '0;
    for (int c = 0; c < 3; c++) begin
      if (tag_cand_q == 2'(c)) begin
        cand_x = 10'(signed'(ctx_cand_x[group_q[0].slot][c]));
        cand_y = 10'(signed'(ctx_cand_y[group_q[0].slot][c]));
      end
    end
    for (int k = 0; k < 7; k++) begin
      dx = tag_pass_q ? 3'(k + LANES) : 3'(k);
      if (group_q[0].half_b) begin
        ring_x = (k == 3) ? 2'd2 : 2'(k);
        ring_y = (k == 3) ? 2'd1 : 2'd2;
      end else begin
        ring_x = (k == 3) ? 2'd0 : 2'(k);
        ring_y = (k == 3) ? 2'd1 : 2'd0;
      end
      if (group_q[0].half) begin
        step_x     = 10'(signed'({1'b0, ring_x})) - 10'sd1;
        step_y     = 10'(signed'({1'b0, ring_y})) - 10'sd1;
        pos_x[k]   = int_best_q.mv_x + 10'(step_x <<< 1);
        pos_y[k]   = int_best_q.mv_y + 10'(step_y <<< 1);
        pos_key[k] = 8'(ring_y) * 8'd3 + 8'(ring_x);
      end else begin
        step_x     = cand_x + 10'(signed'({1'b0, dx})) - 10'sd3;
        step_y     = cand_y + 10'(signed'({1'b0, tag_dy_q})) - 10'sd3;
        pos_x[k]   = 10'(step_x <<< 2);
        pos_y[k]   = 10'(step_y <<< 2);
        pos_key[k] = {tag_cand_q, tag_dy_q, dx};
      end
    end
  end

  // stage 1: vector errors against mvp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_lambda_q <= '0;
    end else begin
      s1_lambda_q <= ctx_lambda[group_q[0].slot];
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_position
    logic [15:0] sad;
    logic        valid;

    if (k < LANES) begin : g_lane
      assign sad   = lane_sad[k];
      assign valid = tag_lanes_q[k];
    end else begin : g_none
      assign sad   = '0;
      assign valid = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s1_sad_q[k]   <= '0;
        s1_key_q[k]   <= '0;
        s1_mv_x_q[k]  <= '0;
        s1_mv_y_q[k]  <= '0;
        s1_valid_q[k] <= 1'b0;
        s1_err_x_q[k] <= '0;
        s1_err_y_q[k] <= '0;
      end else begin
        s1_sad_q[k]   <= sad;
        s1_key_q[k]   <= pos_key[k];
        s1_mv_x_q[k]  <= pos_x[k];
        s1_mv_y_q[k]  <= pos_y[k];
        s1_valid_q[k] <= valid;
        s1_err_x_q[k] <= pos_x[k] - ctx_mvp_x[group_q[0].slot];
        s1_err_y_q[k] <= pos_y[k] - ctx_mvp_y[group_q[0].slot];
      end
    end

    // stage 2: vector difference
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s2_sad_q[k]   <= '0;
        s2_key_q[k]   <= '0;
        s2_mv_x_q[k]  <= '0;
        s2_mv_y_q[k]  <= '0;
        s2_valid_q[k] <= 1'b0;
        s2_diff_q[k]  <= '0;
      end else begin
        s2_sad_q[k]   <= s1_sad_q[k];
        s2_key_q[k]   <= s1_key_q[k];
        s2_mv_x_q[k]  <= s1_mv_x_q[k];
        s2_mv_y_q[k]  <= s1_mv_y_q[k];
        s2_valid_q[k] <= s1_valid_q[k];
        s2_diff_q[k]  <= 9'(magnitude(s1_err_x_q[k])) + 9'(magnitude(s1_err_y_q[k]));
      end
    end

    // stage 3: lambda penalty
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s3_sad_q[k]     <= '0;
        s3_key_q[k]     <= '0;
        s3_mv_x_q[k]    <= '0;
        s3_mv_y_q[k]    <= '0;
        s3_valid_q[k]   <= 1'b0;
        s3_penalty_q[k] <= '0;
      end else begin
        s3_sad_q[k]     <= s2_sad_q[k];
        s3_key_q[k]     <= s2_key_q[k];
        s3_mv_x_q[k]    <= s2_mv_x_q[k];
        s3_mv_y_q[k]    <= s2_mv_y_q[k];
        s3_valid_q[k]   <= s2_valid_q[k];
        s3_penalty_q[k] <= 15'((17'(s2_lambda_q) * 17'(s2_diff_q[k])) >> 2);
      end
    end

    // stage 4: cost; a lane outside the group never wins
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s4_position_q[k] <= '0;
      end else if (s3_valid_q[k]) begin
        s4_position_q[k].cost <= 17'(s3_sad_q[k]) + 17'(s3_penalty_q[k]);
        s4_position_q[k].key  <= s3_key_q[k];
        s4_position_q[k].mv_x <= s3_mv_x_q[k];
        s4_position_q[k].mv_y <= s3_mv_y_q[k];
      end else begin
        s4_position_q[k] <= '1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_lambda_q <= '0;
    end else begin
      s2_lambda_q <= s1_lambda_q;
    end
  end

  // stage 5: first two levels of the compare tree
  assign level1[0] = lesser(s4_position_q[0], s4_position_q[1]);
  assign level1[1] = lesser(s4_position_q[2], s4_position_q[3]);
  assign level1[2] = lesser(s4_position_q[4], s4_position_q[5]);
  assign level1[3] = s4_position_q[6];
  assign level2[0] = lesser(level1[0], level1[1]);
  assign level2[1] = lesser(level1[2], level1[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_pair_q[0] <= '0;
      s5_pair_q[1] <= '0;
    end else begin
      s5_pair_q[0] <= level2[0];
      s5_pair_q[1] <= level2[1];
    end
  end

  // stage 6: group best folded into the macroblock's best
  assign group_best = lesser(s5_pair_q[0], s5_pair_q[1]);

  always_comb begin
    centre     = int_best_q;
    centre.key = KEY_CENTRE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      int_best_q       <= '0;
      int_best_valid_q <= 1'b0;
      int_best_slot_q  <= 1'b0;
      half_best_q      <= '0;
      final_q          <= '0;
      final_valid_q    <= 1'b0;
      final_slot_q     <= 1'b0;
    end else begin
      final_valid_q <= 1'b0;
      if (group_q[5].valid && !group_q[5].half) begin
        if (group_q[5].mb_first) begin
          int_best_q       <= group_best;
          int_best_valid_q <= 1'b0;
        end else begin
          int_best_q       <= lesser(int_best_q, group_best);
          int_best_valid_q <= group_q[5].int_last;
        end
        int_best_slot_q <= group_q[5].slot;
      end
      if (group_q[5].valid && group_q[5].half && !group_q[5].half_b) begin
        half_best_q <= lesser(centre, group_best);
      end
      if (group_q[5].valid && group_q[5].half && group_q[5].half_b) begin
        final_q       <= lesser(half_best_q, group_best);
        final_valid_q <= 1'b1;
        final_slot_q  <= group_q[5].slot;
      end
    end
  end

  assign int_best_valid = int_best_valid_q;
  assign int_best_slot  = int_best_slot_q;
  assign int_best_x     = 6'(signed'(int_best_q.mv_x) >>> 2);
  assign int_best_y     = 6'(signed'(int_best_q.mv_y) >>> 2);
  assign final_valid    = final_valid_q;
  assign final_slot     = final_slot_q;
  assign final_mv_x     = final_q.mv_x;
  assign final_mv_y     = final_q.mv_y;
  assign final_cost     = final_q.cost;
  assign final_cand     = int_best_q.key[7:6];

endmodule
