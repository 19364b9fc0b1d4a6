// Resolver multiply-accumulate unit

module resolver_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        issue,
  input  logic [17:0] a,
  input  logic [17:0] b,
  input  logic [1:0]  operation,
  input  logic [2:0]  shift,
  input  logic [3:0]  tag,

  output logic [65:0] accumulator,
  output logic        result_valid,
  output logic [3:0]  result_tag
);

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_SUB = 2'd2;

  localparam int PRODUCT = 36;
  localparam int ROWS = 10;

  // Rows carry their sign bit inverted and no sign extension. The sum of the
  // -2^(18+2k) this leaves on rows 0 to 8 is added as a constant on the last
  // row: -(2^18 + 2^20 + ... + 2^34) modulo 2^36.
  localparam logic [PRODUCT-1:0] SIGN_CONSTANT = 36'hA_AAAC_0000;

  logic [17:0]        a_operand;
  logic [17:0]        b_operand;
  logic [2:0]         valid_stage;
  logic [1:0]         operation_stage [1:3];
  logic [2:0]         shift_stage [1:3];
  logic [3:0]         tag_stage [1:3];

  logic [PRODUCT-1:0] rows [ROWS];
  logic [PRODUCT-1:0] row_sum;
  logic [PRODUCT-1:0] row_carry;
  logic [PRODUCT-1:0] partial_sum;
  logic [PRODUCT-1:0] partial_carry;
  logic [PRODUCT-1:0] product_total;
  logic [PRODUCT-1:0] product;

  logic [65:0]        addend;
  logic [65:0]        base;
  logic [65:0]        next_accumulator;

  // Register the operands
  always_ff @(posedge clk) begin
    if (issue) begin
      a_operand <= a;
      b_operand <= b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else if (flush) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operation_stage[1] <= operation;
      shift_stage[1] <= shift;
      tag_stage[1] <= tag;
    end
    for (int s = 2; s <= 3; s++) begin
      if (valid_stage[s-2]) begin
        operation_stage[s] <= operation_stage[s-1];
        shift_stage[s] <= shift_stage[s-1];
        tag_stage[s] <= tag_stage[s-1];
      end
    end
  end

  // Form the Booth radix-4 rows of a times b
  always_comb begin
    logic [18:0] bits;
    logic [18:0] multiple;
    logic one;
    logic two;
    bits = {b_operand, 1'b0};
    for (int k = 0; k < 9; k++) begin
      one = bits[2*k+1] ^ bits[2*k];
      two = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
      multiple = one ? {a_operand[17], a_operand} : (two ? {a_operand, 1'b0} : 19'd0);
      if (bits[2*k+2]) multiple = ~multiple;
      rows[k] = PRODUCT'({~multiple[18], multiple[17:0]}) << (2 * k);
      if (k > 0) rows[k][2*k-2] = bits[2*k];
    end
    rows[9] = SIGN_CONSTANT | (PRODUCT'(bits[18]) << 16);
  end

  resolver_csa #(.COUNT(ROWS), .WIDTH(PRODUCT)) u_csa (
    .operands (rows),
    .sum      (row_sum),
    .carry    (row_carry)
  );

  always_ff @(posedge clk) begin
    if (valid_stage[0]) begin
      partial_sum <= row_sum;
      partial_carry <= row_carry;
    end
  end

  // Resolve the product
  /* verilator lint_off PINCONNECTEMPTY */
  resolver_adder #(.WIDTH(PRODUCT)) u_product (
    .a         (partial_sum),
    .b         (partial_carry),
    .carry_in  (1'b0),
    .sum       (product_total),
    .carry_out ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (valid_stage[1]) product <= product_total;
  end

  // Align, negate and accumulate
  always_comb begin
    logic [65:0] extended;
    extended = {{(66-PRODUCT){product[PRODUCT-1]}}, product};
    case (shift_stage[3])
      3'd1: addend = extended << 1;
      3'd2: addend = extended << 17;
      3'd3: addend = extended << 18;
      3'd4: addend = extended << 34;
      default: addend = extended;
    endcase
    if (operation_stage[3] == OP_SUB) addend = ~addend;
    base = (operation_stage[3] == OP_LOAD) ? '0 : accumulator;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  resolver_adder #(.WIDTH(66)) u_accumulate (
    .a         (base),
    .b         (addend),
    .carry_in  (operation_stage[3] == OP_SUB),
    .sum       (next_accumulator),
    .carry_out ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (valid_stage[2]) accumulator <= next_accumulator;
  end

  // Flag the completion of a tagged sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_tag <= '0;
    end else if (flush) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_stage[2] && tag_stage[3] != '0;
      if (valid_stage[2]) result_tag <= tag_stage[3];
    end
  end

endmodule
