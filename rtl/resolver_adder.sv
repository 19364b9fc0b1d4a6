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

  localparam int LEVELS = $clog2(WIDTH + 1);

  // Position 0 carries carry_in, position i + 1 bit i. Every level is kept so
  // that logic optimization cannot fold the Sklansky tree back into a ripple
  // chain, which misses the clock period above about 30 bits.
  (* keep *) logic [WIDTH:0] generate_level [LEVELS+1];
  (* keep *) logic [WIDTH:0] propagate_level [LEVELS];
  logic [WIDTH-1:0] half_sum;

  always_comb begin
    half_sum = a ^ b;
    generate_level[0] = {a & b, carry_in};
    propagate_level[0] = {half_sum, 1'b0};

    // Combine each position with the group that ends below its block
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i <= WIDTH; i++) begin
        if (((i >> l) & 1) == 1) begin
          generate_level[l+1][i] = generate_level[l][i]
                                 | (propagate_level[l][i] & generate_level[l][((i >> l) << l) - 1]);
        end else begin
          generate_level[l+1][i] = generate_level[l][i];
        end
        if (l + 1 < LEVELS) begin
          if (((i >> l) & 1) == 1) begin
            propagate_level[l+1][i] = propagate_level[l][i] & propagate_level[l][((i >> l) << l) - 1];
          end else begin
            propagate_level[l+1][i] = propagate_level[l][i];
          end
        end
      end
    end

    sum = half_sum ^ generate_level[LEVELS][WIDTH-1:0];
    carry_out = generate_level[LEVELS][WIDTH];
  end

endmodule
