// Resolver complex multiply-accumulate

module resolver_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        op_valid,
  input  logic        op_column,
  input  logic        op_first,
  input  logic        op_last,
  // a is taken on column 0 and reused on column 1
  input  logic [7:0]  a_re,
  input  logic [7:0]  a_im,
  input  logic [15:0] w_re,
  input  logic [15:0] w_im,

  output logic [15:0] q1_re,
  output logic [15:0] q1_im,
  output logic [15:0] q2_re,
  output logic [15:0] q2_im,
  output logic        done
);

  localparam int WIDTH = 29;
  localparam int ROWS = 11;

  // Each row carries its sign bit inverted and no sign extension; the
  // -2^(16+2k) this leaves on row k of both products is added back here
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(-(2 ** 17 + 2 ** 19 + 2 ** 21 + 2 ** 23));

  logic             valid;
  logic             column;
  logic             first;
  logic             last;
  logic [7:0]       element_re;
  logic [7:0]       element_im;
  logic [15:0]      basis_re;
  logic [15:0]      basis_im;

  logic [WIDTH-1:0] sum_re [2];
  logic [WIDTH-1:0] carry_re [2];
  logic [WIDTH-1:0] sum_im [2];
  logic [WIDTH-1:0] carry_im [2];

  logic [WIDTH-1:0] rows_re [ROWS];
  logic [WIDTH-1:0] rows_im [ROWS];
  logic [WIDTH-1:0] next_sum_re;
  logic [WIDTH-1:0] next_carry_re;
  logic [WIDTH-1:0] next_sum_im;
  logic [WIDTH-1:0] next_carry_im;

  logic             final_valid;
  logic             final_column;
  logic [WIDTH-1:0] final_sum_re;
  logic [WIDTH-1:0] final_carry_re;
  logic [WIDTH-1:0] final_sum_im;
  logic [WIDTH-1:0] final_carry_im;
  logic [WIDTH-1:0] total_re;
  logic [WIDTH-1:0] total_im;

  logic             result_valid;
  logic             result_column;
  logic [WIDTH-1:0] result_re;
  logic [WIDTH-1:0] result_im;

  // Booth radix-4 digit k of a, times w, negated when the digit is negative
  // or flip is set; bit 0 of the triple is the bit below the digit
  function automatic logic [16:0] booth_multiple(input logic [2:0] triple, input logic [15:0] w,
                                                 input logic flip);
    logic one;
    logic two;
    logic [16:0] magnitude;
    one = triple[1] ^ triple[0];
    two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    magnitude = one ? {w[15], w} : (two ? {w, 1'b0} : 17'd0);
    return (triple[2] ^ flip) ? ~magnitude : magnitude;
  endfunction

  // Row k of one product; the +1 of a negated row sits in the empty low bits
  // of the next row, and that of the top row goes to a separate row
  function automatic logic [WIDTH-1:0] product_row(input logic [7:0] a, input logic [15:0] w,
                                                   input logic flip, input int k);
    logic [8:0] bits;
    logic [16:0] multiple;
    logic [WIDTH-1:0] row;
    bits = {a, 1'b0};
    multiple = booth_multiple(bits[2*k +: 3], w, flip);
    row = WIDTH'({~multiple[16], multiple[15:0]}) << (2 * k);
    if (k > 0) row[2*k-2] = bits[2*k] ^ flip;
    return row;
  endfunction

  function automatic logic [WIDTH-1:0] correction_row(input logic first_negative,
                                                      input logic second_negative);
    return SIGN_CONSTANT | (WIDTH'({first_negative & second_negative, first_negative ^ second_negative}) << 6);
  endfunction

  // Register the operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= op_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      column <= op_column;
      first <= op_first;
      last <= op_last;
      basis_re <= w_re;
      basis_im <= w_im;
    end
    // Keep the element for the second column
    if (op_valid && !op_column) begin
      element_re <= a_re;
      element_im <= a_im;
    end
  end

  // Build the rows of both parts
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rows_re[k] = product_row(element_re, basis_re, 1'b0, k);
      rows_re[4 + k] = product_row(element_im, basis_im, 1'b0, k);
      rows_im[k] = product_row(element_re, basis_im, 1'b0, k);
      rows_im[4 + k] = product_row(element_im, basis_re, 1'b1, k);
    end
    rows_re[8] = correction_row(element_re[7], element_im[7]);
    rows_im[8] = correction_row(element_re[7], ~element_im[7]);
    rows_re[9] = first ? '0 : sum_re[column];
    rows_re[10] = first ? '0 : carry_re[column];
    rows_im[9] = first ? '0 : sum_im[column];
    rows_im[10] = first ? '0 : carry_im[column];
  end

  resolver_csa #(.COUNT(ROWS), .WIDTH(WIDTH)) u_csa_re (
    .operands (rows_re),
    .sum      (next_sum_re),
    .carry    (next_carry_re)
  );

  resolver_csa #(.COUNT(ROWS), .WIDTH(WIDTH)) u_csa_im (
    .operands (rows_im),
    .sum      (next_sum_im),
    .carry    (next_carry_im)
  );

  // Accumulate in carry-save form, one column per operation
  always_ff @(posedge clk) begin
    if (valid) begin
      sum_re[column] <= next_sum_re;
      carry_re[column] <= next_carry_re;
      sum_im[column] <= next_sum_im;
      carry_im[column] <= next_carry_im;
    end
  end

  // Mark a column whose last operation has been accumulated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      final_column <= 1'b0;
    end else if (flush) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= valid & last;
      if (valid & last) final_column <= column;
    end
  end

  // Copy the finished column out of the accumulator as it is written, so
  // that the adder inputs need no column select
  always_ff @(posedge clk) begin
    if (valid && last) begin
      final_sum_re <= next_sum_re;
      final_carry_re <= next_carry_re;
      final_sum_im <= next_sum_im;
      final_carry_im <= next_carry_im;
    end
  end

  // Resolve the finished column
  /* verilator lint_off PINCONNECTEMPTY */
  resolver_adder #(.WIDTH(WIDTH)) u_total_re (
    .a         (final_sum_re),
    .b         (final_carry_re),
    .carry_in  (1'b0),
    .sum       (total_re),
    .carry_out ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  /* verilator lint_off PINCONNECTEMPTY */
  resolver_adder #(.WIDTH(WIDTH)) u_total_im (
    .a         (final_sum_im),
    .b         (final_carry_im),
    .carry_in  (1'b0),
    .sum       (total_im),
    .carry_out ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Register the resolved column ahead of scaling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_column <= 1'b0;
    end else if (flush) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= final_valid;
      if (final_valid) result_column <= final_column;
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid) begin
      result_re <= total_re;
      result_im <= total_im;
    end
  end

  // Scale by 2^-9 and saturate to 16 bits
  function automatic logic [15:0] scale(input logic [WIDTH-1:0] p);
    if (p[WIDTH-1:24] == {(WIDTH-24){p[24]}}) return p[24:9];
    return p[WIDTH-1] ? 16'h8000 : 16'h7FFF;
  endfunction

  always_ff @(posedge clk) begin
    if (result_valid && !result_column) begin
      q1_re <= scale(result_re);
      q1_im <= scale(result_im);
    end
    if (result_valid && result_column) begin
      q2_re <= scale(result_re);
      q2_im <= scale(result_im);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= result_valid & result_column & ~flush;
    end
  end

endmodule
