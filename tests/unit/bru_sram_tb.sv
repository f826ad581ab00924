// unit bench of the SRAM wrappers and models: arbitration, read latency, holding, scan, macro clock gating, reset clear

module bru_sram_tb;

  localparam int FILL = 256;
  localparam int CYCLES = 20000;
  localparam int RAMS = 3;
  localparam int CLEAR_RESET_CYCLES = 4;
  localparam int CLEAR_IDLE_CYCLES = 4;
  localparam logic [7:0] CLEAR_ADDR = 8'h5a;
  localparam logic [127:0] CLEAR_ROW = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;

  logic clk;
  logic rst_n;
  logic scan_en;

  // one lane of signals per wrapper, sized for the widest
  logic         rd_en    [RAMS];
  logic [7:0]   rd_addr  [RAMS];
  logic [127:0] rd_data  [RAMS];
  logic         wr_en    [RAMS];
  logic [7:0]   wr_addr  [RAMS];
  logic [127:0] wr_data  [RAMS];
  logic         wr_ready [RAMS];

  // macro pins, read through each wrapper's u_ram
  logic         ram_clk  [RAMS];
  logic         ram_ce   [RAMS];
  logic         ram_we   [RAMS];
  logic [7:0]   ram_addr [RAMS];
  logic [127:0] ram_out  [RAMS];

  string ram_name [RAMS];
  int    depth    [RAMS];
  int    width    [RAMS];
  bit    gated    [RAMS];

  logic [127:0] memory [RAMS][256];
  logic [127:0] expected [RAMS];
  logic         expected_known [RAMS];
  logic [127:0] read_early [RAMS];
  logic [127:0] read_late [RAMS];
  logic         read_late_valid [RAMS];
  logic         read_issued [RAMS];
  logic         enable_issued [RAMS];
  logic         idle_issued [RAMS];
  logic         scan_issued;
  logic [127:0] ram_out_last [RAMS];
  logic         probe;
  bit           four_state;

  // held writes and their read-back
  bit           write_waits [RAMS];
  int           write_wait_cycles [RAMS];
  bit           read_back_pending [RAMS];
  bit           read_back [RAMS];
  logic [7:0]   read_back_addr [RAMS];

  // macro clock edges and the ce_in that each rising edge of clk meets
  realtime      clk_rise_time;
  logic         ce_at_rise [RAMS];
  int           pulses [RAMS];
  int           pulses_judged [RAMS];

  int checks;
  int errors;
  int clear_checks;
  int reads;
  int writes;
  int blocked_writes;
  int held_writes [RAMS];
  int held_writes_read_back [RAMS];
  int reads_after_idle [RAMS];
  int enabled_cycles [RAMS];
  int disabled_cycles [RAMS];
  int scan_requests [RAMS][4];

  bru_sram_256x64 u_bank (
    .clk      (clk),
    .scan_en  (scan_en),
    .rd_en    (rd_en[0]),
    .rd_addr  (rd_addr[0]),
    .rd_data  (rd_data[0][63:0]),
    .wr_en    (wr_en[0]),
    .wr_addr  (wr_addr[0]),
    .wr_data  (wr_data[0][63:0]),
    .wr_ready (wr_ready[0])
  );

  bru_sram_256x128 u_cur (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .rd_en    (rd_en[1]),
    .rd_addr  (rd_addr[1]),
    .rd_data  (rd_data[1]),
    .wr_en    (wr_en[1]),
    .wr_addr  (wr_addr[1]),
    .wr_data  (wr_data[1]),
    .wr_ready (wr_ready[1])
  );

  bru_sram_128x64 u_prev (
    .clk      (clk),
    .scan_en  (scan_en),
    .rd_en    (rd_en[2]),
    .rd_addr  (rd_addr[2][6:0]),
    .rd_data  (rd_data[2][63:0]),
    .wr_en    (wr_en[2]),
    .wr_addr  (wr_addr[2][6:0]),
    .wr_data  (wr_data[2][63:0]),
    .wr_ready (wr_ready[2])
  );

  assign rd_data[0][127:64] = '0;
  assign rd_data[2][127:64] = '0;

  assign ram_clk[0]  = u_bank.u_ram.clk;
  assign ram_ce[0]   = u_bank.u_ram.ce_in;
  assign ram_we[0]   = u_bank.u_ram.we_in;
  assign ram_addr[0] = u_bank.u_ram.addr_in;
  assign ram_out[0]  = {64'd0, u_bank.u_ram.rd_out};
  assign ram_clk[1]  = u_cur.u_ram.clk;
  assign ram_ce[1]   = u_cur.u_ram.ce_in;
  assign ram_we[1]   = u_cur.u_ram.we_in;
  assign ram_addr[1] = u_cur.u_ram.addr_in;
  assign ram_out[1]  = u_cur.u_ram.rd_out;
  assign ram_clk[2]  = u_prev.u_ram.clk;
  assign ram_ce[2]   = u_prev.u_ram.ce_in;
  assign ram_we[2]   = u_prev.u_ram.we_in;
  assign ram_addr[2] = {1'b0, u_prev.u_ram.addr_in};
  assign ram_out[2]  = {64'd0, u_prev.u_ram.rd_out};

  // The time and the ce_in of each rising edge are taken before clk moves,
  // so that a macro clock edge in the same time step finds them updated.
  initial begin
    clk = 1'b0;
    forever begin
      #0.4715;
      if (!clk) begin
        clk_rise_time = $realtime;
        for (int ram = 0; ram < RAMS; ram++) begin
          ce_at_rise[ram] = ram_ce[ram];
        end
      end
      clk = !clk;
    end
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // checks of the reset clear report through $error
  task automatic check_clear(input bit condition, input string what);
    checks++;
    clear_checks++;
    if (!condition) begin
      errors++;
      $error("u_cur clear: %s", what);
    end
  endtask

  // macro clock edges
  for (genvar ram = 0; ram < RAMS; ram++) begin : g_macro_clock
    always @(posedge ram_clk[ram]) begin
      pulses[ram]++;
      if (clk_rise_time > 1.0) begin
        check($realtime == clk_rise_time, $sformatf("%s: macro clock rises away from a rising edge of clk", ram_name[ram]));
        if (gated[ram]) begin
          check(ram_ce[ram] === 1'b1, $sformatf("%s: macro clock edge with ce_in %b", ram_name[ram], ram_ce[ram]));
        end
      end
    end
  end

  function automatic logic [127:0] random_data(input int ram);
    logic [127:0] value;
    value = {$urandom, $urandom, $urandom, $urandom};
    if (width[ram] == 64) begin
      value[127:64] = '0;
    end
    return value;
  endfunction

  // addresses crowd onto a few words half of the time, so reads meet writes
  function automatic logic [7:0] random_addr(input int ram);
    if ($urandom_range(0, 1) == 0) begin
      return 8'($urandom_range(0, 3));
    end
    return 8'($urandom_range(0, depth[ram] - 1));
  endfunction

  function automatic string clock_summary();
    string summary;
    summary = "";
    for (int ram = 0; ram < RAMS; ram++) begin
      summary = {summary, $sformatf("%s%s %0d enabled, %0d %s, %0d clock pulses", ram == 0 ? "" : "; ", ram_name[ram], enabled_cycles[ram], disabled_cycles[ram], gated[ram] ? "gated off" : "idle ungated", pulses[ram])};
    end
    return summary;
  endfunction

  initial begin
    checks = 0;
    errors = 0;
    clear_checks = 0;
    reads = 0;
    writes = 0;
    blocked_writes = 0;
    ram_name = '{"u_bank", "u_cur", "u_prev"};
    depth = '{256, 256, 128};
    width = '{64, 128, 64};
    gated = '{1'b1, 1'b0, 1'b1};
    probe = 1'bx;
    four_state = probe === 1'bx;
    clk_rise_time = 0.0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    scan_issued = 1'b0;
    for (int ram = 0; ram < RAMS; ram++) begin
      rd_en[ram] = 1'b0;
      wr_en[ram] = 1'b0;
      rd_addr[ram] = '0;
      wr_addr[ram] = '0;
      wr_data[ram] = '0;
      expected_known[ram] = 1'b0;
      read_late_valid[ram] = 1'b0;
      read_issued[ram] = 1'b0;
      enable_issued[ram] = 1'b0;
      idle_issued[ram] = 1'b0;
      write_waits[ram] = 1'b0;
      write_wait_cycles[ram] = 0;
      read_back_pending[ram] = 1'b0;
      read_back[ram] = 1'b0;
      held_writes[ram] = 0;
      held_writes_read_back[ram] = 0;
      reads_after_idle[ram] = 0;
      enabled_cycles[ram] = 0;
      disabled_cycles[ram] = 0;
      scan_requests[ram] = '{0, 0, 0, 0};
    end

    // The gates' latches are unknown until the first falling edge of clk, so
    // the first rising edge is not judged.
    @(posedge clk);
    #0.05;
    for (int ram = 0; ram < RAMS; ram++) begin
      pulses[ram] = 0;
      pulses_judged[ram] = 0;
      ram_out_last[ram] = ram_out[ram];
    end

    // The fill writes every word, so that reads have known data. Then in
    // random traffic, inputs change just after a rising edge, as from
    // flip-flops, and the outputs of that edge are judged first.
    for (int cycle = 0; cycle < FILL + CYCLES; cycle++) begin
      @(posedge clk);
      #0.05;

      // results of this rising edge
      for (int ram = 0; ram < RAMS; ram++) begin
        int edges;

        // macro clock against the requests of the last cycle and ce_in
        edges = pulses[ram] - pulses_judged[ram];
        pulses_judged[ram] = pulses[ram];
        if (gated[ram]) begin
          check(edges == int'(enable_issued[ram]), $sformatf("%s: %0d macro clock edges after a cycle with scan_en %b, rd_en %b, wr_en %b", ram_name[ram], edges, scan_en, rd_en[ram], wr_en[ram]));
          check(edges == int'(ce_at_rise[ram] === 1'b1), $sformatf("%s: %0d macro clock edges at a rising edge of clk with ce_in %b", ram_name[ram], edges, ce_at_rise[ram]));
        end else begin
          check(edges == 1, $sformatf("%s: %0d clock edges of the ungated macro in a cycle", ram_name[ram], edges));
        end
        if (enable_issued[ram]) begin
          enabled_cycles[ram]++;
        end else begin
          disabled_cycles[ram]++;
        end

        // The model sets its output unknown on every edge without a read; a
        // gated macro gets no edge when disabled, so its output holds.
        if (four_state && !read_issued[ram] && (enable_issued[ram] || !gated[ram])) begin
          check($isunknown(ram_out[ram][63:0]), $sformatf("%s: macro output unknown after an edge without a read", ram_name[ram]));
        end
        if (gated[ram] && !enable_issued[ram]) begin
          check(ram_out[ram] === ram_out_last[ram], $sformatf("%s: macro output held through a cycle without an edge", ram_name[ram]));
        end
        ram_out_last[ram] = ram_out[ram];

        // the register takes the macro output in the cycle after a read, and
        // in every scan shift cycle
        if (read_late_valid[ram]) begin
          expected[ram] = read_late[ram];
          expected_known[ram] = 1'b1;
        end else if (scan_issued) begin
          expected_known[ram] = 1'b0;
        end
        if (expected_known[ram]) begin
          check(rd_data[ram] === expected[ram], $sformatf("%s: read data 0x%h, expected 0x%h", ram_name[ram], rd_data[ram], expected[ram]));
        end
        read_late_valid[ram] = read_issued[ram];
        read_late[ram] = read_early[ram];
      end

      // new requests: a write waits while wr_ready is low, and a write that
      // waited is read back in the next cycle
      #0.05;
      if (cycle < FILL) begin
        scan_en = 1'b0;
        for (int ram = 0; ram < RAMS; ram++) begin
          rd_en[ram] = 1'b0;
          wr_en[ram] = cycle < depth[ram];
          wr_addr[ram] = 8'(cycle);
          wr_data[ram] = random_data(ram);
        end
      end else begin
        scan_en = ($urandom_range(0, 99) == 0);
        for (int ram = 0; ram < RAMS; ram++) begin
          read_back[ram] = read_back_pending[ram];
          if (read_back_pending[ram]) begin
            rd_en[ram] = 1'b1;
            rd_addr[ram] = read_back_addr[ram];
          end else begin
            rd_en[ram] = ($urandom_range(0, 9) < 4);
            rd_addr[ram] = random_addr(ram);
          end
          if (write_waits[ram]) begin
            write_wait_cycles[ram]++;
          end else begin
            wr_en[ram] = ($urandom_range(0, 9) < 5);
            wr_addr[ram] = random_addr(ram);
            wr_data[ram] = random_data(ram);
            write_wait_cycles[ram] = 0;
          end
        end
      end
      #0.01;

      // the macro pins follow the arbitration at once
      for (int ram = 0; ram < RAMS; ram++) begin
        check(wr_ready[ram] == !rd_en[ram], $sformatf("%s: wr_ready is !rd_en", ram_name[ram]));
        check(ram_ce[ram] == ((rd_en[ram] || wr_en[ram]) && !scan_en), $sformatf("%s: ce_in", ram_name[ram]));
        if (ram_ce[ram]) begin
          check(ram_we[ram] == (wr_en[ram] && !rd_en[ram]), $sformatf("%s: we_in, a read wins", ram_name[ram]));
          check(ram_addr[ram] == (rd_en[ram] ? rd_addr[ram] : wr_addr[ram]), $sformatf("%s: addr_in", ram_name[ram]));
        end
      end

      // what the next rising edge does
      scan_issued = scan_en;
      for (int ram = 0; ram < RAMS; ram++) begin
        if (scan_en) begin
          scan_requests[ram][{rd_en[ram], wr_en[ram]}]++;
        end
        if (rd_en[ram] && !scan_en && idle_issued[ram] && cycle > FILL) begin
          reads_after_idle[ram]++;
        end
        read_issued[ram] = rd_en[ram] && !scan_en;
        enable_issued[ram] = (rd_en[ram] || wr_en[ram]) && !scan_en;
        idle_issued[ram] = !rd_en[ram] && !wr_en[ram] && !scan_en;
        write_waits[ram] = wr_en[ram] && !wr_ready[ram];
        read_back_pending[ram] = 1'b0;
        if (read_issued[ram]) begin
          read_early[ram] = memory[ram][rd_addr[ram]];
          reads++;
          if (read_back[ram]) begin
            held_writes_read_back[ram]++;
          end
          if (wr_en[ram]) begin
            check(write_waits[ram], $sformatf("%s: a write held against a read waits", ram_name[ram]));
          end
        end else if (wr_en[ram] && !scan_en) begin
          memory[ram][wr_addr[ram]] = wr_data[ram];
          writes++;
          if (write_wait_cycles[ram] > 0) begin
            held_writes[ram]++;
            read_back_pending[ram] = 1'b1;
            read_back_addr[ram] = wr_addr[ram];
          end
        end else if (wr_en[ram]) begin
          blocked_writes++;
        end
      end
    end

    // reset clear of u_cur's read register: a non-zero row is read in, then
    // rst_n is asserted with no read in flight, so that only the reset term
    // opens the read register's clock gate
    @(posedge clk);
    #0.1;
    scan_en = 1'b0;
    for (int ram = 0; ram < RAMS; ram++) begin
      rd_en[ram] = 1'b0;
      wr_en[ram] = 1'b0;
    end
    wr_en[1] = 1'b1;
    wr_addr[1] = CLEAR_ADDR;
    wr_data[1] = CLEAR_ROW;
    @(posedge clk);
    #0.1;
    wr_en[1] = 1'b0;
    rd_en[1] = 1'b1;
    rd_addr[1] = CLEAR_ADDR;
    @(posedge clk);
    #0.1;
    rd_en[1] = 1'b0;
    @(posedge clk);
    #0.05;
    check_clear(rd_data[1] === CLEAR_ROW, $sformatf("read data 0x%h after the read before reset, expected 0x%h", rd_data[1], CLEAR_ROW));
    @(posedge clk);
    #0.05;
    check_clear(rd_data[1] === CLEAR_ROW, $sformatf("read data 0x%h held an idle cycle before reset, expected 0x%h", rd_data[1], CLEAR_ROW));

    // assert rst_n
    #0.05;
    check_clear(u_cur.rd_valid_q === 1'b0, $sformatf("rd_valid_q %b as rst_n is asserted, expected no read in flight", u_cur.rd_valid_q));
    rst_n = 1'b0;

    // zero from the first edge in reset through the idle cycles after it
    for (int cycle = 0; cycle < CLEAR_RESET_CYCLES + CLEAR_IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      #0.05;
      if (cycle < CLEAR_RESET_CYCLES) begin
        check_clear(rd_data[1] === '0, $sformatf("read data 0x%h at edge %0d in reset, expected 0", rd_data[1], cycle + 1));
      end else begin
        check_clear(rd_data[1] === '0, $sformatf("read data 0x%h at idle edge %0d after reset, expected 0", rd_data[1], cycle - CLEAR_RESET_CYCLES + 1));
      end
      #0.05;
      if (cycle == CLEAR_RESET_CYCLES - 1) begin
        rst_n = 1'b1;
      end
    end

    // the next read loads the macro's data
    rd_en[1] = 1'b1;
    rd_addr[1] = CLEAR_ADDR;
    @(posedge clk);
    #0.05;
    check_clear(rd_data[1] === '0, $sformatf("read data 0x%h at the edge of the first read after reset, expected 0", rd_data[1]));
    #0.05;
    rd_en[1] = 1'b0;
    @(posedge clk);
    #0.05;
    check_clear(rd_data[1] === CLEAR_ROW, $sformatf("read data 0x%h after the first read after reset, expected 0x%h", rd_data[1], CLEAR_ROW));

    // traffic coverage
    check(reads > 1000 && writes > 1000 && blocked_writes > 10, "traffic covers reads, writes and scan");
    for (int ram = 0; ram < RAMS; ram++) begin
      check(held_writes[ram] > 100, $sformatf("%s: traffic covers held writes", ram_name[ram]));
      check(held_writes_read_back[ram] > 50, $sformatf("%s: traffic reads held writes back", ram_name[ram]));
      check(reads_after_idle[ram] > 100, $sformatf("%s: traffic covers reads after idle cycles", ram_name[ram]));
      for (int request = 0; request < 4; request++) begin
        check(scan_requests[ram][request] > 5, $sformatf("%s: scan_en cycles with rd_en %0d and wr_en %0d", ram_name[ram], request / 2, request % 2));
      end
    end

    if (errors == 0) begin
      $display("PASS bru_sram_tb: %0d checks, %0d reads, %0d writes, %0d held writes read back, %0d reads after idle cycles; %s; u_cur read register 0 through %0d edges in reset and %0d idle edges, %0d clear checks", checks, reads, writes, held_writes_read_back.sum(), reads_after_idle.sum(), clock_summary(), CLEAR_RESET_CYCLES, CLEAR_IDLE_CYCLES, clear_checks);
      $finish;
    end else begin
      $display("FAIL bru_sram_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
  end

endmodule
