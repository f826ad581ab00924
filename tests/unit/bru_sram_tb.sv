// unit bench of the SRAM wrappers and models: arbitration, read latency, holding, scan

module bru_sram_tb;

  localparam int CYCLES = 20000;
  localparam int RAMS = 3;

  logic clk;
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
  logic         ram_ce   [RAMS];
  logic         ram_we   [RAMS];
  logic [7:0]   ram_addr [RAMS];
  logic [127:0] ram_out  [RAMS];

  int depth [RAMS];
  int width [RAMS];

  logic [127:0] memory [RAMS][256];
  logic [127:0] expected [RAMS];
  logic         expected_known [RAMS];
  logic [127:0] read_early [RAMS];
  logic [127:0] read_late [RAMS];
  logic         read_late_valid [RAMS];
  logic         read_issued [RAMS];
  logic         scan_issued;
  logic         probe;
  bit           four_state;

  int checks;
  int errors;
  int reads;
  int writes;
  int blocked_writes;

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

  assign ram_ce[0]   = u_bank.u_ram.ce_in;
  assign ram_we[0]   = u_bank.u_ram.we_in;
  assign ram_addr[0] = u_bank.u_ram.addr_in;
  assign ram_out[0]  = {64'd0, u_bank.u_ram.rd_out};
  assign ram_ce[1]   = u_cur.u_ram.ce_in;
  assign ram_we[1]   = u_cur.u_ram.we_in;
  assign ram_addr[1] = u_cur.u_ram.addr_in;
  assign ram_out[1]  = u_cur.u_ram.rd_out;
  assign ram_ce[2]   = u_prev.u_ram.ce_in;
  assign ram_we[2]   = u_prev.u_ram.we_in;
  assign ram_addr[2] = {1'b0, u_prev.u_ram.addr_in};
  assign ram_out[2]  = {64'd0, u_prev.u_ram.rd_out};

  initial begin
    clk = 1'b0;
    forever #0.4715 clk = !clk;
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0.3f ns: %s", $realtime, what);
    end
  endtask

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

  initial begin
    checks = 0;
    errors = 0;
    reads = 0;
    writes = 0;
    blocked_writes = 0;
    depth = '{256, 256, 128};
    width = '{64, 128, 64};
    probe = 1'bx;
    four_state = probe === 1'bx;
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
    end

    // fill every word, so that reads have known data
    for (int address = 0; address < 256; address++) begin
      @(posedge clk);
      #0.1;
      for (int ram = 0; ram < RAMS; ram++) begin
        wr_en[ram] = address < depth[ram];
        wr_addr[ram] = 8'(address);
        wr_data[ram] = random_data(ram);
        if (address < depth[ram]) begin
          memory[ram][address] = wr_data[ram];
        end
      end
    end

    // random traffic: inputs change just after a rising edge, as from
    // flip-flops, and the outputs of that edge are judged first
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #0.05;

      // results of this rising edge
      for (int ram = 0; ram < RAMS; ram++) begin
        // the register takes the macro output in the cycle after a read, and
        // in every scan shift cycle
        if (read_late_valid[ram]) begin
          expected[ram] = read_late[ram];
          expected_known[ram] = 1'b1;
        end else if (scan_issued) begin
          expected_known[ram] = 1'b0;
        end
        if (expected_known[ram]) begin
          check(rd_data[ram] === expected[ram], $sformatf("ram %0d: read data 0x%h, expected 0x%h", ram, rd_data[ram], expected[ram]));
        end
        if (four_state && !read_issued[ram]) begin
          check($isunknown(ram_out[ram][63:0]), $sformatf("ram %0d: macro output unknown after a cycle without a read", ram));
        end
        read_late_valid[ram] = read_issued[ram];
        read_late[ram] = read_early[ram];
      end

      // new requests
      #0.05;
      scan_en = ($urandom_range(0, 99) == 0);
      for (int ram = 0; ram < RAMS; ram++) begin
        rd_en[ram] = ($urandom_range(0, 9) < 4);
        wr_en[ram] = ($urandom_range(0, 9) < 5);
        rd_addr[ram] = random_addr(ram);
        wr_addr[ram] = random_addr(ram);
        wr_data[ram] = random_data(ram);
      end
      #0.01;

      // the macro pins follow the arbitration at once
      for (int ram = 0; ram < RAMS; ram++) begin
        check(wr_ready[ram] == !rd_en[ram], $sformatf("ram %0d: wr_ready is !rd_en", ram));
        check(ram_ce[ram] == ((rd_en[ram] || wr_en[ram]) && !scan_en), $sformatf("ram %0d: ce_in", ram));
        if (ram_ce[ram]) begin
          check(ram_we[ram] == (wr_en[ram] && !rd_en[ram]), $sformatf("ram %0d: we_in, a read wins", ram));
          check(ram_addr[ram] == (rd_en[ram] ? rd_addr[ram] : wr_addr[ram]), $sformatf("ram %0d: addr_in", ram));
        end
      end

      // what the next rising edge does
      scan_issued = scan_en;
      for (int ram = 0; ram < RAMS; ram++) begin
        read_issued[ram] = rd_en[ram] && !scan_en;
        if (read_issued[ram]) begin
          read_early[ram] = memory[ram][rd_addr[ram]];
          reads++;
        end else if (wr_en[ram] && !scan_en) begin
          memory[ram][wr_addr[ram]] = wr_data[ram];
          writes++;
        end else if (wr_en[ram]) begin
          blocked_writes++;
        end
      end
    end
    check(reads > 1000 && writes > 1000 && blocked_writes > 10, "traffic covers reads, writes and scan");

    if (errors == 0) begin
      $display("PASS bru_sram_tb: %0d checks, %0d reads, %0d writes", checks, reads, writes);
      $finish;
    end else begin
      $display("FAIL bru_sram_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
  end

endmodule
