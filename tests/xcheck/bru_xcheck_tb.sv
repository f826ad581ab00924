// four-state reset check of the top: control outputs known after both resets from an unknown start

module bru_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 0.943;
  localparam real HCLK_PERIOD = 2.5;
  localparam int RESET_CLK_CYCLES = 24;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int PASS_THROUGH_STAGES = 2;
  localparam int FAILURES_SHOWN = 20;
  localparam int HANDSHAKE_LIMIT = 200;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_EN = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_MOTION_LEVEL = 12'h02C;
  localparam logic [11:0] ADDRESS_MOTION_COUNT = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4252_5503;
  localparam logic [31:0] MOTION_LEVEL_AFTER_RESET = 32'h0003_FFFF;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_0000;
  localparam logic [31:0] CTRL_START = 32'h0000_0001;
  localparam logic [31:0] CTRL_ABORT = 32'h0000_0002;
  localparam logic [31:0] IRQ_ERROR = 32'h0000_0002;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;
  logic [255:0] pt_in_data;
  logic [31:0]  pt_in_strb;
  logic [7:0]   pt_in_ctrl;
  logic [255:0] pt_out_data;
  logic [31:0]  pt_out_strb;
  logic [7:0]   pt_out_ctrl;
  logic         mv_tvalid;
  logic         mv_tready;
  logic [63:0]  mv_tdata;
  logic         mv_tlast;
  logic         mv_tuser;
  logic         px_tvalid;
  logic         px_tready;
  logic [127:0] px_tdata;
  logic         px_tlast;
  logic [1:0]   px_tuser;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  int unsigned seed;
  int          check_cycles;
  int          clk_edges;
  int          hclk_edges;
  int          clk_edges_released;
  int          hclk_edges_released;
  bit          released;
  bit          read_data_phase;
  int          failures;
  int          clk_cycles_checked;
  int          hclk_cycles_checked;
  int          result_cycles_checked;
  int          reads_checked;
  int          words_taken;
  logic [31:0] read_value;

  bru dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .pt_in_data    (pt_in_data),
    .pt_in_strb    (pt_in_strb),
    .pt_in_ctrl    (pt_in_ctrl),
    .pt_out_data   (pt_out_data),
    .pt_out_strb   (pt_out_strb),
    .pt_out_ctrl   (pt_out_ctrl),
    .mv_tvalid     (mv_tvalid),
    .mv_tready     (mv_tready),
    .mv_tdata      (mv_tdata),
    .mv_tlast      (mv_tlast),
    .mv_tuser      (mv_tuser),
    .px_tvalid     (px_tvalid),
    .px_tready     (px_tready),
    .px_tdata      (px_tdata),
    .px_tlast      (px_tlast),
    .px_tuser      (px_tuser),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // the bus holds the slave's own ready; an unknown one is caught by the checks
  assign ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  task automatic fail(input string what);
    failures++;
    if (failures <= FAILURES_SHOWN) begin
      $display("ERROR at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // compute-domain outputs, sampled as the edge takes them
  always @(posedge clk) begin
    clk_edges++;
    if (released) begin
      clk_edges_released++;
    end

    if (clk_edges > PASS_THROUGH_STAGES && $isunknown({pt_out_ctrl, pt_out_strb, pt_out_data})) begin
      fail($sformatf("pass-through unknown: ctrl %b strb %h", pt_out_ctrl, pt_out_strb));
    end

    if (clk_edges_released > 0) begin
      clk_cycles_checked++;
      if ($isunknown({mv_tready, px_tready, res_valid})) begin
        fail($sformatf("clk control unknown: mv_tready %b px_tready %b res_valid %b", mv_tready, px_tready, res_valid));
      end
      if (res_valid === 1'b1) begin
        result_cycles_checked++;
        if ($isunknown(res_data)) begin
          fail($sformatf("res_data unknown with res_valid: %h", res_data));
        end
        if (res_ready === 1'b1) begin
          words_taken++;
        end
      end
    end
  end

  // fabric-domain outputs, sampled as the edge takes them
  always @(posedge hclk) begin
    hclk_edges++;
    if (released) begin
      hclk_edges_released++;
    end

    if (hclk_edges_released > 0) begin
      hclk_cycles_checked++;
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})) begin
        fail($sformatf("hclk control unknown: hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, ahb_irq));
      end
      if (read_data_phase && ahb_hreadyout === 1'b1) begin
        reads_checked++;
        if ($isunknown(ahb_hrdata)) begin
          fail($sformatf("ahb_hrdata unknown in a read data phase: %h", ahb_hrdata));
        end
      end
    end

    if (ahb_hready === 1'b1) begin
      read_data_phase = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end
  end

  // pass-through traffic, known from the start
  always @(posedge clk) begin
    pt_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    pt_in_strb <= $urandom;
    pt_in_ctrl <= $urandom;
  end

  task automatic wait_hready();
    int edges;
    edges = 0;
    do begin
      @(posedge hclk);
      edges++;
    end while (ahb_hready !== 1'b1 && edges < HANDSHAKE_LIMIT);
    if (ahb_hready !== 1'b1) begin
      fail("ahb_hreadyout not 1 within the handshake limit");
    end
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_hwrite <= write;
    ahb_hsize  <= HSIZE_WORD;
    wait_hready();

    ahb_hsel   <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? write_data : 32'd0;
    wait_hready();
    read_data = ahb_hrdata;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    ahb_access(1'b0, address, 32'd0, read_value);
    if (read_value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, read_value, expected));
    end
  endtask

  initial begin
    int settle_cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", check_cycles)) begin
      check_cycles = 2000;
    end
    void'($urandom(seed));

    // every input known, both resets asserted
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    pt_in_data = '0;
    pt_in_strb = '0;
    pt_in_ctrl = '0;
    mv_tvalid  = 1'b0;
    mv_tdata   = '0;
    mv_tlast   = 1'b0;
    mv_tuser   = 1'b0;
    px_tvalid  = 1'b0;
    px_tdata   = '0;
    px_tlast   = 1'b0;
    px_tuser   = 2'd0;
    res_ready  = 1'b1;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = HSIZE_WORD;
    ahb_hwdata = '0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;

    // the interface's minimum reset length, on both clocks
    wait (clk_edges >= RESET_CLK_CYCLES && hclk_edges >= RESET_HCLK_CYCLES);
    #(CLK_PERIOD / 4.0);
    rst_n    = 1'b1;
    hresetn  = 1'b1;
    released = 1'b1;

    // idle after release
    while (clk_edges_released < check_cycles) begin
      @(posedge clk);
    end

    // identification and status
    @(posedge hclk);
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_STATUS, STATUS_AFTER_RESET, "STATUS");
    expect_register(ADDRESS_MOTION_LEVEL, MOTION_LEVEL_AFTER_RESET, "MOTION_LEVEL");
    expect_register(ADDRESS_MOTION_COUNT, 32'h0, "MOTION_COUNT");
    expect_register(ADDRESS_IRQ_EN, 32'h0, "IRQ_EN");
    expect_register(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS");

    // a START ended by ABORT sends a terminating word, so res_data is seen with res_valid
    ahb_access(1'b1, ADDRESS_CTRL, CTRL_START, read_value);
    ahb_access(1'b1, ADDRESS_CTRL, CTRL_ABORT, read_value);
    settle_cycles = 0;
    while (words_taken == 0 && settle_cycles < check_cycles) begin
      @(posedge clk);
      settle_cycles++;
    end
    repeat (64) @(posedge hclk);

    if (result_cycles_checked == 0) begin
      fail("no result word after START and ABORT, so res_data was never checked");
    end

    // the aborted frame leaves the count at its reset value and sets ERROR alone
    expect_register(ADDRESS_MOTION_COUNT, 32'h0, "MOTION_COUNT after ABORT");
    expect_register(ADDRESS_IRQ_STATUS, IRQ_ERROR, "IRQ_STATUS after ABORT");
    if (reads_checked < 2) begin
      fail("fewer than two read data phases checked");
    end

    if (failures == 0) begin
      $display("XCHECK PASS: %0d clk and %0d hclk cycles after release, %0d result words in %0d valid cycles, %0d read data phases, no unknown control output",
               clk_cycles_checked, hclk_cycles_checked, words_taken, result_cycles_checked, reads_checked);
      $finish;
    end else begin
      $display("XCHECK FAIL: %0d failed checks over %0d clk and %0d hclk cycles after release",
               failures, clk_cycles_checked, hclk_cycles_checked);
      $fatal(1);
    end
  end

  // watchdog
  initial begin
    #(100000.0);
    $display("XCHECK FAIL: watchdog at %0.3f ns", $realtime);
    $fatal(1);
  end

endmodule
