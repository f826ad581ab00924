// scan shift of the netlist through every chain: random data, zeros, a walking one and ones, each checked at its scan output

module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam int FLUSH_MARGIN = 8;
  localparam int MISMATCHES_SHOWN = 3;
  localparam realtime HALF_PERIOD = 5.0;
  // hclk lags clk by a quarter period, so a chain that crossed clocks would seem one flop short
  localparam realtime HCLK_LAG = 2.5;

  // clocks start high: the clock gates' latches open on the first falling edge, before the first shift
  logic clk = 1'b1;
  logic hclk = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic scan_in_bit [CHAINS];

  // chain table from the netlist trace
  int chain_length [CHAINS];
  bit chain_inverting [CHAINS];
  bit chain_on_hclk [CHAINS];
  bit chain_listed [CHAINS];

  // stimulus schedule in shift cycles, the same for every chain
  int flush_cycles;
  int zeros_start;
  int walk_cycle;
  int ones_start;
  int total_cycles;
  logic [31:0] seed;

  int failed_chains;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_scan_in
    assign scan_in[chain] = scan_in_bit[chain];
  end

  bru dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(1'b1),
    .hresetn(1'b1),
    .pt_in_data('0),
    .pt_in_strb('0),
    .pt_in_ctrl('0),
    .pt_out_data(),
    .pt_out_strb(),
    .pt_out_ctrl(),
    .mv_tvalid(1'b0),
    .mv_tready(),
    .mv_tdata('0),
    .mv_tlast(1'b0),
    .mv_tuser(1'b0),
    .px_tvalid(1'b0),
    .px_tready(),
    .px_tdata('0),
    .px_tlast(1'b0),
    .px_tuser('0),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp(),
    .ahb_irq(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at 10 ns, first falling at 20 ns
  initial begin
    #(4 * HALF_PERIOD);
    forever #(HALF_PERIOD) clk = ~clk;
  end

  initial begin
    #(4 * HALF_PERIOD + HCLK_LAG);
    forever #(HALF_PERIOD) hclk = ~hclk;
  end

  // a distinct pseudo-random sequence for each chain and seed
  function automatic bit random_bit(int chain, int cycle);
    logic [31:0] mixed;
    mixed = (32'(cycle) * 32'h9e37_79b1) ^ (32'(chain + 1) * 32'h85eb_ca77) ^ seed;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b_3c6d;
    mixed = mixed ^ (mixed >> 12);
    mixed = mixed * 32'h297a_2d39;
    mixed = mixed ^ (mixed >> 15);
    return mixed[0];
  endfunction

  function automatic bit stimulus(int chain, int cycle);
    if (cycle < zeros_start) begin
      return random_bit(chain, cycle);
    end
    if (cycle == walk_cycle) begin
      return 1'b1;
    end
    return cycle >= ones_start;
  endfunction

  // the chain table, or what is wrong with it
  function automatic string read_chain_table(string file_name);
    int handle;
    int number;
    int length;
    int inverting;
    string clock_name;

    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      return $sformatf("cannot read the chain table %s", file_name);
    end
    while ($fscanf(handle, "chain %d clock %s length %d inverting %d\n", number, clock_name, length, inverting) == 4) begin
      if (number < 0 || number >= CHAINS || chain_listed[number]) begin
        return $sformatf("chain %0d is out of range or listed twice", number);
      end
      if (clock_name != "clk" && clock_name != "hclk") begin
        return $sformatf("chain %0d is on clock %s, which the bench does not drive", number, clock_name);
      end
      if (length < 1) begin
        return $sformatf("chain %0d has no flops", number);
      end
      chain_listed[number] = 1'b1;
      chain_length[number] = length;
      chain_inverting[number] = inverting[0];
      chain_on_hclk[number] = clock_name == "hclk";
    end
    $fclose(handle);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_listed[chain]) begin
        return $sformatf("chain %0d is missing from %s", chain, file_name);
      end
    end
    return "";
  endfunction

  task automatic shift_chain(int chain);
    int length;
    int mismatches;
    int first_change;
    logic level_before_walk;
    logic expected;
    logic seen;

    length = chain_length[chain];
    mismatches = 0;
    first_change = -1;
    level_before_walk = 1'b0;
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      scan_in_bit[chain] = stimulus(chain, cycle);
      if (chain_on_hclk[chain]) begin
        @(posedge hclk);
        @(negedge hclk);
      end else begin
        @(posedge clk);
        @(negedge clk);
      end
      seen = scan_out[chain];

      // after the edge of cycle c the output holds the input of cycle c - length + 1
      if (cycle >= length - 1) begin
        expected = stimulus(chain, cycle - length + 1) ^ chain_inverting[chain];
        if (seen !== expected) begin
          mismatches++;
          if (mismatches <= MISMATCHES_SHOWN) begin
            $display("SCAN FAIL: chain %0d shift cycle %0d: scan_out %b, expected %b%0s", chain, cycle, seen, expected,
                     $isunknown(seen) ? " (unknown after the flush)" : "");
          end
        end
      end

      // the walking one measures the length: the first change after the zeros
      if (cycle == walk_cycle - 1) begin
        level_before_walk = seen;
      end
      if (cycle >= walk_cycle && cycle < ones_start && first_change < 0 && seen !== level_before_walk) begin
        first_change = cycle;
      end
    end

    if (first_change < 0) begin
      $display("SCAN FAIL: chain %0d: the walking one did not reach scan_out within %0d cycles", chain, ones_start - walk_cycle);
    end else if (first_change - walk_cycle + 1 != length) begin
      $display("SCAN FAIL: chain %0d: %0d flops seen, %0d in the chains file", chain, first_change - walk_cycle + 1, length);
    end
    if (level_before_walk !== chain_inverting[chain]) begin
      $display("SCAN FAIL: chain %0d: zeros come out as %b, the netlist gives %0s", chain, level_before_walk,
               chain_inverting[chain] ? "inverting" : "not inverting");
    end
    if (mismatches > 0 || first_change - walk_cycle + 1 != length || level_before_walk !== chain_inverting[chain]) begin
      failed_chains++;
    end
    $display("SCAN chain %0d clock %0s length %0d (seen %0s) %0s: %0d mismatches in %0d checked cycles", chain,
             chain_on_hclk[chain] ? "hclk" : "clk", length,
             first_change < 0 ? "none" : $sformatf("%0d", first_change - walk_cycle + 1),
             chain_inverting[chain] ? "inverting" : "not inverting", mismatches, total_cycles - length + 1);
  endtask

  initial begin
    string table_file;
    string problem;
    int longest;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("chains=%s", table_file)) begin
      problem = "no chain table (+chains=FILE)";
    end else begin
      problem = read_chain_table(table_file);
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = longest > chain_length[chain] ? longest : chain_length[chain];
    end
    flush_cycles = longest + FLUSH_MARGIN;
    zeros_start = 2 * flush_cycles;
    walk_cycle = 3 * flush_cycles;
    ones_start = 4 * flush_cycles + 1;
    total_cycles = 5 * flush_cycles + 1;
    if (problem == "" && total_cycles > MAX_CYCLES) begin
      problem = $sformatf("a chain of %0d flops is longer than the bench shifts", longest);
    end

    if (problem != "") begin
      $display("SCAN FAIL: %s", problem);
      $display("SCAN RUN FAIL: no shift");
    end else begin
      $display("SCAN shifting %0d chains for %0d cycles: random to %0d, zeros, a one at %0d, ones from %0d", CHAINS,
               total_cycles, zeros_start, walk_cycle, ones_start);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in_bit[chain] = 1'b0;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        fork
          automatic int forked_chain = chain;
          shift_chain(forked_chain);
        join_none
      end
      wait fork;

      if (failed_chains == 0) begin
        $display("SCAN RUN PASS: %0d chains", CHAINS);
      end else begin
        $display("SCAN RUN FAIL: %0d of %0d chains", failed_chains, CHAINS);
      end
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2 * HALF_PERIOD * (MAX_CYCLES + 100));
    $display("SCAN FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
