// Resolver average update

module resolver_smoother (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        valid,
  input  logic        add,
  input  logic [31:0] sample,
  input  logic [31:0] average,
  input  logic [3:0]  shift,

  output logic [33:0] total,
  output logic [31:0] result
);

  // result = average + ((sample - average) >>> shift), two cycles after valid.
  // With add set, total holds sample + average one cycle after valid.

  logic [33:0] difference;
  logic [33:0] step;
  logic [31:0] base;
  logic [31:0] next_result;
  logic        stage;

  /* verilator lint_off PINCONNECTEMPTY */
  resolver_adder #(.WIDTH(34)) u_difference (
    .a         ({2'b00, sample}),
    .b         (add ? {2'b00, average} : ~{2'b00, average}),
    .carry_in  (~add),
    .sum       (difference),
    .carry_out ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_comb begin
    step = $unsigned($signed(difference) >>> (add ? 4'd0 : shift));
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      total <= step;
      base <= average;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  resolver_adder #(.WIDTH(32)) u_update (
    .a         (base),
    .b         (total[31:0]),
    .carry_in  (1'b0),
    .sum       (next_result),
    .carry_out ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (stage) result <= next_result;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
    end else if (flush) begin
      stage <= 1'b0;
    end else begin
      stage <= valid;
    end
  end

endmodule
