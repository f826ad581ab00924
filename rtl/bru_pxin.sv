// pixel ingest: framing, tile writes of the four banks and current-row writes

module bru_pxin (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         px_tvalid,
  output logic         px_tready,
  input  logic [127:0] px_tdata,
  input  logic         px_tlast,
  input  logic [1:0]   px_tuser,
  input  logic         frame_start,
  input  logic [6:0]   frame_cols,
  input  logic [5:0]   frame_rows,
  input  logic         frame_kill,
  input  logic         frame_end,
  output logic         framing_error,
  input  logic [11:0]  mb_reads_done,
  output logic [11:0]  mb_ready,
  output logic         bank_wr_en,
  output logic [7:0]   bank_wr_addr,
  output logic [63:0]  bank_wr_data [4],
  input  logic         bank_wr_ready,
  output logic         cur_wr_en,
  output logic [7:0]   cur_wr_addr,
  output logic [127:0] cur_wr_data,
  input  logic         cur_wr_ready
);

  localparam logic [7:0] TILE_BEATS = 8'd192;
  localparam logic [7:0] MB_BEATS   = 8'd208;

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
    logic [127:0] data;
    logic [7:0]   beat;
    logic [11:0]  mb;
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
  logic          marker;
  logic          take;
  logic          marker_held;
  logic          accept_first;
  logic          check_beat;
  logic          keep;
  logic          error;
  logic          tile_beat;
  logic          beat_end;
  logic          frame_last;
  logic [7:0]    beat_q;
  logic [11:0]   mb_q;
  logic [6:0]    col_q;
  logic [5:0]    row_q;
  logic [7:0]    beat_pos;
  logic [11:0]   mb_pos;
  logic [6:0]    col_pos;
  logic [5:0]    row_pos;

  // input buffer
  beat_t         buffer_q [2];
  logic [1:0]    count_q;
  logic [1:0]    count_next;
  logic          pop;

  assign marker      = (px_tuser == 2'd1);
  assign take        = px_tvalid & px_tready;
  assign marker_held = px_tvalid & marker & ready_q & block_marker_q;
  assign dropping    = (state_q == IN_DROP) | (state_q == IN_SKIP_NEXT);

  // killed frames still ahead on the stream, each skipped from its marker to the next
  assign skip_taken  = take & marker & dropping & (skip_q != 3'd0);
  assign skip_marker = skip_taken | (take & marker & (state_q == IN_SKIP_FIRST));

  // the marker beat restarts the counts
  assign accept_first = take & marker & ((state_q == IN_SEEK) | (dropping & (skip_q == 3'd0)));
  assign check_beat   = accept_first | (take & (state_q == IN_DATA));
  assign beat_pos     = accept_first ? 8'd0 : beat_q;
  assign mb_pos       = accept_first ? 12'd0 : mb_q;
  assign col_pos      = accept_first ? 7'd0 : col_q;
  assign row_pos      = accept_first ? 6'd0 : row_q;
  assign tile_beat    = (beat_pos < TILE_BEATS);
  assign beat_end     = (beat_pos == TILE_BEATS - 8'd1) | (beat_pos == MB_BEATS - 8'd1);
  assign frame_last   = (beat_pos == MB_BEATS - 8'd1) & (col_pos == frame_cols - 7'd1) & (row_pos == frame_rows - 6'd1);

  always_comb begin
    error = 1'b0;
    if (check_beat) begin
      if (px_tlast != beat_end) begin
        error = 1'b1;
      end
      if (px_tuser == 2'd3) begin
        error = 1'b1;
      end
      if (tile_beat && px_tuser == 2'd2) begin
        error = 1'b1;
      end
      if (!tile_beat && px_tuser == 2'd0) begin
        error = 1'b1;
      end
    end
    if (state_q == IN_DATA && px_tvalid && marker && ready_q) begin
      error = 1'b1;
    end
  end

  assign keep = check_beat & !error & !frame_kill;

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

    if (error) begin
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
      mb_q           <= '0;
      col_q          <= '0;
      row_q          <= '0;
    end else begin
      state_q        <= state_next;
      pending_q      <= pending_next;
      skip_q         <= skip_next;
      ready_q        <= (count_next <= 2'd1) & (state_next != IN_IDLE) & (state_next != IN_COMPLETE);
      block_marker_q <= (state_next == IN_DATA)
                      | (((state_next == IN_DROP) | (state_next == IN_SKIP_NEXT)) & !pending_next & (skip_next == 3'd0));
      if (keep) begin
        if (beat_pos == MB_BEATS - 8'd1) begin
          beat_q <= '0;
          mb_q   <= mb_pos + 12'd1;
          if (col_pos == frame_cols - 7'd1) begin
            col_q <= '0;
            row_q <= row_pos + 6'd1;
          end else begin
            col_q <= col_pos + 7'd1;
            row_q <= row_pos;
          end
        end else begin
          beat_q <= beat_pos + 8'd1;
          mb_q   <= mb_pos;
          col_q  <= col_pos;
          row_q  <= row_pos;
        end
      end
    end
  end

  assign px_tready     = ready_q & !(marker & block_marker_q);
  assign framing_error = error;

  // input buffer, emptied when the frame is killed
  always_ff @(posedge clk) begin
    if (!rst_n || frame_kill) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
  end

  // plain enables, since keep follows the port within the cycle, too late for a clock gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_q[0] <= '0;
      buffer_q[1] <= '0;
    end else begin
      if (pop) begin
        buffer_q[0] <= buffer_q[1];
      end
      if (keep) begin
        buffer_q[1'(count_q - 2'(pop))] <= '{data: px_tdata, beat: beat_pos, mb: mb_pos};
      end
    end
  end

  // two tile beats make one write of the four banks
  logic [127:0] pair_q;
  logic         pair_clk;
  logic         bank_pending_q;
  logic [7:0]   bank_addr_q;
  logic [255:0] bank_data_q;
  logic         bank_clk;
  logic         bank_fire;
  logic         cur_pending_q;
  logic [7:0]   cur_addr_q;
  logic [127:0] cur_data_q;
  logic         cur_clk;
  logic         cur_last_q;
  logic         cur_fire;
  logic [11:0]  mb_ready_q;
  beat_t        head;
  logic         head_tile;
  logic         head_second;
  logic         buffer_free;
  logic         load_pair;
  logic         load_bank;
  logic         load_cur;

  assign head        = buffer_q[0];
  assign head_tile   = (head.beat < TILE_BEATS);
  assign head_second = head.beat[0];
  assign buffer_free = (head.mb < mb_reads_done + 12'd2);
  assign bank_fire   = bank_pending_q & bank_wr_ready;
  assign cur_fire    = cur_pending_q & cur_wr_ready;

  // a current beat waits for the tile's last bank write, so a counted
  // macroblock has every pixel in place
  assign load_pair = (count_q != 2'd0) & head_tile & !head_second;
  assign load_bank = (count_q != 2'd0) & head_tile & head_second & buffer_free & (!bank_pending_q | bank_fire);
  assign load_cur  = (count_q != 2'd0) & !head_tile & !bank_pending_q & (!cur_pending_q | cur_fire);
  assign pop       = load_pair | load_bank | load_cur;

  bru_icg u_pair_icg (
    .clk     (clk),
    .en      (load_pair | !rst_n),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (!rst_n) begin
      pair_q <= '0;
    end else begin
      pair_q <= head.data;
    end
  end

  bru_icg u_bank_icg (
    .clk     (clk),
    .en      (load_bank | !rst_n),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  // window row beat/4 of buffer mb mod 2, half (beat/2) mod 2
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      bank_addr_q <= '0;
      bank_data_q <= '0;
    end else begin
      bank_addr_q <= (head.mb[0] ? 8'd96 : 8'd0) + {head.beat[7:2], 1'b0} + 8'(head.beat[1]);
      bank_data_q <= {head.data, pair_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_kill) begin
      bank_pending_q <= 1'b0;
    end else if (load_bank) begin
      bank_pending_q <= 1'b1;
    end else if (bank_fire) begin
      bank_pending_q <= 1'b0;
    end
  end

  bru_icg u_cur_icg (
    .clk     (clk),
    .en      (load_cur | !rst_n),
    .test_en (scan_en),
    .gclk    (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    if (!rst_n) begin
      cur_addr_q <= '0;
      cur_data_q <= '0;
      cur_last_q <= 1'b0;
    end else begin
      cur_addr_q <= {head.mb[3:0], head.beat[3:0]};
      cur_data_q <= head.data;
      cur_last_q <= (head.beat == MB_BEATS - 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_kill) begin
      cur_pending_q <= 1'b0;
    end else if (load_cur) begin
      cur_pending_q <= 1'b1;
    end else if (cur_fire) begin
      cur_pending_q <= 1'b0;
    end
  end

  // macroblocks with tile and current block written in this frame
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      mb_ready_q <= '0;
    end else if (cur_fire && cur_last_q) begin
      mb_ready_q <= mb_ready_q + 12'd1;
    end
  end

  assign mb_ready     = mb_ready_q;
  assign bank_wr_en   = bank_pending_q;
  assign bank_wr_addr = bank_addr_q;
  assign cur_wr_en    = cur_pending_q;
  assign cur_wr_addr  = cur_addr_q;
  assign cur_wr_data  = cur_data_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bank_wr_data[i] = bank_data_q[64*i +: 64];
    end
  end

endmodule
