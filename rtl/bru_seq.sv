// frame, macroblock, candidate and row loops, and every bank and current-row read

module bru_seq
  import bru_pkg::*;
#(
  parameter int LANES = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic [3:0]  frame_channel,
  input  logic [6:0]  frame_cols,
  input  logic [5:0]  frame_rows,
  input  logic [7:0]  frame_lambda,
  input  logic        frame_abort,
  output logic        frame_done,
  output logic        frame_error,
  output logic        frame_active,
  input  logic        mv_error,
  input  logic        px_error,
  output logic        frame_kill,
  output logic        frame_end,
  input  logic [11:0] px_mb_ready,
  input  logic [7:0]  mv_rows_ready,
  output logic [11:0] mb_reads_done,
  output logic [5:0]  sub_rows_done,
  output logic        c0_req,
  output logic [5:0]  c0_row,
  output logic [6:0]  c0_col,
  input  logic        c0_done,
  input  logic [5:0]  c0_x,
  input  logic [5:0]  c0_y,
  output logic        c1_req,
  output logic [5:0]  c1_row,
  output logic [6:0]  c1_col,
  input  logic        c1_done,
  input  logic [5:0]  c1_x,
  input  logic [5:0]  c1_y,
  input  logic [9:0]  c1_mvp_x,
  input  logic [9:0]  c1_mvp_y,
  output logic        bank_rd_en,
  output logic [7:0]  bank_rd_addr [4],
  output logic        cur_rd_en,
  output logic [7:0]  cur_rd_addr,
  output step_t       p1_step,
  output logic [3:0]  p1_word_select,
  output logic [7:0]  p1_byte_select,
  output step_t       p2_step,
  output step_t       p4_step,
  output logic [13:0] p4_read_select,
  output logic [13:0] p4_write_select,
  output logic [7:0]  ctx_lambda [2],
  output logic [9:0]  ctx_mvp_x [2],
  output logic [9:0]  ctx_mvp_y [2],
  output logic [5:0]  ctx_cand_x [2][3],
  output logic [5:0]  ctx_cand_y [2][3],
  output logic [6:0]  ctx_col [2],
  output logic [5:0]  ctx_row [2],
  output logic [3:0]  ctx_channel [2],
  output logic        ctx_first [2],
  output logic        ctx_last [2],
  input  logic        int_best_valid,
  input  logic        int_best_slot,
  input  logic [5:0]  int_best_x,
  input  logic [5:0]  int_best_y,
  input  logic        final_pushed,
  input  logic        final_written,
  input  logic        word_taken,
  input  logic        word_taken_last,
  input  logic        word_taken_term,
  output logic        term_push,
  output logic        term_first,
  input  logic        lane_acc_first,
  input  logic [3:0]  lane_acc_tag
);

  localparam logic       TWO_PASS   = (LANES < 7);
  localparam logic [6:0] PASS1_LANES = 7'((1 << LANES) - 1);
  localparam logic [6:0] PASS2_LANES = 7'((1 << (7 - LANES)) - 1);
  localparam logic [6:0] HALF_LANES  = 7'b0001111;
  localparam int         FIFO_DEPTH  = 4;

  typedef enum logic [2:0] {
    GEN_IDLE,
    GEN_INT,
    GEN_WAIT_C1,
    GEN_WAIT_BEST,
    GEN_HALF
  } gen_phase_t;

  typedef enum logic [1:0] {
    C0_IDLE,
    C0_BUSY,
    C0_READY
  } c0_state_t;

  // frame state
  logic        frame_on_q;
  logic        killed_q;
  logic        term_pushed_q;
  logic        kill_q;
  logic        done_q;
  logic        error_q;
  logic [2:0]  outstanding_q;
  logic [1:0]  in_flight_q;
  logic        last_taken;
  logic        end_normal;
  logic        end_error;
  logic        kill_event;
  logic        term_now;

  // macroblock issue
  logic [5:0]  issue_row_q;
  logic [6:0]  issue_col_q;
  logic [11:0] issue_index_q;
  logic        all_issued_q;
  logic        issue_last_col;
  logic        issue_last;
  logic        mb_start;
  logic        gen_free;
  logic [11:0] reads_done_q;
  logic [5:0]  sub_rows_done_q;
  logic [11:0] finals_written_q;

  // candidates
  c0_state_t   c0_state_q;
  logic [5:0]  c0_x_q;
  logic [5:0]  c0_y_q;
  logic [8:0]  c0_rows_needed;
  logic        c1_wait_q;
  logic        c1_busy_q;
  logic        c1_slot_q;
  logic [11:0] c1_index_q;
  logic [5:0]  c1_row_q;
  logic [6:0]  c1_col_q;

  // context
  logic [7:0]  ctx_lambda_q [2];
  logic [9:0]  ctx_mvp_x_q [2];
  logic [9:0]  ctx_mvp_y_q [2];
  logic [5:0]  ctx_c0_x_q [2];
  logic [5:0]  ctx_c0_y_q [2];
  logic [5:0]  ctx_c1_x_q [2];
  logic [5:0]  ctx_c1_y_q [2];
  logic        ctx_c1_valid_q [2];
  logic [6:0]  ctx_col_q [2];
  logic [5:0]  ctx_row_q [2];
  logic [3:0]  ctx_channel_q [2];
  logic        ctx_first_q [2];
  logic        ctx_last_q [2];

  // step generator
  gen_phase_t  gen_phase_q;
  logic [1:0]  cand_step_q;
  logic        gen_slot_q;
  logic [3:0]  gen_mb_q;
  logic [4:0]  row_index_q;
  logic [2:0]  dy_q;
  logic        pass_q;
  logic [5:0]  half_step_q;
  logic [7:0]  row_addr_q;
  logic [1:0]  word_high_q [4];
  logic [4:0]  align_q;
  logic [3:0]  read_tag_q;
  logic [2:0]  dy_low;
  logic [2:0]  dy_high;
  logic [3:0]  cur_row;
  logic [3:0]  half_row;
  logic [1:0]  cand_number;
  logic        stall;
  logic        issue;
  logic        cand_end;
  logic        half_end;
  step_t       step;

  gen_phase_t  gen_phase_next;
  logic [1:0]  cand_step_next;
  logic [4:0]  row_index_next;
  logic [2:0]  dy_next;
  logic        pass_next;
  logic [5:0]  half_step_next;
  logic        load;
  logic        load_half;
  logic        load_buffer;
  logic [5:0]  load_x;
  logic [5:0]  load_y;
  logic [5:0]  load_start;
  logic [5:0]  load_top;

  // issue-stage registers and the control pipeline
  logic        bank_rd_en_q;
  logic [7:0]  bank_rd_addr_q [4];
  logic        cur_rd_en_q;
  logic [7:0]  cur_rd_addr_q;
  step_t       step_q;
  step_t       stage_q [1:5];

  // frame end and kill
  assign last_taken = word_taken & word_taken_last & !word_taken_term;
  assign end_normal = frame_on_q & last_taken & !killed_q;
  assign end_error  = frame_on_q & word_taken & word_taken_term;
  assign kill_event = frame_on_q & !killed_q & !end_normal & (mv_error | px_error | frame_abort);
  assign term_now   = frame_on_q & killed_q & !term_pushed_q & (in_flight_q == 2'd0) & (outstanding_q < 3'(FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_on_q    <= 1'b0;
      killed_q      <= 1'b0;
      term_pushed_q <= 1'b0;
      kill_q        <= 1'b0;
      done_q        <= 1'b0;
      error_q       <= 1'b0;
    end else begin
      kill_q  <= kill_event;
      done_q  <= end_normal;
      error_q <= end_error;
      if (frame_start) begin
        frame_on_q    <= 1'b1;
        killed_q      <= 1'b0;
        term_pushed_q <= 1'b0;
      end else begin
        if (end_normal | end_error) begin
          frame_on_q <= 1'b0;
        end
        if (kill_event) begin
          killed_q <= 1'b1;
        end
        if (term_now) begin
          term_pushed_q <= 1'b1;
        end
      end
    end
  end

  assign frame_active = frame_on_q;
  assign frame_kill   = kill_q;
  assign frame_done   = done_q;
  assign frame_error  = error_q;
  assign frame_end    = done_q | error_q;
  assign term_push    = term_now;
  assign term_first   = (issue_index_q == 12'd0);

  // words not yet taken, and macroblocks not yet in the result FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      in_flight_q   <= '0;
    end else begin
      outstanding_q <= outstanding_q + 3'(mb_start | term_now) - 3'(word_taken);
      in_flight_q   <= in_flight_q + 2'(mb_start) - 2'(final_pushed);
    end
  end

  // macroblock issue pointer
  assign issue_last_col = (issue_col_q == frame_cols - 7'd1);
  assign issue_last     = issue_last_col & (issue_row_q == frame_rows - 6'd1);
  assign gen_free       = (gen_phase_q == GEN_IDLE) | half_end;
  assign mb_start       = frame_on_q
                        & !killed_q
                        & !all_issued_q
                        & (c0_state_q == C0_READY)
                        & (px_mb_ready > issue_index_q)
                        & (outstanding_q < 3'(FIFO_DEPTH))
                        & gen_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_row_q   <= '0;
      issue_col_q   <= '0;
      issue_index_q <= '0;
      all_issued_q  <= 1'b0;
    end else if (frame_start) begin
      issue_row_q   <= '0;
      issue_col_q   <= '0;
      issue_index_q <= '0;
      all_issued_q  <= 1'b0;
    end else if (mb_start) begin
      issue_index_q <= issue_index_q + 12'd1;
      all_issued_q  <= issue_last;
      if (issue_last_col) begin
        issue_col_q <= '0;
        issue_row_q <= issue_row_q + 6'd1;
      end else begin
        issue_col_q <= issue_col_q + 7'd1;
      end
    end
  end

  // progress counts for the ingests and the candidate builder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_done_q     <= '0;
      sub_rows_done_q  <= '0;
      finals_written_q <= '0;
    end else if (frame_start) begin
      reads_done_q     <= '0;
      sub_rows_done_q  <= '0;
      finals_written_q <= '0;
    end else begin
      reads_done_q     <= reads_done_q + 12'(half_end);
      sub_rows_done_q  <= sub_rows_done_q + 6'(c0_done & (c0_col == frame_cols - 7'd1));
      finals_written_q <= finals_written_q + 12'(final_written);
    end
  end

  assign mb_reads_done = reads_done_q;
  assign sub_rows_done = sub_rows_done_q;

  // C0 of the macroblock at the issue pointer, once its vector rows are in
  assign c0_rows_needed = 9'(issue_row_q) * 9'd3 + 9'd3;
  assign c0_req = frame_on_q
                & !killed_q
                & !all_issued_q
                & (c0_state_q == C0_IDLE)
                & (9'(mv_rows_ready) >= c0_rows_needed);
  assign c0_row = issue_row_q;
  assign c0_col = issue_col_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_state_q <= C0_IDLE;
      c0_x_q     <= '0;
      c0_y_q     <= '0;
    end else if (frame_start) begin
      c0_state_q <= C0_IDLE;
    end else if (mb_start) begin
      c0_state_q <= C0_IDLE;
    end else if (c0_req) begin
      c0_state_q <= C0_BUSY;
    end else if (c0_done && c0_state_q == C0_BUSY) begin
      c0_state_q <= C0_READY;
      c0_x_q     <= c0_x;
      c0_y_q     <= c0_y;
    end
  end

  // C1 of a started macroblock, once the one before it has written its vector
  assign c1_req = c1_wait_q & !c1_busy_q & (finals_written_q == c1_index_q);
  assign c1_row = c1_row_q;
  assign c1_col = c1_col_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_wait_q  <= 1'b0;
      c1_busy_q  <= 1'b0;
      c1_slot_q  <= 1'b0;
      c1_index_q <= '0;
      c1_row_q   <= '0;
      c1_col_q   <= '0;
    end else begin
      if (mb_start) begin
        c1_wait_q  <= 1'b1;
        c1_slot_q  <= issue_index_q[0];
        c1_index_q <= issue_index_q;
        c1_row_q   <= issue_row_q;
        c1_col_q   <= issue_col_q;
      end else if (c1_req) begin
        c1_wait_q <= 1'b0;
      end
      if (c1_req) begin
        c1_busy_q <= 1'b1;
      end else if (c1_done) begin
        c1_busy_q <= 1'b0;
      end
    end
  end

  // macroblock context, one slot for each of two macroblocks in flight
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        ctx_lambda_q[s]   <= '0;
        ctx_mvp_x_q[s]    <= '0;
        ctx_mvp_y_q[s]    <= '0;
        ctx_c0_x_q[s]     <= '0;
        ctx_c0_y_q[s]     <= '0;
        ctx_c1_x_q[s]     <= '0;
        ctx_c1_y_q[s]     <= '0;
        ctx_c1_valid_q[s] <= 1'b0;
        ctx_col_q[s]      <= '0;
        ctx_row_q[s]      <= '0;
        ctx_channel_q[s]  <= '0;
        ctx_first_q[s]    <= 1'b0;
        ctx_last_q[s]     <= 1'b0;
      end else if (mb_start && issue_index_q[0] == 1'(s)) begin
        ctx_lambda_q[s]   <= frame_lambda;
        ctx_c0_x_q[s]     <= c0_x_q;
        ctx_c0_y_q[s]     <= c0_y_q;
        ctx_c1_valid_q[s] <= 1'b0;
        ctx_col_q[s]      <= issue_col_q;
        ctx_row_q[s]      <= issue_row_q;
        ctx_channel_q[s]  <= frame_channel;
        ctx_first_q[s]    <= (issue_index_q == 12'd0);
        ctx_last_q[s]     <= issue_last;
      end else if (c1_done && c1_slot_q == 1'(s)) begin
        ctx_mvp_x_q[s]    <= c1_mvp_x;
        ctx_mvp_y_q[s]    <= c1_mvp_y;
        ctx_c1_x_q[s]     <= c1_x;
        ctx_c1_y_q[s]     <= c1_y;
        ctx_c1_valid_q[s] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      ctx_lambda[s]     = ctx_lambda_q[s];
      ctx_mvp_x[s]      = ctx_mvp_x_q[s];
      ctx_mvp_y[s]      = ctx_mvp_y_q[s];
      ctx_cand_x[s][0]  = ctx_c0_x_q[s];
      ctx_cand_y[s][0]  = ctx_c0_y_q[s];
      ctx_cand_x[s][1]  = ctx_c1_x_q[s];
      ctx_cand_y[s][1]  = ctx_c1_y_q[s];
      ctx_cand_x[s][2]  = '0;
      ctx_cand_y[s][2]  = '0;
      ctx_col[s]        = ctx_col_q[s];
      ctx_row[s]        = ctx_row_q[s];
      ctx_channel[s]    = ctx_channel_q[s];
      ctx_first[s]      = ctx_first_q[s];
      ctx_last[s]       = ctx_last_q[s];
    end
  end

  // integer search step on reference row row_index - 3 at vertical offset dy - 3
  assign dy_low      = (row_index_q > 5'd15) ? 3'(row_index_q - 5'd15) : 3'd0;
  assign dy_high     = (row_index_q < 5'd6) ? row_index_q[2:0] : 3'd6;
  assign cur_row     = 4'(row_index_q - 5'(dy_q));
  assign half_row    = 4'((half_step_q - 6'd1) >> 1);
  assign cand_number = (cand_step_q == 2'd0) ? 2'd0 : ((cand_step_q == 2'd1) ? 2'd2 : 2'd1);

  always_comb begin
    step = '0;
    step.align = align_q;
    step.slot  = gen_slot_q;
    step.tag   = read_tag_q;
    if (gen_phase_q == GEN_HALF) begin
      step.valid     = (half_step_q != 6'd0);
      step.ref_new   = (half_step_q <= 6'd1) | !half_step_q[0];
      step.half      = 1'b1;
      step.half_b    = (half_step_q != 6'd0) & !half_step_q[0];
      step.acc       = {3'd0, step.half_b};
      step.first     = (half_row == 4'd0);
      step.last      = (half_row == 4'd15);
      step.lanes     = HALF_LANES;
      step.row_first = step.valid & step.ref_new;
      step.cur_read  = half_step_q[0];
      step.cur_addr  = {gen_mb_q, half_row};
    end else begin
      step.valid     = 1'b1;
      step.ref_new   = !pass_q & (dy_q == dy_low);
      step.ref_shift = pass_q & (dy_q == dy_low);
      step.pass      = pass_q;
      step.acc       = pass_q ? 4'(dy_q) + 4'd7 : 4'(dy_q);
      step.first     = (cur_row == 4'd0);
      step.last      = (cur_row == 4'd15);
      step.lanes     = pass_q ? PASS2_LANES : PASS1_LANES;
      step.cand      = cand_number;
      step.dy        = dy_q;
      step.int_last  = (cand_step_q == 2'd2) & (row_index_q == 5'd21) & (dy_q == 3'd6) & (pass_q == TWO_PASS);
      step.row_first = step.ref_new;
      step.cur_read  = 1'b1;
      step.cur_addr  = {gen_mb_q, cur_row};
    end
  end

  // mvp must be known before the first SAD of the macroblock reaches the cost
  assign stall = (cand_step_q == 2'd0) & (row_index_q == 5'd15) & !ctx_c1_valid_q[gen_slot_q];

  assign issue    = ((gen_phase_q == GEN_INT) & !stall) | (gen_phase_q == GEN_HALF);
  assign cand_end = (gen_phase_q == GEN_INT) & !stall & (row_index_q == 5'd21) & (dy_q == 3'd6) & (pass_q == TWO_PASS);
  assign half_end = (gen_phase_q == GEN_HALF) & (half_step_q == 6'd32);

  // loop counters and phase
  always_comb begin
    gen_phase_next = gen_phase_q;
    cand_step_next = cand_step_q;
    row_index_next = row_index_q;
    dy_next        = dy_q;
    pass_next      = pass_q;
    half_step_next = half_step_q;
    load           = 1'b0;
    load_half      = 1'b0;
    load_buffer    = gen_slot_q;
    load_x         = '0;
    load_y         = '0;

    if (gen_phase_q == GEN_INT && !stall) begin
      if (dy_q != dy_high) begin
        dy_next = dy_q + 3'd1;
      end else if (TWO_PASS && !pass_q) begin
        pass_next = 1'b1;
        dy_next   = dy_low;
      end else begin
        pass_next      = 1'b0;
        row_index_next = row_index_q + 5'd1;
        dy_next        = (row_index_q >= 5'd15) ? 3'(row_index_q - 5'd14) : 3'd0;
      end
    end

    if (gen_phase_q == GEN_HALF) begin
      half_step_next = half_step_q + 6'd1;
    end

    if (cand_end) begin
      row_index_next = '0;
      dy_next        = '0;
      pass_next      = 1'b0;
      if (cand_step_q == 2'd0) begin
        cand_step_next = 2'd1;
        load           = 1'b1;
      end else if (cand_step_q == 2'd1) begin
        cand_step_next = 2'd2;
        if (ctx_c1_valid_q[gen_slot_q]) begin
          load   = 1'b1;
          load_x = ctx_c1_x_q[gen_slot_q];
          load_y = ctx_c1_y_q[gen_slot_q];
        end else begin
          gen_phase_next = GEN_WAIT_C1;
        end
      end else begin
        gen_phase_next = GEN_WAIT_BEST;
      end
    end

    if (gen_phase_q == GEN_WAIT_C1 && ctx_c1_valid_q[gen_slot_q]) begin
      gen_phase_next = GEN_INT;
      load           = 1'b1;
      load_x         = ctx_c1_x_q[gen_slot_q];
      load_y         = ctx_c1_y_q[gen_slot_q];
    end

    if (gen_phase_q == GEN_WAIT_BEST && int_best_valid && int_best_slot == gen_slot_q) begin
      gen_phase_next = GEN_HALF;
      half_step_next = '0;
      load           = 1'b1;
      load_half      = 1'b1;
      load_x         = int_best_x;
      load_y         = int_best_y;
    end

    if (half_end) begin
      gen_phase_next = GEN_IDLE;
    end

    if (mb_start) begin
      gen_phase_next = GEN_INT;
      cand_step_next = 2'd0;
      row_index_next = '0;
      dy_next        = '0;
      pass_next      = 1'b0;
      load           = 1'b1;
      load_buffer    = issue_index_q[0];
      load_x         = c0_x_q;
      load_y         = c0_y_q;
    end
  end

  // window column of the first byte and window row of the first row
  assign load_start = load_half ? load_x + 6'd23 : load_x + 6'd21;
  assign load_top   = load_half ? load_y + 6'd15 : load_y + 6'd13;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_phase_q  <= GEN_IDLE;
      cand_step_q  <= '0;
      gen_slot_q   <= 1'b0;
      gen_mb_q     <= '0;
      row_index_q  <= '0;
      dy_q         <= '0;
      pass_q       <= 1'b0;
      half_step_q  <= '0;
      row_addr_q   <= '0;
      align_q      <= '0;
      read_tag_q   <= '0;
      for (int i = 0; i < 4; i++) begin
        word_high_q[i] <= '0;
      end
    end else begin
      gen_phase_q <= gen_phase_next;
      cand_step_q <= cand_step_next;
      row_index_q <= row_index_next;
      dy_q        <= dy_next;
      pass_q      <= pass_next;
      half_step_q <= half_step_next;
      if (mb_start) begin
        gen_slot_q <= issue_index_q[0];
        gen_mb_q   <= issue_index_q[3:0];
      end
      if (issue && step.ref_new) begin
        read_tag_q <= read_tag_q + 4'd1;
      end
      if (load) begin
        row_addr_q <= (load_buffer ? 8'd96 : 8'd0) + {1'b0, load_top, 1'b0};
        align_q    <= load_start[4:0];
        for (int i = 0; i < 4; i++) begin
          word_high_q[i] <= 2'(load_start[5]) + 2'(i < int'(load_start[4:3]));
        end
      end else if (issue && step.ref_new) begin
        row_addr_q <= row_addr_q + 8'd2;
      end
    end
  end

  // issue stage: bank read, then the current-row read one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rd_en_q  <= 1'b0;
      cur_rd_en_q   <= 1'b0;
      cur_rd_addr_q <= '0;
      step_q        <= '0;
      for (int i = 0; i < 4; i++) begin
        bank_rd_addr_q[i] <= '0;
      end
    end else begin
      bank_rd_en_q  <= issue & step.ref_new;
      cur_rd_en_q   <= step_q.valid & step_q.cur_read;
      cur_rd_addr_q <= step_q.cur_addr;
      step_q        <= issue ? step : '0;
      if (issue && step.ref_new) begin
        for (int i = 0; i < 4; i++) begin
          bank_rd_addr_q[i] <= row_addr_q + 8'(word_high_q[i]);
        end
      end
    end
  end

  assign bank_rd_en    = bank_rd_en_q;
  assign bank_rd_addr  = bank_rd_addr_q;
  assign cur_rd_en     = cur_rd_en_q;
  assign cur_rd_addr   = cur_rd_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 5; k++) begin
        stage_q[k] <= '0;
      end
    end else begin
      stage_q[1] <= step_q;
      for (int k = 2; k <= 5; k++) begin
        stage_q[k] <= stage_q[k-1];
      end
    end
  end

  // alignment selects, decoded a stage early
  logic [3:0] word_select_q;
  logic [7:0] byte_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_select_q <= '0;
      byte_select_q <= '0;
    end else begin
      word_select_q <= 4'(1) << stage_q[1].align[4:3];
      byte_select_q <= 8'(1) << stage_q[1].align[2:0];
    end
  end

  assign p1_word_select = word_select_q;
  assign p1_byte_select = byte_select_q;

  // accumulator selects, decoded a stage early
  logic [13:0] read_select_q;
  logic [13:0] write_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select_q  <= '0;
      write_select_q <= '0;
    end else begin
      write_select_q <= 14'(1) << stage_q[4].acc;
      read_select_q  <= stage_q[4].first ? 14'd0 : (14'(1) << stage_q[4].acc);
    end
  end

  assign p4_read_select  = read_select_q;
  assign p4_write_select = write_select_q;

  assign p1_step = stage_q[2];
  assign p2_step = stage_q[3];
  assign p4_step = stage_q[5];

  // search latency: a row's tag leaves with its read address and must reach
  // the accumulators exactly SEARCH_LATENCY cycles later
  logic       check_first_q [1:SEARCH_LATENCY];
  logic [3:0] check_tag_q [1:SEARCH_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= SEARCH_LATENCY; k++) begin
        check_first_q[k] <= 1'b0;
        check_tag_q[k]   <= '0;
      end
    end else begin
      check_first_q[1] <= step_q.row_first;
      check_tag_q[1]   <= step_q.tag;
      for (int k = 2; k <= SEARCH_LATENCY; k++) begin
        check_first_q[k] <= check_first_q[k-1];
        check_tag_q[k]   <= check_tag_q[k-1];
      end
    end
  end

  // checked once the reset has acted, so never on a random start state
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n)) begin
      latency_check: assert (lane_acc_first == check_first_q[SEARCH_LATENCY]
                             && (!lane_acc_first || lane_acc_tag == check_tag_q[SEARCH_LATENCY]))
        else $error("search latency is not %0d cycles", SEARCH_LATENCY);
    end
  end

endmodule
