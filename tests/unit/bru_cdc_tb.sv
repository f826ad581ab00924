// unit bench of the crossings with their reset synchronisers: ratios, phases, each reset alone and the motion count

module bru_cdc_tb;

  localparam int PHASES = 12;

  // crossing kinds in flight when a reset falls
  localparam int NONE  = 0;
  localparam int DONE  = 1;
  localparam int ERROR = 2;
  localparam int START = 3;
  localparam int ABORT = 4;

  // reset kinds
  localparam int COMPUTE_RESET = 0;
  localparam int FABRIC_RESET  = 1;
  localparam int BOTH_RESETS   = 2;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic rst_clk_n;
  logic hrst_hclk_n;
  logic rst_hclk_n;

  logic        cmd_start;
  logic        cmd_abort;
  logic [57:0] cfg;
  logic [17:0] cfg_motion_level;
  logic        cmd_pending;
  logic        ev_done;
  logic        ev_error;
  logic        compute_active;
  logic        frame_start;
  logic [3:0]  frame_channel;
  logic [6:0]  frame_cols;
  logic [5:0]  frame_rows;
  logic [15:0] frame_ratio_x;
  logic [15:0] frame_ratio_y;
  logic [7:0]  frame_lambda;
  logic        frame_abort;
  logic [11:0] frame_motion_count;
  logic        frame_done;
  logic        frame_error;
  logic        frame_active;
  logic        word_taken;
  logic        word_taken_term;
  logic [17:0] word_cost;

  real clk_period = 0.943;
  real hclk_period = 2.5;
  real hclk_stretch = 0.0;

  int checks;
  int errors;
  int trials;
  int inflight_before;
  int inflight_delivered;
  int inflight_dropped;
  string trial_name;

  // event counts, seen at the receiving end
  int starts_seen;
  int aborts_seen;
  int dones_seen;
  int errors_seen;

  // commands sent, and frame ends taken by the clk end of the crossing
  int starts_sent;
  int aborts_sent;
  int dones_taken;
  int errors_taken;

  logic [57:0] expected_cfg [$];
  logic [17:0] expected_level [$];
  logic [57:0] held_cfg;
  logic        ending;
  logic        check_activity;
  logic        active_seen;
  logic        hclk_run_seen;
  logic        clk_run_seen;
  logic        started;
  int          abort_delay_max;

  // motion count reference: words over the level captured by the last frame_start
  logic [17:0] count_level;
  int          count_reference;
  int          count_at_done;
  int          counts_checked;
  int          count_max;

  bru_rst u_rst (
    .clk         (clk),
    .hclk        (hclk),
    .rst_n       (rst_n),
    .hresetn     (hresetn),
    .test_mode   (1'b0),
    .rst_clk_n   (rst_clk_n),
    .hrst_hclk_n (hrst_hclk_n),
    .rst_hclk_n  (rst_hclk_n)
  );

  bru_cdc dut (
    .hclk           (hclk),
    .rst_hclk_n     (rst_hclk_n),
    .cmd_start      (cmd_start),
    .cmd_abort      (cmd_abort),
    .cfg_channel    (cfg[57:54]),
    .cfg_cols       (cfg[53:47]),
    .cfg_rows       (cfg[46:41]),
    .cfg_ratio_x    (cfg[40:25]),
    .cfg_ratio_y    (cfg[24:9]),
    .cfg_lambda     (cfg[7:0]),
    .cfg_motion_level (cfg_motion_level),
    .cmd_pending    (cmd_pending),
    .ev_done        (ev_done),
    .ev_error       (ev_error),
    .compute_active (compute_active),
    .clk            (clk),
    .rst_clk_n      (rst_clk_n),
    .frame_start    (frame_start),
    .frame_channel  (frame_channel),
    .frame_cols     (frame_cols),
    .frame_rows     (frame_rows),
    .frame_ratio_x  (frame_ratio_x),
    .frame_ratio_y  (frame_ratio_y),
    .frame_lambda   (frame_lambda),
    .frame_abort    (frame_abort),
    .frame_motion_count (frame_motion_count),
    .frame_done     (frame_done),
    .frame_error    (frame_error),
    .frame_active   (frame_active),
    .word_taken     (word_taken),
    .word_taken_term (word_taken_term),
    .word_cost      (word_cost)
  );

  initial begin
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = !clk;
  end

  initial begin
    hclk = 1'b0;
    forever begin
      #(hclk_period / 2.0 + hclk_stretch);
      hclk = !hclk;
      hclk_stretch = 0.0;
    end
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0.3f ns (clk %0.3f ns, hclk %0.3f ns%s): %s", $realtime, clk_period, hclk_period, trial_name, what);
    end
  endtask

  function automatic logic [57:0] frame_cfg;
    return {frame_channel, frame_cols, frame_rows, frame_ratio_x, frame_ratio_y, 1'b0, frame_lambda};
  endfunction

  function automatic logic [57:0] random_cfg;
    logic [57:0] value;
    value = {$urandom, $urandom};
    value[8] = 1'b0;
    return value;
  endfunction

  // levels at the ends of the range, and costs at the level and beside it
  function automatic logic [17:0] random_level;
    case ($urandom_range(0, 4))
      0: return 18'd0;
      1: return 18'h3FFFF;
      2: return 18'd85170;
      default: return 18'($urandom_range(1, 4000));
    endcase
  endfunction

  function automatic logic [17:0] random_cost(input logic [17:0] level);
    case ($urandom_range(0, 5))
      0: return level;
      1: return level + 18'd1;
      2: return level - 18'd1;
      3: return 18'($urandom_range(0, 85170));
      default: return 18'($urandom_range(0, 5000));
    endcase
  endfunction

  function automatic real slow_period;
    return (clk_period > hclk_period) ? clk_period : hclk_period;
  endfunction

  // fabric-end monitor; outputs are judged once the first reset has acted
  always @(posedge hclk) begin
    if (started) begin
      if (ev_done) begin
        dones_seen++;
        // the register slave loads the count with this event
        counts_checked++;
        check(frame_motion_count === 12'(count_at_done),
              $sformatf("motion count %0d at the done event, %0d expected", frame_motion_count, count_at_done));
      end
      if (ev_error) begin
        errors_seen++;
      end
      // an event may finish in the first edge that sees rst_n, never later
      if (!hclk_run_seen) begin
        check(ev_done !== 1'b1 && ev_error !== 1'b1, "no end event once rst_n is seen in hclk");
      end
      // the activity level never falls while a frame end is still on its way
      if (check_activity && rst_hclk_n && active_seen && !compute_active) begin
        check(dones_seen + errors_seen + ev_done + ev_error == dones_taken + errors_taken,
              "compute_active falls while a frame end crosses");
      end
    end
    hclk_run_seen = rst_hclk_n;
    active_seen = compute_active;
  end

  // compute-end monitor and frame engine
  always @(posedge clk) begin
    if (!started) begin
      frame_active <= 1'b0;
    end else if (frame_start) begin
      starts_seen++;
      check(clk_run_seen, "no frame_start once rst_n is seen in clk");
      if (expected_cfg.size() > 0) begin
        check(frame_cfg() == expected_cfg[0], $sformatf("configuration %h arrives as %h", expected_cfg[0], frame_cfg()));
        void'(expected_cfg.pop_front());
      end else begin
        check(1'b0, "frame_start with no START sent");
      end
      held_cfg = frame_cfg();
      if (expected_level.size() > 0) begin
        count_level = expected_level.pop_front();
      end
      count_reference = 0;
      frame_active <= 1'b1;
    end else if (!rst_clk_n) begin
      held_cfg = '0;
      count_level = '0;
    end else begin
      check(frame_cfg() == held_cfg, "configuration held between starts");
    end
    if (started && frame_abort) begin
      aborts_seen++;
    end
    if (!rst_clk_n) begin
      frame_active <= 1'b0;
    end
    clk_run_seen = rst_clk_n;
  end

  // the frame engine ends a frame with an error some cycles after an abort
  initial begin
    ending = 1'b0;
    forever begin
      @(posedge clk);
      if (frame_abort && frame_active && rst_clk_n && !ending) begin
        ending = 1'b1;
        repeat ($urandom_range(0, abort_delay_max)) @(posedge clk);
        if (frame_active && rst_clk_n) begin
          end_frame(1'b1);
        end
        ending = 1'b0;
      end
    end
  end

  // a frame end counts as taken when the clk end of its crossing flips its toggle
  always @(dut.done_toggle_q) begin
    if (started && rst_clk_n) begin
      dones_taken++;
      count_at_done = count_reference;
    end
  end

  always @(dut.error_toggle_q) begin
    if (started && rst_clk_n) begin
      errors_taken++;
    end
  end

  // The bench drives on the falling edges, so that no input changes in the
  // edge that samples it.

  // clk side: result words taken, then a one-cycle frame end; a frame that
  // ends with an error takes a terminating word last
  task automatic take_word(input bit terminating, input logic [17:0] cost);
    word_taken      = 1'b1;
    word_taken_term = terminating;
    word_cost       = cost;
    if (!terminating && cost > count_level) begin
      count_reference++;
    end
  endtask

  task automatic take_words(input bit with_error, input int words, output bit lost);
    lost = 1'b0;
    for (int word = 0; word <= words; word++) begin
      @(negedge clk);
      word_taken = 1'b0;
      if (!rst_clk_n) begin
        lost = 1'b1;
        return;
      end
      if (word < words) begin
        repeat ($urandom_range(0, 2)) @(negedge clk);
        if (!rst_clk_n) begin
          lost = 1'b1;
          return;
        end
        take_word(1'b0, random_cost(count_level));
      end else if (with_error) begin
        take_word(1'b1, random_cost(count_level));
      end
    end
  endtask

  task automatic end_frame(input bit with_error, input int words = -1);
    bit lost;
    take_words(with_error, (words < 0) ? $urandom_range(0, 6) : words, lost);
    // the end follows the last word by one cycle, and the terminating word by two
    if (with_error && !lost) begin
      @(negedge clk);
      word_taken = 1'b0;
    end
    if (lost || !rst_clk_n) begin
      return;
    end
    frame_done   = !with_error;
    frame_error  = with_error;
    frame_active = 1'b0;
    @(negedge clk);
    frame_done  = 1'b0;
    frame_error = 1'b0;
  endtask

  // hclk side, as the register slave drives it: a command only when none is
  // pending and neither reset is seen
  task automatic send_command(input bit is_abort, input logic [57:0] value);
    int guard;
    guard = 0;
    @(negedge hclk);
    while (cmd_pending || !hrst_hclk_n || !rst_hclk_n) begin
      @(negedge hclk);
      guard++;
      if (guard > 2000) begin
        check(1'b0, "command never leaves pending");
        return;
      end
    end
    if (is_abort) begin
      cmd_abort = 1'b1;
      aborts_sent++;
    end else begin
      cfg       = value;
      cfg_motion_level = random_level();
      cmd_start = 1'b1;
      starts_sent++;
      expected_cfg.push_back(value);
      expected_level.push_back(cfg_motion_level);
    end
    @(negedge hclk);
    cmd_start = 1'b0;
    cmd_abort = 1'b0;
    @(negedge hclk);
    if (hrst_hclk_n && rst_hclk_n) begin
      check(cmd_pending, "cmd_pending holds until the acknowledge returns");
    end
  endtask

  task automatic wait_clk_until_start(input int starts_at_call, output bit seen);
    int guard;
    guard = 0;
    seen = 1'b0;
    while (starts_seen == starts_at_call && guard < 200) begin
      @(posedge clk);
      guard++;
    end
    seen = starts_seen != starts_at_call;
  endtask

  // wait until every crossing is quiet
  task automatic settle;
    int guard;
    guard = 0;
    repeat (8) @(posedge hclk);
    repeat (8) @(posedge clk);
    while ((cmd_pending || ending || dones_seen != dones_taken || errors_seen != errors_taken) && guard < 400) begin
      @(posedge hclk);
      guard++;
    end
    repeat (4) @(posedge hclk);
    repeat (4) @(posedge clk);
  endtask

  // one frame: START, some work, then done, or ABORT and an error end
  task automatic run_frame(input bit aborted);
    int starts_at_call;
    int dones_before;
    int errors_before;
    int aborts_before;
    bit seen;
    starts_at_call = starts_seen;
    dones_before = dones_seen;
    errors_before = errors_seen;
    aborts_before = aborts_seen;
    send_command(1'b0, random_cfg());
    wait_clk_until_start(starts_at_call, seen);
    check(seen, "START arrives");
    repeat ($urandom_range(1, 12)) @(posedge clk);
    if (aborted) begin
      send_command(1'b1, '0);
      settle();
      check(aborts_seen == aborts_before + 1, "ABORT arrives once");
      check(errors_seen == errors_before + 1, "aborted frame ends with one error event");
      check(dones_seen == dones_before, "aborted frame gives no done");
    end else begin
      // now and then a frame of up to 3,600 words, for the count's upper bits
      end_frame(1'b0, ($urandom_range(0, 15) == 0) ? $urandom_range(2000, 3600) : -1);
      if (count_reference > count_max) begin
        count_max = count_reference;
      end
      settle();
      check(dones_seen == dones_before + 1, "frame gives one done event");
      check(errors_seen == errors_before, "frame gives no error event");
      check(aborts_seen == aborts_before, "frame gives no abort");
    end
    check(starts_seen == starts_at_call + 1, "one frame_start a START");
    check(!compute_active, "compute_active low after the frame");
  endtask

  // free traffic at one clock ratio
  task automatic traffic(input int frames);
    check_activity = 1'b1;
    for (int frame = 0; frame < frames; frame++) begin
      run_frame($urandom_range(0, 2) == 0);
    end
    check_activity = 1'b0;
  endtask

  // after a reset, what was lost in flight is forgotten
  task automatic forget_lost;
    expected_cfg.delete();
    expected_level.delete();
    starts_sent = starts_seen;
    aborts_sent = aborts_seen;
    dones_taken = dones_seen;
    errors_taken = errors_seen;
  endtask

  // A reset at a chosen phase of the other clock with every toggle at 1, or
  // with one crossing in flight; then no false event, and the first traffic
  // after the release is complete.
  task automatic reset_trial(input int kind, input int phase, input int inflight);
    int starts_sent_at_reset;
    int aborts_sent_at_reset;
    int dones_taken_at_reset;
    int errors_taken_at_reset;
    int starts_at_reset;
    int aborts_at_reset;
    int dones_at_reset;
    int errors_at_reset;
    int abort_low;
    int starts_before;
    real offset;
    real reset_length;
    bit seen;
    bit delivered;
    bit pending;
    trials++;
    trial_name = $sformatf(", reset %0d phase %0d in flight %0d", kind, phase, inflight);

    // every toggle to 1: frames and lone frame ends set each toggle, the last
    // START leaves a frame running
    if (!dut.abort_req_q) begin
      run_frame(1'b1);
    end
    if (dut.start_req_q) begin
      run_frame(1'b0);
    end
    if (!dut.done_toggle_q) begin
      end_frame(1'b0);
      settle();
    end
    if (!dut.error_toggle_q) begin
      end_frame(1'b1);
      settle();
    end
    starts_before = starts_seen;
    send_command(1'b0, random_cfg());
    wait_clk_until_start(starts_before, seen);
    check(seen, "START before the reset arrives");
    settle();
    check(dut.start_req_q && dut.abort_req_q && dut.done_toggle_q && dut.error_toggle_q, "every toggle at 1");
    check(dut.start_seen_q && dut.abort_seen_q && dut.done_seen_q && dut.error_seen_q, "every receiving end at 1");

    reset_length = (8.0 * hclk_period > 24.0 * clk_period) ? 8.0 * hclk_period : 24.0 * clk_period;

    // the crossing in flight
    case (inflight)
      DONE: begin
        end_frame(1'b0);
      end
      ERROR: begin
        end_frame(1'b1);
      end
      START: begin
        end_frame(1'b0);
        settle();
        send_command(1'b0, random_cfg());
      end
      ABORT: begin
        send_command(1'b1, '0);
      end
      default: begin
      end
    endcase
    // the phase also steps the reset through the four slow-clock cycles that
    // a crossing takes
    if (inflight != NONE) begin
      #((4.0 * phase + $urandom_range(0, 1000) / 1000.0) * slow_period() / PHASES);
    end

    // assert at a phase of the other clock, for the minimum length
    // phase PHASES is 1 ps ahead of the next edge
    if (kind == FABRIC_RESET) begin
      @(posedge clk);
      offset = (phase == PHASES) ? clk_period - 0.001 : clk_period * phase / PHASES;
    end else begin
      @(posedge hclk);
      offset = (phase == PHASES) ? hclk_period - 0.001 : hclk_period * phase / PHASES;
    end
    #(offset);
    starts_sent_at_reset = starts_sent;
    aborts_sent_at_reset = aborts_sent;
    dones_taken_at_reset = dones_taken;
    errors_taken_at_reset = errors_taken;
    starts_at_reset = starts_seen;
    aborts_at_reset = aborts_seen;
    dones_at_reset = dones_seen;
    errors_at_reset = errors_seen;
    if (kind != FABRIC_RESET) begin
      rst_n = 1'b0;
    end
    if (kind != COMPUTE_RESET) begin
      hresetn = 1'b0;
    end
    #(reset_length + slow_period() * $urandom_range(0, 100) / 100.0);
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait (rst_clk_n && hrst_hclk_n && rst_hclk_n);
    settle();

    // hresetn alone reaches no crossing: the register slave ends the frame
    // that it met with an ABORT of its own
    if (kind == FABRIC_RESET) begin
      send_command(1'b1, '0);
      settle();
    end

    // Only what was in flight when the reset fell may be lost or arrive, each
    // at most once; a frame end taken after the reset fell always arrives.
    check(starts_seen - starts_at_reset <= starts_sent_at_reset - starts_at_reset, "no false frame_start");
    check(dones_seen - dones_at_reset >= dones_taken - dones_taken_at_reset, "no done lost after the reset fell");
    check(dones_seen - dones_at_reset <= dones_taken - dones_at_reset,
          $sformatf("no false done (%0d seen, %0d taken)", dones_seen - dones_at_reset, dones_taken - dones_at_reset));
    check(errors_seen - errors_at_reset >= errors_taken - errors_taken_at_reset, "no error lost after the reset fell");
    check(errors_seen - errors_at_reset <= errors_taken - errors_at_reset,
          $sformatf("no false error (%0d seen, %0d taken)", errors_seen - errors_at_reset, errors_taken - errors_at_reset));
    abort_low = (kind == FABRIC_RESET) ? 1 : 0;
    check(aborts_seen - aborts_at_reset >= abort_low
          && aborts_seen - aborts_at_reset <= abort_low + aborts_sent_at_reset - aborts_at_reset,
          $sformatf("frame_abort count %0d", aborts_seen - aborts_at_reset));
    // the crossing had arrived before the reset fell, or arrived after it, or was dropped
    case (inflight)
      DONE: begin
        pending = dones_taken_at_reset > dones_at_reset;
        delivered = dones_seen - dones_at_reset > dones_taken - dones_taken_at_reset;
      end
      ERROR: begin
        pending = errors_taken_at_reset > errors_at_reset;
        delivered = errors_seen - errors_at_reset > errors_taken - errors_taken_at_reset;
      end
      START: begin
        pending = starts_sent_at_reset > starts_at_reset;
        delivered = starts_seen > starts_at_reset;
      end
      ABORT: begin
        pending = aborts_sent_at_reset > aborts_at_reset;
        delivered = aborts_seen - aborts_at_reset > abort_low;
      end
      default: begin
        pending = 1'b0;
        delivered = 1'b0;
      end
    endcase
    if (kind == FABRIC_RESET && inflight != NONE) begin
      check(!pending || delivered, "a crossing in flight at hresetn arrives");
    end
    if (inflight != NONE) begin
      inflight_before += !pending;
      inflight_delivered += pending && delivered;
      inflight_dropped += pending && !delivered;
    end
    check(!cmd_pending, "nothing pending after the reset");
    check(!compute_active, "compute idle after the reset");
    forget_lost();

    // the first traffic after the release is complete
    run_frame(1'b0);
    run_frame(1'b1);
    trial_name = "";
  endtask

  // a START in the first hclk cycle after the release
  task automatic first_cycle_trial(input int kind);
    int starts_before;
    bit seen;
    starts_before = starts_seen;
    @(posedge hclk);
    if (kind != FABRIC_RESET) begin
      rst_n = 1'b0;
    end
    if (kind != COMPUTE_RESET) begin
      hresetn = 1'b0;
    end
    repeat (30) @(posedge clk);
    repeat (10) @(posedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    // send_command issues at the first edge that sees both resets released
    send_command(1'b0, random_cfg());
    wait_clk_until_start(starts_before, seen);
    check(seen, "START in the first cycle after the release arrives");
    end_frame(1'b0);
    settle();
    check(dones_seen == dones_taken, "its done arrives");
    forget_lost();
  endtask

  task automatic run_ratio(input real clk_ns, input real hclk_ns, input int frames);
    clk_period = clk_ns;
    hclk_period = hclk_ns;
    // a random phase between the clocks
    hclk_stretch = $urandom_range(0, 1000) * hclk_ns / 1000.0;
    settle();
    traffic(frames);
    for (int kind = 0; kind < 3; kind++) begin
      for (int phase = 0; phase <= PHASES; phase++) begin
        for (int inflight = 0; inflight < 5; inflight++) begin
          reset_trial(kind, phase, inflight);
        end
      end
      first_cycle_trial(kind);
    end
    traffic(frames);
  endtask

  initial begin
    checks = 0;
    errors = 0;
    trials = 0;
    inflight_before = 0;
    inflight_delivered = 0;
    inflight_dropped = 0;
    trial_name = "";
    starts_seen = 0;
    aborts_seen = 0;
    dones_seen = 0;
    errors_seen = 0;
    starts_sent = 0;
    aborts_sent = 0;
    dones_taken = 0;
    errors_taken = 0;
    held_cfg = '0;
    check_activity = 1'b0;
    active_seen = 1'b0;
    hclk_run_seen = 1'b0;
    clk_run_seen = 1'b0;
    started = 1'b0;
    abort_delay_max = 20;
    clk_period = 0.943;
    hclk_period = 2.5;
    hclk_stretch = 0.0;
    cmd_start = 1'b0;
    cmd_abort = 1'b0;
    cfg = '0;
    frame_done = 1'b0;
    frame_error = 1'b0;
    frame_active = 1'b0;
    cfg_motion_level = '0;
    word_taken = 1'b0;
    word_taken_term = 1'b0;
    word_cost = '0;
    count_level = '0;
    count_reference = 0;
    count_at_done = 0;
    counts_checked = 0;
    count_max = 0;

    // both resets from the start, at their minimum length
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(24.0 * 2.5);
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait (rst_clk_n && hrst_hclk_n && rst_hclk_n);
    @(negedge clk);
    started = 1'b1;

    run_ratio(0.943, 2.5, 40);
    run_ratio(2.5, 0.943, 20);
    run_ratio(1.0, 1.0, 20);
    run_ratio(0.943, 10.0, 10);
    run_ratio(3.3, 1.1, 10);
    run_ratio(1.37, 1.91, 10);

    if (errors == 0) begin
      $display("PASS bru_cdc_tb: %0d checks, %0d reset trials; crossings sent before a reset: %0d arrived before it, %0d in flight and arrived, %0d in flight and dropped; %0d motion counts checked, up to %0d",
               checks, trials, inflight_before, inflight_delivered, inflight_dropped, counts_checked, count_max);
      $finish;
    end else begin
      $display("FAIL bru_cdc_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
  end

  initial begin
    #20ms;
    $display("FAIL bru_cdc_tb: watchdog");
    $fatal(1);
  end

endmodule
