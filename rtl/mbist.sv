// March C- memory BIST sequencer

module mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       bist_start,

  output logic       bist_active,
  output logic       bist_enable,
  output logic       bist_port_b,
  output logic       bist_select,
  output logic       bist_write,
  output logic [7:0] bist_address,
  output logic       bist_data,
  output logic       bist_compare,
  output logic       bist_expect,
  output logic       bist_clear,
  output logic       bist_busy,
  output logic       bist_done
);

  typedef enum logic [2:0] {
    IDLE,
    WAKE,
    CLEAR,
    SETTLE,
    MARCH,
    DRAIN,
    DISABLE
  } state_t;

  state_t     state;
  logic [2:0] wait_count;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] index;
  logic       compare_pipe;
  logic       expect_pipe;
  logic       gated_clk;

  // Root clock gate
  clock_gate u_cg (
    .clk         (clk),
    .enable      (bist_start | bist_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Decode the March C- element
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  wire element_reads  = element != 3'd0;
  wire element_writes = element != 3'd5;
  wire element_down   = element == 3'd3 || element == 3'd4;
  wire read_value     = element == 3'd2 || element == 3'd4;
  wire write_value    = element == 3'd1 || element == 3'd3;
  wire op_is_write    = second_op || !element_reads;
  wire op_value       = op_is_write ? write_value : read_value;
  wire last_op        = second_op || !(element_reads && element_writes);
  wire last_index     = index == 8'hFF;
  wire last_element   = element == 3'd5;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      wait_count   <= '0;
      element      <= '0;
      second_op    <= 1'b0;
      index        <= '0;
      bist_active  <= 1'b0;
      bist_enable  <= 1'b0;
      bist_port_b  <= 1'b0;
      bist_select  <= 1'b0;
      bist_write   <= 1'b0;
      bist_address <= '0;
      bist_data    <= 1'b0;
      bist_clear   <= 1'b0;
      bist_done    <= 1'b0;
    end else begin
      bist_clear  <= 1'b0;
      bist_select <= 1'b0;
      bist_write  <= 1'b0;

      case (state)
        IDLE: begin
          if (bist_start) begin
            state       <= WAKE;
            wait_count  <= 3'd2;
            bist_active <= 1'b1;
            bist_done   <= 1'b0;
          end
        end

        // Give the unit clock gates time to open
        WAKE: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            state      <= CLEAR;
            bist_clear <= 1'b1;
          end
        end

        CLEAR: begin
          state       <= SETTLE;
          wait_count  <= 3'd2;
          bist_enable <= 1'b1;
        end

        // Keep every select low around a change of BIST_EN or port
        SETTLE: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            state     <= MARCH;
            element   <= '0;
            second_op <= 1'b0;
            index     <= '0;
          end
        end

        // Issue one access per cycle
        MARCH: begin
          bist_select  <= 1'b1;
          bist_write   <= op_is_write;
          bist_data    <= op_value;
          bist_address <= element_down ? ~index : index;

          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            index     <= index + 8'd1;
            if (last_index) begin
              element <= element + 3'd1;
              if (last_element) begin
                state      <= DRAIN;
                wait_count <= 3'd5;
              end
            end
          end
        end

        // Let the last compare land, then test port B or finish
        DRAIN: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            if (!bist_port_b) begin
              state       <= SETTLE;
              wait_count  <= 3'd2;
              bist_port_b <= 1'b1;
            end else begin
              state       <= DISABLE;
              wait_count  <= 3'd2;
              bist_enable <= 1'b0;
            end
          end
        end

        DISABLE: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            state       <= IDLE;
            bist_active <= 1'b0;
            bist_port_b <= 1'b0;
            bist_done   <= 1'b1;
          end
        end
      endcase
    end
  end

  // Issue the compare two cycles after the read
  // Every wrapper registers bist_compare and bist_expect once more, which
  // lines them up with its capture register three cycles after the read.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pipe <= '0;
      expect_pipe  <= '0;
      bist_compare <= 1'b0;
      bist_expect  <= 1'b0;
    end else begin
      compare_pipe <= bist_select & ~bist_write;
      expect_pipe  <= bist_data;
      bist_compare <= compare_pipe;
      bist_expect  <= expect_pipe;
    end
  end

  assign bist_busy = bist_active;

endmodule
