// unit bench of the reset synchronisers: asynchronous assertion, release after two edges, test-mode bypass

module bru_rst_tb;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic test_mode;
  logic rst_clk_n;
  logic hrst_hclk_n;
  logic rst_hclk_n;

  real clk_period = 0.943;
  real hclk_period = 2.5;

  int checks;
  int errors;

  // rising-edge times of each clock, and the outputs after the first three
  // edges that follow a release
  realtime clk_rises [$];
  realtime hclk_rises [$];
  realtime release_time;
  logic [3:1] clk_side;
  logic [3:1] hclk_side;

  always @(posedge clk) begin
    clk_rises.push_back($realtime);
  end

  always @(posedge hclk) begin
    hclk_rises.push_back($realtime);
  end

  bru_rst dut (
    .clk         (clk),
    .hclk        (hclk),
    .rst_n       (rst_n),
    .hresetn     (hresetn),
    .test_mode   (test_mode),
    .rst_clk_n   (rst_clk_n),
    .hrst_hclk_n (hrst_hclk_n),
    .rst_hclk_n  (rst_hclk_n)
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

  function automatic bit edge_at(input realtime rises [$], input realtime moment);
    foreach (rises[index]) begin
      if (rises[index] == moment) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [2:0] outputs;
    return {rst_clk_n, hrst_hclk_n, rst_hclk_n};
  endfunction

  // one reset port, asserted and released at random phases of both clocks
  task automatic trial(input bit fabric);
    real settle_time;
    settle_time = 4.0 * ((clk_period > hclk_period) ? clk_period : hclk_period);
    #($urandom_range(1, 999) * settle_time / 1000.0);
    check(outputs() == 3'b111, "all released before the trial");

    // assertion: the outputs of that port fall at once, the others stay
    if (fabric) begin
      hresetn = 1'b0;
    end else begin
      rst_n = 1'b0;
    end
    #0.001;
    if (fabric) begin
      check(outputs() == 3'b101, "hresetn falls in hclk without a clock edge, and clk keeps running");
    end else begin
      check(outputs() == 3'b010, "rst_n falls in both domains without a clock edge");
    end
    #($urandom_range(1, 999) * settle_time / 1000.0 + settle_time);

    // release: each output rises after exactly two edges of its clock; a
    // release in the same instant as an edge may take one edge more or less
    // and is not judged for that clock
    if (fabric) begin
      hresetn = 1'b1;
    end else begin
      rst_n = 1'b1;
    end
    release_time = $realtime;
    check(outputs() == (fabric ? 3'b101 : 3'b010), "no output rises without an edge");
    fork
      begin
        for (int edge_count = 1; edge_count <= 3; edge_count++) begin
          @(posedge clk);
          #0.001;
          clk_side[edge_count] = rst_clk_n;
        end
      end
      begin
        for (int edge_count = 1; edge_count <= 3; edge_count++) begin
          @(posedge hclk);
          #0.001;
          hclk_side[edge_count] = fabric ? hrst_hclk_n : rst_hclk_n;
        end
      end
    join
    if (fabric) begin
      check(clk_side == 3'b111, $sformatf("hresetn reaches clk: %b after the release's edges", clk_side));
    end else if (!edge_at(clk_rises, release_time)) begin
      check(clk_side == 3'b110, $sformatf("clk output after edges 3 to 1: %b", clk_side));
    end
    if (!edge_at(hclk_rises, release_time)) begin
      check(hclk_side == 3'b110, $sformatf("hclk output after edges 3 to 1: %b", hclk_side));
    end
    check(outputs() == 3'b111, "all released after the trial");
    clk_rises.delete();
    hclk_rises.delete();
  endtask

  // test mode: the ports pass straight through
  task automatic bypass_trial;
    test_mode = 1'b1;
    for (int step = 0; step < 200; step++) begin
      rst_n = $urandom_range(0, 1);
      hresetn = $urandom_range(0, 1);
      #0.001;
      check(outputs() == {rst_n, hresetn, rst_n}, "test mode passes the ports through");
      #($urandom_range(1, 3000) / 1000.0);
      check(outputs() == {rst_n, hresetn, rst_n}, "test mode holds the ports through clock edges");
    end
    rst_n = 1'b1;
    hresetn = 1'b1;
    test_mode = 1'b0;
    #(10.0 * ((clk_period > hclk_period) ? clk_period : hclk_period));
  endtask

  initial begin
    checks = 0;
    errors = 0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    // from a random start with the resets already low there is no falling
    // edge, and the first clock edges clear the stages
    #3;
    check(outputs() == 3'b000, "both resets asserted at start");
    #27;
    rst_n = 1'b1;
    hresetn = 1'b1;
    #30;
    for (int ratio = 0; ratio < 4; ratio++) begin
      clk_period  = (ratio == 0) ? 0.943 : (ratio == 1) ? 2.5 : (ratio == 2) ? 1.0 : 10.0;
      hclk_period = (ratio == 0) ? 2.5 : (ratio == 1) ? 0.943 : (ratio == 2) ? 1.0 : 10.0;
      #30;
      for (int count = 0; count < 100; count++) begin
        trial(count % 2 == 1);
      end
      bypass_trial();
    end

    if (errors == 0) begin
      $display("PASS bru_rst_tb: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL bru_rst_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
  end

  initial begin
    #10ms;
    $display("FAIL bru_rst_tb: watchdog");
    $fatal(1);
  end

endmodule
