// Reciprocal unit test

module reciprocal_tb;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [15:0] mantissa = '0;
  logic        done;
  logic [15:0] result;

  logic [15:0] expected [32768];
  string       vectors;
  string       corrupt;
  int          errors = 0;
  int          cycles;
  int          longest = 0;

  reciprocal dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .mantissa (mantissa),
    .done     (done),
    .result   (result)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors");
    if (!$value$plusargs("corrupt=%s", corrupt)) corrupt = "";
    $readmemh({vectors, "/reciprocal.hex"}, expected);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Run every normalized mantissa
    for (int m = 32768; m < 65536; m++) begin
      @(negedge clk);
      start = 1'b1;
      mantissa = 16'(m);
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
        if (cycles > 40) $fatal(1, "no done for m = %0d", m);
      end
      if (cycles > longest) longest = cycles;
      if (result !== (corrupt == "result" && m == 40000 ? expected[m-32768] ^ 16'h1 : expected[m-32768])) begin
        if (errors < 10) $display("ERROR m = %0d: result %0d, model %0d", m, result, expected[m-32768]);
        errors++;
      end
      if (m % 8192 == 0) $display("  m = %0d checked", m);
    end
    $display("  %0d mantissas, %0d cycles from start to done", 32768, longest);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
