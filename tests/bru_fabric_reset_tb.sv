`timescale 1ns/1ps
// hresetn at each point of an accepted START's crossing, then the next frame from the same sources

module bru_fabric_reset_tb;

  // minimum reset length of the interface description
  localparam int RESET_CLK_CYCLES = 24;
  localparam int RESET_HCLK_CYCLES = 8;

  localparam real SAMPLE_LEAD_NS = 0.01;
  localparam real DRIVE_DELAY_NS = 0.02;
  localparam real EDGE_CLEARANCE_NS = 0.05;
  localparam real EDGE_NUDGE_NS = 0.005;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_CHANNEL = 12'h014;
  localparam logic [11:0] REG_MOTION_COUNT = 12'h030;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_ONE_FRAME_DONE = 32'h100;

  // case files: frame A, which hresetn ends, then frame B
  localparam int FRAME_TOKENS = 10;
  localparam int FRAMES = 2;
  localparam int MAX_MV_BEATS = 64;
  localparam int MAX_PX_BEATS = 2048;
  localparam int MAX_WORDS = 16;
  localparam int FRAME_A = 0;
  localparam int FRAME_B = 1;

  // bounds on the waits of one offset
  localparam int END_POLLS = 2000;
  localparam longint FRAME_CLK_CYCLES = 12000;
  localparam int DATA_PHASE_LIMIT = 200;

  // power-up in both resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [255:0] pt_in_data = '0;
  logic [31:0] pt_in_strb = '0;
  logic [7:0] pt_in_ctrl = '0;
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
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire ahb_irq;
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
    .ahb_hsize(3'd2),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  real clk_period_ns = 0.833;
  real hclk_period_ns = 2.5;
  real first_offset_ns = 0.1;
  real last_offset_ns = 15.0;
  int steps_per_clk = 8;
  bit clocks_ready = 1'b0;

  int errors = 0;
  int checks = 0;
  int printed = 0;
  string case_label = "";

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      printed++;
      if (printed <= 400) $display("BENCH ERROR at %0.3f ns: %s: %s", $realtime, case_label, what);
    end
  endfunction

  // clocks on absolute times, so that the next rising edge of each is known; inputs change 20 ps after an
  // edge and outputs are sampled 10 ps before one
  event clk_sample;
  event hclk_sample;
  realtime clk_rise_ns = 0.0;
  realtime clk_next_rise_ns = 0.0;
  realtime hclk_rise_ns = 0.0;
  realtime hclk_next_rise_ns = 0.0;

  initial begin : compute_clock
    realtime rise;
    wait (clocks_ready);
    rise = $realtime + clk_period_ns;
    forever begin
      clk_next_rise_ns = rise;
      #(rise - SAMPLE_LEAD_NS - $realtime);
      -> clk_sample;
      #(rise - $realtime);
      clk = 1'b1;
      clk_rise_ns = $realtime;
      rise = rise + clk_period_ns;
      clk_next_rise_ns = rise;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    realtime rise;
    wait (clocks_ready);
    rise = $realtime + 0.3 + hclk_period_ns;
    forever begin
      hclk_next_rise_ns = rise;
      #(rise - SAMPLE_LEAD_NS - $realtime);
      -> hclk_sample;
      #(rise - $realtime);
      hclk = 1'b1;
      hclk_rise_ns = $realtime;
      rise = rise + hclk_period_ns;
      hclk_next_rise_ns = rise;
      #(hclk_period_ns / 2.0);
      hclk = 1'b0;
    end
  end

  // a moment at least EDGE_CLEARANCE_NS from every rising edge of both clocks
  task automatic wait_clear_of_edges();
    forever begin
      if ($realtime - clk_rise_ns > EDGE_CLEARANCE_NS && clk_next_rise_ns - $realtime > EDGE_CLEARANCE_NS
          && $realtime - hclk_rise_ns > EDGE_CLEARANCE_NS && hclk_next_rise_ns - $realtime > EDGE_CLEARANCE_NS)
        break;
      #0.013;
    end
  endtask

  task automatic hold_reset_length();
    fork
      repeat (RESET_CLK_CYCLES + 1) @(posedge clk);
      repeat (RESET_HCLK_CYCLES + 1) @(posedge hclk);
    join
  endtask

  // case files
  logic [31:0] frame_words [FRAME_TOKENS * FRAMES];
  logic [65:0] mv_beats [MAX_MV_BEATS];
  logic [130:0] px_beats [MAX_PX_BEATS];
  logic [63:0] res_words [MAX_WORDS];
  logic [31:0] case_counts [4];
  int mv_count = 0;
  int px_count = 0;
  int frame_first_word [FRAMES];

  function automatic int frame_token(int frame, int token);
    return int'(frame_words[FRAME_TOKENS * frame + token]);
  endfunction

  function automatic bit load_case(string folder);
    int handle;
    int words;
    handle = $fopen({folder, "/count.hex"}, "r");
    if (handle == 0) begin
      check(1'b0, $sformatf("case file %s/count.hex is missing", folder));
      return 1'b0;
    end
    $fclose(handle);
    $readmemh({folder, "/count.hex"}, case_counts);
    mv_count = int'(case_counts[1]);
    px_count = int'(case_counts[2]);
    words = int'(case_counts[3]);
    if (case_counts[0] != FRAMES || mv_count > MAX_MV_BEATS || px_count > MAX_PX_BEATS || words > MAX_WORDS) begin
      check(1'b0, $sformatf("case %s: %0d frames, %0d mv beats, %0d px beats, %0d words do not fit the bench", folder,
                            case_counts[0], mv_count, px_count, words));
      return 1'b0;
    end
    $readmemh({folder, "/frames.hex"}, frame_words);
    $readmemh({folder, "/mv.hex"}, mv_beats, 0, mv_count - 1);
    $readmemh({folder, "/px.hex"}, px_beats, 0, px_count - 1);
    $readmemh({folder, "/res.hex"}, res_words, 0, words - 1);
    frame_first_word[FRAME_A] = 0;
    frame_first_word[FRAME_B] = frame_token(FRAME_A, 7);
    if (frame_token(FRAME_A, 8) != 2 || frame_token(FRAME_B, 8) != 0
        || frame_token(FRAME_B, 7) != frame_token(FRAME_B, 1) * frame_token(FRAME_B, 2)
        || frame_token(FRAME_A, 0) == frame_token(FRAME_B, 0)) begin
      check(1'b0, $sformatf("case %s: frame A must be of kind 2 and frame B clean, on another channel", folder));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // sources: frame A, then frame B, offered at once; each offered beat stays until it is taken
  int mv_next = 0;
  int px_next = 0;

  always @(clk_sample) begin : vector_source
    if (rst_n && mv_tvalid && mv_tready === 1'b1) mv_next++;
    #(DRIVE_DELAY_NS);
    mv_offer = mv_next < mv_count;
    {mv_tuser, mv_tlast, mv_tdata} = mv_next < mv_count ? mv_beats[mv_next] : '0;
  end

  always @(clk_sample) begin : pixel_source
    if (rst_n && px_tvalid && px_tready === 1'b1) px_next++;
    #(DRIVE_DELAY_NS);
    px_offer = px_next < px_count;
    {px_tuser, px_tlast, px_tdata} = px_next < px_count ? px_beats[px_next] : '0;
  end

  // result sink and scoreboard: any prefix of A's words, A's terminating word, then B's words
  bit sink_ready = 1'b0;
  int a_words = 0;
  bit a_ended = 1'b0;
  bit b_started = 1'b0;
  int b_words = 0;

  function automatic string describe_word(logic [63:0] word);
    return $sformatf("%016h (x %0d y %0d cost %0d candidate %0d column %0d row %0d channel %0d first %0d last %0d error %0d)",
                     word, $signed(word[9:0]), $signed(word[19:10]), word[37:20], word[39:38], word[46:40], word[52:47],
                     word[56:53], word[57], word[58], word[59]);
  endfunction

  function automatic logic [63:0] terminating_word(int frame, bit first);
    logic [63:0] word;
    word = '0;
    word[39:38] = 2'd3;
    word[56:53] = 4'(frame_token(frame, 0));
    word[57] = first;
    word[58] = 1'b1;
    word[59] = 1'b1;
    return word;
  endfunction

  function automatic void score_word(logic [63:0] word);
    logic [63:0] expected;
    if (!a_ended) begin
      if (word[39:38] == 2'd3) begin
        expected = terminating_word(FRAME_A, a_words == 0);
        check(word === expected, $sformatf("frame A's terminating word\n  got      %s\n  expected %s", describe_word(word),
                                           describe_word(expected)));
        a_ended = 1'b1;
      end else if (a_words >= frame_token(FRAME_A, 1) * frame_token(FRAME_A, 2) - 1) begin
        check(1'b0, $sformatf("frame A gives its last word, so hresetn did not end it: %s", describe_word(word)));
        a_words++;
      end else begin
        expected = res_words[frame_first_word[FRAME_A] + a_words];
        check(word === expected, $sformatf("frame A word %0d\n  got      %s\n  expected %s", a_words, describe_word(word),
                                           describe_word(expected)));
        a_words++;
      end
    end else if (!b_started) begin
      check(1'b0, $sformatf("a word after frame A's end and before B's START: %s", describe_word(word)));
    end else if (b_words >= frame_token(FRAME_B, 7)) begin
      check(1'b0, $sformatf("a word after frame B's last: %s", describe_word(word)));
    end else begin
      expected = res_words[frame_first_word[FRAME_B] + b_words];
      check(word === expected, $sformatf("frame B word %0d\n  got      %s\n  expected %s", b_words, describe_word(word),
                                         describe_word(expected)));
      b_words++;
    end
  endfunction

  always @(clk_sample) begin : result_sink
    if (rst_n && res_valid === 1'b1 && res_ready) score_word(res_data);
    #(DRIVE_DELAY_NS);
    res_ready = sink_ready;
  end

  // AHB-Lite master; end_ns is the rising edge that ends the data phase
  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input bit at_once, output logic [31:0] read_data, output int waits,
                              output realtime end_ns);
    if (!at_once) begin
      @(hclk_sample);
      #(DRIVE_DELAY_NS);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do @(hclk_sample); while (ahb_hreadyout !== 1'b1);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    waits = 0;
    forever begin
      @(hclk_sample);
      if (ahb_hreadyout === 1'b1) break;
      waits++;
      if (waits > DATA_PHASE_LIMIT) begin
        check(1'b0, $sformatf("data phase at %03h never ends", address));
        break;
      end
    end
    read_data = ahb_hrdata;
    end_ns = $realtime + SAMPLE_LEAD_NS;
    #(DRIVE_DELAY_NS);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    int waits;
    realtime end_ns;
    bus_transfer(1'b1, address, value, 1'b0, unused, waits, end_ns);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    int waits;
    realtime end_ns;
    bus_transfer(1'b0, address, 32'h0, 1'b0, value, waits, end_ns);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    check(value === expected, $sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // CHANNEL to MOTION_LEVEL in register order
  task automatic configure(input int frame);
    for (int field = 0; field < 7; field++) reg_write(REG_CHANNEL + 12'(4 * field), frame_words[FRAME_TOKENS * frame + field]);
  endtask

  // BUSY 1 until the compute domain is idle, which needs A's terminating word taken; the words after that
  // belong to B, whatever became of A
  task automatic wait_end_of_a();
    logic [31:0] status;
    for (int poll = 0; poll < END_POLLS; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b1) begin
        check(a_ended, $sformatf("BUSY reads 0 after %0d polls with frame A's terminating word not taken (%0d words of A)",
                                 poll, a_words));
        a_ended = 1'b1;
        return;
      end
    end
    check(1'b0, $sformatf("BUSY still 1 after %0d polls; %0d words of A, terminating word %0s", END_POLLS, a_words,
                          a_ended ? "taken" : "not taken"));
    a_ended = 1'b1;
  endtask

  task automatic wait_end_of_b();
    logic [31:0] status;
    longint cycles;
    cycles = 0;
    while (b_words < frame_token(FRAME_B, 7) && cycles < FRAME_CLK_CYCLES) begin
      @(clk_sample);
      cycles++;
    end
    check(b_words == frame_token(FRAME_B, 7), $sformatf("frame B gave %0d of its %0d words in %0d clk cycles", b_words,
                                                       frame_token(FRAME_B, 7), FRAME_CLK_CYCLES));
    for (int poll = 0; poll < END_POLLS; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b1) break;
    end
    check(status === STATUS_ONE_FRAME_DONE,
          $sformatf("after frame B: STATUS %08h, expected %08h (FRAMES_DONE 1, ERRORS 0, not busy)", status,
                    STATUS_ONE_FRAME_DONE));
  endtask

  // a time at the given offset after E0, moved off a clock edge by a few ps
  function automatic bit near_edge(realtime target, realtime rise, real period);
    real phase;
    phase = target - rise - period * $floor((target - rise) / period);
    return phase < EDGE_NUDGE_NS || phase > period - EDGE_NUDGE_NS;
  endfunction

  function automatic realtime clear_time(realtime target);
    if (near_edge(target, clk_rise_ns, clk_period_ns) || near_edge(target, hclk_rise_ns, hclk_period_ns))
      return target + 2.0 * EDGE_NUDGE_NS;
    return target;
  endfunction

  // one offset: both resets for a clean start, frame A STARTed with res_ready low, hresetn at E0 + offset_ns
  // for the minimum length, then A's end and frame B
  task automatic offset_step(input real offset_ns, output bit passed);
    int errors_before;
    logic [31:0] value;
    int waits;
    realtime start_edge_ns;
    realtime read_edge_ns;
    realtime fall_ns;
    errors_before = errors;
    case_label = $sformatf("hresetn at E0 + %0.3f ns", offset_ns);

    @(clk_sample);
    wait_clear_of_edges();
    rst_n = 1'b0;
    hresetn = 1'b0;
    sink_ready = 1'b0;
    hold_reset_length();
    mv_next = 0;
    px_next = 0;
    a_words = 0;
    a_ended = 1'b0;
    b_started = 1'b0;
    b_words = 0;
    wait_clear_of_edges();
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(hclk_sample);

    configure(FRAME_A);
    reg_expect(REG_STATUS, 32'h0, "idle before frame A's START");

    // START, its data phase ending at E0; below 0, hresetn falls within that data phase, which then ends at E0
    if (offset_ns < 0.0) begin
      fork
        begin
          wait (ahb_htrans == 2'b10);
          @(posedge hclk);
          #(clear_time($realtime + hclk_period_ns + offset_ns) - $realtime);
          hresetn = 1'b0;
          fall_ns = $realtime;
        end
      join_none
    end
    bus_transfer(1'b1, REG_CTRL, CTRL_START, 1'b0, value, waits, start_edge_ns);
    if (offset_ns >= 0.0) begin
      #(clear_time(start_edge_ns + offset_ns) - $realtime);
      hresetn = 1'b0;
      fall_ns = $realtime;
    end else begin
      check(waits == 0 && fall_ns < start_edge_ns,
            $sformatf("the START's data phase took %0d wait states with hresetn falling in it", waits));
    end
    hold_reset_length();
    wait_clear_of_edges();
    hresetn = 1'b1;

    // the first transfer after the release: res_ready is still low, so A has not ended
    bus_transfer(1'b0, REG_STATUS, 32'h0, 1'b1, value, waits, read_edge_ns);
    check(value === STATUS_BUSY, $sformatf("first STATUS after the release %08h, expected %08h (BUSY 1, counts 0)", value,
                                           STATUS_BUSY));
    sink_ready = 1'b1;
    wait_end_of_a();
    reg_expect(REG_STATUS, 32'h0, "after frame A's end, which is not counted");
    reg_expect(REG_IRQ_STATUS, 32'h0, "after frame A's end");

    configure(FRAME_B);
    b_started = 1'b1;
    reg_write(REG_CTRL, CTRL_START);
    wait_end_of_b();
    reg_expect(REG_MOTION_COUNT, 32'(frame_token(FRAME_B, 9)), "frame B's motion count");
    check(mv_next == mv_count && px_next == px_count,
          $sformatf("after frame B the sources still hold %0d vector and %0d pixel beats; the ingests must drop A's",
                    mv_count - mv_next, px_count - px_next));

    passed = errors == errors_before;
    $display("bench: %s (fell at %0.3f ns, %0d ordinary words of A): %s", case_label, fall_ns - start_edge_ns, a_words,
             passed ? "pass" : $sformatf("FAIL, %0d errors", errors - errors_before));
  endtask

  // about three times a passing offset's length
  localparam real OFFSET_CLK_CYCLES = 4000.0;
  real watchdog_clk_cycles = 0.0;

  initial begin : watchdog
    wait (clocks_ready);
    #(watchdog_clk_cycles * clk_period_ns);
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin : run_control
    real step_ns;
    int offsets;
    int failed;
    bit passed;
    string failed_offsets;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("first_ns=%f", first_offset_ns));
    void'($value$plusargs("last_ns=%f", last_offset_ns));
    void'($value$plusargs("steps=%d", steps_per_clk));
    step_ns = clk_period_ns / real'(steps_per_clk);
    offsets = 0;
    failed = 0;
    failed_offsets = "";
    if (!load_case("tests/cases/fabric") || steps_per_clk < 1 || last_offset_ns < first_offset_ns) begin
      check(steps_per_clk >= 1 && last_offset_ns >= first_offset_ns, "no offset to run");
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d bench errors", errors);
      $finish;
    end
    watchdog_clk_cycles = OFFSET_CLK_CYCLES * ((last_offset_ns - first_offset_ns) / step_ns + 2.0);
    clocks_ready = 1'b1;
    #0.1;

    for (real offset_ns = first_offset_ns; offset_ns <= last_offset_ns + 0.0001; offset_ns += step_ns) begin
      offset_step(offset_ns, passed);
      offsets++;
      if (!passed) begin
        failed++;
        failed_offsets = {failed_offsets, $sformatf(" %0.3f", offset_ns)};
      end
    end

    $display("bench: %0d offsets from %0.3f to %0.3f ns in steps of %0.3f ns, %0d failed, %0d checks, %0d errors", offsets,
             first_offset_ns, last_offset_ns, step_ns, failed, checks, errors);
    if (failed > 0) $display("bench: failing offsets (ns after E0):%s", failed_offsets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d offsets, %0d errors", failed, offsets, errors);
      $error("%0d bench errors", errors);
    end
    $finish;
  end

endmodule
