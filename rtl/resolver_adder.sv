// Resolver prefix adder

module resolver_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int POSITIONS = WIDTH + 1;
  localparam int LEVELS = $clog2(POSITIONS);
  localparam int STAGES = 2 * LEVELS - 1;

  // Position 0 carries carry_in, position i + 1 bit i. A Brent-Kung tree
  // forms the carries: LEVELS stages up, LEVELS - 1 stages down. Every stage
  // is kept so that logic optimization cannot fold the tree back into a
  // ripple chain, which misses the clock period above about 30 bits.
  (* keep *) logic [WIDTH:0] generate_stage [STAGES+1];
  (* keep *) logic [WIDTH:0] propagate_stage [STAGES+1];
  logic [WIDTH-1:0] half_sum;

  always_comb begin
    half_sum = a ^ b;
    generate_stage[0] = {a & b, carry_in};
    propagate_stage[0] = {half_sum, 1'b0};

    // Combine blocks of 2^(l+1) positions on the way up
    for (int l = 0; l < LEVELS; l++) begin
      generate_stage[l+1] = generate_stage[l];
      propagate_stage[l+1] = propagate_stage[l];
      for (int i = 0; i <= WIDTH; i++) begin
        if ((i + 1) % (2 << l) == 0) begin
          generate_stage[l+1][i] = generate_stage[l][i] | (propagate_stage[l][i] & generate_stage[l][i - (1 << l)]);
          propagate_stage[l+1][i] = propagate_stage[l][i] & propagate_stage[l][i - (1 << l)];
        end
      end
    end

    // Fill in the positions between the block ends on the way down
    for (int d = 0; d < LEVELS - 1; d++) begin
      int l;
      l = LEVELS - 2 - d;
      generate_stage[LEVELS+d+1] = generate_stage[LEVELS+d];
      propagate_stage[LEVELS+d+1] = propagate_stage[LEVELS+d];
      for (int i = 0; i <= WIDTH; i++) begin
        if (i >= (3 << l) - 1 && (i + 1 - (1 << l)) % (2 << l) == 0) begin
          generate_stage[LEVELS+d+1][i] = generate_stage[LEVELS+d][i]
                                        | (propagate_stage[LEVELS+d][i] & generate_stage[LEVELS+d][i - (1 << l)]);
          propagate_stage[LEVELS+d+1][i] = propagate_stage[LEVELS+d][i] & propagate_stage[LEVELS+d][i - (1 << l)];
        end
      end
    end

    sum = half_sum ^ generate_stage[STAGES][WIDTH-1:0];
    carry_out = generate_stage[STAGES][WIDTH];
  end

endmodule
