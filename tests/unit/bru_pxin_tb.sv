// unit bench of the pixel ingest's frame ends: a kill in the cycle of the marker's take, and frames ended before their markers

module bru_pxin_tb;

  localparam int TILE_BEATS = 192;
  localparam int MB_BEATS   = 208;

  // 1x1 frames, one macroblock each
  localparam logic [6:0] COLS = 7'd1;
  localparam logic [5:0] ROWS = 6'd1;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic [1:0]   user;
  } beat_t;

  logic         clk;
  logic         rst_n;
  logic         px_tvalid;
  logic         px_tready;
  logic [127:0] px_tdata;
  logic         px_tlast;
  logic [1:0]   px_tuser;
  logic         frame_start;
  logic         kill_pulse;
  logic         kill_marker;
  logic         frame_kill;
  logic         frame_end;
  logic         framing_error;
  logic [11:0]  mb_ready;
  logic         bank_wr_en;
  logic [7:0]   bank_wr_addr;
  logic [63:0]  bank_wr_data [4];
  logic         cur_wr_en;
  logic [7:0]   cur_wr_addr;
  logic [127:0] cur_wr_data;

  int checks;
  int errors;
  string scenario;

  // source queue, and whether the next marker take must meet a kill
  beat_t       source [$];
  bit          kill_at_marker;
  int          marker_kills;

  // frames whose beats were written since the last clear
  int          written_frames [$];
  int          bank_writes;
  int          cur_writes;
  int          errors_seen;

  assign frame_kill = kill_pulse | kill_marker;

  bru_pxin dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .px_tvalid     (px_tvalid),
    .px_tready     (px_tready),
    .px_tdata      (px_tdata),
    .px_tlast      (px_tlast),
    .px_tuser      (px_tuser),
    .frame_start   (frame_start),
    .frame_cols    (COLS),
    .frame_rows    (ROWS),
    .frame_kill    (frame_kill),
    .frame_end     (frame_end),
    .framing_error (framing_error),
    .mb_reads_done (12'd0),
    .mb_ready      (mb_ready),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_data  (bank_wr_data),
    .bank_wr_ready (1'b1),
    .cur_wr_en     (cur_wr_en),
    .cur_wr_addr   (cur_wr_addr),
    .cur_wr_data   (cur_wr_data),
    .cur_wr_ready  (1'b1)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0.1f ns (%s): %s", $realtime, scenario, what);
    end
  endtask

  // a frame's beats in the interface's layout, its number and beat index in the top bits
  task automatic queue_frame(input int frame, input int first, input int beats);
    beat_t beat;
    for (int index = first; index < first + beats; index++) begin
      beat.data = {16'(frame), 16'(index), 32'(frame * 7919 + index), 64'(index * 104729)};
      beat.last = (index == TILE_BEATS - 1) || (index == MB_BEATS - 1);
      beat.user = (index == 0) ? 2'd1 : ((index < TILE_BEATS) ? 2'd0 : 2'd2);
      source.push_back(beat);
    end
  endtask

  function automatic void note_frame(input int frame);
    if (written_frames.size() == 0 || written_frames[$] != frame) begin
      written_frames.push_back(frame);
    end
  endfunction

  // source, driven on the falling edge; a kill set here meets the marker's take on the next rising edge
  always @(negedge clk) begin
    kill_marker = 1'b0;
    if (!rst_n) begin
      px_tvalid = 1'b0;
    end else if (source.size() > 0) begin
      px_tvalid = 1'b1;
      {px_tdata, px_tlast, px_tuser} = source[0];
      if (kill_at_marker && px_tready && px_tuser == 2'd1) begin
        kill_marker = 1'b1;
        kill_at_marker = 1'b0;
        marker_kills++;
      end
    end else begin
      px_tvalid = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && px_tvalid && px_tready) begin
      void'(source.pop_front());
    end
    if (rst_n && bank_wr_en) begin
      bank_writes++;
      note_frame(int'(bank_wr_data[3][63:48]));
      check(bank_wr_data[3][63:48] == bank_wr_data[1][63:48], "a bank write holds two beats of one frame");
    end
    if (rst_n && cur_wr_en) begin
      cur_writes++;
      note_frame(int'(cur_wr_data[127:112]));
    end
    if (rst_n && framing_error) begin
      errors_seen++;
    end
  end

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic clear_written;
    written_frames.delete();
    bank_writes = 0;
    cur_writes = 0;
  endtask

  task automatic wait_complete(input int limit);
    int guard;
    guard = 0;
    while (mb_ready != 12'd1 && guard < limit) begin
      @(posedge clk);
      guard++;
    end
    check(mb_ready == 12'd1, "the frame's macroblock is written");
    repeat (4) @(posedge clk);
  endtask

  // rst_n for the minimum length, with the source emptied as a source that shares rst_n is
  task automatic reset_all;
    rst_n = 1'b0;
    source.delete();
    repeat (24) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    clear_written();
    errors_seen = 0;
  endtask

  // The kill meets the take of the frame's own marker, so the frame's data
  // has started: the ingest drops the rest of that frame and keeps the next.
  task automatic kill_at_marker_take(input int delay);
    scenario = $sformatf("kill in the marker's take, next start after %0d cycles", delay);
    reset_all();
    pulse(frame_start);
    kill_at_marker = 1'b1;
    queue_frame(1, 0, MB_BEATS);
    queue_frame(2, 0, MB_BEATS);
    wait (!kill_at_marker);
    repeat (3) @(posedge clk);
    pulse(frame_end);
    repeat (delay) @(posedge clk);
    pulse(frame_start);
    wait_complete(5000);
    check(written_frames.size() == 1 && written_frames[0] == 2,
          $sformatf("only the next frame is written (%0d frames, first %0d)", written_frames.size(),
                    (written_frames.size() > 0) ? written_frames[0] : -1));
    check(bank_writes == TILE_BEATS / 2 && cur_writes == MB_BEATS - TILE_BEATS,
          $sformatf("the next frame whole: %0d bank and %0d current writes", bank_writes, cur_writes));
    check(errors_seen == 0, "no framing error");
    pulse(frame_end);
  endtask

  // A frame runs into its data and is killed; while its beats are still
  // ahead, further frames start and are killed before their markers arrive.
  // The ingest counts up to 7 of them: with 7 the next frame takes its own
  // beats, and with 8 it takes the 8th ended frame's, one frame apart.
  task automatic ended_before_markers(input int ended);
    int expected;
    scenario = $sformatf("%0d frames ended before their markers", ended);
    reset_all();
    pulse(frame_start);
    queue_frame(10, 0, 20);
    wait (source.size() == 0);
    repeat (4) @(posedge clk);
    pulse(kill_pulse);
    pulse(frame_end);
    for (int frame = 0; frame < ended; frame++) begin
      repeat (3) @(posedge clk);
      pulse(frame_start);
      repeat (3) @(posedge clk);
      pulse(kill_pulse);
      pulse(frame_end);
    end
    pulse(frame_start);
    clear_written();
    queue_frame(10, 20, MB_BEATS - 20);
    for (int frame = 0; frame < ended; frame++) begin
      queue_frame(11 + frame, 0, MB_BEATS);
    end
    queue_frame(99, 0, MB_BEATS);
    wait_complete(20000);
    expected = (ended > 7) ? 11 + 7 : 99;
    check(written_frames.size() == 1 && written_frames[0] == expected,
          $sformatf("frame %0d is written (%0d frames, first %0d)", expected, written_frames.size(),
                    (written_frames.size() > 0) ? written_frames[0] : -1));
    check(bank_writes == TILE_BEATS / 2 && cur_writes == MB_BEATS - TILE_BEATS,
          $sformatf("the frame whole: %0d bank and %0d current writes", bank_writes, cur_writes));
    check(errors_seen == 0, "no framing error");
    pulse(frame_end);
  endtask

  initial begin
    checks = 0;
    errors = 0;
    scenario = "";
    kill_at_marker = 1'b0;
    marker_kills = 0;
    rst_n = 1'b0;
    px_tvalid = 1'b0;
    px_tdata = '0;
    px_tlast = 1'b0;
    px_tuser = 2'd0;
    frame_start = 1'b0;
    kill_pulse = 1'b0;
    kill_marker = 1'b0;
    frame_end = 1'b0;
    bank_writes = 0;
    cur_writes = 0;
    errors_seen = 0;

    for (int delay = 0; delay < 8; delay++) begin
      kill_at_marker_take(delay * 37);
    end
    for (int ended = 1; ended <= 8; ended++) begin
      ended_before_markers(ended);
    end
    check(marker_kills == 8, "every kill met a marker's take");

    if (errors == 0) begin
      $display("PASS bru_pxin_tb: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL bru_pxin_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
  end

  initial begin
    #1ms;
    $display("FAIL bru_pxin_tb: watchdog");
    $fatal(1);
  end

endmodule
