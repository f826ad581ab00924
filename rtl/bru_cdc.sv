// command, configuration and event crossings between hclk and clk

module bru_cdc (
  input  logic        hclk,
  input  logic        rst_hclk_n,
  input  logic        cmd_start,
  input  logic        cmd_abort,
  input  logic [3:0]  cfg_channel,
  input  logic [6:0]  cfg_cols,
  input  logic [5:0]  cfg_rows,
  input  logic [15:0] cfg_ratio_x,
  input  logic [15:0] cfg_ratio_y,
  input  logic [7:0]  cfg_lambda,
  input  logic [17:0] cfg_motion_level,
  output logic        cmd_pending,
  output logic        ev_done,
  output logic        ev_error,
  output logic        compute_active,
  input  logic        clk,
  input  logic        rst_clk_n,
  output logic        frame_start,
  output logic [3:0]  frame_channel,
  output logic [6:0]  frame_cols,
  output logic [5:0]  frame_rows,
  output logic [15:0] frame_ratio_x,
  output logic [15:0] frame_ratio_y,
  output logic [7:0]  frame_lambda,
  output logic        frame_abort,
  output logic [11:0] frame_motion_count,
  input  logic        frame_done,
  input  logic        frame_error,
  input  logic        frame_active,
  input  logic        word_taken,
  input  logic        word_taken_term,
  input  logic [17:0] word_cost
);

  // hclk end
  logic        start_req_q;
  logic        abort_req_q;
  logic        start_ack_sync;
  logic        abort_ack_sync;
  logic        done_sync;
  logic        error_sync;
  logic        done_seen_q;
  logic        error_seen_q;

  // clk end
  logic        start_sync;
  logic        abort_sync;
  logic        start_seen_q;
  logic        abort_seen_q;
  logic        start_event;
  logic        abort_event;
  logic        frame_start_q;
  logic [3:0]  frame_channel_q;
  logic [6:0]  frame_cols_q;
  logic [5:0]  frame_rows_q;
  logic [15:0] frame_ratio_x_q;
  logic [15:0] frame_ratio_y_q;
  logic [7:0]  frame_lambda_q;
  logic [17:0] frame_motion_level_q;
  logic [11:0] motion_count_q;
  logic        motion_word_q;
  logic        frame_abort_q;
  logic        done_toggle_q;
  logic        error_toggle_q;
  logic        done_ack_sync;
  logic        error_ack_sync;
  logic        done_unacked;
  logic        error_unacked;
  logic        active_q;

  // rst_n clears both ends of every crossing. The receiving end clears its
  // stages and its seen flip-flop together in the first edge that sees the
  // reset, and a toggle cleared first at the other end needs two edges to
  // reach the detector, so it never reads as an event. The detector outputs
  // are not gated by the asynchronous reset itself, which could cut a true
  // event short in the middle of a cycle. hresetn clears no crossing, so a
  // command that the slave has accepted always reaches the compute domain.

  // command toggles
  always_ff @(posedge hclk) begin
    if (!rst_hclk_n) begin
      start_req_q <= 1'b0;
      abort_req_q <= 1'b0;
    end else begin
      start_req_q <= start_req_q ^ cmd_start;
      abort_req_q <= abort_req_q ^ cmd_abort;
    end
  end

  // command acknowledges
  bru_sync u_start_ack_sync (
    .clk      (hclk),
    .clear_n  (rst_hclk_n),
    .async_in (start_seen_q),
    .sync_out (start_ack_sync)
  );

  bru_sync u_abort_ack_sync (
    .clk      (hclk),
    .clear_n  (rst_hclk_n),
    .async_in (abort_seen_q),
    .sync_out (abort_ack_sync)
  );

  // a command holds the next one until the compute domain has taken it, so
  // commands arrive in the order written
  assign cmd_pending = cmd_start
                     | cmd_abort
                     | (start_req_q ^ start_ack_sync)
                     | (abort_req_q ^ abort_ack_sync);

  // frame-end events into hclk
  bru_sync u_done_sync (
    .clk      (hclk),
    .clear_n  (rst_hclk_n),
    .async_in (done_toggle_q),
    .sync_out (done_sync)
  );

  bru_sync u_error_sync (
    .clk      (hclk),
    .clear_n  (rst_hclk_n),
    .async_in (error_toggle_q),
    .sync_out (error_sync)
  );

  always_ff @(posedge hclk) begin
    if (!rst_hclk_n) begin
      done_seen_q  <= 1'b0;
      error_seen_q <= 1'b0;
    end else begin
      done_seen_q  <= done_sync;
      error_seen_q <= error_sync;
    end
  end

  assign ev_done  = done_sync ^ done_seen_q;
  assign ev_error = error_sync ^ error_seen_q;

  bru_sync u_active_sync (
    .clk      (hclk),
    .clear_n  (rst_hclk_n),
    .async_in (active_q),
    .sync_out (compute_active)
  );

  // commands into clk
  bru_sync u_start_sync (
    .clk      (clk),
    .clear_n  (rst_clk_n),
    .async_in (start_req_q),
    .sync_out (start_sync)
  );

  bru_sync u_abort_sync (
    .clk      (clk),
    .clear_n  (rst_clk_n),
    .async_in (abort_req_q),
    .sync_out (abort_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      start_seen_q <= 1'b0;
      abort_seen_q <= 1'b0;
    end else begin
      start_seen_q <= start_sync;
      abort_seen_q <= abort_sync;
    end
  end

  assign start_event = start_sync ^ start_seen_q;
  assign abort_event = abort_sync ^ abort_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      frame_start_q <= 1'b0;
    end else begin
      frame_start_q <= start_event;
    end
  end

  // The configuration was captured at START and holds until the acknowledge
  // returns, so it is stable when the request arrives.
  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      frame_channel_q <= '0;
      frame_cols_q    <= '0;
      frame_rows_q    <= '0;
      frame_ratio_x_q <= '0;
      frame_ratio_y_q <= '0;
      frame_lambda_q  <= '0;
      frame_motion_level_q <= '0;
    end else if (start_event) begin
      frame_channel_q <= cfg_channel;
      frame_cols_q    <= cfg_cols;
      frame_rows_q    <= cfg_rows;
      frame_ratio_x_q <= cfg_ratio_x;
      frame_ratio_y_q <= cfg_ratio_y;
      frame_lambda_q  <= cfg_lambda;
      frame_motion_level_q <= cfg_motion_level;
    end
  end

  // macroblocks over the motion level, counted as their words leave
  // The comparison is registered ahead of the adder for timing, so the count
  // is final one cycle after the frame's last word. Neither register has a
  // reset, so that rst_n falling after a frame's end cannot change the value
  // that hclk takes with the end event, which crosses at least one hclk cycle
  // later. The count clears when the next configuration is captured, which
  // always follows that event.
  always_ff @(posedge clk) begin
    motion_word_q <= word_taken & !word_taken_term & (word_cost > frame_motion_level_q);
  end

  always_ff @(posedge clk) begin
    if (start_event) begin
      motion_count_q <= '0;
    end else if (motion_word_q) begin
      motion_count_q <= motion_count_q + 12'd1;
    end
  end

  // abort
  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      frame_abort_q <= 1'b0;
    end else begin
      frame_abort_q <= abort_event;
    end
  end

  // frame-end toggles
  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      done_toggle_q  <= 1'b0;
      error_toggle_q <= 1'b0;
    end else begin
      done_toggle_q  <= done_toggle_q ^ frame_done;
      error_toggle_q <= error_toggle_q ^ frame_error;
    end
  end

  // frame-end acknowledges
  bru_sync u_done_ack_sync (
    .clk      (clk),
    .clear_n  (rst_clk_n),
    .async_in (done_seen_q),
    .sync_out (done_ack_sync)
  );

  bru_sync u_error_ack_sync (
    .clk      (clk),
    .clear_n  (rst_clk_n),
    .async_in (error_seen_q),
    .sync_out (error_ack_sync)
  );

  assign done_unacked  = done_toggle_q ^ done_ack_sync;
  assign error_unacked = error_toggle_q ^ error_ack_sync;

  // The level stays high until hclk has taken the frame's end event, so BUSY
  // never falls ahead of that event and a stale end never meets a new frame.
  // The end pulse itself bridges the cycle before its toggle is unacknowledged.
  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= frame_active | frame_done | frame_error | done_unacked | error_unacked;
    end
  end

  // a command or frame end sent before the last one is acknowledged would
  // merge with it or overtake it
  assert property (@(posedge hclk) disable iff (!rst_hclk_n)
    !((cmd_start || cmd_abort) && ((start_req_q ^ start_ack_sync) || (abort_req_q ^ abort_ack_sync))));
  assert property (@(posedge clk) disable iff (!rst_clk_n)
    !((frame_done || frame_error) && (done_unacked || error_unacked)));

  assign frame_start   = frame_start_q;
  assign frame_channel = frame_channel_q;
  assign frame_cols    = frame_cols_q;
  assign frame_rows    = frame_rows_q;
  assign frame_ratio_x = frame_ratio_x_q;
  assign frame_ratio_y = frame_ratio_y_q;
  assign frame_lambda  = frame_lambda_q;
  assign frame_abort   = frame_abort_q;
  assign frame_motion_count = motion_count_q;

endmodule
