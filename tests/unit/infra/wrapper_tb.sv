// Memory wrapper latency test

`timescale 1ns/1ps

module wrapper_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int errors = 0;

  always #3.571 clk = ~clk;

  // Idle BIST bus
  logic       bist_enable = 1'b0;
  logic       bist_port_b = 1'b0;
  logic       bist_select = 1'b0;
  logic       bist_write = 1'b0;
  logic [7:0] bist_address = 8'd0;
  logic       bist_data = 1'b0;
  logic       bist_compare = 1'b0;
  logic       bist_expect = 1'b0;
  logic       bist_clear = 1'b0;

  // Functional requests
  logic        read_2p = 1'b0, write_2p = 1'b0;
  logic [7:0]  read_address_2p = '0, write_address_2p = '0;
  logic [31:0] write_data_2p = '0;
  logic [31:0] read_data_2p;

  logic        read_a = 1'b0, write_a = 1'b0;
  logic [5:0]  address_a = '0;
  logic [63:0] write_data_a = '0;
  logic [63:0] read_data_a;

  logic        read_b = 1'b0, write_b = 1'b0;
  logic [7:0]  address_b = '0;
  logic [63:0] write_data_b = '0;
  logic [63:0] read_data_b;

  logic        read_c = 1'b0, write_c = 1'b0;
  logic [7:0]  address_c = '0;
  logic [31:0] write_data_c = '0;
  logic [31:0] read_data_c;

  logic [3:0] fail;

  sram_2p_256x32 u_2p (
    .clk, .rst_n,
    .read (read_2p), .read_address (read_address_2p), .read_data (read_data_2p),
    .write (write_2p), .write_address (write_address_2p), .write_data (write_data_2p),
    .bist_enable, .bist_port_b, .bist_select, .bist_write, .bist_address, .bist_data,
    .bist_compare, .bist_expect, .bist_clear, .fail (fail[0])
  );

  sram_1p_64x64 u_64x64 (
    .clk, .rst_n,
    .read (read_a), .write (write_a), .address (address_a),
    .write_data (write_data_a), .read_data (read_data_a),
    .bist_enable, .bist_port_b, .bist_select, .bist_write, .bist_address, .bist_data,
    .bist_compare, .bist_expect, .bist_clear, .fail (fail[1])
  );

  sram_1p_256x64 u_256x64 (
    .clk, .rst_n,
    .read (read_b), .write (write_b), .address (address_b),
    .write_data (write_data_b), .read_data (read_data_b),
    .bist_enable, .bist_port_b, .bist_select, .bist_write, .bist_address, .bist_data,
    .bist_compare, .bist_expect, .bist_clear, .fail (fail[2])
  );

  sram_1p_256x32 u_256x32 (
    .clk, .rst_n,
    .read (read_c), .write (write_c), .address (address_c),
    .write_data (write_data_c), .read_data (read_data_c),
    .bist_enable, .bist_port_b, .bist_select, .bist_write, .bist_address, .bist_data,
    .bist_compare, .bist_expect, .bist_clear, .fail (fail[3])
  );

  function automatic logic [63:0] pattern(int address);
    return {32'hA5000000 + address * 32'h10101, 32'h5A000000 ^ (address * 32'h01010101)};
  endfunction

  task automatic check(string name, logic [63:0] got, logic [63:0] want);
    if (got !== want) begin
      $display("  FAIL %s: got %h, expected %h", name, got, want);
      errors++;
    end
  endtask

  task automatic step();
    @(posedge clk);
    #0.5;
  endtask

  // Check that each memory enable is low out of reset
  task automatic check_idle(string when);
    if (u_2p.read_enable !== 1'b0 || u_2p.write_enable !== 1'b0 ||
        u_2p.bist_a_enable !== 1'b0 || u_2p.bist_b_enable !== 1'b0 ||
        u_64x64.memory_enable !== 1'b0 || u_64x64.bist_memory_enable !== 1'b0 ||
        u_256x64.memory_enable !== 1'b0 || u_256x64.bist_memory_enable !== 1'b0 ||
        u_256x32.memory_enable !== 1'b0 || u_256x32.bist_memory_enable !== 1'b0 ||
        fail !== 4'b0000) begin
      $display("  FAIL memory enables or fail flags not low %s", when);
      errors++;
    end
  endtask

  initial begin
    #0.5 rst_n = 1'b0;
    $display("wrapper_tb: reset");
    #1;
    check_idle("in reset");
    repeat (3) step();
    rst_n = 1'b1;
    step();
    check_idle("after reset");

    // Fill every memory
    $display("wrapper_tb: writing");
    for (int a = 0; a < 256; a++) begin
      write_2p = 1'b1; write_address_2p = 8'(a); write_data_2p = pattern(a)[31:0];
      write_a = (a < 64); address_a = 6'(a); write_data_a = pattern(a);
      write_b = 1'b1; address_b = 8'(a); write_data_b = ~pattern(a);
      write_c = 1'b1; address_c = 8'(a); write_data_c = pattern(a)[63:32];
      step();
    end
    write_2p = 1'b0; write_a = 1'b0; write_b = 1'b0; write_c = 1'b0;
    step();
    check_idle("after the writes");

    // Read back with the latency
    $display("wrapper_tb: read latency");
    for (int a = 0; a < 256; a += 37) begin
      read_2p = 1'b1; read_address_2p = 8'(a);
      read_a = 1'b1; address_a = 6'(a);
      read_b = 1'b1; address_b = 8'(a);
      read_c = 1'b1; address_c = 8'(a);
      step();
      read_2p = 1'b0; read_a = 1'b0; read_b = 1'b0; read_c = 1'b0;
      step();
      if (read_data_2p === pattern(a)[31:0] || read_data_b === ~pattern(a)) begin
        $display("  FAIL read data at address %0d came one cycle early", a);
        errors++;
      end
      step();
      check($sformatf("2p read %0d", a), 64'(read_data_2p), 64'(pattern(a)[31:0]));
      check($sformatf("64x64 read %0d", a), read_data_a, pattern(a % 64));
      check($sformatf("256x64 read %0d", a), read_data_b, ~pattern(a));
      check($sformatf("256x32 read %0d", a), 64'(read_data_c), 64'(pattern(a)[63:32]));
      step();
      check($sformatf("2p hold %0d", a), 64'(read_data_2p), 64'(pattern(a)[31:0]));
    end

    // Back-to-back reads on every cycle
    $display("wrapper_tb: streaming reads");
    fork
      for (int a = 0; a < 40; a++) begin
        read_2p = 1'b1; read_address_2p = 8'(a);
        read_b = 1'b1; address_b = 8'(a);
        step();
      end
      begin
        repeat (3) step();
        for (int a = 0; a < 40; a++) begin
          check($sformatf("2p stream %0d", a), 64'(read_data_2p), 64'(pattern(a)[31:0]));
          check($sformatf("256x64 stream %0d", a), read_data_b, ~pattern(a));
          step();
        end
      end
    join
    read_2p = 1'b0; read_b = 1'b0;

    // Write followed at once by a read of the same word
    $display("wrapper_tb: read after write");
    write_b = 1'b1; address_b = 8'd9; write_data_b = 64'h0123_4567_89AB_CDEF;
    write_2p = 1'b1; write_address_2p = 8'd9; write_data_2p = 32'hCAFE_F00D;
    step();
    write_b = 1'b0; read_b = 1'b1;
    write_2p = 1'b0; read_2p = 1'b1; read_address_2p = 8'd9;
    step();
    read_b = 1'b0; read_2p = 1'b0;
    repeat (3) step();
    check("256x64 read after write", read_data_b, 64'h0123_4567_89AB_CDEF);
    check("2p read after write", 64'(read_data_2p), 64'hCAFE_F00D);

    // Read and write together: the write wins and no read happens
    $display("wrapper_tb: read and write in one cycle");
    read_c = 1'b1; address_c = 8'd200;
    step();
    read_c = 1'b0;
    repeat (4) step();
    check("256x32 before collision", 64'(read_data_c), 64'(pattern(200)[63:32]));
    read_c = 1'b1; write_c = 1'b1; address_c = 8'd17; write_data_c = 32'h1234_5678;
    step();
    read_c = 1'b0; write_c = 1'b0;
    repeat (4) step();
    check("256x32 read ignored", 64'(read_data_c), 64'(pattern(200)[63:32]));
    read_c = 1'b1;
    step();
    read_c = 1'b0;
    repeat (3) step();
    check("256x32 write won", 64'(read_data_c), 64'h1234_5678);

    check_idle("at the end");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
