// vector ingest: framing, rescale to the sub-stream and writes of the vector RAMs

module bru_mvin (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mv_tvalid,
  output logic        mv_tready,
  input  logic [63:0] mv_tdata,
  input  logic        mv_tlast,
  input  logic        mv_tuser,
  input  logic        frame_start,
  input  logic [6:0]  frame_cols,
  input  logic [5:0]  frame_rows,
  input  logic [15:0] frame_ratio_x,
  input  logic [15:0] frame_ratio_y,
  input  logic        frame_kill,
  input  logic        frame_end,
  output logic        framing_error,
  input  logic [5:0]  sub_rows_done,
  output logic [7:0]  rows_ready,
  output logic        vec_wr_en [3],
  output logic [7:0]  vec_wr_addr,
  output logic [63:0] vec_wr_data,
  input  logic        vec_wr_ready [3]
);

  typedef enum logic [2:0] {
    IN_IDLE,
    IN_SEEK,
    IN_DATA,
    IN_COMPLETE,
    IN_DROP,
    IN_SKIP_FIRST,
    IN_SKIP_NEXT
  } ingest_state_t;

  typedef struct packed {
    logic [5:0]  band;
    logic [1:0]  ram;
    logic [6:0]  beat;
    logic        row_end;
  } place_t;

  typedef struct packed {
    logic [63:0] data;
    place_t      place;
  } beat_t;

  // ingest state
  ingest_state_t state_q;
  ingest_state_t state_next;
  logic          pending_q;
  logic          pending_next;
  logic [2:0]    skip_q;
  logic [2:0]    skip_next;
  logic          skip_marker;
  logic          skip_taken;
  logic          dropping;
  logic          ready_q;
  logic          block_marker_q;
  logic          take;
  logic          marker_held;
  logic          accept_first;
  logic          check_beat;
  logic          keep;
  logic          error;
  logic          row_end;
  logic          frame_last;
  logic [6:0]  beat_q;
  logic [5:0]  band_q;
  logic [1:0]  ram_q;
  logic [6:0]  row_beats;
  logic [6:0]  beat_pos;
  logic [5:0]  band_pos;
  logic [1:0]  ram_pos;

  // input buffer
  beat_t       buffer_q [2];
  logic [1:0]  count_q;
  logic [1:0]  count_next;
  logic        pop;

  assign row_beats = 7'((8'(frame_cols) * 8'd3 + 8'd1) >> 1);

  assign take        = mv_tvalid & mv_tready;
  assign marker_held = mv_tvalid & mv_tuser & ready_q & block_marker_q;
  assign dropping    = (state_q == IN_DROP) | (state_q == IN_SKIP_NEXT);

  // killed frames still ahead on the stream, each skipped from its marker to the next
  assign skip_taken  = take & mv_tuser & dropping & (skip_q != 3'd0);
  assign skip_marker = skip_taken | (take & mv_tuser & (state_q == IN_SKIP_FIRST));

  // the marker beat restarts the counts
  assign accept_first = take & mv_tuser & ((state_q == IN_SEEK) | (dropping & (skip_q == 3'd0)));
  assign check_beat   = accept_first | (take & (state_q == IN_DATA));
  assign beat_pos     = accept_first ? 7'd0 : beat_q;
  assign band_pos     = accept_first ? 6'd0 : band_q;
  assign ram_pos      = accept_first ? 2'd0 : ram_q;
  assign row_end      = (beat_pos == row_beats - 7'd1);
  assign frame_last   = row_end & (ram_pos == 2'd2) & (band_pos == frame_rows - 6'd1);
  assign error        = (check_beat & (mv_tlast != row_end)) | ((state_q == IN_DATA) & mv_tvalid & mv_tuser & ready_q);
  assign keep         = check_beat & !error & !frame_kill;

  always_comb begin
    state_next   = state_q;
    pending_next = pending_q;
    skip_next    = skip_q - 3'(skip_taken);

    case (state_q)
      IN_SEEK: begin
        if (accept_first) begin
          state_next = IN_DATA;
        end
      end
      IN_DROP,
      IN_SKIP_NEXT: begin
        if (accept_first) begin
          state_next   = IN_DATA;
          pending_next = 1'b0;
        end else if (skip_marker) begin
          state_next = IN_SKIP_NEXT;
        end else if (marker_held) begin
          state_next = IN_IDLE;
        end
      end
      IN_SKIP_FIRST: begin
        if (skip_marker) begin
          state_next = IN_SKIP_NEXT;
        end
      end
      default: ;
    endcase

    if (check_beat && error) begin
      state_next = IN_DROP;
    end else if (marker_held && state_q == IN_DATA) begin
      state_next = IN_DROP;
    end else if (keep && frame_last) begin
      state_next = IN_COMPLETE;
    end

    // a kill with a frame pending is that frame's, since every older frame has ended;
    // without one it is the running frame's, or one that this ingest already drops
    if (frame_kill) begin
      if (pending_q) begin
        pending_next = 1'b0;
        if (accept_first) begin
          state_next = IN_DROP;
        end else if (skip_next != 3'd7) begin
          // held at 7, past which the stream pairs frames one apart
          skip_next = skip_next + 3'd1;
        end
      end else begin
        case (state_q)
          IN_DATA:     state_next = IN_DROP;
          IN_SEEK:     state_next = accept_first ? IN_DROP : IN_SKIP_FIRST;
          IN_COMPLETE: state_next = IN_IDLE;
          default:     ;
        endcase
      end
    end

    if (frame_end && state_q == IN_COMPLETE) begin
      state_next = IN_IDLE;
    end

    if (frame_start) begin
      if (state_next == IN_IDLE) begin
        state_next = IN_SEEK;
      end else begin
        pending_next = 1'b1;
      end
    end
  end

  assign count_next = count_q + 2'(keep) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= IN_IDLE;
      pending_q      <= 1'b0;
      skip_q         <= '0;
      ready_q        <= 1'b0;
      block_marker_q <= 1'b1;
      beat_q         <= '0;
      band_q         <= '0;
      ram_q          <= '0;
    end else begin
      state_q   <= state_next;
      pending_q <= pending_next;
      skip_q    <= skip_next;
      // one beat every two cycles at most
      ready_q <= !take
               & (count_next <= 2'd1)
               & (state_next != IN_IDLE)
               & (state_next != IN_COMPLETE);
      block_marker_q <= (state_next == IN_DATA)
                      | (((state_next == IN_DROP) | (state_next == IN_SKIP_NEXT)) & !pending_next & (skip_next == 3'd0));
      if (keep) begin
        if (row_end) begin
          beat_q <= '0;
          if (ram_pos == 2'd2) begin
            ram_q  <= '0;
            band_q <= band_pos + 6'd1;
          end else begin
            ram_q  <= ram_pos + 2'd1;
            band_q <= band_pos;
          end
        end else begin
          beat_q <= beat_pos + 7'd1;
          ram_q  <= ram_pos;
          band_q <= band_pos;
        end
      end
    end
  end

  assign mv_tready     = ready_q & !(mv_tuser & block_marker_q);
  assign framing_error = error;

  // input buffer, emptied when the frame is killed
  always_ff @(posedge clk) begin
    if (!rst_n || frame_kill) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_q[0] <= '0;
      buffer_q[1] <= '0;
    end else begin
      if (pop) begin
        buffer_q[0] <= buffer_q[1];
      end
      if (keep) begin
        buffer_q[1'(count_q - 2'(pop))] <= '{data: mv_tdata, place: '{band: band_pos, ram: ram_pos, beat: beat_pos, row_end: row_end}};
      end
    end
  end

  // rescale, one multiplier an axis and two vectors a beat
  logic        advance;
  logic        feed;
  logic        feed_second_q;
  logic        feed_allowed;
  logic [31:0] feed_vector;

  logic        r1_valid_q;
  logic        r1_second_q;
  place_t      r1_place_q;
  logic [15:0] r1_size_q [2];
  logic        r1_negative_q [2];
  logic        r2_valid_q;
  logic        r2_second_q;
  place_t      r2_place_q;
  logic [23:0] r2_low_q [2];
  logic [23:0] r2_high_q [2];
  logic        r2_negative_q [2];
  logic        r3_valid_q;
  logic        r3_second_q;
  place_t      r3_place_q;
  logic [6:0]  r3_size_q [2];
  logic        r3_negative_q [2];
  logic [31:0] low_vector_q;
  logic [15:0] result [2];

  logic        wr_pending_q;
  logic [1:0]  wr_ram_q;
  logic [7:0]  wr_addr_q;
  logic [63:0] wr_data_q;
  logic        wr_row_end_q;
  logic        wr_fire;
  logic [7:0]  rows_ready_q;

  assign wr_fire      = wr_pending_q & (((wr_ram_q == 2'd0) & vec_wr_ready[0])
                                        | ((wr_ram_q == 2'd1) & vec_wr_ready[1])
                                        | ((wr_ram_q == 2'd2) & vec_wr_ready[2]));
  assign advance      = !wr_pending_q | wr_fire;
  assign feed_allowed = (count_q != 2'd0) & ((7'(buffer_q[0].place.band) < 7'(sub_rows_done) + 7'd2));
  assign feed         = advance & feed_allowed;
  assign pop          = feed & feed_second_q;
  assign feed_vector  = feed_second_q ? buffer_q[0].data[63:32] : buffer_q[0].data[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n || frame_kill) begin
      feed_second_q <= 1'b0;
    end else if (feed) begin
      feed_second_q <= !feed_second_q;
    end
  end

  // stage 1: magnitudes
  always_ff @(posedge clk) begin
    if (!rst_n || frame_kill) begin
      r1_valid_q       <= 1'b0;
      r1_second_q      <= 1'b0;
      r1_place_q       <= '0;
      r1_size_q[0]     <= '0;
      r1_size_q[1]     <= '0;
      r1_negative_q[0] <= 1'b0;
      r1_negative_q[1] <= 1'b0;
    end else if (advance) begin
      r1_valid_q  <= feed;
      r1_second_q <= feed_second_q;
      r1_place_q  <= buffer_q[0].place;
      for (int a = 0; a < 2; a++) begin
        r1_negative_q[a] <= feed_vector[16*a + 15];
        r1_size_q[a]     <= feed_vector[16*a + 15] ? 16'(-feed_vector[16*a +: 16]) : feed_vector[16*a +: 16];
      end
    end
  end

  // stage 2: partial products of the ratio's two bytes
  always_ff @(posedge clk) begin
    if (!rst_n || frame_kill) begin
      r2_valid_q       <= 1'b0;
      r2_second_q      <= 1'b0;
      r2_place_q       <= '0;
      r2_low_q[0]      <= '0;
      r2_low_q[1]      <= '0;
      r2_high_q[0]     <= '0;
      r2_high_q[1]     <= '0;
      r2_negative_q[0] <= 1'b0;
      r2_negative_q[1] <= 1'b0;
    end else if (advance) begin
      r2_valid_q       <= r1_valid_q;
      r2_second_q      <= r1_second_q;
      r2_place_q       <= r1_place_q;
      r2_low_q[0]      <= 24'(r1_size_q[0]) * 24'(frame_ratio_x[7:0]);
      r2_high_q[0]     <= 24'(r1_size_q[0]) * 24'(frame_ratio_x[15:8]);
      r2_low_q[1]      <= 24'(r1_size_q[1]) * 24'(frame_ratio_y[7:0]);
      r2_high_q[1]     <= 24'(r1_size_q[1]) * 24'(frame_ratio_y[15:8]);
      r2_negative_q[0] <= r1_negative_q[0];
      r2_negative_q[1] <= r1_negative_q[1];
    end
  end

  // stage 3: round half away from zero and clamp the magnitude
  always_ff @(posedge clk) begin
    logic [32:0] product;
    logic [16:0] rounded;
    logic [16:0] limit;
    if (!rst_n || frame_kill) begin
      r3_valid_q       <= 1'b0;
      r3_second_q      <= 1'b0;
      r3_place_q       <= '0;
      r3_size_q[0]     <= '0;
      r3_size_q[1]     <= '0;
      r3_negative_q[0] <= 1'b0;
      r3_negative_q[1] <= 1'b0;
    end else if (advance) begin
      r3_valid_q  <= r2_valid_q;
      r3_second_q <= r2_second_q;
      r3_place_q  <= r2_place_q;
      for (int a = 0; a < 2; a++) begin
        limit   = (a == 0) ? 17'd80 : 17'd48;
        product = {1'b0, r2_high_q[a], 8'd0} + 33'(r2_low_q[a]) + 33'd32768;
        rounded = product[32:16];
        r3_size_q[a]     <= (rounded > limit) ? 7'(limit) : 7'(rounded);
        r3_negative_q[a] <= r2_negative_q[a];
      end
    end
  end

  // stage 4: sign, then the word of two vectors
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      result[a] = r3_negative_q[a] ? 16'(-r3_size_q[a]) : 16'(r3_size_q[a]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_kill) begin
      low_vector_q <= '0;
    end else if (advance && r3_valid_q && !r3_second_q) begin
      low_vector_q <= {result[1], result[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_kill) begin
      wr_pending_q <= 1'b0;
      wr_ram_q     <= '0;
      wr_addr_q    <= '0;
      wr_data_q    <= '0;
      wr_row_end_q <= 1'b0;
    end else if (advance && r3_valid_q && r3_second_q) begin
      wr_pending_q <= 1'b1;
      wr_ram_q     <= r3_place_q.ram;
      wr_addr_q    <= (r3_place_q.band[0] ? 8'd120 : 8'd0) + 8'(r3_place_q.beat);
      wr_data_q    <= {result[1], result[0], low_vector_q};
      wr_row_end_q <= r3_place_q.row_end;
    end else if (wr_fire) begin
      wr_pending_q <= 1'b0;
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      vec_wr_en[i] = wr_pending_q & (wr_ram_q == 2'(i));
    end
  end

  assign vec_wr_addr = wr_addr_q;
  assign vec_wr_data = wr_data_q;

  // main rows written in this frame
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      rows_ready_q <= '0;
    end else if (wr_fire && wr_row_end_q) begin
      rows_ready_q <= rows_ready_q + 8'd1;
    end
  end

  assign rows_ready = rows_ready_q;

endmodule
