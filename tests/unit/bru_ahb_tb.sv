// unit bench of the register slave: map, control, wait states, counts, interrupts and resets

module bru_ahb_tb;

  localparam real HCLK_PERIOD = 2.5;

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] CTRL       = 12'h004;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] IRQ_EN     = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] CHANNEL    = 12'h014;
  localparam logic [11:0] FRAME_COLS = 12'h018;
  localparam logic [11:0] FRAME_ROWS = 12'h01C;
  localparam logic [11:0] RATIO_X    = 12'h020;
  localparam logic [11:0] RATIO_Y    = 12'h024;
  localparam logic [11:0] LAMBDA     = 12'h028;
  localparam logic [11:0] MOTION_LEVEL = 12'h02C;
  localparam logic [11:0] MOTION_COUNT = 12'h030;
  localparam logic [31:0] ID_VALUE   = 32'h4252_5503;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;

  logic        hclk;
  logic        hrst_hclk_n;
  logic        rst_hclk_n;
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
  logic [11:0] frame_motion_count;
  logic        cmd_pending;
  logic        ev_done;
  logic        ev_error;
  logic        compute_active;

  int checks;
  int errors;
  int start_pulses;
  int abort_pulses;
  int write_waits;
  logic [31:0] read_value;

  // events placed in the data phase of the next transfer
  logic inject_done;
  logic inject_error;

  bru_ahb dut (
    .hclk           (hclk),
    .hresetn        (hrst_hclk_n),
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

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2.0) hclk = !hclk;
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // command pulses and response
  always @(posedge hclk) begin
    if (cmd_start) begin
      start_pulses++;
    end
    if (cmd_abort) begin
      abort_pulses++;
    end
    if (hrst_hclk_n) begin
      check(hresp == 1'b0, "hresp is OKAY");
      check(!(cmd_start && cmd_abort), "one command a cycle");
    end
  end

  // one transfer: address phase, then the data phase until hreadyout is 1;
  // the bench drives on the falling edge and samples on the rising edge
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] rdata, output int waits);
    logic ready;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    @(posedge hclk);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 12'hFFC;
    hwdata = write ? data : 32'hDEAD_BEEF;
    ev_done  = inject_done;
    ev_error = inject_error;
    waits  = 0;
    ready  = 1'b0;
    while (!ready) begin
      @(posedge hclk);
      ready = hreadyout;
      rdata = hrdata;
      if (!ready) begin
        waits++;
      end
    end
    @(negedge hclk);
    if (inject_done || inject_error) begin
      ev_done      = 1'b0;
      ev_error     = 1'b0;
      inject_done  = 1'b0;
      inject_error = 1'b0;
    end
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, addr, data, 3'd2, unused, write_waits);
  endtask

  task automatic write_sized(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size);
    logic [31:0] unused;
    transfer(1'b1, addr, data, size, unused, write_waits);
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] data);
    int waits;
    transfer(1'b0, addr, 32'd0, 3'd2, data, waits);
    check(waits == 0, $sformatf("read of 0x%03h has no wait state", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    read_word(addr, read_value);
    check(read_value == expected, $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, read_value, expected));
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic pulse_done;
    @(negedge hclk);
    ev_done = 1'b1;
    @(negedge hclk);
    ev_done = 1'b0;
  endtask

  task automatic pulse_error;
    @(negedge hclk);
    ev_error = 1'b1;
    @(negedge hclk);
    ev_error = 1'b0;
  endtask

  task automatic fabric_reset;
    @(negedge hclk);
    hrst_hclk_n = 1'b0;
    repeat (8) @(negedge hclk);
    hrst_hclk_n = 1'b1;
  endtask

  function automatic logic [31:0] status_word(input logic busy, input logic compute_reset,
                                              input logic [15:0] done, input logic [7:0] errs);
    return {errs, done, 6'd0, compute_reset, busy};
  endfunction

  // the reset values
  task automatic test_reset_values;
    expect_read(ID, ID_VALUE, "reset value");
    expect_read(CTRL, 32'd0, "reset value");
    expect_read(STATUS, 32'd0, "reset value");
    expect_read(IRQ_EN, 32'd0, "reset value");
    expect_read(IRQ_STATUS, 32'd0, "reset value");
    expect_read(CHANNEL, 32'd0, "reset value");
    expect_read(FRAME_COLS, 32'd80, "reset value");
    expect_read(FRAME_ROWS, 32'd45, "reset value");
    expect_read(RATIO_X, 32'h5555, "reset value");
    expect_read(RATIO_Y, 32'h5555, "reset value");
    expect_read(LAMBDA, 32'd16, "reset value");
    expect_read(MOTION_LEVEL, 32'h3FFFF, "reset value");
    expect_read(MOTION_COUNT, 32'd0, "reset value");
    check(irq == 1'b0, "irq low status_after reset");
    check(hreadyout == 1'b1, "hreadyout high status_after reset");
  endtask

  // read-write registers, read-only registers, sub-word writes, unmapped space
  task automatic test_register_access;
    logic [11:0] rw_addr [8];
    logic [31:0] rw_mask [8];
    logic [31:0] shadow [8];
    logic [31:0] value;
    logic [11:0] hole;
    rw_addr = '{IRQ_EN, CHANNEL, FRAME_COLS, FRAME_ROWS, RATIO_X, RATIO_Y, LAMBDA, MOTION_LEVEL};
    rw_mask = '{32'h7, 32'hF, 32'h7F, 32'h3F, 32'hFFFF, 32'hFFFF, 32'hFF, 32'h3FFFF};
    for (int round = 0; round < 6; round++) begin
      for (int index = 0; index < 8; index++) begin
        value = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'd0 : $urandom;
        write_word(rw_addr[index], value);
        shadow[index] = value & rw_mask[index];
        expect_read(rw_addr[index], shadow[index], "read-write");
      end
    end

    // sub-word writes change nothing; sub-word reads return the word
    for (int index = 0; index < 8; index++) begin
      write_sized(rw_addr[index], ~shadow[index], 3'd0);
      write_sized(rw_addr[index], ~shadow[index], 3'd1);
      expect_read(rw_addr[index], shadow[index], "sub-word write ignored");
      transfer(1'b0, rw_addr[index], 32'd0, 3'd0, value, write_waits);
      check(value == shadow[index], "byte read returns the word");
    end

    // read-only registers ignore writes
    write_word(ID, 32'h0);
    expect_read(ID, ID_VALUE, "ID is read-only");
    write_word(MOTION_COUNT, 32'hFFFF_FFFF);
    expect_read(MOTION_COUNT, 32'd0, "MOTION_COUNT is read-only");
    write_word(STATUS, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'd0, "STATUS is read-only");

    // unmapped offsets read 0 and ignore writes
    for (int trial = 0; trial < 40; trial++) begin
      hole = (trial == 0) ? 12'h034 : (trial == 1) ? 12'hFFC : (trial == 2) ? 12'h400 : 12'(($urandom_range(13, 1023)) << 2);
      write_word(hole, $urandom);
      expect_read(hole, 32'd0, "unmapped");
    end
    for (int index = 0; index < 8; index++) begin
      expect_read(rw_addr[index], shadow[index], "unmapped writes leave registers alone");
    end

    // a read straight after a write of the same register sees the new value
    for (int index = 0; index < 7; index++) begin
      value = $urandom;
      @(negedge hclk);
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = rw_addr[index];
      hwrite = 1'b1;
      hsize  = 3'd2;
      @(negedge hclk);
      hwdata = value;
      hwrite = 1'b0;
      @(posedge hclk);
      @(negedge hclk);
      hsel   = 1'b0;
      htrans = 2'b00;
      @(posedge hclk);
      check(hrdata == (value & rw_mask[index]), "read status_after write in the next cycle sees the write");
      shadow[index] = value & rw_mask[index];
    end

    // IDLE and BUSY transfers are not taken
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b01;
    haddr  = LAMBDA;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(negedge hclk);
    hwdata = 32'h77;
    htrans = 2'b00;
    @(negedge hclk);
    hsel = 1'b0;
    expect_read(LAMBDA, shadow[6], "BUSY transfer not taken");

    // restore defaults for the control tests
    write_word(IRQ_EN, 32'd0);
    write_word(CHANNEL, 32'd0);
    write_word(FRAME_COLS, 32'd80);
    write_word(FRAME_ROWS, 32'd45);
    write_word(RATIO_X, 32'h5555);
    write_word(RATIO_Y, 32'h5555);
    write_word(LAMBDA, 32'd16);
  endtask

  // START accepted, refused when busy or with an illegal size, ABORT rules
  task automatic test_control;
    int starts_before;
    int aborts_before;
    int errs;
    int cols_values [9];
    int rows_values [9];
    logic cols_ok;
    logic rows_ok;
    errs = 0;

    // accepted START captures the configuration
    write_word(CHANNEL, 32'd9);
    write_word(FRAME_COLS, 32'd3);
    write_word(FRAME_ROWS, 32'd2);
    write_word(RATIO_X, 32'h4000);
    write_word(RATIO_Y, 32'h8000);
    write_word(LAMBDA, 32'd200);
    starts_before = start_pulses;
    write_word(CTRL, START);
    idle_cycles(1);
    check(start_pulses == starts_before + 1, "accepted START gives one cmd_start");
    check(cfg_channel == 4'd9 && cfg_cols == 7'd3 && cfg_rows == 6'd2, "configuration captured");
    check(cfg_ratio_x == 16'h4000 && cfg_ratio_y == 16'h8000 && cfg_lambda == 8'd200, "configuration captured");
    expect_read(STATUS, status_word(1'b1, 1'b0, 16'd0, 8'd0), "BUSY after START");

    // settings written while busy apply from the next START only
    write_word(CHANNEL, 32'd4);
    write_word(LAMBDA, 32'd1);
    check(cfg_channel == 4'd9 && cfg_lambda == 8'd200, "configuration held while a frame runs");

    // START while busy is refused
    starts_before = start_pulses;
    write_word(CTRL, START);
    idle_cycles(2);
    errs++;
    check(start_pulses == starts_before, "START refused while busy");
    check(cfg_channel == 4'd9, "refused START changes no configuration");
    expect_read(STATUS, status_word(1'b1, 1'b0, 16'd0, 8'(errs)), "refused START counts an error");
    expect_read(IRQ_STATUS, 32'h2, "refused START sets ERROR");
    write_word(IRQ_STATUS, 32'h2);

    // the frame ends
    pulse_done();
    idle_cycles(1);
    expect_read(STATUS, status_word(1'b0, 1'b0, 16'd1, 8'(errs)), "done clears BUSY and counts");
    expect_read(IRQ_STATUS, 32'h1, "done sets DONE");
    write_word(IRQ_STATUS, 32'h1);

    // START refused for each illegal size, accepted at the edges of the range
    cols_values = '{0, 81, 127, 1, 80, 40, 80, 1, 80};
    rows_values = '{45, 1, 1, 0, 46, 63, 1, 45, 45};
    for (int trial = 0; trial < 9; trial++) begin
      write_word(FRAME_COLS, 32'(cols_values[trial]));
      write_word(FRAME_ROWS, 32'(rows_values[trial]));
      cols_ok = cols_values[trial] >= 1 && cols_values[trial] <= 80;
      rows_ok = rows_values[trial] >= 1 && rows_values[trial] <= 45;
      starts_before = start_pulses;
      write_word(CTRL, START);
      idle_cycles(1);
      if (cols_ok && rows_ok) begin
        check(start_pulses == starts_before + 1, $sformatf("START accepted at %0dx%0d", cols_values[trial], rows_values[trial]));
        check(cfg_cols == 7'(cols_values[trial]) && cfg_rows == 6'(rows_values[trial]), "size captured");
        pulse_error();
        idle_cycles(1);
      end else begin
        check(start_pulses == starts_before, $sformatf("START refused at %0dx%0d", cols_values[trial], rows_values[trial]));
      end
      errs++;
      expect_read(STATUS, status_word(1'b0, 1'b0, 16'd1, 8'(errs)), "error counted");
    end
    write_word(FRAME_COLS, 32'd1);
    write_word(FRAME_ROWS, 32'd1);
    write_word(IRQ_STATUS, 32'h3);

    // ABORT while idle does nothing
    aborts_before = abort_pulses;
    write_word(CTRL, ABORT);
    write_word(CTRL, START | ABORT);
    idle_cycles(2);
    check(abort_pulses == aborts_before, "ABORT while idle does nothing");
    expect_read(STATUS, status_word(1'b0, 1'b0, 16'd1, 8'(errs)), "ABORT while idle counts nothing");
    expect_read(IRQ_STATUS, 32'h0, "ABORT while idle sets nothing");

    // ABORT while busy crosses; START with ABORT acts as ABORT alone
    write_word(CTRL, START);
    idle_cycles(1);
    starts_before = start_pulses;
    aborts_before = abort_pulses;
    write_word(CTRL, START | ABORT);
    idle_cycles(2);
    check(abort_pulses == aborts_before + 1 && start_pulses == starts_before, "START with ABORT acts as ABORT");
    expect_read(STATUS, status_word(1'b1, 1'b0, 16'd1, 8'(errs)), "ABORT alone counts no error");
    write_word(CTRL, ABORT);
    idle_cycles(2);
    check(abort_pulses == aborts_before + 2, "ABORT while busy crosses");
    pulse_error();
    errs++;
    idle_cycles(1);
    expect_read(STATUS, status_word(1'b0, 1'b0, 16'd1, 8'(errs)), "aborted frame counts an error");

    // an error end and a refused START in one cycle count two
    write_word(CTRL, START);
    inject_error = 1'b1;
    write_word(CTRL, START);
    errs += 2;
    idle_cycles(1);
    expect_read(STATUS, status_word(1'b0, 1'b0, 16'd1, 8'(errs)), "two error events in one cycle");
    write_word(IRQ_STATUS, 32'h3);

    // an end event with no frame outstanding is not counted
    pulse_done();
    pulse_error();
    idle_cycles(1);
    expect_read(STATUS, status_word(1'b0, 1'b0, 16'd1, 8'(errs)), "end with no frame is ignored");
    expect_read(IRQ_STATUS, 32'h0, "end with no frame sets nothing");
  endtask

  // CTRL writes wait while a command crosses or the compute domain is in reset
  task automatic test_wait_states;
    int hold;
    logic [31:0] unused;
    int starts_before;
    for (int trial = 0; trial < 8; trial++) begin
      hold = trial;
      fork
        begin
          write_word(CTRL, ABORT);
        end
        begin
          @(negedge hclk);
          cmd_pending = 1'b1;
          // the data phase starts one cycle later
          repeat (hold + 1) @(negedge hclk);
          cmd_pending = 1'b0;
        end
      join
      check(write_waits == hold, $sformatf("CTRL write waits %0d cycles, expected %0d", write_waits, hold));
    end

    // other writes and reads never wait
    @(negedge hclk);
    cmd_pending = 1'b1;
    write_word(LAMBDA, 32'd5);
    check(write_waits == 0, "LAMBDA write does not wait");
    expect_read(LAMBDA, 32'd5, "written while a command is pending");
    write_sized(CTRL, START, 3'd1);
    check(write_waits == 0, "sub-word CTRL write is ignored without waiting");
    @(negedge hclk);
    cmd_pending = 1'b0;

    // a START held by a pending command is decided when it completes
    starts_before = start_pulses;
    fork
      begin
        write_word(CTRL, START);
      end
      begin
        @(negedge hclk);
        cmd_pending = 1'b1;
        repeat (4) @(negedge hclk);
        cmd_pending = 1'b0;
      end
    join
    idle_cycles(1);
    check(start_pulses == starts_before + 1, "held START is accepted once");
    check(write_waits == 3, "held START waited");
    pulse_done();

    // compute reset holds CTRL writes; COMPUTE_RESET reads 1
    @(negedge hclk);
    rst_hclk_n = 1'b0;
    idle_cycles(2);
    expect_read(STATUS, status_word(1'b0, 1'b1, 16'd2, 8'd13), "COMPUTE_RESET");
    fork
      begin
        write_word(CTRL, START);
      end
      begin
        repeat (6) @(negedge hclk);
        rst_hclk_n = 1'b1;
      end
    join
    check(write_waits == 6, $sformatf("CTRL write waits through compute reset (%0d)", write_waits));
    idle_cycles(1);
    check(start_pulses == starts_before + 2, "START status_after compute reset accepted");
    pulse_done();
    idle_cycles(1);
  endtask

  // interrupt status: write 1 to clear, set wins, level interrupt
  task automatic test_interrupts;
    write_word(IRQ_STATUS, 32'h3);
    expect_read(IRQ_STATUS, 32'h0, "cleared");

    // both bits set, none enabled
    write_word(CTRL, START);
    pulse_done();
    write_word(CTRL, START);
    pulse_error();
    idle_cycles(1);
    expect_read(IRQ_STATUS, 32'h3, "both set");
    check(irq == 1'b0, "irq low while disabled");
    write_word(IRQ_EN, 32'h1);
    idle_cycles(1);
    check(irq == 1'b1, "irq on DONE");
    write_word(IRQ_EN, 32'h2);
    idle_cycles(1);
    check(irq == 1'b1, "irq on ERROR");

    // write 0 keeps, write 1 clears one bit
    write_word(IRQ_STATUS, 32'h0);
    expect_read(IRQ_STATUS, 32'h3, "write 0 keeps");
    write_word(IRQ_STATUS, 32'h2);
    expect_read(IRQ_STATUS, 32'h1, "write 1 clears ERROR");
    check(irq == 1'b0, "irq follows ERROR and its enable");
    write_word(IRQ_STATUS, 32'h1);
    expect_read(IRQ_STATUS, 32'h0, "write 1 clears DONE");

    // a set in the cycle of the clear wins
    write_word(CTRL, START);
    inject_done = 1'b1;
    write_word(IRQ_STATUS, 32'h1);
    expect_read(IRQ_STATUS, 32'h1, "DONE set wins over its clear");
    write_word(IRQ_STATUS, 32'h1);
    write_word(CTRL, START);
    inject_error = 1'b1;
    write_word(IRQ_STATUS, 32'h2);
    expect_read(IRQ_STATUS, 32'h2, "ERROR set wins over its clear");
    check(irq == 1'b1, "irq on ERROR");
    write_word(IRQ_STATUS, 32'h3);
    idle_cycles(1);
    check(irq == 1'b0, "irq falls with the status");
    write_word(IRQ_EN, 32'h0);
  endtask

  // BUSY follows the compute domain's activity; compute reset ends the frame
  task automatic test_busy_and_compute_reset;
    logic [31:0] status_before;
    logic [31:0] status_after;
    int starts_before;
    read_word(STATUS, status_before);

    // activity alone is busy; a START then is refused
    @(negedge hclk);
    compute_active = 1'b1;
    idle_cycles(1);
    read_word(STATUS, status_after);
    check(status_after[0] == 1'b1, "compute activity reads as BUSY");
    starts_before = start_pulses;
    write_word(CTRL, START);
    idle_cycles(1);
    check(start_pulses == starts_before, "START refused while the compute domain runs");
    @(negedge hclk);
    compute_active = 1'b0;
    idle_cycles(1);

    // a frame's end clears BUSY even while the activity level lags
    write_word(CTRL, START);
    @(negedge hclk);
    compute_active = 1'b1;
    pulse_done();
    read_word(STATUS, status_after);
    check(status_after[0] == 1'b0, "BUSY clears with the end event while activity lags");
    write_word(CTRL, START);
    idle_cycles(1);
    check(start_pulses == starts_before + 2, "START right status_after the end event is accepted");
    @(negedge hclk);
    compute_active = 1'b0;
    idle_cycles(2);
    @(negedge hclk);
    compute_active = 1'b1;
    idle_cycles(2);
    read_word(STATUS, status_after);
    check(status_after[0] == 1'b1, "busy with the new frame");
    pulse_done();
    @(negedge hclk);
    compute_active = 1'b0;

    // compute reset while a frame runs: BUSY clears, one error, registers kept
    write_word(IRQ_STATUS, 32'h3);
    read_word(STATUS, status_before);
    write_word(CHANNEL, 32'd7);
    write_word(CTRL, START);
    @(negedge hclk);
    compute_active = 1'b1;
    idle_cycles(3);
    @(negedge hclk);
    rst_hclk_n = 1'b0;
    compute_active = 1'b0;
    idle_cycles(10);
    read_word(STATUS, status_after);
    check(status_after[0] == 1'b0 && status_after[1] == 1'b1, "compute reset clears BUSY");
    check(status_after[31:24] == status_before[31:24] + 8'd1, "frame lost to compute reset counts one error");
    check(status_after[23:8] == status_before[23:8], "frame lost counts no done");
    expect_read(CHANNEL, 32'd7, "registers keep their values through compute reset");
    expect_read(IRQ_STATUS, 32'h2, "frame lost sets ERROR");
    @(negedge hclk);
    rst_hclk_n = 1'b1;
    idle_cycles(2);
    read_word(STATUS, status_after);
    check(status_after[31:24] == status_before[31:24] + 8'd1, "frame lost counted once");
    write_word(IRQ_STATUS, 32'h3);
  endtask

  // hresetn: registers to reset values; an old frame keeps BUSY and is not counted
  task automatic test_fabric_reset;
    logic [31:0] status_after;
    int starts_before;
    write_word(LAMBDA, 32'd99);
    write_word(IRQ_EN, 32'd3);
    write_word(CTRL, START);
    @(negedge hclk);
    compute_active = 1'b1;
    fork
      begin
        // a transfer under way when the reset falls
        write_word(RATIO_X, 32'h1234);
      end
      begin
        @(negedge hclk);
        hrst_hclk_n = 1'b0;
      end
    join
    repeat (8) begin
      @(negedge hclk);
      check(hreadyout == 1'b1, "hreadyout high in reset");
      check(irq == 1'b0, "irq low in reset");
    end
    // the first cycle after the release carries a transfer
    @(negedge hclk);
    hrst_hclk_n = 1'b1;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = STATUS;
    hwrite = 1'b0;
    hsize  = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    status_after = hrdata;
    check(status_after == status_word(1'b1, 1'b0, 16'd0, 8'd0), "status_after hresetn: counts clear, old frame busy");
    expect_read(LAMBDA, 32'd16, "LAMBDA back to reset value");
    expect_read(RATIO_X, 32'h5555, "RATIO_X back to reset value");
    expect_read(IRQ_EN, 32'd0, "IRQ_EN back to reset value");
    expect_read(MOTION_LEVEL, 32'h3FFFF, "MOTION_LEVEL back to reset value");
    expect_read(MOTION_COUNT, 32'd0, "MOTION_COUNT cleared by hresetn");
    starts_before = start_pulses;
    write_word(CTRL, START);
    idle_cycles(1);
    check(start_pulses == starts_before, "START refused while the old frame runs");
    write_word(IRQ_STATUS, 32'h3);
    // the old frame ends: its end is not counted
    pulse_error();
    @(negedge hclk);
    compute_active = 1'b0;
    idle_cycles(1);
    read_word(STATUS, status_after);
    check(status_after == status_word(1'b0, 1'b0, 16'd0, 8'd1), "end of the old frame not counted");
    expect_read(IRQ_STATUS, 32'h0, "end of the old frame sets nothing");
    write_word(CTRL, START);
    idle_cycles(1);
    check(start_pulses == starts_before + 1, "START accepted once the old frame ended");
    pulse_done();
    idle_cycles(1);
    read_word(STATUS, status_after);
    check(status_after == status_word(1'b0, 1'b0, 16'd1, 8'd1), "new frame counted");
  endtask

  // counts wrap
  task automatic test_wrap;
    logic [31:0] status_before;
    logic [31:0] status_after;
    read_word(STATUS, status_before);
    write_word(FRAME_COLS, 32'd0);
    for (int count = 0; count < 256; count++) begin
      write_word(CTRL, START);
    end
    read_word(STATUS, status_after);
    check(status_after[31:24] == status_before[31:24], "ERRORS wraps status_after 256");
    write_word(FRAME_COLS, 32'd1);
    for (int count = 0; count < 65536; count++) begin
      write_word(CTRL, START);
      ev_done = 1'b1;
      @(negedge hclk);
      ev_done = 1'b0;
    end
    read_word(STATUS, status_after);
    check(status_after[23:8] == status_before[23:8], "FRAMES_DONE wraps status_after 65536");
    check(status_after[31:24] == status_before[31:24], "no error from the wrap run");
  endtask

  // MOTION_COUNT loads the compute count with a counted end event and with nothing else
  task automatic test_motion_count;
    write_word(IRQ_STATUS, 32'h3);
    write_word(FRAME_COLS, 32'd2);
    write_word(FRAME_ROWS, 32'd1);
    write_word(MOTION_LEVEL, 32'h1_2345);
    frame_motion_count = 12'hA5C;
    write_word(CTRL, START);
    idle_cycles(1);
    check(cfg_motion_level == 18'h1_2345, "START captures MOTION_LEVEL");
    write_word(MOTION_LEVEL, 32'h0_0777);
    check(cfg_motion_level == 18'h1_2345, "MOTION_LEVEL held while a frame runs");
    expect_read(MOTION_COUNT, 32'd0, "no frame counted yet");
    pulse_done();
    frame_motion_count = 12'h3C1;
    expect_read(MOTION_COUNT, 32'hA5C, "counted end loads the count");

    // an error end, a refused START and an end with no frame outstanding keep it
    write_word(CTRL, START);
    idle_cycles(1);
    check(cfg_motion_level == 18'h0_0777, "the next START takes the new level");
    write_word(CTRL, START);
    pulse_error();
    expect_read(MOTION_COUNT, 32'hA5C, "error end and refused START keep the count");
    pulse_done();
    expect_read(MOTION_COUNT, 32'hA5C, "end event with no frame outstanding keeps the count");
    write_word(IRQ_STATUS, 32'h3);
  endtask

  // IRQ_STATUS and irq sampled at each rising edge over WATCH_CYCLES back-to-back transfers of IRQ_STATUS, reads or
  // writes of write_value, with ev_done high for the cycle before edge done_cycle
  localparam int WATCH_CYCLES = 12;
  logic [31:0] watch_data [WATCH_CYCLES];
  logic        watch_irq [WATCH_CYCLES];

  task automatic watch_irq_status(input int done_cycle, input logic write, input logic [31:0] write_value);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = IRQ_STATUS;
    hwrite = write;
    hsize  = 3'd2;
    hwdata = write_value;
    ev_done = done_cycle == 0;
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(posedge hclk);
      watch_data[cycle] = hrdata;
      watch_irq[cycle] = irq;
      @(negedge hclk);
      ev_done = cycle + 1 == done_cycle;
    end
    hsel   = 1'b0;
    htrans = 2'b00;
    ev_done = 1'b0;
    @(negedge hclk);
  endtask

  // the first read that shows DONE shows MOTION 0 and irq 0; from the next on, MOTION and irq follow motion
  task automatic check_done_then_motion(input logic motion, input string what);
    int first;
    first = -1;
    for (int cycle = 1; cycle < WATCH_CYCLES; cycle++) begin
      if (first < 0 && watch_data[cycle][0] === 1'b1) first = cycle;
      if (first < 0) begin
        check(watch_data[cycle] === 32'h0 && watch_irq[cycle] === 1'b0,
              $sformatf("%s: before DONE, IRQ_STATUS 0x%08h irq %b", what, watch_data[cycle], watch_irq[cycle]));
      end else if (cycle == first) begin
        check(watch_data[cycle] === 32'h1 && watch_irq[cycle] === 1'b0,
              $sformatf("%s: read with DONE, IRQ_STATUS 0x%08h irq %b, expected 0x1 and 0", what, watch_data[cycle],
                        watch_irq[cycle]));
      end else begin
        check(watch_data[cycle] === {29'd0, motion, 2'b01} && watch_irq[cycle] === motion,
              $sformatf("%s: %0d cycles after DONE, IRQ_STATUS 0x%08h irq %b, expected MOTION %b", what, cycle - first,
                        watch_data[cycle], watch_irq[cycle], motion));
      end
    end
    check(first > 0 && first < WATCH_CYCLES - 3, $sformatf("%s: DONE read in cycle %0d", what, first));
  endtask

  // a START, a frame end with the given count, watched with IRQ_EN MOTION alone
  task automatic motion_frame(input logic [11:0] count, input string what);
    write_word(IRQ_STATUS, 32'h7);
    write_word(IRQ_EN, 32'h4);
    write_word(CTRL, START);
    frame_motion_count = count;
    watch_irq_status(4, 1'b0, 32'd0);
    check_done_then_motion(count != 12'd0, what);
    expect_read(MOTION_COUNT, {20'd0, count}, {what, ": MOTION_COUNT"});
  endtask

  // IRQ_EN[2] and IRQ_STATUS[2], MOTION: set one cycle after DONE by a counted end whose count is above 0
  task automatic test_motion_interrupt;
    int high;
    int first_high;
    write_word(IRQ_STATUS, 32'h7);
    expect_read(IRQ_STATUS, 32'h0, "all cleared");

    // counts above 0 and of 0, each after the other kind
    motion_frame(12'h005, "count 5");
    motion_frame(12'h000, "count 0 after count 5");
    motion_frame(12'hFFF, "count 4095 after count 0");
    motion_frame(12'h001, "count 1 after count 4095");

    // error end, refused START and an end with no frame outstanding, MOTION_COUNT at 1
    write_word(IRQ_STATUS, 32'h7);
    frame_motion_count = 12'h7E7;
    write_word(CTRL, START);
    pulse_error();
    idle_cycles(3);
    expect_read(IRQ_STATUS, 32'h2, "error end sets no MOTION");
    write_word(FRAME_COLS, 32'd0);
    write_word(CTRL, START);
    write_word(FRAME_COLS, 32'd1);
    idle_cycles(3);
    expect_read(IRQ_STATUS, 32'h2, "refused START sets no MOTION");
    pulse_done();
    idle_cycles(3);
    expect_read(IRQ_STATUS, 32'h2, "end with no frame outstanding sets no MOTION");
    expect_read(MOTION_COUNT, 32'h1, "count kept");

    // a set in the cycle of a clear wins: clears of MOTION alone in every cycle leave irq 1 for one cycle
    write_word(IRQ_STATUS, 32'h7);
    write_word(IRQ_EN, 32'h4);
    write_word(CTRL, START);
    frame_motion_count = 12'h00A;
    watch_irq_status(4, 1'b1, 32'h4);
    high = 0;
    first_high = -1;
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      if (watch_irq[cycle] === 1'b1) begin
        high++;
        if (first_high < 0) first_high = cycle;
      end
    end
    check(high == 1, $sformatf("MOTION cleared in every cycle: irq 1 in %0d cycles, expected 1", high));
    expect_read(IRQ_STATUS, 32'h1, "MOTION cleared in every cycle, DONE kept");

    // write 1 to clear, bit by bit; the count stays
    write_word(IRQ_STATUS, 32'h7);
    write_word(CTRL, START);
    frame_motion_count = 12'h00B;
    pulse_done();
    idle_cycles(2);
    expect_read(IRQ_STATUS, 32'h5, "DONE and MOTION");
    write_word(IRQ_STATUS, 32'h0);
    expect_read(IRQ_STATUS, 32'h5, "write 0 keeps MOTION");
    write_word(IRQ_STATUS, 32'hFFFF_FFF8);
    expect_read(IRQ_STATUS, 32'h5, "write above bit 2 keeps MOTION");
    write_word(IRQ_STATUS, 32'h3);
    expect_read(IRQ_STATUS, 32'h4, "write 3 keeps MOTION");

    // enable bit by bit
    for (int enable = 0; enable < 8; enable++) begin
      write_word(IRQ_EN, 32'(enable));
      expect_read(IRQ_EN, 32'(enable), "IRQ_EN read back");
      idle_cycles(1);
      check(irq == enable[2], $sformatf("MOTION alone, IRQ_EN %0d: irq %b", enable, irq));
    end

    // compute reset alone keeps MOTION, IRQ_EN and irq
    write_word(IRQ_EN, 32'h4);
    @(negedge hclk);
    rst_hclk_n = 1'b0;
    repeat (10) begin
      @(negedge hclk);
      check(irq == 1'b1, "irq held through compute reset");
    end
    rst_hclk_n = 1'b1;
    idle_cycles(2);
    check(irq == 1'b1, "irq held after compute reset");
    expect_read(IRQ_STATUS, 32'h4, "MOTION kept through compute reset");
    expect_read(IRQ_EN, 32'h4, "IRQ_EN kept through compute reset");
    write_word(IRQ_STATUS, 32'h4);
    expect_read(IRQ_STATUS, 32'h0, "MOTION cleared");
    expect_read(MOTION_COUNT, 32'h00B, "MOTION_COUNT kept by MOTION's clear");

    // hresetn: irq holds until the first rising edge and falls at it; MOTION and IRQ_EN clear
    write_word(CTRL, START);
    pulse_done();
    idle_cycles(2);
    write_word(IRQ_STATUS, 32'h3);
    write_word(IRQ_EN, 32'h4);
    idle_cycles(1);
    check(irq == 1'b1, "irq from MOTION before hresetn");
    @(negedge hclk);
    hrst_hclk_n = 1'b0;
    #(HCLK_PERIOD / 4.0);
    check(irq == 1'b1, "irq holds after hresetn falls, before the rising edge");
    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    check(irq == 1'b0, "irq falls at the first rising edge of hresetn");
    repeat (8) @(negedge hclk);
    hrst_hclk_n = 1'b1;
    expect_read(IRQ_STATUS, 32'h0, "MOTION cleared by hresetn");
    expect_read(IRQ_EN, 32'h0, "IRQ_EN cleared by hresetn");

    // hresetn in the cycle after DONE's edge drops the MOTION set still due
    write_word(IRQ_EN, 32'h1);
    write_word(CTRL, START);
    frame_motion_count = 12'h00C;
    @(negedge hclk);
    ev_done = 1'b1;
    @(negedge hclk);
    ev_done = 1'b0;
    for (int cycle = 0; cycle < 4 && irq !== 1'b1; cycle++) @(negedge hclk);
    check(irq == 1'b1, "DONE before hresetn");
    hrst_hclk_n = 1'b0;
    repeat (8) @(negedge hclk);
    hrst_hclk_n = 1'b1;
    idle_cycles(3);
    expect_read(IRQ_STATUS, 32'h0, "MOTION set still due dropped by hresetn");
    expect_read(MOTION_COUNT, 32'h0, "MOTION_COUNT cleared by hresetn");
    frame_motion_count = 12'd0;
  endtask

  initial begin
    checks = 0;
    errors = 0;
    start_pulses = 0;
    abort_pulses = 0;
    inject_done = 1'b0;
    inject_error = 1'b0;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
    cmd_pending = 1'b0;
    ev_done = 1'b0;
    ev_error = 1'b0;
    compute_active = 1'b0;
    frame_motion_count = 12'd0;
    hrst_hclk_n = 1'b0;
    rst_hclk_n = 1'b0;
    repeat (8) @(negedge hclk);
    hrst_hclk_n = 1'b1;
    rst_hclk_n = 1'b1;

    test_reset_values();
    test_register_access();
    test_control();
    test_wait_states();
    test_interrupts();
    test_busy_and_compute_reset();
    test_motion_count();
    test_motion_interrupt();
    test_fabric_reset();
    if (!$test$plusargs("short")) begin
      test_wrap();
    end

    if (errors == 0) begin
      $display("PASS bru_ahb_tb: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL bru_ahb_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
  end

  initial begin
    #50ms;
    $display("FAIL bru_ahb_tb: watchdog");
    $fatal(1);
  end

endmodule
