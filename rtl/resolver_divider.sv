// Resolver serial divider

module resolver_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        load_denominator,
  input  logic [65:0] denominator,
  input  logic        start,
  input  logic [50:0] numerator,
  input  logic [8:0]  exponent,

  output logic        done,
  output logic [31:0] quotient
);

  // quotient = min(2^32 - 1, floor(numerator * 2^exponent / denominator)),
  // 0 when numerator <= 0 or denominator = 0. Both operands are normalized to
  // bit 67 so that at most 33 quotient bits are developed. The normalized
  // denominator and its shift are kept for the next division.

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    DIVIDE
  } state_t;

  state_t       state;
  logic [68:0]  remainder;
  logic [67:0]  divisor;
  logic [6:0]   divisor_shift;
  logic [10:0]  scale;
  logic [5:0]   count;
  logic [31:0]  bits;

  logic [67:0]  next_divisor;
  logic         divisor_zero;
  logic         numerator_positive;
  logic [68:0]  difference;
  logic         no_borrow;
  logic         remainder_ready;
  logic         divisor_ready;

  assign next_divisor = load_denominator ? {2'b00, denominator} : divisor;
  assign divisor_zero = next_divisor == '0;
  assign numerator_positive = !numerator[50] && numerator != '0;
  assign remainder_ready = remainder[67];
  assign divisor_ready = divisor[67];

  resolver_adder #(.WIDTH(69)) u_subtract (
    .a         (remainder),
    .b         (~{1'b0, divisor}),
    .carry_in  (1'b1),
    .sum       (difference),
    .carry_out (no_borrow)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else if (flush) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (numerator_positive && !divisor_zero) begin
              state <= NORMALIZE;
            end else begin
              done <= 1'b1;
            end
          end
        end

        NORMALIZE: begin
          if (remainder_ready && divisor_ready) begin
            if ($signed(scale) > 11'sd32 || $signed(scale) < 11'sd0) begin
              state <= IDLE;
              done <= 1'b1;
            end else begin
              state <= DIVIDE;
            end
          end
        end

        DIVIDE: begin
          if (count == '0) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Load the denominator
  always_ff @(posedge clk) begin
    if (load_denominator) begin
      divisor <= {2'b00, denominator};
      divisor_shift <= '0;
    end else if (state == NORMALIZE && !divisor_ready) begin
      if (divisor[67:60] == '0) begin
        divisor <= divisor << 8;
        divisor_shift <= divisor_shift + 7'd8;
      end else begin
        divisor <= divisor << 1;
        divisor_shift <= divisor_shift + 7'd1;
      end
    end
  end

  // Normalize the numerator and track the quotient scale
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      remainder <= {18'd0, numerator};
      scale <= {2'b00, exponent} + (load_denominator ? 11'd0 : {4'd0, divisor_shift});
    end else if (state == NORMALIZE) begin
      logic [10:0] step;
      step = '0;
      if (!remainder_ready) begin
        if (remainder[67:60] == '0) begin
          remainder <= remainder << 8;
          step = step - 11'd8;
        end else begin
          remainder <= remainder << 1;
          step = step - 11'd1;
        end
      end
      if (!divisor_ready) begin
        step = step + ((divisor[67:60] == '0) ? 11'd8 : 11'd1);
      end
      scale <= scale + step;
    end else if (state == DIVIDE) begin
      remainder <= no_borrow ? difference << 1 : remainder << 1;
    end
  end

  // Develop one quotient bit per cycle
  always_ff @(posedge clk) begin
    if (state == NORMALIZE) begin
      count <= scale[5:0];
      bits <= '0;
    end else if (state == DIVIDE) begin
      count <= count - 6'd1;
      bits <= {bits[30:0], no_borrow};
    end
  end

  // Saturate the result
  always_ff @(posedge clk) begin
    if (state == IDLE && start && !(numerator_positive && !divisor_zero)) begin
      quotient <= '0;
    end else if (state == NORMALIZE && remainder_ready && divisor_ready) begin
      if ($signed(scale) > 11'sd32) quotient <= '1;
      else if ($signed(scale) < 11'sd0) quotient <= '0;
    end else if (state == DIVIDE && count == '0) begin
      quotient <= bits[31] ? '1 : {bits[30:0], no_borrow};
    end
  end

endmodule
