// candidate builder: median of nine rescaled vectors, median of three neighbours, mvp

module bru_cand (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  frame_cols,
  input  logic        c0_req,
  input  logic [5:0]  c0_row,
  input  logic [6:0]  c0_col,
  output logic        c0_done,
  output logic [5:0]  c0_x,
  output logic [5:0]  c0_y,
  input  logic        c1_req,
  input  logic [5:0]  c1_row,
  input  logic [6:0]  c1_col,
  input  logic [9:0]  left_x,
  input  logic [9:0]  left_y,
  output logic        c1_done,
  output logic [5:0]  c1_x,
  output logic [5:0]  c1_y,
  output logic [9:0]  c1_mvp_x,
  output logic [9:0]  c1_mvp_y,
  output logic        vec_rd_en,
  output logic [7:0]  vec_rd_addr,
  input  logic [63:0] vec_rd_data [3],
  output logic        prev_rd_en,
  output logic [6:0]  prev_rd_addr,
  input  logic [63:0] prev_rd_data
);

  // search centre of a quarter-pel vector, rounded half away from zero and clamped
  function automatic logic [5:0] centre(logic [9:0] quarter, logic [5:0] limit);
    logic [9:0] size;
    logic [9:0] rounded;
    size    = quarter[9] ? 10'(-quarter) : quarter;
    rounded = (size + 10'd2) >> 2;
    if (rounded > 10'(limit)) begin
      rounded = 10'(limit);
    end
    if (quarter[9]) begin
      return 6'(-rounded);
    end
    return 6'(rounded);
  endfunction

  function automatic logic [9:0] median3(logic [9:0] a, logic [9:0] b, logic [9:0] c);
    logic signed [9:0] low;
    logic signed [9:0] high;
    logic signed [9:0] mid;
    low  = ($signed(a) < $signed(b)) ? $signed(a) : $signed(b);
    high = ($signed(a) < $signed(b)) ? $signed(b) : $signed(a);
    mid  = ($signed(high) < $signed(c)) ? high : $signed(c);
    return ($signed(low) < $signed(mid)) ? mid : low;
  endfunction

  // C0 from two words of each vector RAM and a rank count over nine cycles
  logic [3:0]  c0_count_q;
  logic        c0_busy_q;
  logic [7:0]  c0_addr_q;
  logic        c0_odd_q;
  logic [63:0] c0_word_q [3][2];
  logic [7:0]  vec_x_q [9];
  logic [7:0]  vec_y_q [9];
  logic [7:0]  median_x_q;
  logic [7:0]  median_y_q;
  logic        c0_done_q;
  logic [5:0]  c0_x_q;
  logic [5:0]  c0_y_q;
  logic [3:0]  rank_x;
  logic [3:0]  rank_y;
  logic [3:0]  pick;
  logic [7:0]  pick_x;
  logic [7:0]  pick_y;

  // count 0-1 reads, 2-3 words, 4 vectors, 5-13 ranks, 14 centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_busy_q  <= 1'b0;
      c0_count_q <= '0;
      c0_addr_q  <= '0;
      c0_odd_q   <= 1'b0;
    end else if (c0_req) begin
      c0_busy_q  <= 1'b1;
      c0_count_q <= '0;
      c0_addr_q  <= (c0_row[0] ? 8'd120 : 8'd0) + 8'((9'(c0_col) * 9'd3) >> 1);
      c0_odd_q   <= c0_col[0];
    end else if (c0_busy_q) begin
      c0_count_q <= c0_count_q + 4'd1;
      if (c0_count_q == 4'd14) begin
        c0_busy_q <= 1'b0;
      end
    end
  end

  assign vec_rd_en   = c0_busy_q & (c0_count_q <= 4'd1);
  assign vec_rd_addr = c0_addr_q + 8'(c0_count_q[0]);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int w = 0; w < 2; w++) begin
        if (!rst_n) begin
          c0_word_q[i][w] <= '0;
        end else if (c0_busy_q && c0_count_q == 4'(2 + w)) begin
          c0_word_q[i][w] <= vec_rd_data[i];
        end
      end
    end
  end

  // columns 3c to 3c+2: an even c starts at the low half of the first word
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (!rst_n) begin
        for (int v = 0; v < 3; v++) begin
          vec_x_q[3*i + v] <= '0;
          vec_y_q[3*i + v] <= '0;
        end
      end else if (c0_busy_q && c0_count_q == 4'd4) begin
        if (c0_odd_q) begin
          vec_x_q[3*i]     <= c0_word_q[i][0][39:32];
          vec_y_q[3*i]     <= c0_word_q[i][0][55:48];
          vec_x_q[3*i + 1] <= c0_word_q[i][1][7:0];
          vec_y_q[3*i + 1] <= c0_word_q[i][1][23:16];
          vec_x_q[3*i + 2] <= c0_word_q[i][1][39:32];
          vec_y_q[3*i + 2] <= c0_word_q[i][1][55:48];
        end else begin
          vec_x_q[3*i]     <= c0_word_q[i][0][7:0];
          vec_y_q[3*i]     <= c0_word_q[i][0][23:16];
          vec_x_q[3*i + 1] <= c0_word_q[i][0][39:32];
          vec_y_q[3*i + 1] <= c0_word_q[i][0][55:48];
          vec_x_q[3*i + 2] <= c0_word_q[i][1][7:0];
          vec_y_q[3*i + 2] <= c0_word_q[i][1][23:16];
        end
      end
    end
  end

  // the median is the vector of rank 4, ties ranked by position
  assign pick = c0_count_q - 4'd5;

  always_comb begin
    pick_x = '0;
    pick_y = '0;
    for (int j = 0; j < 9; j++) begin
      if (pick == 4'(j)) begin
        pick_x = vec_x_q[j];
        pick_y = vec_y_q[j];
      end
    end
  end

  always_comb begin
    rank_x = '0;
    rank_y = '0;
    for (int j = 0; j < 9; j++) begin
      if ($signed(vec_x_q[j]) < $signed(pick_x) || (vec_x_q[j] == pick_x && 4'(j) < pick)) begin
        rank_x = rank_x + 4'd1;
      end
      if ($signed(vec_y_q[j]) < $signed(pick_y) || (vec_y_q[j] == pick_y && 4'(j) < pick)) begin
        rank_y = rank_y + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      median_x_q <= '0;
      median_y_q <= '0;
    end else if (c0_busy_q && c0_count_q >= 4'd5 && c0_count_q <= 4'd13) begin
      if (rank_x == 4'd4) begin
        median_x_q <= pick_x;
      end
      if (rank_y == 4'd4) begin
        median_y_q <= pick_y;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_done_q <= 1'b0;
      c0_x_q    <= '0;
      c0_y_q    <= '0;
    end else begin
      c0_done_q <= c0_busy_q & (c0_count_q == 4'd14);
      if (c0_busy_q && c0_count_q == 4'd14) begin
        c0_x_q <= centre(10'(signed'(median_x_q)), 6'd20);
        c0_y_q <= centre(10'(signed'(median_y_q)), 6'd12);
      end
    end
  end

  assign c0_done = c0_done_q;
  assign c0_x    = c0_x_q;
  assign c0_y    = c0_y_q;

  // C1 from top and top-right in the previous-row RAM and left from the last result
  logic [2:0]  c1_count_q;
  logic        c1_busy_q;
  logic [6:0]  c1_col_q;
  logic        c1_top_q;
  logic        c1_right_q;
  logic        c1_left_q;
  logic [9:0]  top_x_q;
  logic [9:0]  top_y_q;
  logic [9:0]  right_x_q;
  logic [9:0]  right_y_q;
  logic [9:0]  left_x_q;
  logic [9:0]  left_y_q;
  logic        c1_done_q;
  logic [9:0]  mvp_x_q;
  logic [9:0]  mvp_y_q;
  logic [5:0]  c1_x_q;
  logic [5:0]  c1_y_q;
  logic [9:0]  mvp_x;
  logic [9:0]  mvp_y;

  // count 0-1 reads, 2-3 words, 4 medians
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_busy_q  <= 1'b0;
      c1_count_q <= '0;
      c1_col_q   <= '0;
      c1_top_q   <= 1'b0;
      c1_right_q <= 1'b0;
      c1_left_q  <= 1'b0;
      left_x_q   <= '0;
      left_y_q   <= '0;
    end else if (c1_req) begin
      c1_busy_q  <= 1'b1;
      c1_count_q <= '0;
      c1_col_q   <= c1_col;
      c1_top_q   <= (c1_row != 6'd0);
      c1_right_q <= (c1_row != 6'd0) & (c1_col != frame_cols - 7'd1);
      c1_left_q  <= (c1_col != 7'd0);
      left_x_q   <= left_x;
      left_y_q   <= left_y;
    end else if (c1_busy_q) begin
      c1_count_q <= c1_count_q + 3'd1;
      if (c1_count_q == 3'd4) begin
        c1_busy_q <= 1'b0;
      end
    end
  end

  assign prev_rd_en   = c1_busy_q & ((c1_count_q == 3'd0) | (c1_count_q == 3'd1)) & c1_top_q;
  assign prev_rd_addr = c1_col_q + 7'(c1_count_q[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_x_q   <= '0;
      top_y_q   <= '0;
      right_x_q <= '0;
      right_y_q <= '0;
    end else if (c1_busy_q && c1_count_q == 3'd2) begin
      top_x_q <= c1_top_q ? prev_rd_data[9:0] : 10'd0;
      top_y_q <= c1_top_q ? prev_rd_data[19:10] : 10'd0;
    end else if (c1_busy_q && c1_count_q == 3'd3) begin
      right_x_q <= c1_right_q ? prev_rd_data[9:0] : 10'd0;
      right_y_q <= c1_right_q ? prev_rd_data[19:10] : 10'd0;
    end
  end

  assign mvp_x = median3(c1_left_q ? left_x_q : 10'd0, top_x_q, right_x_q);
  assign mvp_y = median3(c1_left_q ? left_y_q : 10'd0, top_y_q, right_y_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_done_q <= 1'b0;
      mvp_x_q   <= '0;
      mvp_y_q   <= '0;
      c1_x_q    <= '0;
      c1_y_q    <= '0;
    end else begin
      c1_done_q <= c1_busy_q & (c1_count_q == 3'd4);
      if (c1_busy_q && c1_count_q == 3'd4) begin
        mvp_x_q <= mvp_x;
        mvp_y_q <= mvp_y;
        c1_x_q  <= centre(mvp_x, 6'd20);
        c1_y_q  <= centre(mvp_y, 6'd12);
      end
    end
  end

  assign c1_done  = c1_done_q;
  assign c1_x     = c1_x_q;
  assign c1_y     = c1_y_q;
  assign c1_mvp_x = mvp_x_q;
  assign c1_mvp_y = mvp_y_q;

endmodule
