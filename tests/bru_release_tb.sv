`timescale 1ns/1ps
// the first cycles after each reset's release, seen at the stream and register ports

module bru_release_tb;

  // minimum reset length of the interface description
  localparam int RESET_CLK_CYCLES = 24;
  localparam int RESET_HCLK_CYCLES = 8;

  // the logic leaves reset two edges after its reset port rises
  localparam int RELEASE_EDGES = 2;

  // samples after the release in which each input register, empty and idle, fills with two beats
  localparam int FILL_SAMPLES = 12;
  localparam int REGISTER_BEATS = 2;

  localparam real SAMPLE_LEAD_NS = 0.01;
  localparam real DRIVE_DELAY_NS = 0.02;
  localparam real EDGE_CLEARANCE_NS = 0.05;
  localparam logic [31:0] ID_VALUE = 32'h4252_5503;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic [255:0] pt_in_data = '0;
  logic [31:0] pt_in_strb = '0;
  logic [7:0] pt_in_ctrl = '0;
  wire [255:0] pt_out_data;
  wire [31:0] pt_out_strb;
  wire [7:0] pt_out_ctrl;

  logic stream_offer = 1'b0;
  wire mv_tvalid = stream_offer & rst_n;
  wire mv_tready;
  wire px_tvalid = stream_offer & rst_n;
  wire px_tready;
  wire res_valid;
  wire [63:0] res_data;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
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
    .mv_tdata(64'h0000_0003_0000_0005),
    .mv_tlast(1'b0),
    .mv_tuser(1'b0),
    .px_tvalid(px_tvalid),
    .px_tready(px_tready),
    .px_tdata({8{16'h5a3c}}),
    .px_tlast(1'b0),
    .px_tuser(2'd0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'h0),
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

  real clk_period_ns = 0.943;
  real hclk_period_ns = 2.5;
  real hclk_periods_ns [3] = '{2.5, 0.61, 9.7};
  int phases = 4;
  bit clocks_ready = 1'b0;
  int errors = 0;
  int checks = 0;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("BENCH ERROR at %0.3f ns (hclk %0.2f ns): %s", $realtime, hclk_period_ns, what);
    end
  endfunction

  // clocks; inputs change 20 ps after an edge and outputs are sampled 10 ps before one
  event clk_sample;
  event hclk_sample;
  realtime clk_rise_ns = 0.0;
  realtime hclk_rise_ns = 0.0;

  initial begin : compute_clock
    wait (clocks_ready);
    forever begin
      #(clk_period_ns / 2.0 - SAMPLE_LEAD_NS);
      -> clk_sample;
      #(SAMPLE_LEAD_NS);
      clk = 1'b1;
      clk_rise_ns = $realtime;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    wait (clocks_ready);
    #0.3;
    forever begin
      #(hclk_period_ns / 2.0 - SAMPLE_LEAD_NS);
      -> hclk_sample;
      #(SAMPLE_LEAD_NS);
      hclk = 1'b1;
      hclk_rise_ns = $realtime;
      #(hclk_period_ns / 2.0);
      hclk = 1'b0;
    end
  end

  // a moment at least EDGE_CLEARANCE_NS from every rising edge of both clocks
  task automatic wait_clear_of_edges();
    forever begin
      if ($realtime - clk_rise_ns > EDGE_CLEARANCE_NS && $realtime - clk_rise_ns < clk_period_ns - EDGE_CLEARANCE_NS
          && $realtime - hclk_rise_ns > EDGE_CLEARANCE_NS
          && $realtime - hclk_rise_ns < hclk_period_ns - EDGE_CLEARANCE_NS)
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

  // streams offered from the release on: no beat is taken at the first two edges, and then the idle input
  // registers take exactly two beats each and hold tready at 0
  task automatic check_stream_release(input string what);
    int taken [2];
    bit ready [2];
    taken = '{0, 0};
    for (int sample = 1; sample <= FILL_SAMPLES; sample++) begin
      @(clk_sample);
      ready = '{mv_tready === 1'b1, px_tready === 1'b1};
      if (sample <= RELEASE_EDGES)
        check(mv_tready === 1'b0 && px_tready === 1'b0,
              $sformatf("%s: mv_tready %b px_tready %b at clk edge %0d after the release, not 0", what, mv_tready,
                        px_tready, sample));
      check(res_valid === 1'b0, $sformatf("%s: res_valid %b with no frame", what, res_valid));
      for (int stream = 0; stream < 2; stream++) taken[stream] += ready[stream] ? 1 : 0;
    end
    check(taken[0] == REGISTER_BEATS && taken[1] == REGISTER_BEATS && mv_tready === 1'b0 && px_tready === 1'b0,
          $sformatf("%s: %0d vector and %0d pixel beats taken in %0d cycles, tready %b %b; the idle input registers take %0d",
                    what, taken[0], taken[1], FILL_SAMPLES, mv_tready, px_tready, REGISTER_BEATS));
  endtask

  // a read of ID with its address phase in the first hclk cycle: the data phase waits until the slave leaves
  // reset, two edges after the release, then ends
  task automatic check_fabric_release(input string what);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'h000;
    @(hclk_sample);
    check(ahb_hreadyout === 1'b1, $sformatf("%s: address phase not taken at the first hclk edge", what));
    #(SAMPLE_LEAD_NS + DRIVE_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(hclk_sample);
    check(ahb_hreadyout === 1'b0, $sformatf("%s: ahb_hreadyout %b at hclk edge %0d, while the slave is in reset", what,
                                            ahb_hreadyout, RELEASE_EDGES));
    @(hclk_sample);
    check(ahb_hreadyout === 1'b1 && ahb_hrdata === ID_VALUE,
          $sformatf("%s: ahb_hreadyout %b and ID %08h at hclk edge %0d, after the slave has left reset", what,
                    ahb_hreadyout, ahb_hrdata, RELEASE_EDGES + 1));
  endtask

  // one release of rst_n, hresetn or both; phase moves the release within the cycles of both clocks
  task automatic release_step(input bit compute, input bit fabric, input int phase);
    string what;
    what = compute && fabric ? "both resets" : (compute ? "rst_n" : "hresetn");
    what = $sformatf("%s, phase %0d", what, phase);
    @(clk_sample);
    wait_clear_of_edges();
    if (compute) rst_n = 1'b0;
    if (fabric) hresetn = 1'b0;
    stream_offer = 1'b0;
    hold_reset_length();
    if (compute) check(mv_tready === 1'b0 && px_tready === 1'b0 && res_valid === 1'b0, {what, ": stream control in reset"});
    @(clk_sample);
    #(SAMPLE_LEAD_NS + DRIVE_DELAY_NS + (clk_period_ns - 2.0 * DRIVE_DELAY_NS) * real'(phase) / real'(phases));
    wait_clear_of_edges();
    if (compute) rst_n = 1'b1;
    if (fabric) hresetn = 1'b1;
    stream_offer = compute;
    fork
      if (compute) check_stream_release(what);
      if (fabric) check_fabric_release(what);
    join
    stream_offer = 1'b0;
    repeat (4) @(hclk_sample);
  endtask

  initial begin : watchdog
    wait (clocks_ready);
    #(200000.0 * clk_period_ns);
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin : run_control
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("phases=%d", phases));
    check(phases >= 1, $sformatf("+phases=%0d runs no release", phases));
    clocks_ready = 1'b1;

    // power-up: both resets at minimum length
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hold_reset_length();
    wait_clear_of_edges();
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(clk_sample);

    foreach (hclk_periods_ns[index]) begin
      hclk_period_ns = hclk_periods_ns[index];
      repeat (4) @(hclk_sample);
      for (int phase = 0; phase < phases; phase++) begin
        release_step(1'b1, 1'b0, phase);
        release_step(1'b0, 1'b1, phase);
        release_step(1'b1, 1'b1, phase);
      end
    end

    $display("bench: %0d checks over %0d releases, %0d errors", checks, 3 * phases * $size(hclk_periods_ns), errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d bench errors", errors);
    end
    $finish;
  end

endmodule
