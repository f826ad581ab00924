// unit bench of the vector ingest's frame ends: a kill in the cycle of the marker's take, and frames ended before their markers

module bru_mvin_tb;

  // 1x1 frames: three main rows of three vectors, two beats a row
  localparam logic [6:0] COLS = 7'd1;
  localparam logic [5:0] ROWS = 6'd1;
  localparam int ROW_BEATS   = 2;
  localparam int FRAME_BEATS = 6;

  // ratio 1, under which a component below the clamp keeps its value
  localparam logic [15:0] RATIO = 16'hFFFF;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic        user;
  } beat_t;

  logic         clk;
  logic         rst_n;
  logic         mv_tvalid;
  logic         mv_tready;
  logic [63:0]  mv_tdata;
  logic         mv_tlast;
  logic         mv_tuser;
  logic         frame_start;
  logic         kill_pulse;
  logic         kill_marker;
  logic         frame_kill;
  logic         frame_end;
  logic         framing_error;
  logic [7:0]   rows_ready;
  logic         vec_wr_en [3];
  logic [7:0]   vec_wr_addr;
  logic [63:0]  vec_wr_data;
  logic         vec_wr_ready [3];

  int checks;
  int errors;
  string scenario;

  // source queue, and whether the next marker take must meet a kill
  beat_t       source [$];
  bit          kill_at_marker;
  int          marker_kills;

  // frames whose beats were written since the last clear
  int          written_frames [$];
  int          writes;
  int          errors_seen;

  assign frame_kill = kill_pulse | kill_marker;

  assign vec_wr_ready[0] = 1'b1;
  assign vec_wr_ready[1] = 1'b1;
  assign vec_wr_ready[2] = 1'b1;

  bru_mvin dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .mv_tvalid     (mv_tvalid),
    .mv_tready     (mv_tready),
    .mv_tdata      (mv_tdata),
    .mv_tlast      (mv_tlast),
    .mv_tuser      (mv_tuser),
    .frame_start   (frame_start),
    .frame_cols    (COLS),
    .frame_rows    (ROWS),
    .frame_ratio_x (RATIO),
    .frame_ratio_y (RATIO),
    .frame_kill    (frame_kill),
    .frame_end     (frame_end),
    .framing_error (framing_error),
    .sub_rows_done (6'd0),
    .rows_ready    (rows_ready),
    .vec_wr_en     (vec_wr_en),
    .vec_wr_addr   (vec_wr_addr),
    .vec_wr_data   (vec_wr_data),
    .vec_wr_ready  (vec_wr_ready)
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

  // a frame's beats in the interface's layout: x of each vector is the frame's number, y the beat index
  task automatic queue_frame(input int frame, input int first, input int beats);
    beat_t beat;
    for (int index = first; index < first + beats; index++) begin
      beat.data = {16'(index), 16'(frame), 16'(index), 16'(frame)};
      beat.last = (index % ROW_BEATS == ROW_BEATS - 1);
      beat.user = (index == 0);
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
      mv_tvalid = 1'b0;
    end else if (source.size() > 0) begin
      mv_tvalid = 1'b1;
      {mv_tdata, mv_tlast, mv_tuser} = source[0];
      if (kill_at_marker && mv_tready && mv_tuser) begin
        kill_marker = 1'b1;
        kill_at_marker = 1'b0;
        marker_kills++;
      end
    end else begin
      mv_tvalid = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && mv_tvalid && mv_tready) begin
      void'(source.pop_front());
    end
    if (rst_n && (vec_wr_en[0] || vec_wr_en[1] || vec_wr_en[2])) begin
      writes++;
      note_frame(int'(vec_wr_data[15:0]));
      check(vec_wr_data[15:0] == vec_wr_data[47:32], "a write holds two vectors of one frame");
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
    writes = 0;
  endtask

  task automatic wait_complete(input int limit);
    int guard;
    guard = 0;
    while (rows_ready != 8'd3 && guard < limit) begin
      @(posedge clk);
      guard++;
    end
    check(rows_ready == 8'd3, "the frame's three main rows are written");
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
    queue_frame(1, 0, FRAME_BEATS);
    queue_frame(2, 0, FRAME_BEATS);
    wait (!kill_at_marker);
    repeat (3) @(posedge clk);
    pulse(frame_end);
    repeat (delay) @(posedge clk);
    pulse(frame_start);
    wait_complete(5000);
    check(written_frames.size() == 1 && written_frames[0] == 2,
          $sformatf("only the next frame is written (%0d frames, first %0d)", written_frames.size(),
                    (written_frames.size() > 0) ? written_frames[0] : -1));
    check(writes == FRAME_BEATS, $sformatf("the next frame whole: %0d writes", writes));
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
    queue_frame(10, 0, 3);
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
    queue_frame(10, 3, FRAME_BEATS - 3);
    for (int frame = 0; frame < ended; frame++) begin
      queue_frame(11 + frame, 0, FRAME_BEATS);
    end
    queue_frame(40, 0, FRAME_BEATS);
    wait_complete(20000);
    expected = (ended > 7) ? 11 + 7 : 40;
    check(written_frames.size() == 1 && written_frames[0] == expected,
          $sformatf("frame %0d is written (%0d frames, first %0d)", expected, written_frames.size(),
                    (written_frames.size() > 0) ? written_frames[0] : -1));
    check(writes == FRAME_BEATS, $sformatf("the frame whole: %0d writes", writes));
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
    mv_tvalid = 1'b0;
    mv_tdata = '0;
    mv_tlast = 1'b0;
    mv_tuser = 1'b0;
    frame_start = 1'b0;
    kill_pulse = 1'b0;
    kill_marker = 1'b0;
    frame_end = 1'b0;
    writes = 0;
    errors_seen = 0;

    for (int delay = 0; delay < 8; delay++) begin
      kill_at_marker_take(delay * 37);
    end
    for (int ended = 1; ended <= 8; ended++) begin
      ended_before_markers(ended);
    end
    check(marker_kills == 8, "every kill met a marker's take");

    if (errors == 0) begin
      $display("PASS bru_mvin_tb: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL bru_mvin_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
  end

  initial begin
    #1ms;
    $display("FAIL bru_mvin_tb: watchdog");
    $fatal(1);
  end

endmodule
