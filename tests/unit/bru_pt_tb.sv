// unit bench of the pass-through: every bit exactly 2 cycles later, whatever its value

module bru_pt_tb;

  localparam int CYCLES = 4000;

  logic         clk;
  logic [255:0] in_data;
  logic [31:0]  in_strb;
  logic [7:0]   in_ctrl;
  logic [255:0] out_data;
  logic [31:0]  out_strb;
  logic [7:0]   out_ctrl;

  logic [295:0] sent [$];
  logic [295:0] seen_high;
  logic [295:0] seen_low;
  logic [295:0] word;

  int checks;
  int errors;

  bru_pt dut (
    .clk      (clk),
    .in_data  (in_data),
    .in_strb  (in_strb),
    .in_ctrl  (in_ctrl),
    .out_data (out_data),
    .out_strb (out_strb),
    .out_ctrl (out_ctrl)
  );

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

  // a random word, a third of them with the control bits all 0 or all 1
  function automatic logic [295:0] random_word(input int index);
    logic [295:0] value;
    for (int part = 0; part < 10; part++) begin
      value[part * 32 +: 32] = $urandom;
    end
    if (index % 3 == 1) begin
      value[295:288] = 8'h00;
    end else if (index % 3 == 2) begin
      value[295:288] = 8'hFF;
    end
    return value;
  endfunction

  initial begin
    checks = 0;
    errors = 0;
    seen_high = '0;
    seen_low = '0;

    // drive on the falling edge; the output read at the falling edge k holds
    // the word driven at the falling edge k - 2
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= 2) begin
        word = sent.pop_front();
        check({out_ctrl, out_strb, out_data} === word, $sformatf("cycle %0d: output is the input of 2 cycles before", cycle));
        seen_high |= {out_ctrl, out_strb, out_data};
        seen_low |= ~{out_ctrl, out_strb, out_data};
      end
      word = random_word(cycle);
      {in_ctrl, in_strb, in_data} = word;
      sent.push_back(word);
    end
    check(&seen_high && &seen_low, "every output bit was seen at 0 and at 1");

    if (errors == 0) begin
      $display("PASS bru_pt_tb: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL bru_pt_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
  end

endmodule
