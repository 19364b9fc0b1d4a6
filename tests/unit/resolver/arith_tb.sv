// Resolver arithmetic unit testbench

module arith_tb;

  localparam int DIVISIONS = 3000;
  localparam int PRODUCTS = 2000;
  localparam int PROJECTIONS = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  string vectors;
  int errors = 0;
  int fault = 0;

  // Divider
  logic         load_denominator;
  logic [65:0]  denominator;
  logic         divide_start;
  logic [50:0]  numerator;
  logic [8:0]   exponent;
  logic         divide_done;
  logic [31:0]  quotient;

  resolver_divider u_divider (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (1'b0),
    .load_denominator (load_denominator),
    .denominator      (denominator),
    .start            (divide_start),
    .numerator        (numerator),
    .exponent         (exponent),
    .done             (divide_done),
    .quotient         (quotient)
  );

  // Multiplier
  logic         issue;
  logic [17:0]  a;
  logic [17:0]  b;
  logic [1:0]   operation;
  logic [2:0]   shift;
  logic [65:0]  accumulator;
  logic         result_valid;
  logic [3:0]   result_tag;

  resolver_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (1'b0),
    .issue        (issue),
    .a            (a),
    .b            (b),
    .operation    (operation),
    .shift        (shift),
    .tag          (4'd1),
    .accumulator  (accumulator),
    .result_valid (result_valid),
    .result_tag   (result_tag)
  );

  // Complex multiply-accumulate
  logic         op_valid;
  logic         op_column;
  logic         op_first;
  logic         op_last;
  logic [7:0]   a_re;
  logic [7:0]   a_im;
  logic [15:0]  w_re;
  logic [15:0]  w_im;
  logic [15:0]  q1_re;
  logic [15:0]  q1_im;
  logic [15:0]  q2_re;
  logic [15:0]  q2_im;
  logic         mac_done;

  resolver_mac u_mac (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .op_valid  (op_valid),
    .op_column (op_column),
    .op_first  (op_first),
    .op_last   (op_last),
    .a_re      (a_re),
    .a_im      (a_im),
    .w_re      (w_re),
    .w_im      (w_im),
    .q1_re     (q1_re),
    .q1_im     (q1_im),
    .q2_re     (q2_re),
    .q2_im     (q2_im),
    .done      (mac_done)
  );

  logic [175:0] division_cases [DIVISIONS];
  logic [31:0]  division_expect [DIVISIONS];
  logic [43:0]  product_cases [PRODUCTS];
  logic [65:0]  product_expect [PRODUCTS];
  logic [79:0]  mac_cases [16 * PROJECTIONS];
  logic [63:0]  mac_expect [PROJECTIONS];

  task automatic check_divider();
    int longest = 0;
    for (int k = 0; k < DIVISIONS; k++) begin
      int cycles = 0;
      @(negedge clk);
      load_denominator = division_cases[k][160];
      denominator = division_cases[k][81:16];
      numerator = division_cases[k][146:96];
      exponent = division_cases[k][8:0];
      divide_start = 1'b1;
      @(negedge clk);
      load_denominator = 1'b0;
      divide_start = 1'b0;
      while (!divide_done) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles > longest) longest = cycles;
      if ((quotient ^ 32'(fault)) !== division_expect[k]) begin
        errors++;
        if (errors < 10) $display("divider case %0d: got %h expected %h", k, quotient, division_expect[k]);
      end
    end
    $display("[divider] %0d divisions, longest %0d cycles", DIVISIONS, longest);
  endtask

  task automatic check_multiplier();
    for (int k = 0; k < PRODUCTS; k++) begin
      @(negedge clk);
      issue = 1'b1;
      operation = product_cases[k][41:40];
      shift = product_cases[k][38:36];
      a = product_cases[k][35:18];
      b = product_cases[k][17:0];
      @(negedge clk);
      issue = 1'b0;
      while (!result_valid) @(negedge clk);
      if (accumulator !== product_expect[k]) begin
        errors++;
        if (errors < 10) $display("multiplier case %0d: got %h expected %h", k, accumulator, product_expect[k]);
      end
    end
    $display("[multiplier] %0d operations", PRODUCTS);
  endtask

  task automatic check_mac();
    for (int k = 0; k < PROJECTIONS; k++) begin
      for (int i = 0; i < 16; i++) begin
        logic [79:0] word;
        word = mac_cases[16 * k + i];
        for (int column = 0; column < 2; column++) begin
          @(negedge clk);
          op_valid = 1'b1;
          op_column = column[0];
          op_first = i == 0;
          op_last = i == 15;
          a_re = word[71:64];
          a_im = word[79:72];
          w_re = word[32 * column +: 16];
          w_im = word[32 * column + 16 +: 16];
        end
      end
      @(negedge clk);
      op_valid = 1'b0;
      while (!mac_done) @(negedge clk);
      if ({q2_im, q2_re, q1_im, q1_re} !== mac_expect[k]) begin
        errors++;
        if (errors < 10) $display("mac case %0d: got %h expected %h", k, {q2_im, q2_re, q1_im, q1_re}, mac_expect[k]);
      end
    end
    $display("[mac] %0d projections", PROJECTIONS);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/resolver/vectors";
    void'($value$plusargs("fault=%d", fault));
    $readmemh({vectors, "/divider.hex"}, division_cases);
    $readmemh({vectors, "/divider_expect.hex"}, division_expect);
    $readmemh({vectors, "/multiplier.hex"}, product_cases);
    $readmemh({vectors, "/multiplier_expect.hex"}, product_expect);
    $readmemh({vectors, "/mac.hex"}, mac_cases);
    $readmemh({vectors, "/mac_expect.hex"}, mac_expect);
    if ($isunknown(division_expect[DIVISIONS-1]) || $isunknown(mac_expect[PROJECTIONS-1])) begin
      $display("BENCH FAIL: vectors missing in %s", vectors);
      $finish;
    end

    load_denominator = 1'b0;
    divide_start = 1'b0;
    issue = 1'b0;
    op_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    check_divider();
    check_multiplier();
    check_mac();

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
