// Top-level smoke test

`timescale 1ps / 1ps

module smoke_tb;

  import modbury_pkg::*;

  localparam int CLK_PERIOD = 7142;
  localparam int DESP_PERIOD = 12500;

  logic         clk = 1'b0;
  logic         desp_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         desp_rst_n = 1'b1;
  logic [95:0]  s_axis_tdata = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [128:0] soft_in = '0;
  logic [128:0] soft_out;
  logic [7:0]   scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1234;
    forever #(DESP_PERIOD / 2) desp_clk = ~desp_clk;
  end

  modbury_sst u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .desp_clk      (desp_clk),
    .desp_rst_n    (desp_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .soft_in       (soft_in),
    .soft_out      (soft_out),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endfunction

  // Send one beat
  task automatic send(bit tuser, bit tlast, logic [95:0] tdata);
    @(posedge desp_clk);
    #(DESP_PERIOD / 4);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = tuser;
    s_axis_tlast = tlast;
    s_axis_tdata = tdata;
    do @(posedge desp_clk); while (!s_axis_tready);
    #(DESP_PERIOD / 4);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic configure(logic [7:0] opcode, logic [23:0] address, logic [63:0] data);
    send(1'b1, 1'b0, {opcode, address, data});
  endtask

  // Send a snapshot of two plane waves with a little noise
  int snapshot_number = 0;

  task automatic send_snapshot();
    logic [383:0] snapshot;
    for (int e = 0; e < ELEMENTS; e++) begin
      real phase_direct = 0.7 * e + 0.05 * snapshot_number;
      real phase_mirror = -0.4 * e + 0.11 * snapshot_number;
      int i = int'(900.0 * $cos(phase_direct) + 300.0 * $cos(phase_mirror)) + $urandom_range(40) - 20;
      int q = int'(900.0 * $sin(phase_direct) + 300.0 * $sin(phase_mirror)) + $urandom_range(40) - 20;
      snapshot[24 * e +: 24] = {12'(q), 12'(i)};
    end
    for (int k = 0; k < 4; k++) send(1'b0, k == 3, snapshot[96 * k +: 96]);
    snapshot_number++;
  endtask

  // Collect egress packets
  logic [63:0] answers[$];
  logic [63:0] packet[$];
  int          reports = 0;
  int          report_number_expected = 0;

  initial begin
    forever begin
      @(posedge clk);
      #(CLK_PERIOD / 4);
      m_axis_tready = $urandom_range(9) != 0;
    end
  end

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      packet.push_back(m_axis_tdata);
      if (m_axis_tuser && !m_axis_tlast) fail("read answer longer than one beat");
      if (m_axis_tlast) begin
        if (m_axis_tuser) begin
          answers.push_back(m_axis_tdata);
        end else begin
          if (packet.size() != REPORT_BEATS) fail($sformatf("report of %0d beats", packet.size()));
          else if (packet[0][63:56] != REPORT_MARKER) fail("report marker missing");
          else begin
            if (packet[0][31:0] != report_number_expected)
              fail($sformatf("report number %0d, expected %0d", packet[0][31:0], report_number_expected));
            $display("[smoke] report %0d: flags %02x, direct bin %0d, mirrored bin %0d, split %0d",
                     packet[0][31:0], packet[0][55:48], packet[0][47:40], packet[0][39:32],
                     packet[2][15:0]);
          end
          report_number_expected++;
          reports++;
        end
        packet.delete();
      end
    end
  end

  // Read a register and wait for the answer
  task automatic read_register(logic [23:0] address, output logic [63:0] value);
    int limit = 0;
    int answers_before = answers.size();
    configure(OP_READ, address, '0);
    while (answers.size() == answers_before) begin
      @(posedge clk);
      limit++;
      if (limit > 20000) begin
        fail($sformatf("no answer to the read of register %0h", address));
        value = 'x;
        return;
      end
    end
    value = answers[answers_before];
  endtask

  task automatic expect_register(logic [23:0] address, logic [63:0] expected);
    logic [63:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("register %0h reads %0h, expected %0h", address, value, expected));
  endtask

  // Bus pipeline
  always @(posedge clk) soft_in <= {$urandom, $urandom, $urandom, $urandom, $urandom};

  logic [128:0] soft_history[3];

  always @(posedge clk) begin
    soft_history[2] <= soft_history[1];
    soft_history[1] <= soft_history[0];
    soft_history[0] <= soft_in;
  end

  int soft_checks = 0;

  always @(negedge clk) begin
    if ($time > 100 * CLK_PERIOD) begin
      if (soft_out !== soft_history[1]) fail("soft_out is not soft_in delayed by two cycles");
      soft_checks++;
    end
  end

  initial begin
    logic [63:0] value;

    // Reset, with a falling edge after the reset synchronizer has released,
    // so that flip-flops behind closed clock gates see it
    #(10 * CLK_PERIOD);
    rst_n = 1'b0;
    desp_rst_n = 1'b0;
    #(5 * DESP_PERIOD + 77);
    rst_n = 1'b1;
    desp_rst_n = 1'b1;
    wait (s_axis_tready);
    $display("[smoke] out of reset at %0.1f us", $realtime / 1.0e6);

    // Registers
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_BETA, 64'(BETA_RESET));
    expect_register(REG_LOCK_ON, {24'h0, LOCK_ON_COUNT_RESET, LOCK_ON_THRESHOLD_RESET});
    configure(OP_WRITE, REG_BETA, 64'hD000);
    configure(OP_WRITE, REG_FLOOR, 64'd12);
    configure(OP_WRITE, REG_SMOOTH, 64'h0302);
    expect_register(REG_BETA, 64'hD000);
    expect_register(REG_FLOOR, 64'd12);
    expect_register(REG_SMOOTH, 64'h0302);
    expect_register(REG_STATUS, 64'h0);
    $display("[smoke] %0d register answers checked", answers.size());

    // Steering words for a few bins around the direct and mirrored rays
    for (int bin = 0; bin < 8; bin++) begin
      for (int memory = 0; memory < 4; memory++) begin
        logic [63:0] word;
        for (int e = 0; e < 4; e++) begin
          real phase = (bin - 4) * 0.2 * (4 * memory + e);
          word[16 * e +: 16] = {8'(int'(60.0 * $sin(phase))), 8'(int'(60.0 * $cos(phase)))};
        end
        configure(OP_STEERING, {14'h0, 2'(memory), 8'(bin)}, word);
        configure(OP_STEERING, {14'h0, 2'(memory), 8'(128 + bin)}, ~word);
      end
    end
    $display("[smoke] 64 steering words written");

    // Run
    configure(OP_WRITE, REG_CONTROL, 64'h1);
    repeat (1000) @(posedge desp_clk);
    read_register(REG_STATUS, value);
    if (!value[0]) fail($sformatf("block not running after initialization, STATUS %0h", value));
    $display("[smoke] running, STATUS %0h", value);

    // Snapshots for four blocks
    for (int k = 0; k < 4 * SNAPSHOTS_PER_BLOCK + 8; k++) begin
      send_snapshot();
      if (k % SNAPSHOTS_PER_BLOCK == SNAPSHOTS_PER_BLOCK - 1)
        $display("[smoke] %0d snapshots sent at %0.1f us", k + 1, $realtime / 1.0e6);
    end
    repeat (2000) @(posedge clk);

    read_register(REG_BLOCKS, value);
    $display("[smoke] BLOCKS %0d", value);
    if (value < 4) fail("fewer than four blocks completed");
    read_register(REG_STATUS, value);
    $display("[smoke] STATUS %0h", value);
    read_register(REG_DROPS, value);
    $display("[smoke] DROPS %0h", value);
    if (value[63:48] != 0) fail("misaligned snapshots counted");
    if (reports < 1) fail("no report");

    $display("[smoke] %0d reports, %0d register answers, %0d bus checks", reports, answers.size(),
             soft_checks);
    if (errors != 0) $fatal(1, "smoke_tb: FAIL with %0d errors", errors);
    $display("smoke_tb: PASS");
    $finish;
  end

  initial begin
    #(2.0e9);
    $fatal(1, "smoke_tb: timeout");
  end

endmodule
