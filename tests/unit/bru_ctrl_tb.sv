// unit bench of frame control through the crossings: register slave, crossings and reset synchronisers together, with the motion count

module bru_ctrl_tb;

  localparam logic [11:0] CTRL       = 12'h004;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] IRQ_EN     = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] CHANNEL    = 12'h014;
  localparam logic [11:0] FRAME_COLS = 12'h018;
  localparam logic [11:0] LAMBDA     = 12'h028;
  localparam logic [11:0] MOTION_LEVEL = 12'h02C;
  localparam logic [11:0] MOTION_COUNT = 12'h030;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic rst_clk_n;
  logic hrst_hclk_n;
  logic rst_hclk_n;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;

  logic        cmd_start;
  logic        cmd_abort;
  logic [3:0]  cfg_channel;
  logic [6:0]  cfg_cols;
  logic [5:0]  cfg_rows;
  logic [15:0] cfg_ratio_x;
  logic [15:0] cfg_ratio_y;
  logic [7:0]  cfg_lambda;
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

  int checks;
  int errors;
  int frames_started;
  int write_waits;
  logic [31:0] status;

  // frame engine state, on clk
  int work_left;
  int abort_left;

  // motion count reference: the level written, the level each START took,
  // the engine's count of the running frame, and the count of its last done
  logic [17:0] level_written;
  logic [17:0] level_started;
  logic [17:0] engine_level;
  int          engine_count;
  int          done_count;
  int          count_expected;
  event        last_word_taken;
  int          sweep_counted;
  int          sweep_lost;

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

  bru_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hrst_hclk_n    (hrst_hclk_n),
    .rst_hclk_n     (rst_hclk_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .irq            (irq),
    .cmd_start      (cmd_start),
    .cmd_abort      (cmd_abort),
    .cfg_channel    (cfg_channel),
    .cfg_cols       (cfg_cols),
    .cfg_rows       (cfg_rows),
    .cfg_ratio_x    (cfg_ratio_x),
    .cfg_ratio_y    (cfg_ratio_y),
    .cfg_lambda     (cfg_lambda),
    .cfg_motion_level (cfg_motion_level),
    .cmd_pending    (cmd_pending),
    .ev_done        (ev_done),
    .ev_error       (ev_error),
    .compute_active (compute_active),
    .frame_motion_count (frame_motion_count)
  );

  bru_cdc u_cdc (
    .hclk           (hclk),
    .rst_hclk_n     (rst_hclk_n),
    .cmd_start      (cmd_start),
    .cmd_abort      (cmd_abort),
    .cfg_channel    (cfg_channel),
    .cfg_cols       (cfg_cols),
    .cfg_rows       (cfg_rows),
    .cfg_ratio_x    (cfg_ratio_x),
    .cfg_ratio_y    (cfg_ratio_y),
    .cfg_lambda     (cfg_lambda),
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
    forever #(hclk_period / 2.0) hclk = !hclk;
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0.3f ns (clk %0.3f ns, hclk %0.3f ns): %s", $realtime, clk_period, hclk_period, what);
    end
  endtask

  // costs at the level and beside it
  function automatic logic [17:0] random_cost(input logic [17:0] level);
    case ($urandom_range(0, 5))
      0: return level;
      1: return level + 18'd1;
      2: return level - 18'd1;
      3: return 18'($urandom_range(0, 85170));
      default: return 18'($urandom_range(0, 5000));
    endcase
  endfunction

  function automatic logic [17:0] random_level;
    case ($urandom_range(0, 3))
      0: return 18'd0;
      1: return 18'h3FFFF;
      default: return 18'($urandom_range(1, 4000));
    endcase
  endfunction

  // The frame engine stands for the compute domain: a frame runs for some
  // cycles and ends with done, or ends with an error some cycles after an
  // abort. Like the real one it is reset by rst_n only. Result words are
  // taken now and then; the frame's last word comes one cycle before done,
  // and the terminating word one before the error.
  always @(posedge clk) begin
    frame_done <= 1'b0;
    frame_error <= 1'b0;
    word_taken <= 1'b0;
    word_taken_term <= 1'b0;
    if (!rst_clk_n) begin
      frame_active <= 1'b0;
      work_left <= 0;
      abort_left <= 0;
    end else begin
      if (frame_start) begin
        frames_started++;
        frame_active <= 1'b1;
        work_left <= $urandom_range(100, 300);
        abort_left <= 0;
        engine_level = level_started;
        engine_count = 0;
      end else if (frame_active && frame_abort && abort_left == 0) begin
        abort_left <= $urandom_range(2, 120);
      end else if (frame_active && abort_left == 1) begin
        frame_error <= 1'b1;
        frame_active <= 1'b0;
        abort_left <= 0;
      end else if (frame_active && abort_left == 2) begin
        take_word(1'b1);
        abort_left <= 1;
      end else if (frame_active && abort_left > 2) begin
        abort_left <= abort_left - 1;
      end else if (frame_active && work_left == 1) begin
        frame_done <= 1'b1;
        frame_active <= 1'b0;
        work_left <= 0;
        done_count = engine_count;
      end else if (frame_active) begin
        if (work_left == 2) begin
          take_word(1'b0);
          -> last_word_taken;
        end else if ($urandom_range(0, 7) == 0) begin
          take_word(1'b0);
        end
        work_left <= work_left - 1;
      end
    end
  end

  task automatic take_word(input bit terminating);
    logic [17:0] cost;
    cost = random_cost(engine_level);
    word_taken <= 1'b1;
    word_taken_term <= terminating;
    word_cost <= cost;
    if (!terminating && cost > engine_level) begin
      engine_count++;
    end
  endtask

  // one AHB transfer, driven on the falling edge and sampled on the rising edge
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    logic ready;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    write_waits = 0;
    ready = 1'b0;
    while (!ready) begin
      @(posedge hclk);
      ready = hreadyout;
      rdata = hrdata;
      if (!ready) begin
        write_waits++;
      end
    end
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    if (addr == CTRL && data[0]) begin
      level_started = level_written;
    end
    transfer(1'b1, addr, data, unused);
    if (addr == MOTION_LEVEL) begin
      level_written = data[17:0];
    end
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] data);
    transfer(1'b0, addr, 32'd0, data);
  endtask

  task automatic check_count(input int expected, input string what);
    logic [31:0] value;
    read_word(MOTION_COUNT, value);
    check(value == 32'(expected), $sformatf("MOTION_COUNT %0d, %0d expected: %s", value, expected, what));
  endtask

  task automatic wait_not_busy(input int limit);
    int guard;
    guard = 0;
    read_word(STATUS, status);
    while (status[0] && guard < limit) begin
      read_word(STATUS, status);
      guard++;
    end
    check(!status[0], "BUSY clears");
  endtask

  task automatic wait_irq(input int limit);
    int guard;
    guard = 0;
    @(negedge hclk);
    while (!irq && guard < limit) begin
      @(negedge hclk);
      guard++;
    end
    check(irq, "interrupt arrives");
  endtask

  // frames back to back, each START written in the first transfer after the
  // interrupt: BUSY clears with the end event
  task automatic back_to_back(input int frames);
    logic [31:0] status_start;
    int started_before;
    read_word(STATUS, status_start);
    started_before = frames_started;
    write_word(IRQ_STATUS, 32'h7);
    write_word(IRQ_EN, 32'h1);
    write_word(MOTION_LEVEL, 32'(random_level()));
    write_word(CTRL, START);
    for (int frame = 0; frame < frames; frame++) begin
      // a level written while the frame runs applies from the next START
      write_word(MOTION_LEVEL, 32'(random_level()));
      wait_irq(4000);
      if (frame < frames - 1) begin
        write_word(CTRL, START);
      end
      write_word(IRQ_STATUS, 32'h1);
      count_expected = done_count;
      check_count(count_expected, "after a frame's done");
    end
    wait_not_busy(2000);
    read_word(STATUS, status);
    check(status[23:8] == status_start[23:8] + 16'(frames), $sformatf("%0d frames counted", frames));
    check(status[31:24] == status_start[31:24], "no START refused after the interrupt");
    check(frames_started == started_before + frames, "each START started one frame");
    write_word(IRQ_EN, 32'h0);
  endtask

  // ABORT mid-frame
  task automatic abort_frame;
    logic [31:0] status_start;
    read_word(STATUS, status_start);
    write_word(CTRL, START);
    repeat ($urandom_range(2, 30)) @(negedge hclk);
    write_word(CTRL, ABORT);
    wait_not_busy(2000);
    read_word(STATUS, status);
    check(status[31:24] == status_start[31:24] + 8'd1 && status[23:8] == status_start[23:8], "aborted frame counts one error");
    check_count(count_expected, "kept through an aborted frame");
    read_word(IRQ_STATUS, status);
    check(status[1], "aborted frame sets ERROR");
    write_word(IRQ_STATUS, 32'h7);
  endtask

  // rst_n alone mid-frame
  task automatic compute_reset_frame;
    logic [31:0] status_start;
    read_word(STATUS, status_start);
    write_word(LAMBDA, 32'd77);
    write_word(MOTION_LEVEL, 32'(random_level()));
    write_word(CTRL, START);
    repeat ($urandom_range(2, 10)) @(negedge hclk);
    #($urandom_range(0, 1000) * clk_period / 1000.0);
    rst_n = 1'b0;
    repeat (4) @(negedge hclk);
    read_word(STATUS, status);
    check(status[1] && !status[0], "COMPUTE_RESET set and BUSY clear");
    check(status[31:24] == status_start[31:24] + 8'd1, "frame lost to rst_n counts one error");
    check(status[23:8] == status_start[23:8], "frame lost counts no done");
    check_count(count_expected, "kept through rst_n");
    // a CTRL write waits until the compute domain is out of reset
    fork
      begin
        write_word(CTRL, START);
      end
      begin
        #(30.0 * clk_period + 10.0 * hclk_period);
        rst_n = 1'b1;
      end
    join
    check(write_waits > 0, "CTRL write waited through the compute reset");
    wait_not_busy(2000);
    read_word(STATUS, status);
    check(status[31:24] == status_start[31:24] + 8'd1, "the lost frame counted once");
    check(status[23:8] == status_start[23:8] + 16'd1, "START held through the reset then ran");
    count_expected = done_count;
    check_count(count_expected, "the frame after rst_n");
    read_word(LAMBDA, status);
    check(status == 32'd77, "registers kept through rst_n");
    write_word(IRQ_STATUS, 32'h7);
  endtask

  // hresetn alone mid-frame: the old frame keeps BUSY and is not counted
  task automatic fabric_reset_frame;
    write_word(CTRL, START);
    repeat ($urandom_range(2, 10)) @(negedge hclk);
    #($urandom_range(0, 1000) * hclk_period / 1000.0);
    hresetn = 1'b0;
    #(30.0 * clk_period + 10.0 * hclk_period);
    hresetn = 1'b1;
    level_written = 18'h3FFFF;
    wait (hrst_hclk_n);
    // a START as early as the bus allows is refused while the old frame runs,
    // else accepted; either way one count, and none for the old frame
    write_word(CTRL, START);
    wait_not_busy(2000);
    read_word(STATUS, status);
    check(status[23:8] + status[31:24] == 1, $sformatf("after hresetn: %0d done, %0d errors", status[23:8], status[31:24]));
    // hresetn clears the count and the level; a frame that ran at the reset level counts nothing
    count_expected = 0;
    check_count(count_expected, "after hresetn");
    read_word(MOTION_LEVEL, status);
    check(status == 32'h3FFFF, "MOTION_LEVEL at its reset value after hresetn");
    write_word(IRQ_STATUS, 32'h7);
    write_word(MOTION_LEVEL, 32'(random_level()));
    write_word(CTRL, START);
    wait_not_busy(2000);
    read_word(STATUS, status);
    check(status[23:8] + status[31:24] == 2, "the next frame counted");
    count_expected = done_count;
    check_count(count_expected, "the frame after hresetn");
  endtask

  // rst_n alone falling in each clk cycle from the frame's last word to well
  // after hclk has taken its end: FRAMES_DONE counts the frame, MOTION_COUNT
  // takes its count and MOTION is set if that count is above 0, or the frame
  // is lost and MOTION_COUNT and MOTION keep their values
  task automatic count_reset_sweep(input int cycles);
    logic [31:0] status_start;
    logic counted;
    for (int delay = 0; delay < cycles; delay++) begin
      write_word(IRQ_STATUS, 32'h7);
      read_word(STATUS, status_start);
      write_word(MOTION_LEVEL, 32'((delay % 2 == 0) ? 18'd0 : 18'($urandom_range(1, 5000))));
      write_word(CTRL, START);
      @(last_word_taken);
      repeat (delay) @(posedge clk);
      #($urandom_range(0, 1000) * clk_period / 1000.0);
      rst_n = 1'b0;
      #(30.0 * clk_period + 10.0 * hclk_period);
      rst_n = 1'b1;
      wait (rst_clk_n && rst_hclk_n);
      wait_not_busy(2000);
      read_word(STATUS, status);
      counted = status[23:8] == status_start[23:8] + 16'd1;
      if (counted) begin
        sweep_counted++;
        check(status[31:24] == status_start[31:24], $sformatf("rst_n %0d cycles after the last word: counted and no error", delay));
        count_expected = done_count;
      end else begin
        sweep_lost++;
        check(status[23:8] == status_start[23:8] && status[31:24] == status_start[31:24] + 8'd1,
              $sformatf("rst_n %0d cycles after the last word: lost with one error", delay));
      end
      check_count(count_expected, $sformatf("rst_n %0d cycles after the last word", delay));
      read_word(IRQ_STATUS, status);
      check(status[2] == (counted && count_expected != 0),
            $sformatf("rst_n %0d cycles after the last word: MOTION %b, %s with count %0d", delay, status[2],
                      counted ? "counted" : "lost", count_expected));
      write_word(IRQ_STATUS, 32'h7);
    end
  endtask

  // hresetn released while rst_n still holds the compute domain: the first transfer after the release reads
  // STATUS and the second writes START. hclk_edges counts rising edges of hclk, and an edge's values are
  // sampled 10 ps before it.
  int hclk_edges;
  realtime hclk_rise_time;

  always @(posedge hclk) begin
    hclk_edges++;
    hclk_rise_time = $realtime;
  end

  task automatic before_hclk_edge();
    realtime sample_time;
    sample_time = hclk_rise_time + hclk_period - 0.01;
    if (sample_time < $realtime + 0.005) sample_time += hclk_period;
    #(sample_time - $realtime);
  endtask

  task automatic after_hclk_edge();
    @(posedge hclk);
    #0.02;
  endtask

  // both resets at the minimum length, then hresetn rises at fabric_phase of an hclk cycle and rst_n 30 hclk
  // cycles later at compute_phase; compute_rise_edge is the count of hclk edges before rst_n rises
  int compute_rise_edge;

  task automatic resets_in_order(input real fabric_phase, input real compute_phase);
    after_hclk_edge();
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      repeat (25) @(posedge clk);
      repeat (9) @(posedge hclk);
    join
    @(posedge hclk);
    #(fabric_phase * hclk_period);
    hresetn = 1'b1;
    compute_rise_edge = -1;
    fork
      begin
        repeat (30) @(posedge hclk);
        #(compute_phase * hclk_period);
        compute_rise_edge = hclk_edges;
        rst_n = 1'b1;
      end
    join_none
  endtask

  // the address phase of a STATUS read in the first hclk cycle after the rise, taken at the first edge
  task automatic first_status_address(input string what);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = STATUS;
    hwrite = 1'b0;
    hsize  = 3'd2;
    before_hclk_edge();
    check(hreadyout === 1'b1, $sformatf("%s: the STATUS read's address phase is not taken at the first hclk edge", what));
  endtask

  // reads of STATUS back to back from the first cycle: while rst_n is low each returns COMPUTE_RESET 1 and
  // nothing else; fall_edges counts the hclk edges from rst_n's rise to the first read of COMPUTE_RESET 0
  task automatic compute_reset_reads(input real fabric_phase, input real compute_phase, output int fall_edges);
    string what;
    int reads;
    int wrong_reads;
    int first_wrong;
    logic [31:0] first_wrong_value;
    what = $sformatf("hresetn released at hclk phase %0.2f and rst_n 30 cycles later at %0.2f, STATUS reads", fabric_phase,
                     compute_phase);
    resets_in_order(fabric_phase, compute_phase);
    first_status_address(what);
    fall_edges = -1;
    reads = 0;
    wrong_reads = 0;
    first_wrong = 0;
    first_wrong_value = '0;
    for (int edge_number = 0; edge_number < 60 && fall_edges < 0; edge_number++) begin
      before_hclk_edge();
      if (hreadyout !== 1'b1) continue;
      reads++;
      if (compute_rise_edge >= 0 && hrdata[1] === 1'b0) begin
        fall_edges = hclk_edges + 1 - compute_rise_edge;
      end else if (hrdata !== 32'h2) begin
        wrong_reads++;
        if (wrong_reads == 1) begin
          first_wrong = reads;
          first_wrong_value = hrdata;
        end
      end
    end
    check(wrong_reads == 0, $sformatf("%s: %0d of the %0d reads before COMPUTE_RESET falls return other than 00000002, the first being read %0d with %08h",
                                      what, wrong_reads, reads - (fall_edges > 0 ? 1 : 0), first_wrong, first_wrong_value));
    check(fall_edges > 0, $sformatf("%s: COMPUTE_RESET never reads 0 after rst_n rises", what));
    #0.02;
    hsel   = 1'b0;
    htrans = 2'b00;
    wait (compute_rise_edge >= 0);
  endtask

  // the same release with a STATUS read, then a word write of START in the next cycle
  task automatic start_in_compute_reset(input real fabric_phase, input real compute_phase, input int fall_edges);
    string what;
    int started_before;
    int waits;
    int accept_edges;
    logic [31:0] value;
    what = $sformatf("hresetn released at hclk phase %0.2f and rst_n 30 cycles later at %0.2f, START", fabric_phase,
                     compute_phase);
    started_before = frames_started;
    resets_in_order(fabric_phase, compute_phase);
    first_status_address(what);
    after_hclk_edge();
    hwrite = 1'b1;
    haddr  = CTRL;
    for (waits = 0; waits < 10; waits++) begin
      before_hclk_edge();
      if (hreadyout === 1'b1) break;
    end
    check(hrdata === 32'h2, $sformatf("%s: the first STATUS after hresetn rises reads %08h, expected 00000002 (COMPUTE_RESET)",
                                      what, hrdata));
    after_hclk_edge();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = START;
    accept_edges = -1;
    for (waits = 0; waits < 80; waits++) begin
      before_hclk_edge();
      if (hreadyout === 1'b1) begin
        accept_edges = compute_rise_edge >= 0 ? hclk_edges + 1 - compute_rise_edge : 0;
        break;
      end
    end
    if (accept_edges <= 0)
      check(1'b0, $sformatf("%s: the CTRL write ends after %0d wait states, %0s", what, waits,
                            accept_edges < 0 ? "never" : "while rst_n is low"));
    else
      check(accept_edges == fall_edges, $sformatf("%s: the CTRL write ends %0d hclk edges after rst_n rises, and COMPUTE_RESET first reads 0 after %0d",
                                                  what, accept_edges, fall_edges));
    wait (compute_rise_edge >= 0);
    repeat (4) @(negedge hclk);
    read_word(STATUS, value);
    check(value[0] === 1'b1 && value[31:24] === 8'd0, $sformatf("%s: STATUS %08h after the write, expected BUSY 1 and no error",
                                                               what, value));
    wait_not_busy(2000);
    read_word(STATUS, value);
    check(value === 32'h100, $sformatf("%s: STATUS %08h after the frame, expected 00000100 (FRAMES_DONE 1)", what, value));
    check(frames_started == started_before + 1, $sformatf("%s: %0d frames started, expected 1", what,
                                                          frames_started - started_before));
  endtask

  task automatic fabric_before_compute();
    real fabric_phase;
    real compute_phase;
    int fall_edges;
    for (int step = 0; step < 6; step++) begin
      fabric_phase = 0.1 + 0.15 * real'(step);
      compute_phase = 0.85 - 0.13 * real'(step);
      compute_reset_reads(fabric_phase, compute_phase, fall_edges);
      start_in_compute_reset(fabric_phase, compute_phase, fall_edges);
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    frames_started = 0;
    hclk_edges = 0;
    hclk_rise_time = 0.0;
    level_written = 18'h3FFFF;
    level_started = 18'h3FFFF;
    engine_level = 18'h3FFFF;
    engine_count = 0;
    done_count = 0;
    count_expected = 0;
    sweep_counted = 0;
    sweep_lost = 0;
    word_taken = 1'b0;
    word_taken_term = 1'b0;
    word_cost = '0;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(24.0 * 2.5);
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait (rst_clk_n && hrst_hclk_n && rst_hclk_n);

    for (int ratio = 0; ratio < 4; ratio++) begin
      clk_period  = (ratio == 0) ? 0.943 : (ratio == 1) ? 2.5 : (ratio == 2) ? 1.0 : 1.37;
      hclk_period = (ratio == 0) ? 2.5 : (ratio == 1) ? 0.943 : (ratio == 2) ? 1.0 : 1.91;
      for (int round = 0; round < 6; round++) begin
        back_to_back(5);
        abort_frame();
        compute_reset_frame();
        fabric_reset_frame();
      end
      count_reset_sweep(16);
    end
    clk_period  = 0.833;
    hclk_period = 2.5;
    fabric_before_compute();
    check(hresp == 1'b0, "hresp is OKAY");

    if (errors == 0) begin
      $display("PASS bru_ctrl_tb: %0d checks; rst_n after a frame's last word: %0d frames counted, %0d lost", checks, sweep_counted,
               sweep_lost);
      $finish;
    end else begin
      $display("FAIL bru_ctrl_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
  end

  initial begin
    #20ms;
    $display("FAIL bru_ctrl_tb: watchdog");
    $fatal(1);
  end

endmodule
