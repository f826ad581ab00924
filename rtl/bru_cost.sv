// cost of each searched position, integer and half-pel select

module bru_cost
  import bru_pkg::*;
#(
  parameter int LANES = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  // the lower key wins a tie, {candidate, dy + 3, dx + 3} for integer
  // positions and the raster index of the 3x3 ring for half-pel ones
  localparam logic [7:0] KEY_CENTRE = 8'd4;

  typedef struct packed {
    logic [16:0] cost;
    logic [7:0]  key;
  } position_t;

  typedef struct packed {
    logic       valid;
    logic       slot;
    logic       half;
    logic       half_b;
    logic       pass;
    logic [1:0] cand;
    logic [2:0] dy;
    logic [6:0] lanes;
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

  // ring position of lane k, raster 0 to 3 in a pair's first cycle and 5 to 8 in its second
  function automatic logic [3:0] ring_index(int k, logic half_b);
    if (half_b) begin
      return (k == 3) ? 4'd5 : 4'(6 + k);
    end
    return 4'(k);
  endfunction

  // quarter-pel step of a ring position from the centre
  function automatic logic [9:0] ring_step_x(logic [3:0] ring);
    case (ring)
      4'd0, 4'd3, 4'd6: return -10'sd2;
      4'd2, 4'd5, 4'd8: return 10'sd2;
      default:          return 10'sd0;
    endcase
  endfunction

  function automatic logic [9:0] ring_step_y(logic [3:0] ring);
    case (ring)
      4'd0, 4'd1, 4'd2: return -10'sd2;
      4'd6, 4'd7, 4'd8: return 10'sd2;
      default:          return 10'sd0;
    endcase
  endfunction

  function automatic logic [7:0] lane_key(int k, group_t group);
    if (group.half) begin
      return {4'd0, ring_index(k, group.half_b)};
    end
    return {group.cand, group.dy, group.pass ? 3'(k + LANES) : 3'(k)};
  endfunction

  group_t      group_q [0:5];
  logic [7:0]  lambda1_q;
  logic [7:0]  lambda2_q;
  logic [15:0] sad1_q [7];
  logic [15:0] sad2_q [7];
  logic [15:0] sad3_q [7];
  logic [9:0]  err_x_q [7];
  logic [9:0]  err_y_q [7];
  logic [8:0]  diff_q [7];
  logic [12:0] product_high_q [7];
  logic [11:0] product_low_q [7];
  position_t   position_q [7];
  position_t   pair_q [2];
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

  logic signed [5:0] best_x;
  logic signed [5:0] best_y;
  logic [9:0]  best_mv_x;
  logic [9:0]  best_mv_y;
  logic [9:0]  pos_x [7];
  logic [9:0]  pos_y [7];
  logic        stage_clk [1:5];

  // group tag, registered beside the lanes' SADs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k <= 5; k++) begin
        group_q[k] <= '0;
      end
    end else begin
      group_q[0].valid    <= p4_step.valid & p4_step.last;
      group_q[0].slot     <= p4_step.slot;
      group_q[0].half     <= p4_step.half;
      group_q[0].half_b   <= p4_step.half_b;
      group_q[0].pass     <= p4_step.pass;
      group_q[0].cand     <= p4_step.cand;
      group_q[0].dy       <= p4_step.dy;
      group_q[0].lanes    <= p4_step.lanes;
      group_q[0].int_last <= p4_step.int_last;
      for (int k = 1; k <= 5; k++) begin
        group_q[k] <= group_q[k-1];
      end
    end
  end

  // best integer position of the macroblock in pel
  always_comb begin
    logic [2:0] dx;
    logic [2:0] dy;
    best_x = '0;
    best_y = '0;
    dx     = int_best_q.key[2:0];
    dy     = int_best_q.key[5:3];
    for (int c = 0; c < 3; c++) begin
      if (int_best_q.key[7:6] == 2'(c)) begin
        best_x = signed'(ctx_cand_x[int_best_slot_q][c]) + signed'(6'(dx)) - 6'sd3;
        best_y = signed'(ctx_cand_y[int_best_slot_q][c]) + signed'(6'(dy)) - 6'sd3;
      end
    end
  end

  assign best_mv_x = 10'(best_x) <<< 2;
  assign best_mv_y = 10'(best_y) <<< 2;

  // quarter-pel vector of each lane's position
  always_comb begin
    logic signed [9:0] cand_x;
    logic signed [9:0] cand_y;
    logic [3:0]        ring;
    cand_x = '0;
    cand_y = '0;
    for (int c = 0; c < 3; c++) begin
      if (group_q[0].cand == 2'(c)) begin
        cand_x = 10'(signed'(ctx_cand_x[group_q[0].slot][c]));
        cand_y = 10'(signed'(ctx_cand_y[group_q[0].slot][c]));
      end
    end
    for (int k = 0; k < 7; k++) begin
      ring = ring_index(k, group_q[0].half_b);
      if (group_q[0].half) begin
        pos_x[k] = best_mv_x + ring_step_x(ring);
        pos_y[k] = best_mv_y + ring_step_y(ring);
      end else begin
        pos_x[k] = 10'((cand_x + 10'(lane_key(k, group_q[0]) & 8'h7) - 10'sd3) <<< 2);
        pos_y[k] = 10'((cand_y + 10'(group_q[0].dy) - 10'sd3) <<< 2);
      end
    end
  end

  // Stage k's registers are read only in the cycle after group_q[k-1] is
  // valid, about one cycle in seventeen, so each stage is clocked only when
  // its group arrives, and in reset.
  for (genvar stage = 1; stage <= 5; stage++) begin : g_stage_icg
    bru_icg u_icg (
      .clk     (clk),
      .en      (group_q[stage-1].valid | !rst_n),
      .test_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

  // stage 1: vector errors against mvp
  always_ff @(posedge stage_clk[1]) begin
    if (!rst_n) begin
      lambda1_q <= '0;
    end else begin
      lambda1_q <= ctx_lambda[group_q[0].slot];
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    if (!rst_n) begin
      lambda2_q <= '0;
    end else begin
      lambda2_q <= lambda1_q;
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_position
    logic [15:0] sad;

    if (k < LANES) begin : g_lane
      assign sad = lane_sad[k];
    end else begin : g_none
      assign sad = '0;
    end

    always_ff @(posedge stage_clk[1]) begin
      if (!rst_n) begin
        sad1_q[k]   <= '0;
        err_x_q[k]  <= '0;
        err_y_q[k]  <= '0;
      end else begin
        sad1_q[k]   <= sad;
        err_x_q[k]  <= pos_x[k] - ctx_mvp_x[group_q[0].slot];
        err_y_q[k]  <= pos_y[k] - ctx_mvp_y[group_q[0].slot];
      end
    end

    // stage 2: vector difference
    always_ff @(posedge stage_clk[2]) begin
      if (!rst_n) begin
        sad2_q[k]   <= '0;
        diff_q[k]   <= '0;
      end else begin
        sad2_q[k]   <= sad1_q[k];
        diff_q[k]   <= 9'(magnitude(err_x_q[k])) + 9'(magnitude(err_y_q[k]));
      end
    end

    // stage 3: lambda times the difference, as two partial products
    always_ff @(posedge stage_clk[3]) begin
      if (!rst_n) begin
        sad3_q[k]         <= '0;
        product_high_q[k] <= '0;
        product_low_q[k]  <= '0;
      end else begin
        sad3_q[k]         <= sad2_q[k];
        product_high_q[k] <= 13'(lambda2_q) * 13'(diff_q[k][8:4]);
        product_low_q[k]  <= 12'(lambda2_q) * 12'(diff_q[k][3:0]);
      end
    end

    // stage 4: (4 SAD + lambda x difference) >> 2 equals SAD plus the shifted
    // penalty, and a lane outside the group never wins
    always_ff @(posedge stage_clk[4]) begin
      if (!rst_n) begin
        position_q[k] <= '0;
      end else if ((k < LANES) && group_q[3].lanes[k]) begin
        position_q[k].cost <= 17'(({3'd0, sad3_q[k], 2'd0} + {4'd0, product_high_q[k], 4'd0} + 21'(product_low_q[k])) >> 2);
        position_q[k].key  <= lane_key(k, group_q[3]);
      end else begin
        position_q[k] <= '1;
      end
    end
  end

  // stage 5: first two levels of the compare tree
  assign level1[0] = lesser(position_q[0], position_q[1]);
  assign level1[1] = lesser(position_q[2], position_q[3]);
  assign level1[2] = lesser(position_q[4], position_q[5]);
  assign level1[3] = position_q[6];
  assign level2[0] = lesser(level1[0], level1[1]);
  assign level2[1] = lesser(level1[2], level1[3]);

  always_ff @(posedge stage_clk[5]) begin
    if (!rst_n) begin
      pair_q[0] <= '0;
      pair_q[1] <= '0;
    end else begin
      pair_q[0] <= level2[0];
      pair_q[1] <= level2[1];
    end
  end

  // stage 6: group best folded into the macroblock's best
  assign group_best = lesser(pair_q[0], pair_q[1]);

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
        if (!group_q[5].pass && group_q[5].cand == 2'd0 && group_q[5].dy == 3'd0) begin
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

  // final vector from the winner's ring index
  assign final_mv_x = best_mv_x + ring_step_x(final_q.key[3:0]);
  assign final_mv_y = best_mv_y + ring_step_y(final_q.key[3:0]);

  assign int_best_valid = int_best_valid_q;
  assign int_best_slot  = int_best_slot_q;
  assign int_best_x     = best_x;
  assign int_best_y     = best_y;
  assign final_valid    = final_valid_q;
  assign final_slot     = final_slot_q;
  assign final_cost     = final_q.cost;
  assign final_cand     = int_best_q.key[7:6];

endmodule
