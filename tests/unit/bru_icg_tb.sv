// unit bench of the clock gate: the enable of a cycle gates the next rising edge, with no glitch

module bru_icg_tb;

  localparam int CYCLES = 5000;

  logic clk;
  logic en;
  logic test_en;
  logic gclk;

  int checks;
  int errors;
  int gated_rises;
  int expected_rises;
  logic gate_next;

  bru_icg dut (
    .clk     (clk),
    .en      (en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // the gated clock moves only with the clock, whose edges fall on every 500 ps
  always @(gclk) begin
    if ($realtime > 2.0) begin
      check(longint'($realtime * 1000.0) % 500 == 0, "gclk changes only on a clock edge");
    end
  end

  always @(posedge gclk) begin
    gated_rises++;
  end

  initial begin
    checks = 0;
    errors = 0;
    gated_rises = 0;
    expected_rises = 0;
    en = 1'b0;
    test_en = 1'b0;
    gate_next = 1'b0;
    repeat (2) @(posedge clk);
    #0.2;
    gated_rises = 0;

    // the enables change after each rising edge, as from flip-flops, and
    // again later in the high phase
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #0.01;
      check(gclk == gate_next, $sformatf("cycle %0d: gclk high only when enabled the cycle before", cycle));
      expected_rises += gate_next;
      #($urandom_range(1, 20) / 100.0);
      en = ($urandom_range(0, 2) == 0);
      test_en = ($urandom_range(0, 9) == 0);
      #($urandom_range(1, 20) / 100.0);
      en = ($urandom_range(0, 2) == 0);
      gate_next = en | test_en;
      @(negedge clk);
      #0.01;
      check(gclk == 1'b0, "gclk low while clk is low");
    end
    @(posedge clk);
    #0.01;
    expected_rises += gate_next;
    check(gated_rises == expected_rises, $sformatf("%0d gated rising edges, expected %0d", gated_rises, expected_rises));

    if (errors == 0) begin
      $display("PASS bru_icg_tb: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL bru_icg_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
  end

endmodule
