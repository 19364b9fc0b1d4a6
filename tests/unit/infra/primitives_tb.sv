// Clock, reset and bus primitive test

`timescale 1ns/1ps

module primitives_tb;

  logic clk = 1'b0;
  logic other_clk = 1'b0;
  int errors = 0;

  always #3.571 clk = ~clk;
  always #6.25 other_clk = ~other_clk;

  // Devices under test
  logic enable = 1'b0, test_enable = 1'b0, gated_clk;
  clock_gate u_cg (.clk, .enable, .test_enable, .gated_clk);

  logic select = 1'b0, muxed_clk;
  clock_mux u_mux (.clk0 (other_clk), .clk1 (clk), .select, .clk_out (muxed_clk));

  logic rst_n_in = 1'b1, test_mode = 1'b0, rst_n_out;
  reset_sync u_rst (.clk, .rst_n_in, .test_mode, .rst_n_out);

  logic [3:0] sync_d = '0, sync_q;
  sync_2ff #(.WIDTH (4)) u_sync (.clk, .rst_n (rst_n_out), .d (sync_d), .q (sync_q));

  logic [128:0] soft_in = '0, soft_out;
  bus_pipeline u_bus (.clk, .soft_in, .soft_out);

  task automatic fail(string message);
    $display("  FAIL %s at %0t", message, $time);
    errors++;
  endtask

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.5;
  endtask

  // Count gated edges and catch pulses shorter than half a period
  int gated_edges = 0;
  realtime rise_time;
  always @(posedge gated_clk) begin
    gated_edges++;
    rise_time = $realtime;
  end
  always @(negedge gated_clk) begin
    if ($realtime - rise_time < 3.5) fail("short gated clock pulse");
  end

  initial begin
    $display("primitives_tb: reset synchronizer");
    #1 rst_n_in = 1'b0;
    #0.1;
    if (rst_n_out !== 1'b0) fail("reset not asserted at once");
    step(3);
    #1.3 rst_n_in = 1'b1;
    step();
    if (rst_n_out !== 1'b0) fail("reset released after one edge");
    step();
    if (rst_n_out !== 1'b1) fail("reset not released after two edges");
    #1.7 rst_n_in = 1'b0;
    #0.1;
    if (rst_n_out !== 1'b0) fail("reset not asserted asynchronously");
    test_mode = 1'b1;
    #0.1;
    rst_n_in = 1'b1;
    #0.1;
    if (rst_n_out !== 1'b1) fail("test mode does not pass the reset through");
    rst_n_in = 1'b0;
    #0.1;
    if (rst_n_out !== 1'b0) fail("test mode does not pass the reset assertion through");
    test_mode = 1'b0;
    rst_n_in = 1'b1;
    step(3);

    $display("primitives_tb: clock gate");
    gated_edges = 0;
    step(5);
    if (gated_edges != 0) fail("gate passes edges while disabled");
    // Change the enable in the high phase, which must not cut the pulse
    @(posedge clk);
    #1 enable = 1'b1;
    step(4);
    #1 enable = 1'b0;
    step(3);
    if (gated_edges != 4) fail($sformatf("gate passed %0d edges, expected 4", gated_edges));
    gated_edges = 0;
    test_enable = 1'b1;
    step(3);
    test_enable = 1'b0;
    step(3);
    if (gated_edges != 3) fail($sformatf("test enable passed %0d edges, expected 3", gated_edges));

    $display("primitives_tb: clock mux");
    repeat (20) begin
      #0.9;
      if (muxed_clk !== other_clk) fail("mux does not pass clk0");
    end
    select = 1'b1;
    repeat (20) begin
      #0.9;
      if (muxed_clk !== clk) fail("mux does not pass clk1");
    end

    $display("primitives_tb: synchronizer and bus pipeline");
    for (int i = 0; i < 40; i++) begin
      sync_d = 4'(i * 7);
      soft_in = {i[0], 64'(i * 64'h0123_4567_89AB_CDEF), 64'(~i)};
      step();
      if (i >= 2) begin
        if (sync_q !== 4'((i - 1) * 7)) fail("synchronizer latency");
        if (soft_out !== {1'(i - 1), 64'((i - 1) * 64'h0123_4567_89AB_CDEF), 64'(~(i - 1))})
          fail("bus pipeline latency");
      end
    end
    #1 rst_n_in = 1'b0;
    #0.1;
    if (sync_q !== 4'd0) fail("synchronizer not reset");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
