// result words, the 4-entry result FIFO and the final-vector write of the previous-row RAM

module bru_res (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        final_valid,
  input  logic        final_slot,
  input  logic [9:0]  final_mv_x,
  input  logic [9:0]  final_mv_y,
  input  logic [16:0] final_cost,
  input  logic [1:0]  final_cand,
  input  logic [6:0]  ctx_col [2],
  input  logic [5:0]  ctx_row [2],
  input  logic [3:0]  ctx_channel [2],
  input  logic        ctx_first [2],
  input  logic        ctx_last [2],
  input  logic        term_push,
  input  logic        term_first,
  input  logic [3:0]  term_channel,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        final_pushed,
  output logic        final_written,
  output logic [9:0]  left_x,
  output logic [9:0]  left_y,
  output logic        word_taken,
  output logic        word_taken_last,
  output logic        word_taken_term,
  output logic        prev_wr_en,
  output logic [6:0]  prev_wr_addr,
  output logic [63:0] prev_wr_data,
  input  logic        prev_wr_ready
);

  localparam int DEPTH = 4;

  logic [63:0] entry_q [DEPTH];
  logic        entry_valid_q [DEPTH];
  logic        push;
  logic        pop;
  logic [63:0] push_word;
  logic [63:0] final_word;
  logic [63:0] term_word;
  logic        valid_next [DEPTH];

  // result word
  assign final_word = {4'd0,
                       1'b0,
                       ctx_last[final_slot],
                       ctx_first[final_slot],
                       ctx_channel[final_slot],
                       ctx_row[final_slot],
                       ctx_col[final_slot],
                       final_cand,
                       1'b0,
                       final_cost,
                       final_mv_y,
                       final_mv_x};

  // terminating word, with no vector and last of frame and error set
  assign term_word = {4'd0, 1'b1, 1'b1, term_first, term_channel, 6'd0, 7'd0, 2'd3, 18'd0, 10'd0, 10'd0};

  assign push      = final_valid | term_push;
  assign push_word = final_valid ? final_word : term_word;
  assign pop       = entry_valid_q[0] & res_ready;

  // shift FIFO, entry 0 driving the port
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        below_valid;
    logic        shift_in;
    logic        load_push;
    logic [63:0] word_q;

    if (e + 1 < DEPTH) begin : g_above
      assign shift_in = pop & entry_valid_q[e + 1];
    end else begin : g_top
      assign shift_in = 1'b0;
    end

    if (e == 0) begin : g_bottom
      assign below_valid = 1'b1;
    end else begin : g_upper
      assign below_valid = entry_valid_q[e - 1];
    end

    // a push lands in the lowest entry that is free after the pop
    if (e + 1 < DEPTH) begin : g_push_low
      assign load_push = push & (pop ? (entry_valid_q[e] & !entry_valid_q[e + 1]) : (below_valid & !entry_valid_q[e]));
    end else begin : g_push_top
      assign load_push = push & (pop ? entry_valid_q[e] : (below_valid & !entry_valid_q[e]));
    end

    // plain enables, since a pop follows res_ready within the cycle, too late for a clock gate
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_q <= '0;
      end else if (load_push) begin
        word_q <= push_word;
      end else if (shift_in) begin
        word_q <= entry_q[(e + 1) % DEPTH];
      end
    end

    assign entry_q[e]    = word_q;
    assign valid_next[e] = load_push | (pop ? shift_in : entry_valid_q[e]);
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (!rst_n) begin
        entry_valid_q[e] <= 1'b0;
      end else begin
        entry_valid_q[e] <= valid_next[e];
      end
    end
  end

  assign res_valid = entry_valid_q[0];
  assign res_data  = entry_q[0];

  assign word_taken      = pop;
  assign word_taken_last = entry_q[0][58];
  assign word_taken_term = (entry_q[0][39:38] == 2'd3);
  assign final_pushed    = final_valid;

  // final vector into the previous-row RAM, kept as the next left neighbour
  logic       prev_pending_q;
  logic [6:0] prev_addr_q;
  logic [9:0] left_x_q;
  logic [9:0] left_y_q;
  logic       written_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_pending_q <= 1'b0;
      prev_addr_q    <= '0;
      left_x_q       <= '0;
      left_y_q       <= '0;
      written_q      <= 1'b0;
    end else begin
      written_q <= prev_pending_q & prev_wr_ready;
      if (final_valid) begin
        prev_pending_q <= 1'b1;
        prev_addr_q    <= ctx_col[final_slot];
        left_x_q       <= final_mv_x;
        left_y_q       <= final_mv_y;
      end else if (prev_wr_ready) begin
        prev_pending_q <= 1'b0;
      end
    end
  end

  assign prev_wr_en    = prev_pending_q;
  assign prev_wr_addr  = prev_addr_q;
  assign prev_wr_data  = {44'd0, left_y_q, left_x_q};
  assign final_written = written_q;
  assign left_x        = left_x_q;
  assign left_y        = left_y_q;

endmodule
