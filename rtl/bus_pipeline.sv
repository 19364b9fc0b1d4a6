// Soft-decision bus pipeline

module bus_pipeline (
  input  logic         clk,
  input  logic [128:0] soft_in,
  output logic [128:0] soft_out
);

  logic [128:0] stage1;
  logic [128:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= soft_in;
    stage2 <= stage1;
  end

  assign soft_out = stage2;

endmodule
