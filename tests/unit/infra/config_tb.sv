// Configuration register test

`timescale 1ns/1ps

module config_tb;
  import modbury_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int errors = 0;

  always #3.571 clk = ~clk;

  logic        config_valid = 1'b0;
  logic [7:0]  config_opcode = '0;
  logic [23:0] config_address = '0;
  logic [63:0] config_data = '0;
  logic        config_ready;
  logic        misaligned = 1'b0;
  logic        report_dropped = 1'b0;
  logic        running, init_start;
  logic        tracker_init_done = 1'b0, resolver_init_done = 1'b0;
  logic        block_end = 1'b0;
  logic [15:0] beta;
  logic [4:0]  floor_shift;
  logic [3:0]  fast_shift, slow_shift;
  logic [31:0] lock_on_threshold, lock_off_threshold;
  logic [7:0]  lock_on_count, lock_off_count;
  logic        history = 1'b0, published = 1'b0, det_low = 1'b0, late_pulse = 1'b0, locked = 1'b0;
  logic        steering_write;
  logic [9:0]  steering_address;
  logic [63:0] steering_data;
  logic        bist_start;
  logic        bist_busy = 1'b0, bist_done = 1'b0;
  logic [11:0] bist_fail = '0;
  logic        answer_valid;
  logic [63:0] answer_data;
  logic        answer_ready;

  config_regs u_config (.*, .scan_en (1'b0));

  // Egress answer slot with a random drain
  logic slot_full = 1'b0;
  logic drain_always = 1'b1;
  logic [63:0] answers[$];
  assign answer_ready = !slot_full;

  always @(posedge clk) begin
    if (answer_valid) begin
      if (slot_full) begin
        $display("  FAIL answer arrived while the slot was full");
        errors++;
      end
      answers.push_back(answer_data);
    end
    if (answer_valid) slot_full <= 1'b1;
    else if (slot_full && (drain_always || $urandom_range(0, 3) == 0)) slot_full <= 1'b0;
  end

  // Count unit pulses
  int init_starts = 0, steering_writes = 0, bist_starts = 0, stall_cycles = 0;
  logic [9:0]  last_steering_address;
  logic [63:0] last_steering_data;

  always @(posedge clk) begin
    if (init_start) init_starts++;
    if (bist_start) bist_starts++;
    if (steering_write) begin
      steering_writes++;
      last_steering_address = steering_address;
      last_steering_data = steering_data;
    end
    if (config_valid && !config_ready) stall_cycles++;
  end

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.5;
  endtask

  // Send one beat and wait until it is consumed
  task automatic send(logic [7:0] opcode, logic [23:0] address, logic [63:0] data);
    config_valid = 1'b1;
    config_opcode = opcode;
    config_address = address;
    config_data = data;
    #0.1;
    while (!config_ready) begin
      @(posedge clk);
      #0.6;
    end
    @(posedge clk);
    #0.5;
    config_valid = 1'b0;
  endtask

  task automatic write(logic [23:0] address, logic [63:0] data);
    send(OP_WRITE, address, data);
  endtask

  task automatic check(string name, logic [63:0] got, logic [63:0] want);
    if (got !== want) begin
      $display("  FAIL %s: got %h, expected %h", name, got, want);
      errors++;
    end
  endtask

  // Read a register and check the answer
  task automatic expect_read(logic [23:0] address, logic [63:0] want, string name);
    int waited = 0;
    int answers_before = answers.size();
    send(OP_READ, address, 64'hDEAD_BEEF_DEAD_BEEF);
    while (answers.size() == answers_before && waited < 20) begin
      step();
      waited++;
    end
    if (answers.size() != answers_before + 1) begin
      $display("  FAIL %s: %0d answers, expected one", name, answers.size() - answers_before);
      errors++;
    end else begin
      check(name, answers.pop_back(), want);
    end
  endtask

  function automatic logic [63:0] drops(int refused, int dropped, int bad, int misaligned_beats);
    return {16'(misaligned_beats), 16'(bad), 16'(dropped), 16'(refused)};
  endfunction

  initial begin
    #0.5 rst_n = 1'b0;
    $display("config_tb: reset values");
    step(3);
    rst_n = 1'b1;
    step();
    expect_read(REG_ID, 64'h004D4F4442555259, "ID");
    expect_read(REG_CONTROL, 0, "CONTROL");
    expect_read(REG_STATUS, 0, "STATUS");
    expect_read(REG_BIST, 0, "BIST");
    expect_read(REG_BETA, 64'hE000, "BETA");
    expect_read(REG_FLOOR, 16, "FLOOR");
    expect_read(REG_SMOOTH, 64'h401, "SMOOTH");
    expect_read(REG_LOCK_ON, 64'h0308000000, "LOCK_ON");
    expect_read(REG_LOCK_OFF, 64'h0304000000, "LOCK_OFF");
    expect_read(REG_DROPS, 0, "DROPS");
    expect_read(REG_BLOCKS, 0, "BLOCKS");
    check("active beta", beta, 16'hE000);
    check("active lock on", {lock_on_count, lock_on_threshold}, 40'h0308000000);

    $display("config_tb: writes and read back");
    write(REG_BETA, 64'hFFFF_FFFF_FFFF_1234);
    write(REG_FLOOR, 64'hFFFF_FFFF_FFFF_FFFF);
    write(REG_SMOOTH, 64'hFFFF_FFFF_FFFF_F7A9);
    write(REG_LOCK_ON, 64'hFFFF_FF12_8765_4321);
    write(REG_LOCK_OFF, 64'h0000_0034_1111_2222);
    expect_read(REG_BETA, 64'h1234, "BETA written");
    expect_read(REG_FLOOR, 64'h1F, "FLOOR written");
    expect_read(REG_SMOOTH, 64'h709, "SMOOTH written");
    expect_read(REG_LOCK_ON, 64'h12_8765_4321, "LOCK_ON written");
    expect_read(REG_LOCK_OFF, 64'h34_1111_2222, "LOCK_OFF written");
    check("active beta held while stopped", beta, 16'hE000);

    $display("config_tb: bad packets");
    write(REG_ID, 64'd5);
    write(REG_STATUS, 64'd5);
    write(REG_BIST, 64'd5);
    write(REG_BLOCKS, 64'd5);
    write(24'h00B, 64'd5);
    write(24'h100, 64'd5);
    expect_read(24'h00B, 0, "unlisted read");
    expect_read(24'h801, 0, "unlisted read high");
    send(8'h00, REG_BETA, 64'd1);
    send(8'h05, REG_BETA, 64'd1);
    send(8'hFF, REG_BETA, 64'd1);
    send(OP_STEERING, 24'h000400, 64'd1);
    send(OP_STEERING, 24'h800000, 64'd1);
    expect_read(REG_DROPS, drops(0, 0, 13, 0), "DROPS after bad packets");
    expect_read(REG_BETA, 64'h1234, "BETA after bad packets");
    check("no steering write from bad packets", steering_writes, 0);
    write(REG_DROPS, 64'd0);
    expect_read(REG_DROPS, 0, "DROPS cleared");

    $display("config_tb: steering writes while stopped");
    send(OP_STEERING, 24'h0003A5, 64'h0102_0304_0506_0708);
    step();
    check("steering writes", steering_writes, 1);
    check("steering address", last_steering_address, 10'h3A5);
    check("steering data", last_steering_data, 64'h0102_0304_0506_0708);

    $display("config_tb: run and initialization");
    tracker_init_done = 1'b1;
    resolver_init_done = 1'b1;
    write(REG_CONTROL, 64'd1);
    step();
    check("init_start", init_starts, 1);
    check("active beta at run", beta, 16'h1234);
    check("active floor at run", floor_shift, 5'h1F);
    check("active smooth at run", {slow_shift, fast_shift}, 8'h79);
    check("active lock on at run", {lock_on_count, lock_on_threshold}, 40'h12_8765_4321);
    check("active lock off at run", {lock_off_count, lock_off_threshold}, 40'h34_1111_2222);
    // The units drop init_done when they see init_start
    tracker_init_done = 1'b0;
    resolver_init_done = 1'b0;
    expect_read(REG_STATUS, 64'h2, "STATUS init");
    expect_read(REG_CONTROL, 64'h1, "CONTROL run during init");
    step(20);
    check("still init", running, 0);
    tracker_init_done = 1'b1;
    step(5);
    check("init waits for both", running, 0);
    resolver_init_done = 1'b1;
    step(2);
    check("running", running, 1);
    expect_read(REG_STATUS, 64'h1, "STATUS running");
    write(REG_CONTROL, 64'd1);
    check("run while running", init_starts, 1);

    $display("config_tb: block boundaries");
    write(REG_BETA, 64'hF000);
    step(3);
    check("active beta answers_before the boundary", beta, 16'h1234);
    block_end = 1'b1;
    step();
    block_end = 1'b0;
    step();
    check("active beta after the boundary", beta, 16'hF000);
    repeat (4) begin
      block_end = 1'b1;
      step();
      block_end = 1'b0;
      step(3);
    end
    expect_read(REG_BLOCKS, 5, "BLOCKS");

    $display("config_tb: status inputs");
    history = 1'b1; published = 1'b1; locked = 1'b1; det_low = 1'b1;
    late_pulse = 1'b1;
    step();
    late_pulse = 1'b0;
    step();
    expect_read(REG_STATUS, 64'hF9, "STATUS all set");
    history = 1'b0; published = 1'b0; locked = 1'b0; det_low = 1'b0;

    $display("config_tb: refusals while running");
    send(OP_STEERING, 24'h000011, 64'd7);
    send(OP_STEERING, 24'h000012, 64'd7);
    send(OP_BIST, 24'h0, 64'd0);
    step();
    check("no steering write while running", steering_writes, 1);
    check("no BIST while running", bist_starts, 0);
    expect_read(REG_DROPS, drops(2, 0, 1, 0), "DROPS refusals");

    $display("config_tb: stop and restart");
    write(REG_CONTROL, 64'd0);
    check("stopped", running, 0);
    expect_read(REG_STATUS, 64'h20, "STATUS stopped keeps late");
    write(REG_CONTROL, 64'd0);
    tracker_init_done = 1'b1;
    resolver_init_done = 1'b1;
    write(REG_CONTROL, 64'd1);
    step();
    check("second init_start", init_starts, 2);
    tracker_init_done = 1'b0;
    resolver_init_done = 1'b0;
    step(3);
    check("init ignores the old done", running, 0);
    expect_read(REG_BLOCKS, 0, "BLOCKS cleared at run");
    expect_read(REG_STATUS, 64'h02, "late cleared at run");
    write(REG_CONTROL, 64'd0);
    expect_read(REG_STATUS, 64'h00, "stop during init");
    expect_read(REG_CONTROL, 64'h0, "CONTROL after stop");

    $display("config_tb: BIST");
    write(REG_DROPS, 64'd0);
    send(OP_BIST, 24'h123456, 64'd99);
    step();
    check("BIST start", bist_starts, 1);
    bist_busy = 1'b1;
    // Start again, run and steering are refused while BIST runs
    send(OP_BIST, 24'h0, 64'd0);
    write(REG_CONTROL, 64'd1);
    send(OP_STEERING, 24'h000001, 64'd1);
    step();
    check("no second BIST start", bist_starts, 1);
    check("no run during BIST", init_starts, 2);
    check("no steering during BIST", steering_writes, 1);
    expect_read(REG_CONTROL, 64'h0, "CONTROL during BIST");
    expect_read(REG_STATUS, 64'h4, "STATUS BIST busy");
    expect_read(REG_DROPS, drops(1, 0, 2, 0), "DROPS during BIST");
    bist_busy = 1'b0;
    bist_done = 1'b1;
    expect_read(REG_BIST, 64'h30000, "BIST pass");
    bist_fail = 12'h820;
    expect_read(REG_BIST, 64'h10820, "BIST fail");
    bist_fail = '0;

    $display("config_tb: BIST start in the cycle after another");
    write(REG_DROPS, 64'd0);
    send(OP_BIST, 24'h0, 64'd0);
    send(OP_BIST, 24'h0, 64'd0);
    step();
    check("back-to-back BIST starts", bist_starts, 2);
    expect_read(REG_DROPS, drops(0, 0, 1, 0), "DROPS back-to-back BIST");
    bist_busy = 1'b1;
    step(2);
    bist_busy = 1'b0;
    expect_read(REG_STATUS, 64'h0, "STATUS after the run");

    // The sequencer here reports busy only after the reads, and the old fail
    // flags stay up until it clears them
    $display("config_tb: reads right behind a BIST start");
    write(REG_DROPS, 64'd0);
    bist_done = 1'b1;
    bist_fail = 12'h005;
    expect_read(REG_BIST, 64'h10005, "BIST old result");
    send(OP_BIST, 24'h0, 64'd0);
    expect_read(REG_STATUS, 64'h4, "STATUS right after the start");
    expect_read(REG_BIST, 64'h0, "BIST right after the start");
    write(REG_CONTROL, 64'd1);
    check("no run before the sequencer is busy", init_starts, 2);
    check("third BIST start", bist_starts, 3);
    bist_busy = 1'b1;
    bist_done = 1'b0;
    step();
    expect_read(REG_BIST, 64'h0, "BIST with old fail flags during the run");
    bist_fail = '0;
    step(5);
    bist_busy = 1'b0;
    bist_done = 1'b1;
    expect_read(REG_STATUS, 64'h0, "STATUS after the third run");
    expect_read(REG_BIST, 64'h30000, "BIST after the third run");
    expect_read(REG_DROPS, drops(0, 0, 1, 0), "DROPS after the run refused during BIST");

    $display("config_tb: read stalls");
    drain_always = 1'b0;
    stall_cycles = 0;
    for (int i = 0; i < 40; i++) begin
      send(OP_READ, (i % 2) ? REG_BETA : REG_ID, 64'd0);
      if (i % 5 == 0) write(REG_FLOOR, 64'(i));
    end
    step(40);
    check("answers in order", answers.size(), 40 + 0);
    for (int i = 0; i < 40 && answers.size() > 0; i++) begin
      check($sformatf("answer %0d", i), answers.pop_front(), (i % 2) ? 64'hF000 : ID_VALUE);
    end
    if (stall_cycles == 0) begin
      $display("  FAIL reads never stalled");
      errors++;
    end
    $display("  %0d stall cycles", stall_cycles);
    expect_read(REG_FLOOR, 64'd3, "FLOOR after writes between reads");
    drain_always = 1'b1;

    $display("config_tb: counters saturate and clear");
    for (int i = 0; i < 70000; i++) begin
      misaligned = 1'b1;
      report_dropped = (i < 3);
      step();
    end
    misaligned = 1'b0;
    report_dropped = 1'b0;
    expect_read(REG_DROPS, drops(0, 3, 1, 65535), "DROPS saturated");
    config_valid = 1'b1;
    config_opcode = OP_WRITE;
    config_address = REG_DROPS;
    misaligned = 1'b1;
    step();
    config_valid = 1'b0;
    misaligned = 1'b0;
    expect_read(REG_DROPS, drops(0, 0, 0, 1), "DROPS cleared with an event");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #3000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
