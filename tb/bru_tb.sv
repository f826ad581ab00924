`timescale 1ns/1ps
// top-level testbench of bru: case-file streams, register master, scoreboard and port rules

module bru_tb;

  // case file capacity
  localparam int MAX_FRAMES = 64;
  localparam int FRAME_TOKENS = 10;
  localparam int MAX_MV_BEATS = 16384;
  localparam int MAX_PX_BEATS = 65536;
  localparam int MAX_RES_WORDS = 8192;
  localparam int MAX_SLOTS = 256;
  localparam int MAX_ENTRIES = 256;

  // one macroblock on the pixel stream: tile, then current block
  localparam int MB_PX_BEATS = 208;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_EN = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_CHANNEL = 12'h014;
  localparam logic [11:0] REG_FRAME_COLS = 12'h018;
  localparam logic [11:0] REG_FRAME_ROWS = 12'h01C;
  localparam logic [11:0] REG_RATIO_X = 12'h020;
  localparam logic [11:0] REG_RATIO_Y = 12'h024;
  localparam logic [11:0] REG_LAMBDA = 12'h028;
  localparam logic [11:0] REG_MOTION_LEVEL = 12'h02C;
  localparam logic [11:0] REG_MOTION_COUNT = 12'h030;
  localparam int REG_COUNT = 13;
  localparam int INDEX_MOTION_LEVEL = 11;
  localparam int INDEX_MOTION_COUNT = 12;
  localparam logic [31:0] ID_VALUE = 32'h4252_5503;
  localparam logic [31:0] MOTION_LEVEL_RESET = 32'h3FFFF;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_ABORT = 32'h2;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_ERROR = 32'h2;
  localparam logic [31:0] IRQ_MOTION = 32'h4;
  localparam logic [31:0] IRQ_ALL = 32'h7;

  // hclk periods that a run may take; the ratio run's second half runs at 0.61 ns
  localparam real HCLK_MIN_NS = 0.6;
  localparam real HCLK_MAX_NS = 10.0;

  // minimum reset length of the interface description
  localparam int RESET_CLK_CYCLES = 24;
  localparam int RESET_HCLK_CYCLES = 8;

  // how a started frame may end
  localparam int POLICY_CLEAN = 0;
  localparam int POLICY_ERROR = 1;
  localparam int POLICY_CUT = 2;
  // ended at a point that may follow the start of the last macroblock: any prefix of the words, all of
  // them included, then the terminating word
  localparam int POLICY_CUT_LATE = 3;

  localparam int STATE_OPEN = 0;
  localparam int STATE_CLEAN = 1;
  localparam int STATE_TERMINATED = 2;
  localparam int STATE_LOST = 3;

  // random streams
  localparam int RNG_PASS = 0;
  localparam int RNG_MV = 1;
  localparam int RNG_PX = 2;
  localparam int RNG_SINK = 3;
  localparam int RNG_RUN = 4;
  localparam int RNG_AHB = 5;
  localparam int RNG_COUNT = 6;

  localparam int STREAM_MV = 0;
  localparam int STREAM_PX = 1;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic [255:0] pt_in_data;
  logic [31:0] pt_in_strb;
  logic [7:0] pt_in_ctrl;
  wire [255:0] pt_out_data;
  wire [31:0] pt_out_strb;
  wire [7:0] pt_out_ctrl;

  logic mv_offer = 1'b0;
  wire mv_tvalid = mv_offer & rst_n;
  wire mv_tready;
  logic [63:0] mv_tdata = '0;
  logic mv_tlast = 1'b0;
  logic mv_tuser = 1'b0;

  logic px_offer = 1'b0;
  wire px_tvalid = px_offer & rst_n;
  wire px_tready;
  logic [127:0] px_tdata = '0;
  logic px_tlast = 1'b0;
  logic [1:0] px_tuser = '0;

  wire res_valid;
  logic res_ready = 1'b0;
  wire [63:0] res_data;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic other_slave_wait = 1'b0;
  wire ahb_hreadyout;
  wire ahb_hready = ahb_hreadyout & ~other_slave_wait;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire ahb_irq;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  bru dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .pt_in_data(pt_in_data),
    .pt_in_strb(pt_in_strb),
    .pt_in_ctrl(pt_in_ctrl),
    .pt_out_data(pt_out_data),
    .pt_out_strb(pt_out_strb),
    .pt_out_ctrl(pt_out_ctrl),
    .mv_tvalid(mv_tvalid),
    .mv_tready(mv_tready),
    .mv_tdata(mv_tdata),
    .mv_tlast(mv_tlast),
    .mv_tuser(mv_tuser),
    .px_tvalid(px_tvalid),
    .px_tready(px_tready),
    .px_tdata(px_tdata),
    .px_tlast(px_tlast),
    .px_tuser(px_tuser),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  string case_name = "";
  string case_folder = "";
  int seed = 1;
  real clk_period_ns = 0.943;
  real hclk_period_ns = 2.5;
  real hclk_phase_ns = 0.3;
  real mb_cycles_limit = 400.0;
  bit settings_ready = 1'b0;
  real watchdog_ns = 0.0;

  // verdict
  int error_count = 0;
  string scenario_name = "";
  longint words_compared = 0;
  longint pass_checks = 0;
  bit run_finished = 1'b0;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    if (run_finished) return;
    error_count++;
    if (scenario_name != "") message = {scenario_name, ": ", message};
    if (error_count <= 25) $display("BENCH ERROR at %s: %s", now_text(), message);
    if (error_count == 25) $display("BENCH ERROR: further errors are counted, not printed");
  endfunction

  function automatic void note(string message);
    $display("bench %s: %s", now_text(), message);
  endfunction

  // random numbers, one xorshift stream per process
  logic [63:0] rng_state [RNG_COUNT];

  function automatic logic [63:0] rng_next(int stream);
    logic [63:0] value;
    value = rng_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    rng_state[stream] = value;
    return value;
  endfunction

  function automatic int rng_below(int stream, int limit);
    if (limit <= 1) return 0;
    return int'(rng_next(stream) % 64'(limit));
  endfunction

  // clocks; the bench samples 10 ps before each rising edge and drives 10 ps after it, so that no
  // input changes in the time step of an edge in any simulator
  localparam real SAMPLE_LEAD_NS = 0.01;
  localparam real DRIVE_DELAY_NS = 0.02;
  event clk_sample;
  event hclk_sample;

  initial begin : compute_clock
    real high_ns;
    wait (settings_ready);
    forever begin
      high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
      #(clk_period_ns - high_ns - SAMPLE_LEAD_NS);
      -> clk_sample;
      #(SAMPLE_LEAD_NS);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // hclk_period_ns may change between frames; the phase to clk is arbitrary
  initial begin : fabric_clock
    real high_ns;
    wait (settings_ready);
    #(hclk_phase_ns);
    forever begin
      high_ns = $floor(hclk_period_ns * 500.0) / 1000.0;
      #(hclk_period_ns - high_ns - SAMPLE_LEAD_NS);
      -> hclk_sample;
      #(SAMPLE_LEAD_NS);
      hclk = 1'b1;
      #(high_ns);
      hclk = 1'b0;
    end
  end

  longint clk_cycles = 0;
  realtime clk_rise_ns = 0.0;
  longint hclk_cycles = 0;
  realtime hclk_rise_ns = 0.0;

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    clk_rise_ns <= $realtime;
  end

  always @(posedge hclk) begin
    hclk_cycles <= hclk_cycles + 1;
    hclk_rise_ns <= $realtime;
  end

  // case files
  // one frame more than the case holds, for a frame that the bench generates
  logic [31:0] frame_words [FRAME_TOKENS * (MAX_FRAMES + 1)];
  logic [65:0] mv_beats [MAX_MV_BEATS];
  logic [130:0] px_beats [MAX_PX_BEATS];
  logic [63:0] res_words [MAX_RES_WORDS];
  logic [31:0] case_counts [4];
  int frame_count = 0;
  int mv_count = 0;
  int px_count = 0;
  int res_count = 0;
  int frame_res_first [MAX_FRAMES];
  int frame_mv_first [MAX_FRAMES];
  int frame_mv_length [MAX_FRAMES];
  int frame_px_first [MAX_FRAMES];
  int frame_px_length [MAX_FRAMES];
  int case_macroblocks = 0;

  function automatic int frame_channel(int frame);
    return int'(frame_words[FRAME_TOKENS * frame][3:0]);
  endfunction

  function automatic int frame_cols(int frame);
    return int'(frame_words[FRAME_TOKENS * frame + 1]);
  endfunction

  function automatic int frame_rows(int frame);
    return int'(frame_words[FRAME_TOKENS * frame + 2]);
  endfunction

  function automatic int frame_level(int frame);
    return int'(frame_words[FRAME_TOKENS * frame + 6]);
  endfunction

  function automatic int frame_listed_words(int frame);
    return int'(frame_words[FRAME_TOKENS * frame + 7]);
  endfunction

  function automatic int frame_kind(int frame);
    return int'(frame_words[FRAME_TOKENS * frame + 8]);
  endfunction

  function automatic int frame_motion_count(int frame);
    return int'(frame_words[FRAME_TOKENS * frame + 9]);
  endfunction

  function automatic int frame_macroblocks(int frame);
    return frame_cols(frame) * frame_rows(frame);
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // true when the case files are complete and consistent
  function automatic bit load_case();
    string names [5];
    int markers;
    int listed;
    int expected_mv;
    int rows;
    int cols;
    names = '{"count.hex", "frames.hex", "mv.hex", "px.hex", "res.hex"};
    foreach (names[index]) begin
      if (!file_exists({case_folder, "/", names[index]})) begin
        fail($sformatf("case file %s/%s is missing", case_folder, names[index]));
        return 1'b0;
      end
    end
    $readmemh({case_folder, "/count.hex"}, case_counts);
    frame_count = int'(case_counts[0]);
    mv_count = int'(case_counts[1]);
    px_count = int'(case_counts[2]);
    res_count = int'(case_counts[3]);
    if (frame_count < 1 || frame_count > MAX_FRAMES || mv_count < 1 || mv_count > MAX_MV_BEATS
        || px_count < 1 || px_count > MAX_PX_BEATS || res_count < 1 || res_count > MAX_RES_WORDS) begin
      fail($sformatf("case %s: counts %0d frames, %0d mv beats, %0d px beats, %0d words are out of range",
                     case_name, frame_count, mv_count, px_count, res_count));
      return 1'b0;
    end
    $readmemh({case_folder, "/frames.hex"}, frame_words, 0, FRAME_TOKENS * frame_count - 1);
    $readmemh({case_folder, "/mv.hex"}, mv_beats, 0, mv_count - 1);
    $readmemh({case_folder, "/px.hex"}, px_beats, 0, px_count - 1);
    $readmemh({case_folder, "/res.hex"}, res_words, 0, res_count - 1);

    // frames split at the stream markers
    markers = 0;
    for (int beat = 0; beat < mv_count; beat++) begin
      if (mv_beats[beat][65]) begin
        if (markers < frame_count) frame_mv_first[markers] = beat;
        markers++;
      end
    end
    if (markers != frame_count || frame_mv_first[0] != 0) begin
      fail($sformatf("case %s: %0d vector markers for %0d frames", case_name, markers, frame_count));
      return 1'b0;
    end
    markers = 0;
    for (int beat = 0; beat < px_count; beat++) begin
      if (px_beats[beat][130:129] == 2'd1) begin
        if (markers < frame_count) frame_px_first[markers] = beat;
        markers++;
      end
    end
    if (markers != frame_count || frame_px_first[0] != 0) begin
      fail($sformatf("case %s: %0d pixel markers for %0d frames", case_name, markers, frame_count));
      return 1'b0;
    end
    listed = 0;
    case_macroblocks = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      frame_mv_length[frame] = (frame + 1 < frame_count ? frame_mv_first[frame + 1] : mv_count) - frame_mv_first[frame];
      frame_px_length[frame] = (frame + 1 < frame_count ? frame_px_first[frame + 1] : px_count) - frame_px_first[frame];
      frame_res_first[frame] = listed;
      listed += frame_listed_words(frame);
      cols = frame_cols(frame);
      rows = frame_rows(frame);
      case_macroblocks += cols * rows;
      if (cols < 1 || cols > 80 || rows < 1 || rows > 45 || frame_kind(frame) > 2) begin
        fail($sformatf("case %s frame %0d: size %0dx%0d or kind %0d is not valid", case_name, frame, cols, rows,
                       frame_kind(frame)));
        return 1'b0;
      end
      expected_mv = 3 * rows * ((3 * cols + 1) / 2);
      if (frame_kind(frame) != 1 && (frame_listed_words(frame) != cols * rows || frame_mv_length[frame] != expected_mv
          || frame_px_length[frame] != cols * rows * MB_PX_BEATS)) begin
        fail($sformatf("case %s frame %0d: %0d words, %0d mv beats, %0d px beats do not fit %0dx%0d", case_name, frame,
                       frame_listed_words(frame), frame_mv_length[frame], frame_px_length[frame], cols, rows));
        return 1'b0;
      end
    end
    if (listed != res_count) begin
      fail($sformatf("case %s: frames list %0d words, res.hex holds %0d", case_name, listed, res_count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // generated frame: random vectors and pixels in the layout of the interface description, so that every
  // macroblock's cost lies far above a level of a few thousand
  int generated_frame = -1;

  function automatic logic [63:0] mix64(logic [63:0] value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [130:0] generated_beat(int stream, int offset);
    int row_beats;
    int beat;
    logic [130:0] bits;
    row_beats = (3 * frame_cols(generated_frame) + 1) / 2;
    if (stream == STREAM_MV) begin
      bits = '0;
      bits[63:0] = mix64(64'(2 * offset + 1));
      bits[64] = (offset % row_beats) == row_beats - 1;
      bits[65] = offset == 0;
      return bits;
    end
    beat = offset % MB_PX_BEATS;
    bits[63:0] = mix64(64'(4 * offset + 2));
    bits[127:64] = mix64(64'(4 * offset + 3));
    bits[128] = beat == 191 || beat == MB_PX_BEATS - 1;
    bits[130:129] = beat >= 192 ? 2'd2 : (offset == 0 ? 2'd1 : 2'd0);
    return bits;
  endfunction

  // schedule: the frames that the sources send, in order
  int slot_frame [MAX_SLOTS];
  // first beat that the sources send of each slot; past 0, the slot is a frame's tail with no marker
  int slot_first [2][MAX_SLOTS];
  longint slot_marker_cycle [2][MAX_SLOTS];
  int slot_count = 0;

  function automatic int add_slot(int frame);
    if (slot_count >= MAX_SLOTS) begin
      fail("schedule full");
      return MAX_SLOTS - 1;
    end
    slot_frame[slot_count] = frame;
    for (int stream = 0; stream < 2; stream++) slot_first[stream][slot_count] = 0;
    for (int stream = 0; stream < 2; stream++) slot_marker_cycle[stream][slot_count] = -1;
    slot_count++;
    return slot_count - 1;
  endfunction

  // stream sources
  int source_slot [2];
  int source_offset [2];
  int source_hold_slot [2];
  int source_hold_offset [2];
  int source_gap_percent [2];
  int source_pause_rate [2];
  longint source_pause_until [2];
  longint source_taken [2];

  function automatic string stream_label(int stream);
    if (stream == STREAM_MV) return "vector";
    return "pixel";
  endfunction

  function automatic int slot_length(int stream, int slot);
    return stream == STREAM_MV ? frame_mv_length[slot_frame[slot]] : frame_px_length[slot_frame[slot]];
  endfunction

  function automatic bit source_has_beat(int stream);
    if (source_slot[stream] >= slot_count) return 1'b0;
    if (source_slot[stream] == source_hold_slot[stream] && source_offset[stream] >= source_hold_offset[stream]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [130:0] source_beat(int stream);
    int frame;
    frame = slot_frame[source_slot[stream]];
    if (frame == generated_frame) return generated_beat(stream, source_offset[stream]);
    if (stream == STREAM_MV) return 131'(mv_beats[frame_mv_first[frame] + source_offset[stream]]);
    return px_beats[frame_px_first[frame] + source_offset[stream]];
  endfunction

  function automatic void source_advance(int stream);
    if (source_offset[stream] == 0) slot_marker_cycle[stream][source_slot[stream]] = clk_cycles;
    source_taken[stream]++;
    source_offset[stream]++;
    if (source_offset[stream] >= slot_length(stream, source_slot[stream])) begin
      source_slot[stream]++;
      source_offset[stream] = source_slot[stream] < slot_count ? slot_first[stream][source_slot[stream]] : 0;
    end
  endfunction

  // random gaps and long pauses; none while source_eager is set
  bit source_eager = 1'b0;

  function automatic bit source_may_offer(int stream, int rng);
    if (source_eager) return 1'b1;
    if (clk_cycles < source_pause_until[stream]) return 1'b0;
    if (source_pause_rate[stream] > 0 && rng_below(rng, 100000) < source_pause_rate[stream]) begin
      source_pause_until[stream] = clk_cycles + 200 + longint'(rng_below(rng, 3000));
      return 1'b0;
    end
    return rng_below(rng, 100) >= source_gap_percent[stream];
  endfunction

  function automatic void source_hold(int stream, int slot, int offset);
    source_hold_slot[stream] = slot;
    source_hold_offset[stream] = offset;
  endfunction

  function automatic void source_release(int stream);
    source_hold_slot[stream] = -1;
  endfunction

  // a source that shares rst_n starts again at a frame marker, since the reset discards the beats held in the
  // input register
  function automatic void source_restart(int slot);
    for (int stream = 0; stream < 2; stream++) begin
      source_slot[stream] = slot;
      source_offset[stream] = 0;
    end
  endfunction

  function automatic void source_traffic(int gap_percent, int pause_rate);
    for (int stream = 0; stream < 2; stream++) begin
      source_gap_percent[stream] = gap_percent;
      source_pause_rate[stream] = pause_rate;
    end
  endfunction

  // vector port rate, at most ceil(n / 2) + 2 beats in any n consecutive cycles. With g = 2 x beat number - cycle,
  // twice the beats over ceil(n / 2) in the window from an earlier take to this one is the growth of g since that
  // take, plus 1 where the two cycles differ in parity
  longint mv_rate_floor [2];
  bit mv_rate_seen [2] = '{1'b0, 1'b0};
  longint mv_rate_worst = 0;

  function automatic void check_vector_rate();
    longint g;
    longint excess;
    int parity;
    g = 2 * (source_taken[STREAM_MV] - 1) - clk_cycles;
    parity = int'(clk_cycles % 2);
    if (!mv_rate_seen[parity] || g < mv_rate_floor[parity]) mv_rate_floor[parity] = g;
    mv_rate_seen[parity] = 1'b1;
    excess = g - mv_rate_floor[parity];
    if (mv_rate_seen[1 - parity] && g - mv_rate_floor[1 - parity] + 1 > excess) excess = g - mv_rate_floor[1 - parity] + 1;
    if (excess > 4)
      fail($sformatf("vector stream: more than ceil(n / 2) + 2 beats taken in a window of n cycles ending in cycle %0d",
                     clk_cycles));
    if (excess > mv_rate_worst) mv_rate_worst = excess;
  endfunction

  // an offered beat stays, unchanged, until it is taken; idle cycles carry random data
  always @(clk_sample) begin : vector_source
    logic [130:0] beat;
    logic [191:0] junk;
    bit taken;
    bit offer;
    taken = rst_n && mv_tvalid && mv_tready === 1'b1;
    if (taken) begin
      source_advance(STREAM_MV);
      check_vector_rate();
    end
    if (!rst_n || !mv_offer || taken) begin
      offer = source_has_beat(STREAM_MV) && (!rst_n || source_may_offer(STREAM_MV, RNG_MV));
      junk = {rng_next(RNG_MV), rng_next(RNG_MV), rng_next(RNG_MV)};
      beat = offer ? source_beat(STREAM_MV) : junk[130:0];
      #(DRIVE_DELAY_NS);
      mv_offer = offer;
      mv_tuser = beat[65];
      mv_tlast = beat[64];
      mv_tdata = beat[63:0];
    end
  end

  always @(clk_sample) begin : pixel_source
    logic [130:0] beat;
    logic [191:0] junk;
    bit taken;
    bit offer;
    taken = rst_n && px_tvalid && px_tready === 1'b1;
    if (taken) source_advance(STREAM_PX);
    if (!rst_n || !px_offer || taken) begin
      offer = source_has_beat(STREAM_PX) && (!rst_n || source_may_offer(STREAM_PX, RNG_PX));
      junk = {rng_next(RNG_PX), rng_next(RNG_PX), rng_next(RNG_PX)};
      beat = offer ? source_beat(STREAM_PX) : junk[130:0];
      #(DRIVE_DELAY_NS);
      px_offer = offer;
      px_tuser = beat[130:129];
      px_tlast = beat[128];
      px_tdata = beat[127:0];
    end
  end

  // result sink
  int sink_ready_percent = 100;
  int sink_low_rate = 0;
  bit sink_force_low = 1'b0;
  longint sink_low_until = 0;

  always @(clk_sample) begin : result_sink
    bit ready;
    if (sink_force_low || clk_cycles < sink_low_until) begin
      ready = 1'b0;
    end else if (sink_low_rate > 0 && rng_below(RNG_SINK, 100000) < sink_low_rate) begin
      sink_low_until = clk_cycles + 1700 + longint'(rng_below(RNG_SINK, 4000));
      ready = 1'b0;
    end else begin
      ready = rng_below(RNG_SINK, 100) < sink_ready_percent;
    end
    #(DRIVE_DELAY_NS);
    res_ready = ready;
  end

  function automatic void sink_traffic(int ready_percent, int low_rate);
    sink_ready_percent = ready_percent;
    sink_low_rate = low_rate;
    sink_low_until = 0;
  endfunction

  // register model, read by the scoreboard for the level that a START captures
  logic [31:0] reg_model [REG_COUNT];

  // scoreboard: one entry for each accepted START, in order
  int entry_slot [MAX_ENTRIES];
  int entry_policy [MAX_ENTRIES];
  int entry_state [MAX_ENTRIES];
  int entry_words [MAX_ENTRIES];
  // MOTION_LEVEL captured by the START, and the frame's ordinary words whose cost lies above it
  int entry_level [MAX_ENTRIES];
  int entry_motion [MAX_ENTRIES];
  longint entry_first_cycle [MAX_ENTRIES];
  longint entry_last_cycle [MAX_ENTRIES];
  int entry_count = 0;
  int entry_current = 0;
  int mismatch_count = 0;

  function automatic string describe_word(logic [63:0] word);
    return $sformatf("%016h (x %0d y %0d cost %0d candidate %0d column %0d row %0d channel %0d first %0d last %0d error %0d spare %0h)",
                     word, $signed(word[9:0]), $signed(word[19:10]), word[37:20], word[39:38], word[46:40], word[52:47],
                     word[56:53], word[57], word[58], word[59], word[63:60]);
  endfunction

  function automatic logic [63:0] terminating_word(int frame, bit first);
    logic [63:0] word;
    word = '0;
    word[39:38] = 2'd3;
    word[56:53] = frame_words[FRAME_TOKENS * frame][3:0];
    word[57] = first;
    word[58] = 1'b1;
    word[59] = 1'b1;
    return word;
  endfunction

  function automatic void close_entry(int entry, int state);
    string how;
    entry_state[entry] = state;
    if (entry == entry_current) entry_current++;
    case (state)
      STATE_CLEAN: how = "ended normally";
      STATE_TERMINATED: how = "ended by a terminating word";
      default: how = "lost to rst_n";
    endcase
    note($sformatf("frame %0d (slot %0d, case frame %0d, %0dx%0d) %s after %0d ordinary words", entry, entry_slot[entry],
                   slot_frame[entry_slot[entry]], frame_cols(slot_frame[entry_slot[entry]]),
                   frame_rows(slot_frame[entry_slot[entry]]), how, entry_words[entry]));
  endfunction

  function automatic int open_entry(int slot, int policy);
    int entry;
    entry = entry_count;
    if (entry >= MAX_ENTRIES) begin
      fail("too many frames for the scoreboard");
      return MAX_ENTRIES - 1;
    end
    entry_slot[entry] = slot;
    entry_policy[entry] = policy;
    entry_state[entry] = STATE_OPEN;
    entry_words[entry] = 0;
    entry_level[entry] = int'(reg_model[INDEX_MOTION_LEVEL]);
    entry_motion[entry] = 0;
    entry_first_cycle[entry] = 0;
    entry_last_cycle[entry] = 0;
    entry_count++;
    return entry;
  endfunction

  function automatic void report_mismatch(int entry, int index, logic [63:0] word, logic [63:0] expected, string what);
    mismatch_count++;
    fail($sformatf("frame %0d (case frame %0d, slot %0d) word %0d: %s\n  got      %s\n  expected %s", entry,
                   slot_frame[entry_slot[entry]], entry_slot[entry], index, what, describe_word(word),
                   describe_word(expected)));
  endfunction

  // a generated frame has no model words: position, channel and flags are known, the search is not
  localparam logic [63:0] GENERATED_KNOWN = 64'hFFFF_FF00_0000_0000;
  localparam int COST_LIMIT = 85170;

  function automatic void score_generated_word(int entry, logic [63:0] word);
    int frame;
    int index;
    logic [63:0] known;
    frame = slot_frame[entry_slot[entry]];
    index = entry_words[entry];
    known = '0;
    known[46:40] = 7'(index % frame_cols(frame));
    known[52:47] = 6'(index / frame_cols(frame));
    known[56:53] = 4'(frame_channel(frame));
    known[57] = index == 0;
    known[58] = index == frame_macroblocks(frame) - 1;
    if ((word & GENERATED_KNOWN) !== known || word[39:38] == 2'd3 || int'(word[37:20]) > COST_LIMIT)
      report_mismatch(entry, index, word, known, "position, channel or flags wrong, or cost over 85,170");
  endfunction

  function automatic void score_word(logic [63:0] word);
    int entry;
    int frame;
    int allowed;
    int total;
    logic [63:0] expected;
    words_compared++;
    if (entry_current >= entry_count) begin
      fail($sformatf("a result word with no frame running: %s", describe_word(word)));
      return;
    end
    entry = entry_current;
    frame = slot_frame[entry_slot[entry]];
    total = frame_macroblocks(frame);
    allowed = entry_policy[entry] == POLICY_ERROR ? frame_listed_words(frame) : total;
    if (entry_words[entry] == 0) entry_first_cycle[entry] = clk_cycles;
    entry_last_cycle[entry] = clk_cycles;
    if (word[39:38] == 2'd3) begin
      expected = terminating_word(frame, entry_words[entry] == 0);
      if (entry_policy[entry] == POLICY_CLEAN)
        report_mismatch(entry, entry_words[entry], word, res_words[frame_res_first[frame] + entry_words[entry]],
                        "terminating word in a frame that ends normally");
      else if (word !== expected)
        report_mismatch(entry, entry_words[entry], word, expected, "terminating word of the wrong form");
      close_entry(entry, STATE_TERMINATED);
      return;
    end
    if (entry_words[entry] >= allowed) begin
      report_mismatch(entry, entry_words[entry], word, terminating_word(frame, 1'b0),
                      $sformatf("more than %0d ordinary words", allowed));
    end else if (frame == generated_frame) begin
      score_generated_word(entry, word);
    end else begin
      expected = res_words[frame_res_first[frame] + entry_words[entry]];
      if (word !== expected) report_mismatch(entry, entry_words[entry], word, expected, "mismatch");
    end
    if (int'(word[37:20]) > entry_level[entry]) entry_motion[entry]++;
    entry_words[entry]++;
    if (entry_words[entry] == total && entry_policy[entry] != POLICY_ERROR && entry_policy[entry] != POLICY_CUT_LATE) begin
      if (entry_policy[entry] == POLICY_CUT) fail($sformatf("frame %0d ended normally after it was cut", entry));
      close_entry(entry, STATE_CLEAN);
    end
  endfunction

  // result port rules and compute-reset outputs
  bit result_waiting = 1'b0;
  logic [63:0] result_waiting_word = '0;
  bit compute_reset_since_edge = 1'b0;
  bit rst_n_at_last_edge = 1'b1;
  longint compute_release_edges = 0;

  always @(negedge rst_n) compute_reset_since_edge = 1'b1;

  always @(clk_sample) begin : result_monitor
    if (!rst_n_at_last_edge) begin
      if (mv_tready !== 1'b0 || px_tready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("in compute reset: mv_tready %b px_tready %b res_valid %b, not 0", mv_tready, px_tready, res_valid));
    end else if (compute_release_edges > 2 && $isunknown({mv_tready, px_tready, res_valid})) begin
      fail($sformatf("unknown stream control: mv_tready %b px_tready %b res_valid %b", mv_tready, px_tready, res_valid));
    end
    if (result_waiting && !compute_reset_since_edge) begin
      if (res_valid !== 1'b1) fail("res_valid fell before its word was taken");
      else if (res_data !== result_waiting_word)
        fail($sformatf("res_data changed while waiting: %016h, then %016h", result_waiting_word, res_data));
    end
    if (rst_n && res_valid === 1'b1 && res_ready) begin
      if ($isunknown(res_data)) fail("unknown res_data taken");
      score_word(res_data);
    end
    result_waiting = rst_n && res_valid === 1'b1 && !res_ready;
    result_waiting_word = res_data;
    compute_reset_since_edge = 1'b0;
    rst_n_at_last_edge = rst_n;
    compute_release_edges = rst_n ? compute_release_edges + 1 : 0;
  end

  // pass-through: the output of each edge is the input of two edges before
  logic [295:0] pass_stage1 = '0;
  logic [295:0] pass_stage2 = '0;
  longint pass_edges = 0;

  function automatic logic [295:0] pass_random();
    logic [319:0] bits;
    for (int part = 0; part < 5; part++) bits[64 * part +: 64] = rng_next(RNG_PASS);
    return bits[295:0];
  endfunction

  always @(clk_sample) begin : pass_through_check
    logic [295:0] next_input;
    if (pass_edges >= 2) begin
      pass_checks++;
      if ({pt_out_data, pt_out_strb, pt_out_ctrl} !== pass_stage2)
        fail($sformatf("pass-through: ctrl %02h strb %08h data[63:0] %016h, expected ctrl %02h strb %08h data[63:0] %016h",
                       pt_out_ctrl, pt_out_strb, pt_out_data[63:0], pass_stage2[7:0], pass_stage2[39:8],
                       pass_stage2[103:40]));
    end
    pass_stage2 = pass_stage1;
    pass_stage1 = {pt_in_data, pt_in_strb, pt_in_ctrl};
    pass_edges++;
    next_input = pass_random();
    #(DRIVE_DELAY_NS);
    {pt_in_data, pt_in_strb, pt_in_ctrl} = next_input;
  end

  // register slave rules
  bit hresetn_at_last_edge = 1'b1;
  longint fabric_release_edges = 0;

  // a data phase that follows no transfer ends at once, as AHB-Lite has it
  bit data_phase_of_transfer = 1'b0;

  always @(hclk_sample) begin : ahb_monitor
    if (hclk_cycles >= 2) begin
      if (ahb_hresp !== 1'b0) fail($sformatf("ahb_hresp %b, not OKAY", ahb_hresp));
      if (!hresetn_at_last_edge && ahb_hreadyout !== 1'b1) fail("ahb_hreadyout not 1 in fabric reset");
      if (fabric_release_edges > 2 && $isunknown({ahb_hreadyout, ahb_irq})) fail("unknown ahb_hreadyout or ahb_irq");
      if (fabric_release_edges > 2 && !data_phase_of_transfer && ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout 0 in a data phase that follows no transfer");
    end
    if (!hresetn) data_phase_of_transfer = 1'b0;
    else if (ahb_hready === 1'b1) data_phase_of_transfer = ahb_hsel && ahb_htrans[1];
    hresetn_at_last_edge = hresetn;
    fabric_release_edges = hresetn ? fabric_release_edges + 1 : 0;
  end

  // ahb_irq combines register outputs, so it changes only in the time step of a rising edge of hclk
  realtime hclk_edge_ns = -1.0;
  bit irq_change_reported = 1'b0;

  always @(posedge hclk) hclk_edge_ns = $realtime;

  always @(ahb_irq) begin : irq_edge_rule
    if (hclk_cycles >= 2 && $realtime != hclk_edge_ns && !irq_change_reported) begin
      fail($sformatf("ahb_irq changed to %b at %0.3f ns, not on a rising edge of hclk", ahb_irq, $realtime));
      irq_change_reported = 1'b1;
    end
  end

  // ahb_irq at hresetn's assertion: the registers clear through D, so a 1 holds until the first hclk edge and is 0
  // from that edge on, whichever bit raised it
  longint fabric_irq_falls = 0;

  always @(negedge hresetn) begin : fabric_reset_irq
    longint edge_count;
    bit held;
    if (settings_ready && ahb_irq === 1'b1) begin
      edge_count = hclk_cycles;
      @(hclk_sample);
      held = hclk_cycles != edge_count || ahb_irq === 1'b1;
      if (!held) fail("ahb_irq fell before the first hclk edge after hresetn fell");
      if (hclk_cycles == edge_count) @(hclk_sample);
      if (ahb_irq !== 1'b0) fail($sformatf("ahb_irq %b after the first hclk edge of hresetn, not 0", ahb_irq));
      else if (held) fabric_irq_falls++;
    end
  end

  // a point at least a fifth of a period from every rising edge of both clocks
  task automatic wait_quiet();
    real since_clk;
    real since_hclk;
    forever begin
      since_clk = $realtime - clk_rise_ns;
      since_hclk = $realtime - hclk_rise_ns;
      if (since_clk > 0.2 * clk_period_ns && since_clk < 0.75 * clk_period_ns && since_hclk > 0.2 * hclk_period_ns
          && since_hclk < 0.75 * hclk_period_ns)
        break;
      #0.011;
    end
  endtask

  // minimum length, counted in edges of both running clocks
  task automatic hold_reset_length();
    fork
      repeat (RESET_CLK_CYCLES + 1) @(posedge clk);
      repeat (RESET_HCLK_CYCLES + 1) @(posedge hclk);
    join
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(clk_sample);
  endtask

  // AHB-Lite master
  logic [31:0] ahb_read_data;
  int ahb_wait_states;

  // between transfers: random selects with IDLE or BUSY, none of which is a transfer
  function automatic void ahb_idle_junk();
    logic [63:0] junk;
    junk = rng_next(RNG_AHB);
    ahb_hsel = junk[0];
    ahb_htrans = {1'b0, junk[1]};
    ahb_hwrite = junk[2];
    ahb_haddr = junk[14:3];
    ahb_hsize = junk[17:15];
  endfunction

  realtime ahb_end_ns = -1.0;

  // one process drives the bus and checks each register access; tasks post a request and wait for it
  localparam int ACCESS_RAW = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_WRITE = 2;
  localparam int ACCESS_EXPECT = 3;

  bit ahb_request = 1'b0;
  int ahb_request_kind = ACCESS_RAW;
  bit ahb_request_write = 1'b0;
  logic [11:0] ahb_request_address = '0;
  logic [31:0] ahb_request_data = '0;
  logic [2:0] ahb_request_size = 3'd2;
  bit ahb_request_at_once = 1'b0;
  logic [31:0] ahb_request_expected = '0;
  string ahb_request_text = "";

  initial begin : ahb_master
    int waits;
    logic [63:0] junk;
    forever begin
      wait (ahb_request);
      if (!ahb_request_at_once && $realtime != ahb_end_ns) begin
        @(hclk_sample);
        #(DRIVE_DELAY_NS);
      end
      junk = rng_next(RNG_AHB);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = ahb_request_write;
      ahb_haddr = ahb_request_address;
      ahb_hsize = ahb_request_size;
      ahb_hwdata = junk[31:0];
      waits = 0;
      do begin
        @(hclk_sample);
        waits++;
        if (waits > 1000) begin
          fail($sformatf("address phase at %03h never taken", ahb_request_address));
          break;
        end
      end while (ahb_hready !== 1'b1);
      #(DRIVE_DELAY_NS);
      ahb_idle_junk();
      ahb_hwdata = ahb_request_write ? ahb_request_data : junk[63:32];
      waits = 0;
      forever begin
        @(hclk_sample);
        if (ahb_hready === 1'b1) break;
        waits++;
        if (waits > 4000) begin
          fail($sformatf("data phase at %03h never ends", ahb_request_address));
          break;
        end
      end
      ahb_read_data = ahb_hrdata;
      ahb_wait_states = waits;
      #(DRIVE_DELAY_NS);
      ahb_end_ns = $realtime;

      // register rules: no wait state but on CTRL writes, known read data
      if (ahb_request_kind != ACCESS_RAW) begin
        if (waits != 0 && !(ahb_request_write && ahb_request_address[11:2] == REG_CTRL[11:2]))
          fail($sformatf("access of %03h took %0d wait states", ahb_request_address, waits));
        if (!ahb_request_write && $isunknown(ahb_read_data))
          fail($sformatf("read of %03h returned %h", ahb_request_address, ahb_read_data));
      end
      if (ahb_request_kind == ACCESS_WRITE) reg_model_write(ahb_request_address, ahb_request_data);
      if (ahb_request_kind == ACCESS_EXPECT && ahb_read_data !== ahb_request_expected)
        fail($sformatf("%s: register %03h reads %08h, expected %08h", ahb_request_text, ahb_request_address,
                       ahb_read_data, ahb_request_expected));
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_post(input int kind, input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          input logic [2:0] size, input bit at_once, input logic [31:0] expected, input string text);
    ahb_request_kind = kind;
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_data = write_data;
    ahb_request_size = size;
    ahb_request_at_once = at_once;
    ahb_request_expected = expected;
    ahb_request_text = text;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, input bit at_once);
    ahb_post(ACCESS_RAW, write, address, write_data, size, at_once, 32'h0, "");
  endtask

  // register model
  int frames_done_model = 0;
  int errors_model = 0;
  logic [2:0] irq_status_model = '0;

  function automatic logic [31:0] reg_mask(int index);
    case (index)
      3: return IRQ_ALL;
      5: return 32'hF;
      6: return 32'h7F;
      7: return 32'h3F;
      8, 9: return 32'hFFFF;
      10: return 32'hFF;
      INDEX_MOTION_LEVEL: return MOTION_LEVEL_RESET;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset_value(int index);
    case (index)
      0: return ID_VALUE;
      6: return 32'd80;
      7: return 32'd45;
      8, 9: return 32'h5555;
      10: return 32'd16;
      INDEX_MOTION_LEVEL: return MOTION_LEVEL_RESET;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit reg_is_rw(int index);
    return index == 3 || (index >= 5 && index <= INDEX_MOTION_LEVEL);
  endfunction

  // MOTION_COUNT: the count of the last frame that FRAMES_DONE counted; hresetn clears it, rst_n does not
  int motion_count_model = 0;

  function automatic void reset_fabric_model();
    for (int index = 0; index < REG_COUNT; index++) reg_model[index] = reg_reset_value(index);
    frames_done_model = 0;
    errors_model = 0;
    irq_status_model = '0;
    motion_count_model = 0;
  endfunction

  function automatic void count_error_event();
    errors_model++;
    irq_status_model[1] = 1'b1;
  endfunction

  // the words' own count stands; where the START took the case's level it must equal the model's. MOTION is set
  // with a count above 0, one hclk cycle after DONE
  function automatic void count_frame_done(int entry);
    int frame;
    frame = slot_frame[entry_slot[entry]];
    frames_done_model++;
    irq_status_model[0] = 1'b1;
    if (entry_level[entry] == frame_level(frame) && entry_motion[entry] != frame_motion_count(frame))
      fail($sformatf("frame %0d: %0d words over MOTION_LEVEL %0d, the model counts %0d", entry, entry_motion[entry],
                     entry_level[entry], frame_motion_count(frame)));
    motion_count_model = entry_motion[entry];
    if (motion_count_model > 0) irq_status_model[2] = 1'b1;
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    ahb_post(ACCESS_READ, 1'b0, address, 32'h0, 3'd2, 1'b0, 32'h0, "");
    value = ahb_read_data;
  endtask

  function automatic void reg_model_write(logic [11:0] address, logic [31:0] value);
    int index;
    index = int'(address[11:2]);
    if (address[11:2] >= 10'(REG_COUNT)) return;
    if (reg_is_rw(index)) reg_model[index] = value & reg_mask(index);
    if (index == 4) irq_status_model = irq_status_model & ~value[2:0];
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    ahb_post(ACCESS_WRITE, 1'b1, address, value, 3'd2, 1'b0, 32'h0, "");
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    ahb_post(ACCESS_EXPECT, 1'b0, address, 32'h0, 3'd2, 1'b0, expected, what);
  endtask

  task automatic check_registers_step(input string what);
    for (int index = 0; index < REG_COUNT; index++) begin
      if (index == 2 || index == 4) continue;
      if (index == 1) reg_expect(REG_CTRL, 32'h0, what);
      else if (index == INDEX_MOTION_COUNT) reg_expect(REG_MOTION_COUNT, 32'(motion_count_model), what);
      else reg_expect(12'(4 * index), reg_model[index], what);
    end
  endtask

  logic [31:0] status_value = '0;

  task automatic read_status();
    reg_read(REG_STATUS, status_value);
  endtask

  function automatic bit status_busy();
    return status_value[0];
  endfunction

  function automatic bit status_compute_reset();
    return status_value[1];
  endfunction

  task automatic check_irq_line(input string what);
    repeat (2) @(hclk_sample);
    if (ahb_irq !== |(irq_status_model & reg_model[3][2:0]))
      fail($sformatf("%s: ahb_irq %b with IRQ_STATUS %b and IRQ_EN %b", what, ahb_irq, irq_status_model, reg_model[3][2:0]));
  endtask

  // counts, IRQ_STATUS and ahb_irq against the frames run; IRQ_STATUS is cleared after
  task automatic check_counts_step(input string what);
    logic [31:0] value;
    read_status();
    if (status_value[23:8] !== 16'(frames_done_model) || status_value[31:24] !== 8'(errors_model)
        || status_value[0] !== 1'b0 || status_value[7:2] !== 6'h0)
      fail($sformatf("%s: STATUS %08h, expected FRAMES_DONE %0d ERRORS %0d and not busy", what, status_value,
                     frames_done_model, errors_model));
    reg_expect(REG_MOTION_COUNT, 32'(motion_count_model), what);
    reg_read(REG_IRQ_STATUS, value);
    if (value !== {29'h0, irq_status_model})
      fail($sformatf("%s: IRQ_STATUS %08h, expected %0h", what, value, irq_status_model));
    check_irq_line(what);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    reg_expect(REG_IRQ_STATUS, 32'h0, {what, ", after clearing"});
    check_irq_line({what, ", after clearing"});
  endtask

  // frame control
  // fields from a rotating first one, so that each is sometimes written right after a START
  task automatic configure_step(input int slot);
    int frame;
    int field;
    frame = slot_frame[slot];
    for (int turn = 0; turn < 7; turn++) begin
      field = (turn + slot) % 7;
      reg_write(REG_CHANNEL + 12'(4 * field), frame_words[FRAME_TOKENS * frame + field]);
    end
  endtask

  int last_entry = 0;

  // START of a configured slot; the entry opens before the write so that no word can race it
  task automatic start_step(input int slot, input int policy, input bit check_busy);
    last_entry = open_entry(slot, policy);
    reg_write(REG_CTRL, CTRL_START);
    if (check_busy) begin
      read_status();
      if (!status_busy()) fail($sformatf("BUSY is 0 after START of slot %0d", slot));
    end
  endtask

  function automatic int policy_of(int slot);
    return frame_kind(slot_frame[slot]) == 1 ? POLICY_ERROR : POLICY_CLEAN;
  endfunction

  bit abandoned = 1'b0;
  event never;

  task automatic abandon(input string reason);
    fail(reason);
    abandoned = 1'b1;
    @(never);
  endtask

  task automatic wait_words_step(input int entry, input int words);
    longint deadline;
    deadline = clk_cycles + 20000 + 4000 * longint'(words);
    while (entry_words[entry] < words && entry_state[entry] == STATE_OPEN) begin
      @(clk_sample);
      if (clk_cycles > deadline) abandon($sformatf("frame %0d: %0d of %0d words", entry, entry_words[entry], words));
    end
  endtask

  task automatic wait_closed_step(input int entry, input longint limit);
    longint deadline;
    deadline = clk_cycles + limit;
    while (entry_state[entry] == STATE_OPEN) begin
      @(clk_sample);
      if (clk_cycles > deadline)
        abandon($sformatf("frame %0d (slot %0d) did not end: %0d words in %0d cycles; sources at mv %0d:%0d px %0d:%0d",
                          entry, entry_slot[entry], entry_words[entry], limit, source_slot[0], source_offset[0],
                          source_slot[1], source_offset[1]));
    end
  endtask

  function automatic longint frame_limit(int entry);
    return 60000 + 8000 * longint'(frame_macroblocks(slot_frame[entry_slot[entry]]));
  endfunction

  task automatic wait_idle_step(input string what);
    for (int poll = 0; poll < 2000; poll++) begin
      read_status();
      if (!status_busy()) return;
    end
    abandon($sformatf("%s: BUSY stays 1", what));
  endtask

  // every beat of a clean frame is taken, and at most two of the next slot wait in the input register
  function automatic void check_consumed(int entry);
    int slot;
    int first;
    slot = entry_slot[entry];
    for (int stream = 0; stream < 2; stream++) begin
      first = slot + 1 < slot_count ? slot_first[stream][slot + 1] : 0;
      if (source_slot[stream] != slot + 1 || source_offset[stream] > first + 2)
        fail($sformatf("frame %0d ended with the %s source at slot %0d beat %0d, not within two beats of the start of slot %0d",
                       entry, stream_label(stream), source_slot[stream], source_offset[stream], slot + 1));
    end
  endfunction

  task automatic end_frame_step(input int entry, input bit checks);
    wait_closed_step(entry, frame_limit(entry));
    wait_idle_step($sformatf("frame %0d", entry));
    case (entry_state[entry])
      STATE_CLEAN: begin
        count_frame_done(entry);
        check_consumed(entry);
      end
      STATE_TERMINATED: count_error_event();
      default: ;
    endcase
    if (checks) check_counts_step($sformatf("after frame %0d", entry));
  endtask

  // frames back to back: the next settings are written from the cycle after START
  task automatic play_step(input int first, input int last, input bit checks);
    configure_step(first);
    for (int slot = first; slot <= last; slot++) begin
      start_step(slot, policy_of(slot), 1'b0);
      if (slot < last) configure_step(slot + 1);
      read_status();
      if (!status_busy() && entry_state[last_entry] == STATE_OPEN) fail($sformatf("BUSY is 0 during slot %0d", slot));
      end_frame_step(last_entry, checks);
    end
  endtask

  // compute reset with its partners: a running frame is lost, and the sources start again at the marker of
  // restart_slot
  task automatic assert_compute_reset(input int restart_slot);
    rst_n = 1'b0;
    if (entry_current < entry_count) close_entry(entry_current, STATE_LOST);
    source_restart(restart_slot);
  endtask

  function automatic int slot_after_last_start();
    return entry_count > 0 ? entry_slot[entry_count - 1] + 1 : 0;
  endfunction

  task automatic assert_fabric_reset();
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    reset_fabric_model();
  endtask

  realtime compute_release_ns = 0.0;
  bit compute_released = 1'b1;

  task automatic release_compute_later();
    compute_released = 1'b0;
    fork
      begin
        hold_reset_length();
        wait_quiet();
        rst_n = 1'b1;
        compute_release_ns = $realtime;
        compute_released = 1'b1;
      end
    join_none
  endtask

  // the ingests drop the rest of a cut frame up to the next marker
  task automatic wait_sources_step(input int slot);
    for (int cycle = 0; cycle < 200000; cycle++) begin
      if (source_slot[STREAM_MV] == slot && source_slot[STREAM_PX] == slot) return;
      @(clk_sample);
    end
    abandon($sformatf("the sources did not reach slot %0d: mv %0d:%0d px %0d:%0d", slot, source_slot[0],
                      source_offset[0], source_slot[1], source_offset[1]));
  endtask

  // a source has sent every beat ahead of the given one of a slot
  task automatic wait_stream_step(input int stream, input int slot, input int offset, input string what);
    for (int cycle = 0; cycle < 20000; cycle++) begin
      if (source_slot[stream] > slot || (source_slot[stream] == slot && source_offset[stream] >= offset)) return;
      @(clk_sample);
    end
    abandon($sformatf("%s: the %s ingest took no beat past slot %0d beat %0d for 20000 cycles, stopped at slot %0d beat %0d",
                      what, stream_label(stream), slot, offset, source_slot[stream],
                      source_offset[stream]));
  endtask

  // no frame runs and each ingest waits at the marker of its source's slot: the input register takes the
  // marker and one more beat, since the sources offer in every cycle, and nothing else
  task automatic streams_idle_step(input int cycles, input string what);
    int slot [2];
    bit reported [2];
    for (int stream = 0; stream < 2; stream++) begin
      slot[stream] = source_slot[stream];
      reported[stream] = 1'b0;
    end
    source_eager = 1'b1;
    repeat (cycles) begin
      @(clk_sample);
      if (res_valid !== 1'b0) begin
        fail($sformatf("%s: res_valid %b with no frame running", what, res_valid));
        break;
      end
      for (int stream = 0; stream < 2; stream++) begin
        if (!reported[stream] && (source_slot[stream] != slot[stream] || source_offset[stream] > 2)) begin
          fail($sformatf("%s: the %s port took beat %0d of slot %0d with no frame running, past the input register's two",
                         what, stream_label(stream), source_offset[stream] - 1, source_slot[stream]));
          reported[stream] = 1'b1;
        end
      end
    end
    source_eager = 1'b0;
    for (int stream = 0; stream < 2; stream++) begin
      if (!reported[stream] && source_has_beat(stream) && source_offset[stream] < 2)
        fail($sformatf("%s: the %s port took %0d beats in %0d cycles of offers, with a free entry in its input register",
                       what, stream_label(stream), source_offset[stream], cycles));
    end
  endtask

  // ended-frame sequences: frame A ends before or inside its data, frame B starts as soon as BUSY reads
  // 0 and is aborted before or around its markers while the ingests still drop or skip A, and frame C,
  // started as soon as BUSY reads 0 again, must be bit-exact. Sources hold back so that the ingests lag
  // the frame control.
  localparam int MARKER_EARLY = 0;
  localparam int MARKER_SWEPT = 1;
  localparam int MARKER_LATE = 2;
  localparam int SLOW_GAP_PERCENT = 40;

  int sequence_group = 0;
  int sequence_sent [2];
  bit sequence_rest_late [2];
  int sequence_marker [2];
  int sequence_target = 0;
  int sequence_correction = 0;
  int sequence_abort_cycles = 0;
  int sequence_marker_offset = 0;

  // ABORT with its address phase from the next hclk edge, so that its crossing takes the same number of
  // clk cycles within one; returns the clk cycle of that edge
  task automatic abort_aligned(output longint edge_cycle);
    @(hclk_sample);
    #(DRIVE_DELAY_NS);
    edge_cycle = clk_cycles;
    ahb_post(ACCESS_WRITE, 1'b1, REG_CTRL, CTRL_ABORT, 3'd2, 1'b1, 32'h0, "");
  endtask

  // per stream: beats of A taken before A's ABORT (0: A's marker is never offered), whether A's other
  // beats wait until B has ended, and when B's marker comes
  task automatic ended_sequence_step(input string name);
    int slot [3];
    int entry [3];
    longint write_cycle;
    int lead;
    int swept;
    scenario_name = {name, ", frame A"};
    swept = -1;
    for (int stream = 0; stream < 2; stream++) begin
      if (sequence_marker[stream] == MARKER_SWEPT) swept = stream;
      source_hold(stream, slot_count, sequence_sent[stream]);
      source_gap_percent[stream] = SLOW_GAP_PERCENT;
      source_pause_rate[stream] = 0;
    end
    sink_traffic(100, 0);
    slot[0] = add_slot(short_frame(2, 2 * sequence_group));
    slot[1] = add_slot(short_frame(2, 2 * sequence_group + 1));
    slot[2] = add_slot(short_frame(0, sequence_group));

    // A, with B's settings written while it runs
    configure_step(slot[0]);
    start_step(slot[0], POLICY_CUT, 1'b1);
    entry[0] = last_entry;
    configure_step(slot[1]);
    for (int stream = 0; stream < 2; stream++) wait_stream_step(stream, slot[0], sequence_sent[stream], "A's first beats");
    abort_aligned(write_cycle);
    wait_closed_step(entry[0], 6000);
    sequence_abort_cycles = int'(entry_last_cycle[entry[0]] - write_cycle);
    expect_state(entry[0], STATE_TERMINATED, "A");
    end_frame_step(entry[0], 1'b0);

    // B as soon as BUSY reads 0; the rest of A follows
    scenario_name = {name, ", frame B"};
    start_step(slot[1], POLICY_CUT, 1'b0);
    entry[1] = last_entry;
    for (int stream = 0; stream < 2; stream++) begin
      if (sequence_rest_late[stream]) continue;
      if (sequence_marker[stream] == MARKER_EARLY) source_release(stream);
      else source_hold(stream, slot[1], 0);
    end
    configure_step(slot[2]);
    for (int stream = 0; stream < 2; stream++) begin
      if (sequence_rest_late[stream]) continue;
      wait_stream_step(stream, slot[1], sequence_marker[stream] == MARKER_EARLY ? 1 : 0, "the rest of A");
    end

    // B's ABORT; a swept marker is released lead cycles after the write's address phase, so that it is
    // taken about sequence_target cycles from B's terminating word if the ABORT takes as long as A's,
    // less the error of the points before
    lead = 0;
    if (swept >= 0) begin
      source_gap_percent[swept] = 0;
      lead = sequence_abort_cycles + sequence_target - 2 - sequence_correction;
      if (lead < 0) fail($sformatf("the ABORT of A took %0d cycles, too few to release B's marker %0d cycles early",
                                   sequence_abort_cycles, -sequence_target));
    end
    fork
      abort_aligned(write_cycle);
      if (swept >= 0) begin
        @(hclk_sample);
        wait_cycles(lead < 0 ? 0 : lead);
        #(2.0 * DRIVE_DELAY_NS);
        source_release(swept);
      end
    join
    wait_closed_step(entry[1], 6000);
    expect_state(entry[1], STATE_TERMINATED, "B");

    // a marker released late is taken before the gaps return
    wait_cycles(4);
    for (int stream = 0; stream < 2; stream++) begin
      source_release(stream);
      source_gap_percent[stream] = SLOW_GAP_PERCENT;
    end
    end_frame_step(entry[1], 1'b0);

    // C as soon as BUSY reads 0, while the ingests still drop or skip B
    scenario_name = {name, ", frame C"};
    start_step(slot[2], POLICY_CLEAN, 1'b0);
    entry[2] = last_entry;
    end_frame_step(entry[2], 1'b1);
    expect_state(entry[2], STATE_CLEAN, "C");
    if (swept >= 0) sequence_marker_offset = int'(slot_marker_cycle[swept][slot[1]] - entry_last_cycle[entry[1]]);
    scenario_name = "";
  endtask

  // the index-th frame of the wanted kind and size, counting round the case; frames of one or two
  // macroblocks serve the short sequences of the abort run alone
  function automatic int pick_frame(int kind, int index, bit short_frames);
    int found;
    int frame;
    found = 0;
    for (int turn = 0; turn < 2 * frame_count * (index + 1); turn++) begin
      frame = turn % frame_count;
      if (frame_kind(frame) == kind && (frame_macroblocks(frame) <= 2) == short_frames) begin
        if (found == index) return frame;
        found++;
      end
    end
    return -1;
  endfunction

  function automatic int clean_frame(int index);
    int frame;
    frame = pick_frame(0, index, 1'b0);
    return frame >= 0 ? frame : 0;
  endfunction

  function automatic int cut_frame(int index);
    int frame;
    frame = pick_frame(2, index, 1'b0);
    return frame >= 0 ? frame : clean_frame(index);
  endfunction

  function automatic int short_frame(int kind, int index);
    int frame;
    frame = pick_frame(kind, index, 1'b1);
    if (frame < 0) begin
      fail($sformatf("the case has no frame of kind %0d with two macroblocks or fewer", kind));
      return 0;
    end
    return frame;
  endfunction

  // steps that many places use run in one process, so that each is compiled once
  localparam int STEP_CONFIGURE = 0;
  localparam int STEP_START = 1;
  localparam int STEP_WAIT_WORDS = 2;
  localparam int STEP_WAIT_CLOSED = 3;
  localparam int STEP_WAIT_IDLE = 4;
  localparam int STEP_END_FRAME = 5;
  localparam int STEP_PLAY = 6;
  localparam int STEP_CHECK_COUNTS = 7;
  localparam int STEP_CHECK_REGISTERS = 8;
  localparam int STEP_STREAMS_IDLE = 9;
  localparam int STEP_WAIT_SOURCES = 10;
  localparam int STEP_ENDED_SEQUENCE = 11;

  bit step_request = 1'b0;
  int step_kind = 0;
  longint step_first = 0;
  longint step_second = 0;
  longint step_third = 0;
  string step_text = "";

  initial begin : step_runner
    forever begin
      wait (step_request);
      case (step_kind)
        STEP_CONFIGURE: configure_step(int'(step_first));
        STEP_START: start_step(int'(step_first), int'(step_second), step_third != 0);
        STEP_WAIT_WORDS: wait_words_step(int'(step_first), int'(step_second));
        STEP_WAIT_CLOSED: wait_closed_step(int'(step_first), step_second);
        STEP_WAIT_IDLE: wait_idle_step(step_text);
        STEP_END_FRAME: end_frame_step(int'(step_first), step_second != 0);
        STEP_PLAY: play_step(int'(step_first), int'(step_second), step_third != 0);
        STEP_CHECK_COUNTS: check_counts_step(step_text);
        STEP_CHECK_REGISTERS: check_registers_step(step_text);
        STEP_STREAMS_IDLE: streams_idle_step(int'(step_first), step_text);
        STEP_WAIT_SOURCES: wait_sources_step(int'(step_first));
        STEP_ENDED_SEQUENCE: ended_sequence_step(step_text);
        default: fail($sformatf("unknown step %0d", step_kind));
      endcase
      step_request = 1'b0;
    end
  end

  task automatic run_step(input int kind, input longint first, input longint second, input longint third,
                          input string text);
    step_kind = kind;
    step_first = first;
    step_second = second;
    step_third = third;
    step_text = text;
    step_request = 1'b1;
    wait (!step_request);
  endtask

  task automatic configure(input int slot);
    run_step(STEP_CONFIGURE, slot, 0, 0, "");
  endtask

  task automatic start(input int slot, input int policy, input bit check_busy);
    run_step(STEP_START, slot, policy, check_busy, "");
  endtask

  task automatic wait_words(input int entry, input int words);
    run_step(STEP_WAIT_WORDS, entry, words, 0, "");
  endtask

  task automatic wait_closed(input int entry, input longint limit);
    run_step(STEP_WAIT_CLOSED, entry, limit, 0, "");
  endtask

  task automatic wait_idle(input string what);
    run_step(STEP_WAIT_IDLE, 0, 0, 0, what);
  endtask

  task automatic end_frame(input int entry, input bit checks);
    run_step(STEP_END_FRAME, entry, checks, 0, "");
  endtask

  task automatic play(input int first, input int last, input bit checks);
    run_step(STEP_PLAY, first, last, checks, "");
  endtask

  task automatic check_counts(input string what);
    run_step(STEP_CHECK_COUNTS, 0, 0, 0, what);
  endtask

  task automatic check_registers(input string what);
    run_step(STEP_CHECK_REGISTERS, 0, 0, 0, what);
  endtask

  task automatic check_streams_idle(input int cycles, input string what);
    run_step(STEP_STREAMS_IDLE, cycles, 0, 0, what);
  endtask

  task automatic wait_sources_at(input int slot);
    run_step(STEP_WAIT_SOURCES, slot, 0, 0, "");
  endtask

  task automatic ended_sequence(input string name);
    run_step(STEP_ENDED_SEQUENCE, 0, 0, 0, name);
  endtask

  // runs
  task automatic run_workload();
    real mean;
    int entry;
    for (int frame = 0; frame < frame_count; frame++) void'(add_slot(frame));
    reg_write(REG_IRQ_EN, IRQ_ALL);
    play(0, slot_count - 1, 1'b1);
    entry = 0;
    if (entry_words[entry] < 2) begin
      fail("workload: fewer than two words");
      return;
    end
    mean = real'(entry_last_cycle[entry] - entry_first_cycle[entry]) / real'(entry_words[entry] - 1);
    $display("FIGURE mb_cycles %0.1f", mean);
    $display("FIGURE frame_start_ns %0.1f", real'(entry_first_cycle[entry]) * clk_period_ns);
    $display("FIGURE frame_end_ns %0.1f", real'(entry_last_cycle[entry]) * clk_period_ns);
    note($sformatf("workload: %0d words of a %0dx%0d frame, %0.1f cycles a macroblock", entry_words[entry],
                   frame_cols(slot_frame[0]), frame_rows(slot_frame[0]), mean));
    if (mean > mb_cycles_limit) fail($sformatf("workload: %0.1f cycles a macroblock, over %0.1f", mean, mb_cycles_limit));
  endtask

  task automatic run_passes(input int passes, input bit quick_first);
    for (int pass = 0; pass < passes; pass++)
      for (int frame = 0; frame < frame_count; frame++) void'(add_slot(frame));
    reg_write(REG_IRQ_EN, IRQ_ALL);
    for (int pass = 0; pass < passes; pass++) begin
      case (pass)
        0: begin
          source_traffic(0, 0);
          sink_traffic(100, 0);
        end
        1: begin
          source_traffic(25, 0);
          sink_traffic(60, 0);
        end
        default: begin
          source_traffic(50, 40);
          sink_traffic(35, 20);
        end
      endcase
      play(pass * frame_count, (pass + 1) * frame_count - 1, !(quick_first && pass == 0));
    end
  endtask

  // abort of a frame of three or more rows while it waits for pixels; with no pixel sent, the C0 of the
  // first row's last column is never built, so third-row vector beats sit in the ingest at the abort
  task automatic run_tall_abort(input int held_beats);
    int frame;
    int slot;
    int entry;
    int words;
    frame = -1;
    for (int candidate = 0; candidate < frame_count; candidate++)
      if (frame < 0 && frame_kind(candidate) != 1 && frame_rows(candidate) >= 3 && frame_cols(candidate) >= 2)
        frame = candidate;
    if (frame < 0) begin
      fail("the case has no frame of three rows and two columns");
      return;
    end
    words = held_beats / MB_PX_BEATS;
    source_traffic(0, 0);
    sink_traffic(100, 0);
    source_hold(STREAM_PX, slot_count, held_beats);
    slot = add_slot(frame);
    void'(add_slot(frame));
    configure(slot);
    start(slot, POLICY_CUT, 1'b1);
    entry = last_entry;
    if (words > 0) wait_words(entry, words);
    wait_cycles(2000);
    if (entry_words[entry] != words || res_valid === 1'b1) fail("a word came without its macroblock's pixels");
    reg_write(REG_CTRL, CTRL_ABORT);
    wait_closed(entry, 6000);
    expect_state(entry, STATE_TERMINATED, "abort of a tall frame");
    source_release(STREAM_PX);
    end_frame(entry, 1'b1);
    configure(slot + 1);
    start(slot + 1, POLICY_CLEAN, 1'b1);
    end_frame(last_entry, 1'b1);
  endtask

  // C0 reads of the vector RAMs in each cycle around the writes of main rows' last beats. The pixel source holds
  // the first macroblock's last beat, whose take starts that macroblock and the C0 of the second; the vector
  // source holds the last beat of the third band's first row, and sends it and the rest lead cycles after the
  // pixel beat. The case's last frame one macroblock wide and three or more tall has a third C0 that moves if the
  // last beat of a row of that band is lost or written to another row.
  localparam int ROW_END_FIRST = -12;
  localparam int ROW_END_LAST = 3;

  task automatic run_row_end_sweep();
    int frame;
    int slot;
    int row_beats;
    int held_beat;
    frame = -1;
    for (int candidate = 0; candidate < frame_count; candidate++)
      if (frame_kind(candidate) == 0 && frame_cols(candidate) == 1 && frame_rows(candidate) >= 3) frame = candidate;
    if (frame < 0) begin
      fail("the case has no clean frame one macroblock wide and three rows tall");
      return;
    end
    row_beats = (3 * frame_cols(frame) + 1) / 2;
    held_beat = 6 * row_beats + row_beats - 1;
    if (mv_beats[frame_mv_first[frame] + held_beat][64] !== 1'b1) begin
      fail($sformatf("case frame %0d: vector beat %0d is not a row's last beat", frame, held_beat));
      return;
    end
    source_traffic(0, 0);
    sink_traffic(100, 0);
    for (int lead = ROW_END_FIRST; lead <= ROW_END_LAST; lead++) begin
      slot = add_slot(frame);
      source_hold(STREAM_MV, slot, held_beat);
      source_hold(STREAM_PX, slot, MB_PX_BEATS - 1);
      configure(slot);
      start(slot, POLICY_CLEAN, 1'b1);
      for (int stream = 0; stream < 2; stream++)
        wait_stream_step(stream, slot, stream == STREAM_MV ? held_beat : MB_PX_BEATS - 1, "row end sweep");
      wait_cycles(300);
      if (entry_words[last_entry] != 0 || res_valid === 1'b1) fail("a word came without its macroblock's pixels");
      fork
        begin
          if (lead > 0) wait_cycles(lead);
          #(2.0 * DRIVE_DELAY_NS);
          source_release(STREAM_MV);
        end
        begin
          if (lead < 0) wait_cycles(-lead);
          #(2.0 * DRIVE_DELAY_NS);
          source_release(STREAM_PX);
        end
      join
      end_frame(last_entry, 1'b1);
    end
  endtask

  // ABORT while finished words wait on res_ready low, with both streams complete: the words that the
  // FIFO let start leave, then the terminating word, even when they are all of the frame's words
  task automatic run_waiting_abort();
    int slot;
    int entry;
    int finished;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame_kind(frame) == 1 || frame_macroblocks(frame) > 5) continue;
      finished = frame_macroblocks(frame) < 4 ? frame_macroblocks(frame) : 4;
      source_traffic(0, 0);
      sink_traffic(100, 0);
      sink_force_low = 1'b1;
      slot = add_slot(frame);
      void'(add_slot(frame));
      configure(slot);
      start(slot, POLICY_CUT_LATE, 1'b1);
      entry = last_entry;
      wait_sources_at(slot + 1);
      wait_cycles(600 * finished + 1000);
      if (res_valid !== 1'b1) fail("no word waits with res_ready low");
      reg_write(REG_CTRL, CTRL_ABORT);
      wait_cycles(1500);
      sink_force_low = 1'b0;
      wait_closed(entry, frame_limit(entry));
      expect_state(entry, STATE_TERMINATED, "ABORT with the words waiting");
      if (entry_words[entry] != finished)
        fail($sformatf("ABORT with the words waiting: %0d words before the terminating word, expected %0d",
                       entry_words[entry], finished));
      end_frame(entry, 1'b1);
      configure(slot + 1);
      start(slot + 1, POLICY_CLEAN, 1'b1);
      end_frame(last_entry, 1'b1);
    end
  endtask

  task automatic run_stalls();
    for (int pass = 0; pass < 3; pass++)
      for (int frame = 0; frame < frame_count; frame++) void'(add_slot(frame));
    reg_write(REG_IRQ_EN, IRQ_ALL);

    // gaps on both streams, res_ready random with long lows
    source_traffic(35, 0);
    sink_traffic(50, 30);
    play(0, frame_count - 1, 1'b1);

    // res_ready low from START for far longer than the result FIFO can cover
    source_traffic(10, 60);
    sink_traffic(80, 0);
    configure(frame_count);
    sink_force_low = 1'b1;
    for (int slot = frame_count; slot < 2 * frame_count; slot++) begin
      start(slot, policy_of(slot), 1'b1);
      wait_cycles(9000);
      if (entry_words[last_entry] != 0) fail("a word was taken while res_ready was low");
      sink_force_low = 1'b0;
      if (slot + 1 < 2 * frame_count) configure(slot + 1);
      end_frame(last_entry, 1'b1);
      sink_force_low = 1'b1;
    end
    sink_force_low = 1'b0;

    // sparse streams and a slow sink
    source_traffic(70, 30);
    sink_traffic(20, 40);
    play(2 * frame_count, 3 * frame_count - 1, 1'b1);
  endtask

  task automatic run_ratio();
    for (int pass = 0; pass < 2; pass++)
      for (int frame = 0; frame < frame_count; frame++) void'(add_slot(frame));
    reg_write(REG_IRQ_EN, IRQ_ALL);
    note($sformatf("ratio: hclk %0.3f ns", hclk_period_ns));
    play(0, frame_count - 1, 1'b1);
    hclk_period_ns = 0.61;
    note($sformatf("ratio: hclk %0.3f ns", hclk_period_ns));
    source_traffic(20, 0);
    sink_traffic(70, 0);
    play(frame_count, 2 * frame_count - 1, 1'b1);
  endtask

  task automatic expect_state(input int entry, input int state, input string what);
    if (entry_state[entry] != state)
      fail($sformatf("%s: frame %0d ended in state %0d, expected %0d (1 normal, 2 terminating word, 3 lost)", what, entry,
                     entry_state[entry], state));
  endtask

  // B's ABORT in each cycle of a window around the take of its marker on one stream; the window counts
  // cycles from B's terminating word, which leaves a few cycles after the ABORT reaches the ingests. The
  // other stream's marker is taken long before the ABORT in even points and after B's end in odd points.
  localparam int SWEEP_FIRST = -7;
  localparam int SWEEP_LAST = 3;
  localparam int SWEEP_WIDTH = SWEEP_LAST - SWEEP_FIRST + 1;

  task automatic marker_sweep(input int stream);
    bit covered [SWEEP_WIDTH];
    int offset;
    int missing;
    string stream_name;
    stream_name = stream_label(stream);
    for (int index = 0; index < SWEEP_WIDTH; index++) covered[index] = 1'b0;
    sequence_correction = 0;
    for (int point = 0; point < 2 * SWEEP_WIDTH; point++) begin
      sequence_target = SWEEP_LAST + 1;
      for (int index = SWEEP_WIDTH - 1; index >= 0; index--)
        if (!covered[index]) sequence_target = SWEEP_FIRST + index;
      if (sequence_target > SWEEP_LAST) break;
      sequence_group = point % 2;
      for (int side = 0; side < 2; side++) begin
        sequence_sent[side] = 0;
        sequence_rest_late[side] = 1'b0;
      end
      sequence_marker[stream] = MARKER_SWEPT;
      sequence_marker[1 - stream] = point % 2 == 0 ? MARKER_EARLY : MARKER_LATE;
      ended_sequence($sformatf("ABORT of B at its %s marker, point %0d aimed %0d cycles from its terminating word",
                               stream_name, point, sequence_target));
      offset = sequence_marker_offset;
      note($sformatf("%s marker of B taken %0d cycles from its terminating word, aimed %0d; ABORT of A took %0d cycles",
                     stream_name, offset, sequence_target, sequence_abort_cycles));
      if (offset >= SWEEP_FIRST && offset <= SWEEP_LAST) covered[offset - SWEEP_FIRST] = 1'b1;
      sequence_correction += offset - sequence_target;
      if (sequence_correction > 4) sequence_correction = 4;
      if (sequence_correction < -4) sequence_correction = -4;
    end
    missing = 0;
    for (int index = 0; index < SWEEP_WIDTH; index++) missing += covered[index] ? 0 : 1;
    if (missing > 0)
      fail($sformatf("ABORT at the %s marker: %0d of the %0d cycles from %0d to %0d around B's terminating word not reached",
                     stream_name, missing, SWEEP_WIDTH, SWEEP_FIRST, SWEEP_LAST));
  endtask

  // A ended inside its data (the ingests drop it) or before its markers (they skip it), B aborted before
  // any of its beats is offered; each ingest is once still in A and once at B's marker at B's ABORT
  task automatic ended_before_markers(input bit inside_data);
    string how;
    how = "before its markers";
    if (inside_data) how = "inside its data";
    for (int variant = 0; variant < 2; variant++) begin
      sequence_group = variant;
      sequence_sent[STREAM_MV] = inside_data ? 4 : 0;
      sequence_sent[STREAM_PX] = inside_data ? 100 : 0;
      sequence_rest_late[STREAM_PX] = variant == 0;
      sequence_rest_late[STREAM_MV] = variant == 1;
      sequence_marker[STREAM_MV] = MARKER_LATE;
      sequence_marker[STREAM_PX] = MARKER_LATE;
      ended_sequence($sformatf("ABORT of B before its markers, A ended %s, the %s ingest still in A", how,
                               stream_label(variant == 0 ? STREAM_PX : STREAM_MV)));
    end
  endtask

  // +only=NAME runs one of them alone
  task automatic run_ended_frames(input string only);
    if (only != "" && only != "marker_px" && only != "marker_mv" && only != "dropping" && only != "skipping")
      fail($sformatf("unknown +only=%s; marker_px, marker_mv, dropping or skipping", only));
    if (only == "" || only == "marker_px") marker_sweep(STREAM_PX);
    if (only == "" || only == "marker_mv") marker_sweep(STREAM_MV);
    if (only == "" || only == "dropping") ended_before_markers(1'b1);
    if (only == "" || only == "skipping") ended_before_markers(1'b0);
  endtask

  task automatic run_abort();
    int cut_slot;
    int clean_slot;
    int entry;
    int next;
    string only;
    reg_write(REG_IRQ_EN, IRQ_ALL);
    if ($value$plusargs("only=%s", only)) begin
      run_ended_frames(only);
      return;
    end

    // abort mid-frame
    cut_slot = add_slot(cut_frame(0));
    clean_slot = add_slot(clean_frame(0));
    configure(cut_slot);
    start(cut_slot, POLICY_CUT, 1'b1);
    entry = last_entry;
    wait_words(entry, 1);
    reg_write(REG_CTRL, CTRL_ABORT);
    end_frame(entry, 1'b1);
    expect_state(entry, STATE_TERMINATED, "abort mid-frame");
    configure(clean_slot);
    start(clean_slot, POLICY_CLEAN, 1'b1);
    end_frame(last_entry, 1'b1);

    // abort while the unit waits for the third macroblock's pixels, nothing in flight
    source_hold(STREAM_PX, slot_count, 2 * MB_PX_BEATS);
    cut_slot = add_slot(cut_frame(1));
    clean_slot = add_slot(clean_frame(1));
    configure(cut_slot);
    start(cut_slot, POLICY_CUT, 1'b1);
    entry = last_entry;
    wait_words(entry, 2);
    wait_cycles(2000);
    if (entry_words[entry] != 2 || res_valid === 1'b1) fail("a word came without its macroblock's pixels");
    reg_write(REG_CTRL, CTRL_ABORT);
    wait_closed(entry, 6000);
    expect_state(entry, STATE_TERMINATED, "abort while waiting for pixels");
    if (source_slot[STREAM_PX] != cut_slot || source_offset[STREAM_PX] != 2 * MB_PX_BEATS)
      fail("pixel source moved while held");
    source_release(STREAM_PX);
    end_frame(entry, 1'b1);
    configure(clean_slot);
    start(clean_slot, POLICY_CLEAN, 1'b1);
    end_frame(last_entry, 1'b1);

    // abort before the pixel stream has offered the frame's marker
    source_hold(STREAM_PX, slot_count, 0);
    cut_slot = add_slot(cut_frame(2));
    clean_slot = add_slot(clean_frame(2));
    configure(cut_slot);
    start(cut_slot, POLICY_CUT, 1'b1);
    entry = last_entry;
    wait_cycles(2000);
    if (entry_words[entry] != 0) fail("a word came before any pixel");
    reg_write(REG_CTRL, CTRL_ABORT);
    wait_closed(entry, 6000);
    expect_state(entry, STATE_TERMINATED, "abort before the pixel marker");
    source_release(STREAM_PX);
    end_frame(entry, 1'b1);
    configure(clean_slot);
    start(clean_slot, POLICY_CLEAN, 1'b1);
    end_frame(last_entry, 1'b1);

    // abort before the vector stream has offered the frame's marker; the next START comes before the rest
    source_hold(STREAM_MV, slot_count, 0);
    cut_slot = add_slot(cut_frame(3));
    clean_slot = add_slot(clean_frame(3));
    configure(cut_slot);
    start(cut_slot, POLICY_CUT, 1'b1);
    entry = last_entry;
    wait_cycles(2000);
    if (entry_words[entry] != 0) fail("a word came before any vector");
    reg_write(REG_CTRL, CTRL_ABORT);
    wait_closed(entry, 6000);
    expect_state(entry, STATE_TERMINATED, "abort before the vector marker");
    end_frame(entry, 1'b1);
    configure(clean_slot);
    start(clean_slot, POLICY_CLEAN, 1'b1);
    next = last_entry;
    wait_cycles(600);
    source_release(STREAM_MV);
    end_frame(next, 1'b1);

    // abort while the vector ingest waits in the first row
    source_hold(STREAM_MV, slot_count, 2);
    cut_slot = add_slot(cut_frame(5));
    clean_slot = add_slot(clean_frame(7));
    configure(cut_slot);
    start(cut_slot, POLICY_CUT, 1'b1);
    entry = last_entry;
    wait_cycles(2000);
    if (entry_words[entry] != 0) fail("a word came with two vector beats");
    reg_write(REG_CTRL, CTRL_ABORT);
    wait_closed(entry, 6000);
    expect_state(entry, STATE_TERMINATED, "abort in a vector row");
    source_release(STREAM_MV);
    end_frame(entry, 1'b1);
    configure(clean_slot);
    start(clean_slot, POLICY_CLEAN, 1'b1);
    end_frame(last_entry, 1'b1);

    // START and ABORT in one write act as ABORT
    cut_slot = add_slot(cut_frame(4));
    clean_slot = add_slot(clean_frame(4));
    configure(cut_slot);
    start(cut_slot, POLICY_CUT, 1'b1);
    entry = last_entry;
    wait_words(entry, 1);
    reg_write(REG_CTRL, CTRL_START | CTRL_ABORT);
    end_frame(entry, 1'b1);
    expect_state(entry, STATE_TERMINATED, "START with ABORT");
    wait_sources_at(clean_slot);
    check_streams_idle(300, "after START with ABORT");
    configure(clean_slot);
    start(clean_slot, POLICY_CLEAN, 1'b1);
    end_frame(last_entry, 1'b1);

    // START while busy is refused and changes nothing
    clean_slot = add_slot(clean_frame(5));
    configure(clean_slot);
    start(clean_slot, POLICY_CLEAN, 1'b1);
    entry = last_entry;
    wait_words(entry, 1);
    reg_write(REG_CHANNEL, reg_model[5] ^ 32'h5);
    reg_write(REG_LAMBDA, reg_model[10] ^ 32'h81);
    reg_write(REG_RATIO_X, reg_model[8] ^ 32'h1234);
    reg_write(REG_MOTION_LEVEL, reg_model[INDEX_MOTION_LEVEL] ^ 32'h2_0001);
    reg_write(REG_CTRL, CTRL_START);
    count_error_event();
    read_status();
    if (!status_busy()) fail("refused START: BUSY fell");
    end_frame(entry, 1'b1);
    check_registers("after a refused START");

    // ABORT after the last word has been taken does nothing
    clean_slot = add_slot(clean_frame(6));
    configure(clean_slot);
    start(clean_slot, POLICY_CLEAN, 1'b1);
    entry = last_entry;
    wait_closed(entry, frame_limit(entry));
    reg_write(REG_CTRL, CTRL_ABORT);
    wait_cycles(2000);
    end_frame(entry, 1'b1);

    // ABORT while idle does nothing
    reg_write(REG_CTRL, CTRL_ABORT);
    check_streams_idle(1500, "after ABORT while idle");
    check_counts("after ABORT while idle");

    run_ended_frames("");
  endtask

  task automatic run_reset_compute();
    int slot;
    int next_slot;
    int entry;
    int reads;
    bit seen_reset;
    bit seen_idle_in_reset;
    realtime write_done_ns;
    reg_write(REG_IRQ_EN, IRQ_ALL);

    // mid-frame at minimum length; a START written in reset waits
    slot = add_slot(cut_frame(0));
    next_slot = add_slot(clean_frame(0));
    configure(slot);
    start(slot, POLICY_CLEAN, 1'b1);
    entry = last_entry;
    wait_words(entry, 1);
    configure(next_slot);
    wait_quiet();
    assert_compute_reset(next_slot);
    count_error_event();
    release_compute_later();
    repeat (3) @(hclk_sample);
    read_status();
    if (!status_compute_reset()) fail($sformatf("COMPUTE_RESET is 0 during rst_n: STATUS %08h", status_value));
    if (compute_released) fail("reset already released before the CTRL write");
    start(next_slot, POLICY_CLEAN, 1'b0);
    write_done_ns = $realtime;
    if (!compute_released || write_done_ns < compute_release_ns)
      fail("CTRL write ended while rst_n was low");
    if (ahb_wait_states < 1) fail("CTRL write in compute reset had no wait state");
    if (write_done_ns - compute_release_ns > 20.0 * hclk_period_ns + 10.0 * clk_period_ns)
      fail($sformatf("CTRL write held %0.1f ns after the release", write_done_ns - compute_release_ns));
    read_status();
    if (!status_busy() || status_value[31:24] !== 8'(errors_model))
      fail($sformatf("after the reset: STATUS %08h, expected BUSY and ERRORS %0d", status_value, errors_model));
    end_frame(last_entry, 1'b1);

    // mid-frame; the sources start again at the lost frame's marker, and the kept settings run it again
    slot = add_slot(cut_frame(1));
    next_slot = add_slot(clean_frame(1));
    configure(slot);
    start(slot, POLICY_CLEAN, 1'b1);
    entry = last_entry;
    wait_words(entry, 2);
    wait_quiet();
    assert_compute_reset(slot);
    count_error_event();
    release_compute_later();
    seen_reset = 1'b0;
    seen_idle_in_reset = 1'b0;
    reads = 0;
    do begin
      read_status();
      reads++;
      if (status_compute_reset()) begin
        seen_reset = 1'b1;
        if (!status_busy()) seen_idle_in_reset = 1'b1;
      end
    end while (reads < 200 && (!compute_released || status_compute_reset()));
    if (!seen_reset) fail("COMPUTE_RESET never read 1 during rst_n");
    if (!seen_idle_in_reset) fail("BUSY not cleared while COMPUTE_RESET was 1");
    if (status_busy() || status_value[31:24] !== 8'(errors_model))
      fail($sformatf("after the reset: STATUS %08h, expected idle with ERRORS %0d", status_value, errors_model));
    check_streams_idle(200, "after rst_n");
    start(slot, POLICY_CLEAN, 1'b1);
    end_frame(last_entry, 1'b1);
    configure(next_slot);
    start(next_slot, POLICY_CLEAN, 1'b1);
    end_frame(last_entry, 1'b1);

    // the second half of a frame, with no marker, ahead of the next frame's marker: the input registers take
    // two of its beats while no frame runs, and the seeking ingests drop the rest
    slot = add_slot(cut_frame(2));
    for (int stream = 0; stream < 2; stream++) begin
      slot_first[stream][slot] = slot_length(stream, slot) / 2;
      if (source_slot[stream] == slot) source_offset[stream] = slot_first[stream][slot];
    end
    next_slot = add_slot(clean_frame(3));
    configure(next_slot);
    for (int stream = 0; stream < 2; stream++) wait_stream_step(stream, slot, slot_first[stream][slot] + 2, "tail");
    start(next_slot, POLICY_CLEAN, 1'b1);
    end_frame(last_entry, 1'b1);

    // while idle, with the next frame's marker and one more beat held in each input register: no error, and the
    // sources offer that marker again from the first cycle after the release
    next_slot = add_slot(clean_frame(2));
    configure(next_slot);
    for (int stream = 0; stream < 2; stream++) wait_stream_step(stream, next_slot, 2, "before idle rst_n");
    wait_quiet();
    assert_compute_reset(next_slot);
    release_compute_later();
    repeat (3) @(hclk_sample);
    read_status();
    if (!status_compute_reset() || status_busy()) fail($sformatf("idle rst_n: STATUS %08h", status_value));
    wait (compute_released);
    check_streams_idle(200, "after idle rst_n");
    check_counts("after idle rst_n");
    start(next_slot, POLICY_CLEAN, 1'b1);
    end_frame(last_entry, 1'b1);
  endtask

  // fabric reset with res_ready low, so the compute domain is still busy at the release
  task automatic fabric_reset_mid_frame(input int slot, input int first_access);
    int entry;
    sink_force_low = 1'b1;
    start(slot, POLICY_CUT, 1'b1);
    entry = last_entry;
    for (int cycle = 0; cycle < 20000 && res_valid !== 1'b1; cycle++) @(clk_sample);
    if (res_valid !== 1'b1) abandon("no word became valid");
    wait_quiet();
    assert_fabric_reset();
    hold_reset_length();
    wait_quiet();
    hresetn = 1'b1;
    case (first_access)
      0: begin
        ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, 1'b1);
        status_value = ahb_read_data;
      end
      default: begin
        ahb_transfer(1'b1, REG_CHANNEL, 32'h9, 3'd2, 1'b1);
        reg_model_write(REG_CHANNEL, 32'h9);
        read_status();
      end
    endcase
    if (status_value !== 32'h1) fail($sformatf("first access after hresetn: STATUS %08h, expected only BUSY", status_value));
    check_registers("after hresetn");
    sink_force_low = 1'b0;
    wait_closed(entry, frame_limit(entry));
    expect_state(entry, STATE_TERMINATED, "hresetn mid-frame");
    wait_idle("after hresetn");
    check_counts("after hresetn, the cut frame not counted");
    reg_write(REG_IRQ_EN, IRQ_ALL);
  endtask

  // hresetn in each clk cycle around the start of the last macroblock, held by its last pixel beat; lead
  // counts cycles from the beat's release to hresetn. A macroblock that starts in the abort's latency
  // still reads the frame's own size, so its word keeps last of frame 1
  task automatic fabric_reset_at_last_start(input int frame, input int lead);
    int slot;
    int entry;
    slot = add_slot(frame);
    source_traffic(0, 0);
    sink_traffic(100, 0);
    source_hold(STREAM_PX, slot, frame_px_length[frame] - 1);
    configure(slot);
    start(slot, POLICY_CUT_LATE, 1'b1);
    entry = last_entry;
    wait_words(entry, frame_macroblocks(frame) - 1);
    wait_cycles(500);
    fork
      begin
        if (lead < 0) wait_cycles(-lead);
        source_release(STREAM_PX);
      end
    join_none
    if (lead > 0) wait_cycles(lead);
    #((0.15 + 0.06 * real'(slot % 12)) * clk_period_ns);
    assert_fabric_reset();
    hold_reset_length();
    wait_quiet();
    hresetn = 1'b1;
    wait_closed(entry, frame_limit(entry));
    expect_state(entry, STATE_TERMINATED, $sformatf("hresetn %0d cycles after the last pixel beat's release", lead));
    if (entry_words[entry] < frame_macroblocks(frame) - 1) fail("words lost to hresetn");
    wait_idle("after hresetn at the last macroblock");
    check_counts("after hresetn at the last macroblock, the cut frame not counted");
    reg_write(REG_IRQ_EN, IRQ_ALL);
  endtask

  task automatic run_reset_fabric();
    int slot;
    reg_write(REG_IRQ_EN, IRQ_ALL);

    for (int lead = -4; lead <= 5; lead++) fabric_reset_at_last_start(cut_frame(lead + 4), lead);

    slot = add_slot(cut_frame(0));
    configure(slot);
    fabric_reset_mid_frame(slot, 0);
    slot = add_slot(clean_frame(0));
    configure(slot);
    start(slot, POLICY_CLEAN, 1'b1);
    end_frame(last_entry, 1'b1);

    slot = add_slot(cut_frame(1));
    configure(slot);
    fabric_reset_mid_frame(slot, 1);
    slot = add_slot(clean_frame(1));
    configure(slot);
    start(slot, POLICY_CLEAN, 1'b1);
    end_frame(last_entry, 1'b1);

    // while idle; the first access writes a setting
    reg_write(REG_CHANNEL, 32'h3);
    wait_quiet();
    assert_fabric_reset();
    hold_reset_length();
    wait_quiet();
    hresetn = 1'b1;
    ahb_transfer(1'b1, REG_LAMBDA, 32'h77, 3'd2, 1'b1);
    reg_model_write(REG_LAMBDA, 32'h77);
    check_registers("after idle hresetn");
    check_counts("after idle hresetn");
    reg_write(REG_IRQ_EN, IRQ_ALL);
    slot = add_slot(clean_frame(2));
    configure(slot);
    start(slot, POLICY_CLEAN, 1'b1);
    end_frame(last_entry, 1'b1);
  endtask

  // both resets in each clk cycle of a crossing: a START (phases 0 to 15), a frame's end (16 to 23) and
  // an ABORT (24 to 29); then a clean frame
  task automatic run_reset_both();
    int slot;
    int step;
    real offset_ns;
    for (int phase = 0; phase < 30; phase++) begin
      reg_write(REG_IRQ_EN, IRQ_ALL);
      slot = add_slot(phase < 24 ? clean_frame(phase) : cut_frame(phase));
      configure(slot);
      if (phase < 16) begin
        step = phase;
        start(slot, POLICY_CLEAN, 1'b0);
      end else if (phase < 24) begin
        step = phase - 16;
        start(slot, POLICY_CLEAN, 1'b1);
        wait_closed(last_entry, frame_limit(last_entry));
      end else begin
        step = phase - 24;
        start(slot, POLICY_CUT, 1'b1);
        wait_words(last_entry, 1);
        reg_write(REG_CTRL, CTRL_ABORT);
      end
      offset_ns = 0.05 + real'(step) * clk_period_ns + real'(phase % 3) * 0.29;
      #(offset_ns);
      while ($realtime - clk_rise_ns < 0.05 || $realtime - clk_rise_ns > clk_period_ns - 0.05
             || $realtime - hclk_rise_ns < 0.05 || $realtime - hclk_rise_ns > hclk_period_ns - 0.05)
        #0.017;
      assert_compute_reset(slot_after_last_start());
      assert_fabric_reset();
      hold_reset_length();
      wait_quiet();
      rst_n = 1'b1;
      hresetn = 1'b1;
      ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, 1'b1);
      if (ahb_read_data !== ID_VALUE) fail($sformatf("first read after both resets: ID %08h", ahb_read_data));
      check_streams_idle(300, $sformatf("both resets at phase %0d", phase));
      read_status();
      if (status_value !== 32'h0) fail($sformatf("both resets at phase %0d: STATUS %08h", phase, status_value));
      check_registers($sformatf("both resets at phase %0d", phase));
      reg_write(REG_IRQ_EN, IRQ_ALL);
      slot = add_slot(clean_frame(phase));
      configure(slot);
      start(slot, POLICY_CLEAN, 1'b1);
      end_frame(last_entry, 1'b1);
    end
  endtask

  // an address phase held by another slave's wait states is taken once
  task automatic ctrl_write_after_wait(input logic [31:0] value);
    @(hclk_sample);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_CTRL;
    @(hclk_sample);
    #(DRIVE_DELAY_NS);
    other_slave_wait = 1'b1;
    ahb_hsel = 1'b1;
    ahb_hsize = 3'd2;
    repeat (3) @(hclk_sample);
    #(DRIVE_DELAY_NS);
    other_slave_wait = 1'b0;
    do @(hclk_sample); while (ahb_hready !== 1'b1);
    #(DRIVE_DELAY_NS);
    ahb_idle_junk();
    ahb_hwdata = value;
    do @(hclk_sample); while (ahb_hready !== 1'b1);
    #(DRIVE_DELAY_NS);
    ahb_end_ns = $realtime;
  endtask

  // a write and a read of one register in consecutive address phases
  task automatic write_then_read(input logic [11:0] address, input logic [31:0] value, output logic [31:0] read_value);
    @(hclk_sample);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    do @(hclk_sample); while (ahb_hready !== 1'b1);
    #(DRIVE_DELAY_NS);
    ahb_hwdata = value;
    ahb_hwrite = 1'b0;
    do @(hclk_sample); while (ahb_hready !== 1'b1);
    #(DRIVE_DELAY_NS);
    ahb_idle_junk();
    do @(hclk_sample); while (ahb_hready !== 1'b1);
    read_value = ahb_hrdata;
    #(DRIVE_DELAY_NS);
    ahb_end_ns = $realtime;
    reg_model_write(address, value);
  endtask

  // a frame whose streams hold at their marker; the ingests then skip the held frame's beats
  task automatic accepted_start(input int cols, input int rows);
    int slot;
    int entry;
    slot = slot_count;
    source_hold(STREAM_MV, slot, 0);
    source_hold(STREAM_PX, slot, 0);
    void'(add_slot(0));
    configure(slot);
    reg_write(REG_FRAME_COLS, 32'(cols));
    reg_write(REG_FRAME_ROWS, 32'(rows));
    start(slot, POLICY_CUT, 1'b1);
    entry = last_entry;
    wait_cycles(300);
    reg_write(REG_CTRL, CTRL_ABORT);
    wait_closed(entry, 6000);
    expect_state(entry, STATE_TERMINATED, $sformatf("START of %0dx%0d, then ABORT", cols, rows));
    source_release(STREAM_MV);
    source_release(STREAM_PX);
    end_frame(entry, 1'b1);
    wait_sources_at(slot + 1);
  endtask

  task automatic refused_start(input int cols, input int rows);
    reg_write(REG_FRAME_COLS, 32'(cols));
    reg_write(REG_FRAME_ROWS, 32'(rows));
    reg_write(REG_CTRL, CTRL_START);
    count_error_event();
    read_status();
    if (status_busy()) fail($sformatf("START accepted with %0dx%0d", cols, rows));
    check_streams_idle(100, $sformatf("refused START %0dx%0d", cols, rows));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    int slot;
    int entry;
    logic [11:0] unmapped [7];

    // reset values
    check_registers("reset values");
    reg_expect(REG_STATUS, 32'h0, "STATUS after reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    if (ahb_irq !== 1'b0) fail("ahb_irq after reset");

    // unmapped addresses read 0
    unmapped = '{12'h034, 12'h038, 12'h07C, 12'h100, 12'h414, 12'h800, 12'hFFC};
    foreach (unmapped[index]) reg_expect(unmapped[index], 32'h0, "unmapped address");

    // a read of any size returns the whole word
    ahb_transfer(1'b0, 12'h001, 32'h0, 3'd0, 1'b0);
    if (ahb_read_data !== ID_VALUE) fail($sformatf("byte read of ID: %08h", ahb_read_data));
    ahb_transfer(1'b0, 12'h01A, 32'h0, 3'd1, 1'b0);
    if (ahb_read_data !== 32'd80) fail($sformatf("halfword read of FRAME_COLS: %08h", ahb_read_data));

    // read/write masks
    for (int index = 3; index < REG_COUNT; index++) begin
      if (!reg_is_rw(index)) continue;
      reg_write(12'(4 * index), 32'hFFFF_FFFF);
      reg_expect(12'(4 * index), reg_mask(index), "all ones written");
      reg_write(12'(4 * index), 32'h0);
      reg_expect(12'(4 * index), 32'h0, "zero written");
      pattern = 32'(rng_next(RNG_RUN));
      reg_write(12'(4 * index), pattern);
      reg_expect(12'(4 * index), pattern & reg_mask(index), "pattern written");
    end

    // read-only registers
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_MOTION_COUNT, 32'hFFFF_FFFF);
    check_registers("after writes of read-only registers");
    reg_expect(REG_STATUS, 32'h0, "STATUS written");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS written while clear");

    // sub-word writes are ignored, CTRL included
    for (int index = 3; index < REG_COUNT; index++) begin
      if (!reg_is_rw(index)) continue;
      ahb_transfer(1'b1, 12'(4 * index), ~reg_model[index], 3'd0, 1'b0);
      ahb_transfer(1'b1, 12'(4 * index + 2), ~reg_model[index], 3'd1, 1'b0);
    end
    check_registers("after sub-word writes");
    reg_write(REG_FRAME_COLS, 32'd2);
    reg_write(REG_FRAME_ROWS, 32'd1);
    ahb_transfer(1'b1, REG_CTRL, CTRL_START, 3'd0, 1'b0);
    ahb_transfer(1'b1, REG_CTRL, CTRL_START, 3'd1, 1'b0);
    read_status();
    if (status_value !== 32'h0) fail($sformatf("sub-word START: STATUS %08h", status_value));
    check_streams_idle(100, "sub-word START");

    // unmapped writes change nothing
    foreach (unmapped[index]) reg_write(unmapped[index], 32'hFFFF_FFFF);
    reg_write(12'h404, CTRL_START);
    reg_write(12'h818, 32'h0);
    check_registers("after unmapped writes");
    foreach (unmapped[index]) reg_expect(unmapped[index], 32'h0, "unmapped address after a write");
    read_status();
    if (status_value !== 32'h0) fail($sformatf("unmapped writes: STATUS %08h", status_value));

    // consecutive address phases
    write_then_read(REG_LAMBDA, 32'h5A, value);
    if (value !== 32'h5A) fail($sformatf("read right after a write of LAMBDA: %08h", value));

    // a frame with IRQ_EN 0: DONE is set, and MOTION with it, since the frame counts macroblocks over its level;
    // ahb_irq stays 0
    reg_write(REG_IRQ_EN, 32'h0);
    slot = add_slot(0);
    configure(slot);
    start(slot, POLICY_CLEAN, 1'b1);
    end_frame(last_entry, 1'b0);
    reg_expect(REG_IRQ_STATUS, {29'h0, irq_status_model}, "DONE and MOTION after a frame");
    check_irq_line("IRQ_EN 0");
    reg_write(REG_IRQ_EN, IRQ_ERROR);
    check_irq_line("IRQ_EN ERROR only");
    reg_write(REG_IRQ_EN, IRQ_MOTION);
    check_irq_line("IRQ_EN MOTION only");
    reg_write(REG_IRQ_EN, IRQ_DONE);
    check_irq_line("IRQ_EN DONE");
    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
    reg_expect(REG_IRQ_STATUS, {29'h0, irq_status_model}, "clearing ERROR leaves DONE and MOTION");
    check_irq_line("after clearing ERROR");
    reg_write(REG_IRQ_STATUS, IRQ_DONE);
    reg_expect(REG_IRQ_STATUS, {29'h0, irq_status_model}, "DONE cleared");
    check_irq_line("after clearing DONE");
    reg_write(REG_IRQ_EN, IRQ_MOTION);
    check_irq_line("IRQ_EN MOTION after clearing DONE");
    reg_write(REG_IRQ_STATUS, IRQ_MOTION);
    reg_expect(REG_IRQ_STATUS, 32'h0, "MOTION cleared");
    check_irq_line("after clearing MOTION");
    reg_write(REG_IRQ_EN, IRQ_DONE);

    // STARTs refused for illegal sizes
    refused_start(0, 1);
    reg_expect(REG_IRQ_STATUS, 32'h2, "ERROR after a refused START");
    check_irq_line("refused START with IRQ_EN DONE");
    reg_write(REG_IRQ_EN, 32'h2);
    check_irq_line("refused START with IRQ_EN ERROR");
    refused_start(81, 1);
    refused_start(127, 1);
    refused_start(1, 0);
    refused_start(1, 46);
    refused_start(1, 63);
    refused_start(0, 0);
    check_counts("after refused STARTs");

    // a START held behind another slave's wait states is taken once
    reg_write(REG_IRQ_EN, IRQ_ALL);
    slot = add_slot(0);
    configure(slot);
    entry = open_entry(slot, POLICY_CLEAN);
    ctrl_write_after_wait(CTRL_START);
    read_status();
    if (!status_busy()) fail("START after a waited transfer not taken");

    // settings written during a frame apply from the next START; a START while busy is refused
    reg_write(REG_CHANNEL, 32'hC);
    reg_write(REG_LAMBDA, 32'h0);
    reg_write(REG_RATIO_Y, 32'h0);
    reg_write(REG_CTRL, CTRL_START);
    count_error_event();
    end_frame(entry, 1'b1);
    reg_expect(REG_CHANNEL, 32'hC, "setting written during a frame");

    // ABORT while idle does nothing
    reg_write(REG_CTRL, CTRL_ABORT);
    check_streams_idle(500, "ABORT while idle");
    check_counts("after ABORT while idle");

    // STARTs at the size limits are accepted
    accepted_start(80, 1);
    accepted_start(1, 45);
    accepted_start(80, 45);

    // a frame after the refused STARTs
    slot = add_slot(0);
    configure(slot);
    start(slot, POLICY_CLEAN, 1'b1);
    end_frame(last_entry, 1'b1);
  endtask

  // motion statistics, release 1.1, and the MOTION interrupt, release 2.1. Frames of the motion case: 0 level 0
  // with macroblocks of cost 0, 1 level 0x3FFFF, 2 a level equal to a macroblock's cost, 3 one below a cost, 4 a
  // frame to end early, 5 a framing error, 6 and 7 two short frames of different counts, 8 a short frame of count 0
  localparam int MOTION_FRAMES = 9;
  localparam int MOTION_CUT = 4;
  localparam int MOTION_FAULT = 5;
  localparam int MOTION_SHORT = 6;
  localparam int MOTION_ZERO = 8;

  // reads of one register in every hclk cycle, in back-to-back address phases, across a frame's end. ahb_irq
  // shows IRQ_STATUS DONE, which the frame's end sets in the cycle that FRAMES_DONE counts it: the read whose
  // data phase lies in that cycle returns the old value, and the next one the new
  task automatic reads_across_end(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] old_value,
                                  input logic [31:0] new_value, input string what);
    bit in_data;
    bit seen_end;
    bit have_previous;
    int after;
    logic [31:0] value;
    logic [31:0] previous;
    @(hclk_sample);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = address;
    in_data = 1'b0;
    seen_end = 1'b0;
    have_previous = 1'b0;
    after = 0;
    previous = '0;
    for (int cycle = 0; cycle < 6000 && after < 4; cycle++) begin
      @(hclk_sample);
      if (ahb_hready !== 1'b1) fail($sformatf("%s: a read waited", what));
      if (in_data) begin
        value = ahb_hrdata & mask;
        if (!seen_end && ahb_irq === 1'b1) begin
          seen_end = 1'b1;
          if (!have_previous || previous !== old_value)
            fail($sformatf("%s: the read in the cycle of the frame's end returned %08h, expected the old %08h", what,
                           previous, old_value));
          if (value !== new_value)
            fail($sformatf("%s: the read in the cycle after the frame's end returned %08h, expected the new %08h", what,
                           value, new_value));
        end else if (!seen_end && value !== old_value) begin
          fail($sformatf("%s: %08h before the frame's end, expected %08h", what, value, old_value));
        end else if (seen_end && value !== new_value) begin
          fail($sformatf("%s: %08h after the frame's end, expected %08h", what, value, new_value));
        end
        if (seen_end) after++;
        previous = value;
        have_previous = 1'b1;
      end
      in_data = 1'b1;
    end
    #(DRIVE_DELAY_NS);
    ahb_idle_junk();
    @(hclk_sample);
    #(DRIVE_DELAY_NS);
    ahb_end_ns = $realtime;
    if (!seen_end) fail($sformatf("%s: ahb_irq did not rise within 6000 reads", what));
  endtask

  // a short frame whose count differs from MOTION_COUNT, so that a kept value and a new one differ
  function automatic int motion_short_frame();
    return frame_motion_count(MOTION_SHORT) != motion_count_model ? MOTION_SHORT : MOTION_SHORT + 1;
  endfunction

  task automatic motion_end_reads(input bit read_count);
    int slot;
    int entry;
    int frame;
    frame = motion_short_frame();
    reg_write(REG_IRQ_EN, 32'h1);
    slot = add_slot(frame);
    configure(slot);
    start(slot, POLICY_CLEAN, 1'b1);
    entry = last_entry;
    wait_words(entry, 1);
    if (read_count)
      reads_across_end(REG_MOTION_COUNT, 32'hFFFF_FFFF, 32'(motion_count_model), 32'(frame_motion_count(frame)),
                       "MOTION_COUNT read in every cycle");
    else
      reads_across_end(REG_STATUS, 32'h00FF_FF00, 32'(frames_done_model) << 8, 32'(frames_done_model + 1) << 8,
                       "FRAMES_DONE read in every cycle");
    end_frame(entry, 1'b1);
    reg_write(REG_IRQ_EN, IRQ_ALL);
  endtask

  // reads of IRQ_STATUS in every hclk cycle across a frame's end, with IRQ_EN MOTION alone: the first read that
  // shows DONE shows MOTION 0 and ahb_irq 0, and one cycle later MOTION and ahb_irq are 1 if the frame's count
  // is above 0
  task automatic motion_reads_across_end(input bit motion_expected, input string what);
    bit in_data;
    int after;
    logic [31:0] expected;
    bit irq_expected;
    @(hclk_sample);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = REG_IRQ_STATUS;
    in_data = 1'b0;
    after = 0;
    for (int cycle = 0; cycle < 6000 && after < 4; cycle++) begin
      @(hclk_sample);
      if (ahb_hready !== 1'b1) fail($sformatf("%s: a read waited", what));
      if (in_data) begin
        if (after == 0 && ahb_hrdata[0] !== 1'b1) begin
          if (ahb_hrdata !== 32'h0 || ahb_irq !== 1'b0)
            fail($sformatf("%s: before DONE, IRQ_STATUS %08h and ahb_irq %b, expected 0 and 0", what, ahb_hrdata, ahb_irq));
        end else begin
          expected = after > 0 && motion_expected ? IRQ_DONE | IRQ_MOTION : IRQ_DONE;
          irq_expected = after > 0 && motion_expected;
          if (ahb_hrdata !== expected || ahb_irq !== irq_expected)
            fail($sformatf("%s: read %0d after DONE's edge: IRQ_STATUS %08h and ahb_irq %b, expected %08h and %b", what,
                           after + 1, ahb_hrdata, ahb_irq, expected, irq_expected));
          after++;
        end
      end
      in_data = 1'b1;
    end
    #(DRIVE_DELAY_NS);
    ahb_idle_junk();
    @(hclk_sample);
    #(DRIVE_DELAY_NS);
    ahb_end_ns = $realtime;
    if (after == 0) fail($sformatf("%s: DONE not read within 6000 reads", what));
  endtask

  task automatic motion_cycle_step(input int frame, input string what);
    int slot;
    int entry;
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    reg_write(REG_IRQ_EN, IRQ_MOTION);
    slot = add_slot(frame);
    configure(slot);
    start(slot, POLICY_CLEAN, 1'b1);
    entry = last_entry;
    wait_words(entry, 1);
    motion_reads_across_end(frame_motion_count(frame) > 0, what);
    end_frame(entry, 1'b1);
    reg_write(REG_IRQ_EN, IRQ_ALL);
  endtask

  // W1C writes of MOTION alone in every hclk cycle across the end of a frame of count above 0, with IRQ_EN MOTION
  // alone: the set wins over the clear in its own cycle and the next write clears it, so ahb_irq is 1 in exactly
  // one cycle, and DONE stays
  task automatic motion_clear_race_step();
    int slot;
    int entry;
    int high_cycles;
    int after;
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    reg_write(REG_IRQ_EN, IRQ_MOTION);
    slot = add_slot(motion_short_frame());
    configure(slot);
    start(slot, POLICY_CLEAN, 1'b1);
    entry = last_entry;
    wait_words(entry, 1);
    @(hclk_sample);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_haddr = REG_IRQ_STATUS;
    ahb_hwdata = IRQ_MOTION;
    high_cycles = 0;
    after = 0;
    for (int cycle = 0; cycle < 6000 && after < 6; cycle++) begin
      @(hclk_sample);
      if (ahb_hready !== 1'b1) fail("MOTION cleared in every cycle: a write waited");
      if (ahb_irq === 1'b1) high_cycles++;
      if (high_cycles > 0) after++;
    end
    #(DRIVE_DELAY_NS);
    ahb_idle_junk();
    @(hclk_sample);
    #(DRIVE_DELAY_NS);
    ahb_end_ns = $realtime;
    if (high_cycles != 1)
      fail($sformatf("MOTION cleared in every cycle across the frame's end: ahb_irq 1 in %0d cycles, expected 1",
                     high_cycles));
    end_frame(entry, 1'b0);
    reg_model_write(REG_IRQ_STATUS, IRQ_MOTION);
    check_counts("after MOTION cleared in every cycle");
    reg_write(REG_IRQ_EN, IRQ_ALL);
  endtask

  // rst_n alone, while idle: IRQ_EN and IRQ_STATUS keep their values, and ahb_irq holds throughout
  task automatic compute_reset_keeps_step(input string what);
    bit level;
    bit reported;
    level = |(irq_status_model & reg_model[3][2:0]);
    reported = 1'b0;
    wait_quiet();
    assert_compute_reset(slot_after_last_start());
    release_compute_later();
    for (int cycle = 0; !compute_released || cycle < 4; ) begin
      @(hclk_sample);
      if (compute_released) cycle++;
      if (!reported && ahb_irq !== level) begin
        fail($sformatf("%s: ahb_irq %b during rst_n, expected %b", what, ahb_irq, level));
        reported = 1'b1;
      end
    end
    reg_expect(REG_IRQ_STATUS, {29'h0, irq_status_model}, what);
    check_registers(what);
  endtask

  // hresetn alone, while idle, with ahb_irq raised by the bits of enable: the fabric-reset monitor sees ahb_irq
  // hold until the first hclk edge and fall at it; the registers then read their reset values
  task automatic fabric_reset_irq_step(input logic [31:0] enable, input string what);
    longint falls;
    reg_write(REG_IRQ_EN, enable);
    check_irq_line(what);
    if (ahb_irq !== 1'b1) fail($sformatf("%s: ahb_irq %b before hresetn, expected 1", what, ahb_irq));
    falls = fabric_irq_falls;
    wait_quiet();
    assert_fabric_reset();
    hold_reset_length();
    wait_quiet();
    hresetn = 1'b1;
    if (fabric_irq_falls != falls + 1) fail($sformatf("%s: ahb_irq did not fall at the first hclk edge of hresetn", what));
    check_registers({what, ", after hresetn"});
    check_counts({what, ", after hresetn"});
    reg_write(REG_IRQ_EN, IRQ_ALL);
  endtask

  // hresetn in the hclk cycle after DONE's edge, before MOTION's: the MOTION set still due is dropped
  task automatic fabric_reset_motion_due_step();
    int slot;
    int entry;
    longint deadline;
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    reg_write(REG_IRQ_EN, IRQ_DONE);
    slot = add_slot(motion_short_frame());
    configure(slot);
    start(slot, POLICY_CLEAN, 1'b1);
    entry = last_entry;
    wait_closed(entry, frame_limit(entry));
    deadline = hclk_cycles + 400;
    while (ahb_irq !== 1'b1 && hclk_cycles < deadline) #0.02;
    if (ahb_irq !== 1'b1) abandon("hresetn before MOTION's set: DONE never raised ahb_irq");
    #(0.25 * hclk_period_ns);
    while ($realtime - clk_rise_ns < 0.05 || $realtime - clk_rise_ns > clk_period_ns - 0.05) #0.017;
    assert_fabric_reset();
    hold_reset_length();
    wait_quiet();
    hresetn = 1'b1;
    check_counts("hresetn between DONE's edge and MOTION's");
    reg_expect(REG_IRQ_STATUS, 32'h0, "hresetn between DONE's edge and MOTION's, later");
    reg_write(REG_IRQ_EN, IRQ_ALL);
  endtask

  // MOTION's bits: enable, mask, write-1-to-clear, and what each reset does to them
  task automatic motion_status_step();
    int slot;
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    slot = add_slot(motion_short_frame());
    play(slot, slot, 1'b0);
    reg_expect(REG_IRQ_STATUS, IRQ_DONE | IRQ_MOTION, "DONE and MOTION after a frame");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, {29'h0, irq_status_model}, "IRQ_STATUS written 0");
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFF8);
    reg_expect(REG_IRQ_STATUS, {29'h0, irq_status_model}, "IRQ_STATUS written 1 above bit 2");
    reg_write(REG_IRQ_STATUS, IRQ_DONE | IRQ_ERROR);
    reg_expect(REG_IRQ_STATUS, IRQ_MOTION, "DONE and ERROR cleared, MOTION kept");
    for (int enable = 0; enable < 8; enable++) begin
      reg_write(REG_IRQ_EN, 32'(enable) | 32'hFFFF_FFF8);
      reg_expect(REG_IRQ_EN, 32'(enable), "IRQ_EN read back");
      check_irq_line($sformatf("MOTION alone with IRQ_EN %0d", enable));
    end
    reg_write(REG_IRQ_EN, IRQ_MOTION);
    compute_reset_keeps_step("rst_n with MOTION and IRQ_EN MOTION");
    reg_write(REG_IRQ_STATUS, IRQ_MOTION);
    reg_expect(REG_IRQ_STATUS, 32'h0, "MOTION cleared");
    reg_expect(REG_MOTION_COUNT, 32'(motion_count_model), "MOTION_COUNT after MOTION cleared");
    check_irq_line("MOTION cleared");

    // hresetn with ahb_irq raised by MOTION, DONE and ERROR in turn
    slot = add_slot(motion_short_frame());
    play(slot, slot, 1'b0);
    reg_write(REG_IRQ_STATUS, IRQ_DONE);
    fabric_reset_irq_step(IRQ_MOTION, "hresetn with ahb_irq from MOTION");
    slot = add_slot(motion_short_frame());
    play(slot, slot, 1'b0);
    reg_write(REG_IRQ_STATUS, IRQ_MOTION);
    fabric_reset_irq_step(IRQ_DONE, "hresetn with ahb_irq from DONE");
    reg_write(REG_FRAME_COLS, 32'd0);
    reg_write(REG_CTRL, CTRL_START);
    count_error_event();
    fabric_reset_irq_step(IRQ_ERROR, "hresetn with ahb_irq from ERROR");
  endtask

  // rst_n falling early and late in each clk cycle after the edge that takes a frame's last word, from the take
  // until MOTION is set. Either outcome is correct: FRAMES_DONE counts the frame, MOTION_COUNT takes its count and
  // MOTION is set if that count is above 0, or the frame is lost to rst_n, counts an error event and leaves
  // MOTION_COUNT and MOTION as they were. IRQ_EN holds MOTION alone, or DONE alone in every fourth point, whose
  // frame counts 0, so that ahb_irq tells whether rst_n fell after the capture. The sweep covers at least
  // MOTION_SWEEP_LEADS cycles and ends once rst_n has fallen after MOTION's set in MOTION_SWEEP_SETTLED points in a
  // row; it fails if that takes longer than 16 hclk periods and 32 clk cycles.
  localparam int MOTION_SWEEP_LEADS = 16;
  localparam int MOTION_SWEEP_SETTLED = 4;

  task automatic motion_reset_sweep();
    int slot;
    int entry;
    int frame;
    int first_counted;
    int last_lost;
    int lead;
    int lead_limit;
    int settled;
    bit zero_count;
    bit captured;
    bit counted;
    real offset_ns;
    first_counted = -1;
    last_lost = -1;
    settled = 0;
    lead = 0;
    lead_limit = int'($ceil(16.0 * hclk_period_ns / clk_period_ns)) + 32;
    for (int point = 0; settled < MOTION_SWEEP_SETTLED || point < 2 * MOTION_SWEEP_LEADS; point++) begin
      lead = point / 2;
      if (lead > lead_limit) begin
        fail($sformatf("rst_n sweep: MOTION not yet set when rst_n fell %0d clk cycles after the last word", lead_limit));
        break;
      end
      zero_count = point % 4 == 3;
      frame = zero_count ? MOTION_ZERO : motion_short_frame();
      reg_write(REG_IRQ_EN, zero_count ? IRQ_DONE : IRQ_MOTION);
      slot = add_slot(frame);
      configure(slot);
      start(slot, POLICY_CLEAN, 1'b1);
      entry = last_entry;
      wait_closed(entry, frame_limit(entry));
      if (entry_state[entry] != STATE_CLEAN) fail($sformatf("rst_n sweep: frame %0d did not end normally", entry));
      wait_cycles(lead);
      offset_ns = SAMPLE_LEAD_NS + (point % 2 == 0 ? 0.15 : 0.75) * clk_period_ns;
      #(offset_ns);
      while ($realtime - clk_rise_ns < 0.05 || $realtime - clk_rise_ns > clk_period_ns - 0.05
             || $realtime - hclk_rise_ns < 0.05 || $realtime - hclk_rise_ns > hclk_period_ns - 0.05)
        #0.017;
      captured = ahb_irq === 1'b1;
      assert_compute_reset(slot + 1);
      release_compute_later();
      wait (compute_released);
      wait_idle("rst_n after the frame's end");
      read_status();
      counted = 1'b0;
      if (status_value[23:8] === 16'(frames_done_model + 1) && status_value[31:24] === 8'(errors_model)) begin
        count_frame_done(entry);
        counted = 1'b1;
        if (first_counted < 0) first_counted = lead;
      end else if (status_value[23:8] === 16'(frames_done_model) && status_value[31:24] === 8'(errors_model + 1)) begin
        count_error_event();
        last_lost = lead;
        if (captured)
          fail($sformatf("rst_n %0d cycles after the last word, after ahb_irq rose: the frame was lost", lead));
      end else begin
        fail($sformatf("rst_n %0d cycles after the last word: STATUS %08h, expected FRAMES_DONE %0d or ERRORS %0d",
                       lead, status_value, frames_done_model + 1, errors_model + 1));
      end
      if (!zero_count) settled = captured ? settled + 1 : 0;
      note($sformatf("rst_n %0d cycles after the last word, %s in the cycle, count %0d: %s, ahb_irq %b at the fall", lead,
                     point % 2 == 0 ? "early" : "late", frame_motion_count(frame), counted ? "counted" : "lost", captured));
      check_counts($sformatf("rst_n %0d cycles after the last word", lead));
      check_registers($sformatf("rst_n %0d cycles after the last word", lead));
    end
    reg_write(REG_IRQ_EN, IRQ_ALL);
    note($sformatf("rst_n after the last word, 0 to %0d cycles: frame lost up to %0d cycles, counted from %0d cycles", lead,
                   last_lost, first_counted));
    if (last_lost < 0 || first_counted < 0)
      fail($sformatf("rst_n sweep: the %0s outcome never seen from 0 to %0d cycles after the last word",
                     last_lost < 0 ? "lost" : "counted", lead));
  endtask

  task automatic run_motion();
    int first;
    int slot;
    int entry;
    if (frame_count != MOTION_FRAMES) begin
      fail($sformatf("the motion run needs the %0d frames of the motion case", MOTION_FRAMES));
      return;
    end
    reg_write(REG_IRQ_EN, IRQ_ALL);

    // ID, reset values, read-back, read-only count, sub-word writes
    reg_expect(REG_ID, ID_VALUE, "ID of release 2.1");
    reg_expect(REG_MOTION_LEVEL, MOTION_LEVEL_RESET, "MOTION_LEVEL after reset");
    reg_expect(REG_MOTION_COUNT, 32'h0, "MOTION_COUNT after reset");
    reg_write(REG_MOTION_LEVEL, 32'hFFFF_FFFF);
    reg_expect(REG_MOTION_LEVEL, MOTION_LEVEL_RESET, "MOTION_LEVEL all ones written");
    reg_write(REG_MOTION_LEVEL, 32'h0);
    reg_expect(REG_MOTION_LEVEL, 32'h0, "MOTION_LEVEL zero written");
    reg_write(REG_MOTION_LEVEL, 32'hA5A5_5A5A);
    reg_expect(REG_MOTION_LEVEL, 32'h0001_5A5A, "MOTION_LEVEL pattern written");
    reg_write(REG_MOTION_COUNT, 32'hFFFF_FFFF);
    ahb_transfer(1'b1, REG_MOTION_LEVEL, 32'h0002_A5A5, 3'd1, 1'b0);
    ahb_transfer(1'b1, REG_MOTION_LEVEL + 12'h2, 32'h0002_A5A5, 3'd0, 1'b0);
    check_registers("motion registers");

    // both sources pause after their frame markers, so that each marker stays behind in an emptied input
    // register while its ingest takes data
    slot = add_slot(MOTION_SHORT);
    for (int stream = 0; stream < 2; stream++) source_hold(stream, slot, 1);
    configure(slot);
    start(slot, POLICY_CLEAN, 1'b1);
    for (int stream = 0; stream < 2; stream++) wait_stream_step(stream, slot, 1, "frame marker");
    wait_cycles(300);
    for (int stream = 0; stream < 2; stream++) source_release(stream);
    end_frame(last_entry, 1'b1);

    // level 0, a level above every cost, a level equal to a cost and one below a cost, back to back
    first = slot_count;
    for (int frame = 0; frame < 4; frame++) void'(add_slot(frame));
    play(first, first + 3, 1'b1);

    // a level written mid-frame applies from the next START
    slot = add_slot(1);
    configure(slot);
    start(slot, POLICY_CLEAN, 1'b1);
    entry = last_entry;
    wait_words(entry, 3);
    reg_write(REG_MOTION_LEVEL, 32'h0);
    end_frame(entry, 1'b1);
    if (motion_count_model != frame_motion_count(1)) fail("a level written mid-frame changed the count");
    slot = add_slot(1);
    start(slot, POLICY_CLEAN, 1'b1);
    end_frame(last_entry, 1'b1);
    if (motion_count_model != frame_macroblocks(1)) fail("the next START did not take the level written mid-frame");

    // ABORT: unchanged
    slot = add_slot(MOTION_CUT);
    configure(slot);
    start(slot, POLICY_CUT, 1'b1);
    entry = last_entry;
    wait_words(entry, 2);
    reg_write(REG_CTRL, CTRL_ABORT);
    end_frame(entry, 1'b1);
    expect_state(entry, STATE_TERMINATED, "ABORT of a counted frame");

    // framing error: unchanged
    slot = add_slot(MOTION_FAULT);
    play(slot, slot, 1'b1);

    // rst_n mid-frame: unchanged; the sources then send the lost frame again and it counts
    slot = add_slot(MOTION_CUT);
    configure(slot);
    start(slot, POLICY_CLEAN, 1'b1);
    entry = last_entry;
    wait_words(entry, 2);
    wait_quiet();
    assert_compute_reset(slot);
    count_error_event();
    release_compute_later();
    wait (compute_released);
    wait_idle("rst_n mid-frame");
    check_counts("rst_n mid-frame");
    check_registers("rst_n mid-frame");
    start(slot, POLICY_CLEAN, 1'b1);
    end_frame(last_entry, 1'b1);

    // refused STARTs, while busy and while idle: unchanged
    slot = add_slot(MOTION_SHORT);
    configure(slot);
    start(slot, POLICY_CLEAN, 1'b1);
    entry = last_entry;
    wait_words(entry, 1);
    reg_write(REG_MOTION_LEVEL, MOTION_LEVEL_RESET);
    reg_write(REG_CTRL, CTRL_START);
    count_error_event();
    end_frame(entry, 1'b1);
    if (motion_count_model != frame_motion_count(MOTION_SHORT)) fail("a refused START changed the frame's level");
    reg_write(REG_FRAME_COLS, 32'd0);
    reg_write(REG_CTRL, CTRL_START);
    count_error_event();
    check_counts("refused START while idle");
    check_registers("refused START while idle");

    // reads in every cycle across the frame's end, of MOTION_COUNT and of FRAMES_DONE
    motion_end_reads(1'b1);
    motion_end_reads(1'b0);

    // MOTION one hclk cycle after DONE with a count above 0, and never with a count of 0; each frame follows one of
    // the other kind
    motion_cycle_step(MOTION_ZERO, "IRQ_STATUS read in every cycle, count 0");
    motion_cycle_step(motion_short_frame(), "IRQ_STATUS read in every cycle, count above 0");

    // a set in the cycle of a clear, MOTION's bits under each reset alone, and hresetn before a set still due
    motion_clear_race_step();
    motion_status_step();
    fabric_reset_motion_due_step();

    // rst_n in each cycle from the last word taken to MOTION's set
    motion_reset_sweep();

    // hresetn while idle clears it; the first access reads it
    if (motion_count_model == 0) begin
      slot = add_slot(MOTION_SHORT);
      play(slot, slot, 1'b1);
    end
    wait_quiet();
    assert_fabric_reset();
    hold_reset_length();
    wait_quiet();
    hresetn = 1'b1;
    ahb_transfer(1'b0, REG_MOTION_COUNT, 32'h0, 3'd2, 1'b1);
    if (ahb_read_data !== 32'h0) fail($sformatf("first read after hresetn: MOTION_COUNT %08h", ahb_read_data));
    check_registers("after idle hresetn");
    check_counts("after idle hresetn");
    reg_write(REG_IRQ_EN, IRQ_ALL);

    // hresetn mid-frame: cleared, and the cut frame not counted
    slot = add_slot(MOTION_SHORT);
    play(slot, slot, 1'b1);
    slot = add_slot(MOTION_CUT);
    configure(slot);
    fabric_reset_mid_frame(slot, 0);
    slot = add_slot(motion_short_frame());
    play(slot, slot, 1'b1);
  endtask

  // one frame of 80 x 45 macroblocks, every one over MOTION_LEVEL
  localparam int FULL_COLS = 80;
  localparam int FULL_ROWS = 45;
  localparam int FULL_LEVEL = 4096;

  function automatic void add_generated_frame();
    int values [FRAME_TOKENS];
    generated_frame = frame_count;
    values = '{9, FULL_COLS, FULL_ROWS, 32'h5555, 32'h5555, 16, FULL_LEVEL, FULL_COLS * FULL_ROWS, 0,
               FULL_COLS * FULL_ROWS};
    for (int token = 0; token < FRAME_TOKENS; token++)
      frame_words[FRAME_TOKENS * generated_frame + token] = 32'(values[token]);
    frame_mv_first[generated_frame] = 0;
    frame_px_first[generated_frame] = 0;
    frame_res_first[generated_frame] = 0;
    frame_mv_length[generated_frame] = 3 * FULL_ROWS * ((3 * FULL_COLS + 1) / 2);
    frame_px_length[generated_frame] = FULL_COLS * FULL_ROWS * MB_PX_BEATS;
    case_macroblocks += FULL_COLS * FULL_ROWS;
  endfunction

  task automatic run_full_frame();
    int slot;
    int entry;
    longint start_cycle;
    reg_write(REG_IRQ_EN, IRQ_ALL);
    slot = add_slot(generated_frame);
    start_cycle = clk_cycles;
    play(slot, slot, 1'b1);
    entry = last_entry;
    if (entry_state[entry] != STATE_CLEAN || entry_words[entry] != FULL_COLS * FULL_ROWS
        || entry_motion[entry] != FULL_COLS * FULL_ROWS)
      fail($sformatf("full frame: %0d words, %0d over MOTION_LEVEL %0d, expected %0d of each", entry_words[entry],
                     entry_motion[entry], FULL_LEVEL, FULL_COLS * FULL_ROWS));
    note($sformatf("full frame: %0d words, %0d over the level, MOTION_COUNT %0d, %0d clk cycles", entry_words[entry],
                   entry_motion[entry], motion_count_model, clk_cycles - start_cycle));
  endtask

  // verdict
  task automatic finish_run();
    if (run_finished) return;
    run_finished = 1'b1;
    if (entry_current != entry_count) fail($sformatf("%0d frames still open", entry_count - entry_current));
    if (words_compared == 0) fail("no result word was compared");
    if (pass_checks == 0) fail("no pass-through cycle was compared");
    $display("FIGURE cycles %0d", clk_cycles);
    note($sformatf("vector port: at most %0d beats over ceil(n / 2) in a window of n cycles", mv_rate_worst / 2));
    note($sformatf("%s: %0d frames, %0d words compared, %0d mismatches, %0d pass-through cycles, %0d errors", test_name,
                   entry_count, words_compared, mismatch_count, pass_checks, error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", test_name, error_count);
      $error("%0d bench errors", error_count);
    end
    $finish;
  endtask

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
    abandoned = 1'b1;
  end

  initial begin : finisher
    wait (abandoned);
    finish_run();
  end

  initial begin : run_control
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "reset_c", "reset_h", "reset_both": case_name = "reset";
      "full_frame": case_name = "motion";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    case_folder = {case_folder, "/", case_name};
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if (test_name == "ratio") hclk_period_ns = 7.13;
    void'($value$plusargs("hclk_ns=%f", hclk_period_ns));
    void'($value$plusargs("mb_limit=%f", mb_cycles_limit));
    for (int stream = 0; stream < RNG_COUNT; stream++)
      rng_state[stream] = (64'(seed) + 64'd1) * 64'h9E37_79B9_7F4A_7C15 + 64'(stream) * 64'hD1B5_4A32_D192_ED03 + 64'd1;
    hclk_phase_ns = 0.3 + 0.137 * real'(seed % 11);
    for (int stream = 0; stream < 2; stream++) begin
      source_slot[stream] = 0;
      source_offset[stream] = 0;
      source_hold_slot[stream] = -1;
      source_hold_offset[stream] = 0;
      source_gap_percent[stream] = 0;
      source_pause_rate[stream] = 0;
      source_pause_until[stream] = 0;
      source_taken[stream] = 0;
    end
    {pt_in_data, pt_in_strb, pt_in_ctrl} = pass_random();
    reset_fabric_model();
    settings_ready = 1'b1;
    note($sformatf("test %s, case %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, case_folder, seed, clk_period_ns,
                   hclk_period_ns));
    if (hclk_period_ns < HCLK_MIN_NS || hclk_period_ns > HCLK_MAX_NS)
      fail($sformatf("+hclk_ns=%0.3f lies outside the bench's range of %0.2f to %0.2f ns", hclk_period_ns, HCLK_MIN_NS,
                     HCLK_MAX_NS));
    if (test_name == "" || error_count > 0 || !load_case()) begin
      if (test_name == "") fail("no +test=NAME");
      abandoned = 1'b1;
      @(never);
    end
    if (test_name == "full_frame") add_generated_frame();
    watchdog_ns = (200000.0 + 30000.0 * real'(case_macroblocks)) * clk_period_ns;

    // power-up: both resets at minimum length
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hold_reset_length();
    wait_quiet();
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(hclk_sample);

    case (test_name)
      "workload": run_workload();
      "edges": begin
        run_passes(2, 1'b0);
        run_tall_abort(MB_PX_BEATS);
        run_tall_abort(0);
        run_waiting_abort();
        run_row_end_sweep();
      end
      "b2b": run_passes(2, 1'b1);
      "stalls": run_stalls();
      "framing": run_passes(2, 1'b0);
      "abort": run_abort();
      "reset_c": run_reset_compute();
      "reset_h": run_reset_fabric();
      "reset_both": run_reset_both();
      "regs": run_registers();
      "ratio": run_ratio();
      "motion": run_motion();
      "full_frame": run_full_frame();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing more may leave the unit
    wait_cycles(1000);
    check_counts("end of run");
    finish_run();
  end

endmodule
