// Resolver carry-save reduction

module resolver_csa #(
  parameter int COUNT = 3,
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] operands [COUNT],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int SLOTS = 3 * COUNT - 4;

  // Reduce the operands three at a time in arrival order, which builds a
  // Wallace tree: each full-adder row appends its sum and carry to the queue.
  always_comb begin
    logic [WIDTH-1:0] queue [SLOTS];
    for (int i = 0; i < COUNT; i++) begin
      queue[i] = operands[i];
    end
    for (int t = 0; t < COUNT - 2; t++) begin
      queue[COUNT + 2 * t] = queue[3 * t] ^ queue[3 * t + 1] ^ queue[3 * t + 2];
      queue[COUNT + 2 * t + 1] = ((queue[3 * t] & queue[3 * t + 1])
                                | (queue[3 * t] & queue[3 * t + 2])
                                | (queue[3 * t + 1] & queue[3 * t + 2])) << 1;
    end
    sum = queue[SLOTS - 2];
    carry = queue[SLOTS - 1];
  end

endmodule
