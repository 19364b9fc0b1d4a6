// March C- test on every wrapper kind

`timescale 1ns/1ps

module mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic bist_start = 1'b0;
  int errors = 0;

  always #3.571 clk = ~clk;

  logic       bist_active, bist_enable, bist_port_b, bist_select, bist_write;
  logic [7:0] bist_address;
  logic       bist_data, bist_compare, bist_expect, bist_clear, bist_busy, bist_done;
  logic [3:0] fail;
  logic       unit_clk;

  mbist u_mbist (
    .clk, .rst_n, .scan_en (1'b0), .bist_start,
    .bist_active, .bist_enable, .bist_port_b, .bist_select, .bist_write, .bist_address,
    .bist_data, .bist_compare, .bist_expect, .bist_clear, .bist_busy, .bist_done
  );

  // Unit clock gate opened by bist_active, as in the units
  clock_gate u_unit_cg (
    .clk (clk), .enable (bist_active), .test_enable (1'b0), .gated_clk (unit_clk)
  );

  sram_2p_256x32 u_2p (
    .clk (unit_clk), .rst_n,
    .read (1'b0), .read_address (8'd0), .read_data (),
    .write (1'b0), .write_address (8'd0), .write_data (32'd0),
    .bist_enable, .bist_port_b, .bist_select, .bist_write, .bist_address, .bist_data,
    .bist_compare, .bist_expect, .bist_clear, .fail (fail[0])
  );

  sram_1p_64x64 u_64x64 (
    .clk (unit_clk), .rst_n,
    .read (1'b0), .write (1'b0), .address (6'd0), .write_data (64'd0), .read_data (),
    .bist_enable, .bist_port_b, .bist_select, .bist_write, .bist_address, .bist_data,
    .bist_compare, .bist_expect, .bist_clear, .fail (fail[1])
  );

  sram_1p_256x64 u_256x64 (
    .clk (unit_clk), .rst_n,
    .read (1'b0), .write (1'b0), .address (8'd0), .write_data (64'd0), .read_data (),
    .bist_enable, .bist_port_b, .bist_select, .bist_write, .bist_address, .bist_data,
    .bist_compare, .bist_expect, .bist_clear, .fail (fail[2])
  );

  sram_1p_256x32 u_256x32 (
    .clk (unit_clk), .rst_n,
    .read (1'b0), .write (1'b0), .address (8'd0), .write_data (32'd0), .read_data (),
    .bist_enable, .bist_port_b, .bist_select, .bist_write, .bist_address, .bist_data,
    .bist_compare, .bist_expect, .bist_clear, .fail (fail[3])
  );

  // Fault injection: a stuck cell in one array, or a stuck DOUT bit of port B
  typedef enum {NONE, CELL_2P, CELL_64X64, CELL_256X64, CELL_256X32, PORT_B_DOUT, PORT_A_DOUT} fault_t;
  fault_t fault = NONE;
  int fault_address = 0;
  int fault_bit = 0;
  logic fault_value = 1'b0;

  always @(posedge clk) begin
    #0.1;
    case (fault)
      CELL_2P:     u_2p.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] = fault_value;
      CELL_64X64:  u_64x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
      CELL_256X64: u_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
      CELL_256X32: u_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
      PORT_B_DOUT: u_2p.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r[fault_bit] = fault_value;
      PORT_A_DOUT: u_2p.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r[fault_bit] = fault_value;
      default: ;
    endcase
  end

  // Pin checks: macro selects stay low around BIST_EN changes, 64-word macro in range
  logic bist_enable_last = 1'b0;
  logic any_men_last = 1'b0;
  logic port_b_fail_seen = 1'b0;
  int   accesses_64 = 0;
  wire  any_men = u_2p.bist_a_enable | u_2p.bist_b_enable | u_64x64.bist_memory_enable
                | u_256x64.bist_memory_enable | u_256x32.bist_memory_enable;

  always @(posedge clk) begin
    if (bist_enable != bist_enable_last && (any_men || any_men_last)) begin
      $display("  FAIL a BIST_MEN is high next to a BIST_EN change at %0t", $time);
      errors++;
    end
    if (u_64x64.bist_memory_enable) accesses_64++;
    if (u_2p.bist_b_enable && (u_64x64.bist_memory_enable || u_256x64.bist_memory_enable)) begin
      $display("  FAIL a one-port macro is accessed during the port B pass");
      errors++;
    end
    bist_enable_last <= bist_enable;
    any_men_last <= any_men;
  end

  // Run one BIST and check the fail flags
  task automatic run_bist(string name, logic [3:0] expected);
    int cycles = 0;
    int fail_port = -1;
    logic cleared = 1'b0;
    $display("mbist_tb: run with %s", name);
    accesses_64 = 0;
    @(posedge clk); #0.5;
    bist_start = 1'b1;
    @(posedge clk); #0.5;
    bist_start = 1'b0;
    while (!bist_done && cycles < 8000) begin
      @(posedge clk); #0.5;
      cycles++;
      if (cleared && fail != 0 && fail_port < 0) fail_port = int'(bist_port_b);
      if (bist_clear) begin
        @(posedge clk); #0.5;
        cycles++;
        if (fail != 0) begin
          $display("  FAIL clear did not act");
          errors++;
        end
        cleared = 1'b1;
      end
    end
    $display("  %0d cycles, fail %b, %0d accesses of the 64-word macro", cycles, fail, accesses_64);
    if (!bist_done) begin
      $display("  FAIL no done after %0d cycles", cycles);
      errors++;
    end
    if (cycles < 5000 || cycles > 5400) begin
      $display("  FAIL run length %0d cycles", cycles);
      errors++;
    end
    if (fail !== expected) begin
      $display("  FAIL fail flags %b, expected %b", fail, expected);
      errors++;
    end
    if (accesses_64 != 640) begin
      $display("  FAIL the 64-word macro saw %0d accesses, expected 640", accesses_64);
      errors++;
    end
    if (fault == PORT_B_DOUT && fail_port != 1) begin
      $display("  FAIL a port B fault was flagged in the port A pass");
      errors++;
    end
    if (fault == PORT_A_DOUT && fail_port != 0) begin
      $display("  FAIL a port A fault was flagged in the port B pass");
      errors++;
    end
    repeat (4) @(posedge clk);
    #0.5;
    if (bist_active || bist_enable || any_men) begin
      $display("  FAIL BIST still active after done");
      errors++;
    end
  endtask

  initial begin
    #0.5 rst_n = 1'b0;
    $display("mbist_tb: reset");
    repeat (3) @(posedge clk);
    #0.5;
    if (bist_active !== 1'b0 || bist_enable !== 1'b0 || bist_select !== 1'b0 || any_men !== 1'b0 || fail !== 4'b0) begin
      $display("  FAIL BIST outputs not idle in reset");
      errors++;
    end
    rst_n = 1'b1;

    run_bist("good memories", 4'b0000);

    fault = CELL_64X64; fault_address = 37; fault_bit = 5; fault_value = 1'b1;
    run_bist("64x64 word 37 bit 5 stuck at 1", 4'b0010);

    fault = CELL_256X32; fault_address = 200; fault_bit = 31; fault_value = 1'b0;
    run_bist("256x32 word 200 bit 31 stuck at 0", 4'b1000);

    fault = CELL_256X64; fault_address = 255; fault_bit = 63; fault_value = 1'b1;
    run_bist("256x64 word 255 bit 63 stuck at 1", 4'b0100);

    fault = CELL_2P; fault_address = 0; fault_bit = 0; fault_value = 1'b0;
    run_bist("two-port word 0 bit 0 stuck at 0", 4'b0001);

    fault = PORT_B_DOUT; fault_bit = 12; fault_value = 1'b1;
    run_bist("two-port port B output bit 12 stuck at 1", 4'b0001);

    fault = PORT_A_DOUT; fault_bit = 30; fault_value = 1'b0;
    run_bist("two-port port A output bit 30 stuck at 0", 4'b0001);

    fault = NONE;
    run_bist("good memories again", 4'b0000);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
