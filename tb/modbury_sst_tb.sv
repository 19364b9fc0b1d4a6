// Modbury-SST top-level testbench

/* verilator lint_off ZERODLY */

module modbury_sst_tb;

  // Opcodes
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_STEERING = 8'h03;
  localparam logic [7:0] OP_BIST = 8'h04;

  // Register addresses
  localparam logic [23:0] REG_ID = 24'h000;
  localparam logic [23:0] REG_CONTROL = 24'h001;
  localparam logic [23:0] REG_STATUS = 24'h002;
  localparam logic [23:0] REG_BIST = 24'h003;
  localparam logic [23:0] REG_BETA = 24'h004;
  localparam logic [23:0] REG_FLOOR = 24'h005;
  localparam logic [23:0] REG_SMOOTH = 24'h006;
  localparam logic [23:0] REG_LOCK_ON = 24'h007;
  localparam logic [23:0] REG_LOCK_OFF = 24'h008;
  localparam logic [23:0] REG_DROPS = 24'h009;
  localparam logic [23:0] REG_BLOCKS = 24'h00A;

  // Reset values
  localparam logic [63:0] ID_VALUE = 64'h004D_4F44_4255_5259;
  localparam logic [63:0] BETA_RESET = 64'hE000;
  localparam logic [63:0] FLOOR_RESET = 64'd16;
  localparam logic [63:0] SMOOTH_RESET = 64'h401;
  localparam logic [63:0] LOCK_ON_RESET = 64'h03_0800_0000;
  localparam logic [63:0] LOCK_OFF_RESET = 64'h03_0400_0000;

  // STATUS bits
  localparam int RUNNING = 0;
  localparam int INIT = 1;
  localparam int BIST_BUSY = 2;
  localparam int LOCKED = 3;
  localparam int LATE = 5;
  localparam int HISTORY = 6;
  localparam int PUBLISHED = 7;

  // BIST register after a clean run: done and pass, no fail bit
  localparam logic [63:0] BIST_PASSED = 64'h3_0000;

  localparam int REPORT_BEATS = 11;
  localparam logic [7:0] REPORT_MARKER = 8'hA5;
  localparam int SNAPSHOTS_PER_BLOCK = 64;
  localparam int SLOT_CYCLES = 72;

  // Snapshots between the link and the lanes at the full rate: the FIFO's
  // two, the assembly's and the hold buffer's. The link takes the last beat
  // of snapshot n + LINK_AHEAD just after the lanes start snapshot n.
  localparam int LINK_AHEAD = 4;

  // Link reopening in test mode, in clk edges after the reset release
  localparam int TEST_MODE_REOPEN_EDGES = 12;
  localparam int TEST_MODE_LINK_EDGES = 7;

  // Stops: clk cycles into the update, and the latest report start after
  // the stop beat in clk cycles. The beat crosses the FIFO and stops the
  // block within about 9 cycles, so a report that starts later was made
  // after the stop.
  int stop_early [4] = '{60, 90, 280, 840};
  localparam int STOP_REPORT_LIMIT = 12;

  localparam int STIM_WORDS = 32768;
  localparam int EXPECT_WORDS = 8192;

  // Test selection and progress
  string test_name = "";
  int errors = 0;
  bit checks_on = 1'b0;
  real watchdog_ns = 1.0e6;

  // Times are kept in ns whatever time unit the build gives the bench
  function automatic real now_ns();
    return $realtime / 1.0ns;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", now_ns(), text);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("[%11.3f ns] %s", now_ns(), text);
  endfunction

  function automatic void check_value(input string what, input logic [63:0] got,
                                      input logic [63:0] expected);
    if (got !== expected)
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, expected));
  endfunction

  // Reproducible random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  // Clocks
  real clk_period = 7.142;
  real desp_period = 12.5;
  real desp_phase = 2.918;
  real desp_shift = 0.0;
  bit desp_stopped = 1'b0;
  real clk_edge_last = 0.0;
  real clk_edge_next = 0.0;
  real desp_edge_last = 0.0;
  real desp_edge_next = 0.0;
  logic clk = 1'b0;
  logic desp_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.142;
    forever begin
      clk_edge_last = now_ns();
      clk_edge_next = now_ns() + clk_period / 2.0;
      #((clk_period / 2.0) * 1ns);
      clk = ~clk;
    end
  end

  // The despreader clock starts at an odd offset, and the reset tests stretch
  // single low phases to move it against clk.
  initial begin
    desp_edge_next = desp_phase;
    #((desp_phase) * 1ns);
    forever begin
      desp_clk = !desp_stopped;
      desp_edge_last = now_ns();
      desp_edge_next = now_ns() + desp_period / 2.0;
      #((desp_period / 2.0) * 1ns);
      desp_clk = 1'b0;
      desp_edge_last = now_ns();
      desp_edge_next = now_ns() + desp_period / 2.0 + desp_shift;
      #((desp_period / 2.0 + desp_shift) * 1ns);
      desp_shift = 0.0;
    end
  end

  // Design under test
  logic rst_n = 1'b1;
  logic desp_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic [95:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [128:0] soft_in = '0;
  wire [128:0] soft_out;
  wire [7:0] scan_out;

  modbury_sst dut (
    .clk(clk),
    .rst_n(rst_n),
    .desp_clk(desp_clk),
    .desp_rst_n(desp_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .soft_in(soft_in),
    .soft_out(soft_out),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Soft-decision bus
  localparam int SOFT_RANDOM = 0;
  localparam int SOFT_TOGGLE = 1;
  localparam int SOFT_QUIET = 2;
  int soft_mode = SOFT_RANDOM;
  logic [128:0] soft_history [2];
  int soft_driven = 0;
  longint soft_checked = 0;

  // Drive and check on the falling edge, away from every flip-flop update.
  // soft_out seen now must be the value driven two falling edges ago.
  always @(negedge clk) begin
    logic [128:0] next;
    logic [159:0] noise;
    if (checks_on && soft_driven >= 2) begin
      soft_checked++;
      if (soft_out !== soft_history[1])
        fail($sformatf("soft_out 0x%0h is not soft_in two cycles earlier 0x%0h",
                       soft_out, soft_history[1]));
    end
    case (soft_mode)
      SOFT_TOGGLE: next = ~soft_in;
      SOFT_QUIET: next = soft_in;
      default: begin
        noise = {random32(), random32(), random32(), random32(), random32()};
        next = noise[128:0];
      end
    endcase
    soft_in = next;
    soft_history[1] = soft_history[0];
    soft_history[0] = next;
    soft_driven++;
  end

  // Reset checks: tready falls at once with either reset, tvalid is low during rst_n
  always @(negedge rst_n or negedge desp_rst_n) begin
    #(0.1 * 1ns);
    if (checks_on && !(rst_n && desp_rst_n) && s_axis_tready !== 1'b0)
      fail("s_axis_tready did not fall at once with the reset");
    if (checks_on && !rst_n && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid did not fall at once with rst_n");
  end

  always @(negedge desp_clk) begin
    if (checks_on && !(rst_n && desp_rst_n) && s_axis_tready !== 1'b0)
      fail("s_axis_tready high during a reset");
  end

  // Ingress driver
  bit driver_busy = 1'b0;
  real driver_time = -1.0;
  real accept_time = 0.0;
  longint beats_accepted = 0;
  int last_wait = 0;
  bit abort_stream = 1'b0;
  event beat_accepted;

  // Present one beat on a falling edge and hold it until a rising edge takes
  // it. The reset check at the rising edge covers a reset that dropped
  // tready after the falling edge. taken stays 0 when the stream is aborted.
  task automatic send_beat(input logic tuser, input logic tlast, input logic [95:0] tdata,
                           output bit taken);
    logic ready;
    int waited;
    taken = 1'b0;
    waited = 0;
    while (driver_busy) @(negedge desp_clk);
    driver_busy = 1'b1;
    if (now_ns() != driver_time) @(negedge desp_clk);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = tuser;
    s_axis_tlast = tlast;
    s_axis_tdata = tdata;
    forever begin
      ready = s_axis_tready;
      @(posedge desp_clk);
      if (ready === 1'b1 && rst_n && desp_rst_n) begin
        taken = 1'b1;
        break;
      end
      if (abort_stream) break;
      @(negedge desp_clk);
      waited++;
    end
    if (taken) begin
      beats_accepted++;
      accept_time = now_ns();
      last_wait = waited;
      ->beat_accepted;
    end
    @(negedge desp_clk);
    s_axis_tvalid = 1'b0;
    driver_time = now_ns();
    driver_busy = 1'b0;
  endtask

  task automatic put_beat(input logic tuser, input logic tlast, input logic [95:0] tdata);
    bit taken;
    send_beat(tuser, tlast, tdata, taken);
  endtask

  task automatic idle_link(input int cycles);
    repeat (cycles) @(negedge desp_clk);
    driver_time = now_ns();
  endtask

  function automatic logic [95:0] config_data(input logic [7:0] opcode,
                                              input logic [23:0] address,
                                              input logic [63:0] data);
    return {opcode, address, data};
  endfunction

  task automatic write_register(input logic [23:0] address, input logic [63:0] data);
    put_beat(1'b1, 1'b0, config_data(OP_WRITE, address, data));
  endtask

  // Egress sink and monitor
  int sink_percent = 100;
  bit sink_hold = 1'b0;
  bit take_pending = 1'b0;
  logic [65:0] take_beat;
  bit stall_pending = 1'b0;
  logic [65:0] stall_beat;
  longint egress_total = 0;

  int report_position = 0;
  logic [63:0] report_beats [REPORT_BEATS];
  int reports_seen = 0;
  logic [31:0] report_numbers [$];
  logic [7:0] last_report_flags = 8'h00;
  real report_start_time = 0.0;
  int tracking_reports = 0;

  logic [63:0] answer_queue [$];
  int answers_pending = 0;

  bit case_active = 1'b0;
  int case_received = 0;
  int expect_index = 0;
  int case_mismatches = 0;
  logic [111:0] stim [STIM_WORDS];
  logic [67:0] expect_beats [EXPECT_WORDS];

  // Choose tready for the coming rising edge, then sample the outputs
  always @(negedge clk) begin
    logic [65:0] beat;
    if (sink_hold) m_axis_tready = 1'b0;
    else if (sink_percent >= 100) m_axis_tready = 1'b1;
    else m_axis_tready = random_below(100) < sink_percent;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (checks_on && !rst_n && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid high during rst_n");
    if (checks_on && rst_n && stall_pending) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before the beat was taken");
      else if (beat !== stall_beat)
        fail($sformatf("m_axis beat changed while stalled: 0x%0h became 0x%0h",
                       stall_beat, beat));
    end
    stall_pending = checks_on && rst_n && m_axis_tvalid === 1'b1 && !m_axis_tready;
    stall_beat = beat;
    take_pending = checks_on && rst_n && m_axis_tvalid === 1'b1 && m_axis_tready;
    take_beat = beat;
  end

  always @(posedge clk) begin
    if (take_pending && rst_n) egress_beat(take_beat);
    take_pending = 1'b0;
  end

  // A core reset abandons a packet in flight
  always @(negedge rst_n) begin
    report_position = 0;
    stall_pending = 1'b0;
  end

  function automatic void egress_beat(input logic [65:0] beat);
    logic tuser;
    logic tlast;
    logic [63:0] data;
    tuser = beat[65];
    tlast = beat[64];
    data = beat[63:0];
    egress_total++;

    // Packet framing
    if (report_position > 0) begin
      if (tuser) begin
        fail($sformatf("read answer inside a report at beat %0d", report_position));
        report_position = 0;
      end else begin
        report_beats[report_position] = data;
        if (report_position == REPORT_BEATS - 1) begin
          if (!tlast) fail("report beat 10 without tlast");
          report_position = 0;
          report_done();
        end else begin
          if (tlast) fail($sformatf("report ended at beat %0d", report_position));
          report_position = tlast ? 0 : report_position + 1;
        end
      end
    end else if (tuser) begin
      if (!tlast) fail("read answer without tlast");
    end else begin
      report_beats[0] = data;
      report_start_time = now_ns();
      if (tlast) fail("report of one beat");
      else report_position = 1;
    end

    // Case comparison, or read answers for the test code
    if (case_active) begin
      compare_beat(beat);
    end else if (tuser) begin
      if (answers_pending == 0) begin
        fail($sformatf("unrequested read answer 0x%0h", data));
      end else begin
        answers_pending--;
        answer_queue.push_back(data);
      end
    end
  endfunction

  function automatic void report_done();
    logic [63:0] head;
    logic [7:0] flags;
    head = report_beats[0];
    flags = head[55:48];
    reports_seen++;
    report_numbers.push_back(head[31:0]);
    note($sformatf("report %0d: flags 0x%02h, peaks %0d and %0d", head[31:0], flags, head[47:40],
                   head[39:32]));
    last_report_flags = flags;
    if (flags[0] && flags[1]) tracking_reports++;
    if (head[63:56] != REPORT_MARKER)
      fail($sformatf("report marker 0x%0h", head[63:56]));
    if (flags[7:5] != 3'b000)
      fail($sformatf("report flags 0x%0h have reserved bits set", flags));
    // R10: the tracker update finishes before the block boundary
    if (flags[4])
      fail($sformatf("report %0d has the late flag set", head[31:0]));
    if (head[47:40] > 8'd127)
      fail($sformatf("direct peak bin %0d out of range", head[47:40]));
    if (head[39:32] < 8'd128)
      fail($sformatf("mirrored peak bin %0d out of range", head[39:32]));
    if (report_beats[2][63:56] != 8'h00)
      fail("report beat 2 bits [63:56] are not 0");
  endfunction

  function automatic void compare_beat(input logic [65:0] beat);
    logic [67:0] expected;
    expected = expect_beats[expect_index];
    case_received++;
    if (expected[67]) begin
      case_mismatches++;
      fail($sformatf("egress beat %0d beyond the %0d expected: user %0b last %0b data 0x%016h",
                     case_received - 1, expect_index, beat[65], beat[64], beat[63:0]));
      return;
    end
    if (expected[65:0] !== beat) begin
      case_mismatches++;
      fail($sformatf("egress beat %0d: got user %0b last %0b data 0x%016h, expected user %0b last %0b data 0x%016h",
                     expect_index, beat[65], beat[64], beat[63:0],
                     expected[65], expected[64], expected[63:0]));
    end
    expect_index++;
  endfunction

  // Register reads for the test code
  task automatic wait_answer(input string what, output logic [63:0] value);
    int waited;
    waited = 0;
    while (answer_queue.size() == 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (answer_queue.size() == 0) begin
      fail($sformatf("no answer to the read of %s", what));
      value = '0;
    end else begin
      value = answer_queue.pop_front();
    end
  endtask

  task automatic read_register(input logic [23:0] address, output logic [63:0] value);
    bit taken;
    answers_pending++;
    send_beat(1'b1, 1'b0, config_data(OP_READ, address, 64'h0), taken);
    if (!taken) begin
      answers_pending--;
      fail($sformatf("read of 0x%0h not taken", address));
      value = '0;
      return;
    end
    wait_answer($sformatf("register 0x%0h", address), value);
  endtask

  task automatic check_register(input string name, input logic [23:0] address,
                                input logic [63:0] expected);
    logic [63:0] value;
    read_register(address, value);
    check_value(name, value, expected);
  endtask

  // Forget answers that a reset may or may not have let through
  task automatic flush_answers();
    repeat (200) @(posedge clk);
    answers_pending = 0;
    answer_queue.delete();
  endtask

  task automatic wait_status(input int bit_index, input logic level, input int limit,
                             input string what);
    logic [63:0] status;
    int polls;
    polls = 0;
    forever begin
      read_register(REG_STATUS, status);
      if (status[bit_index] === level) break;
      polls++;
      if (polls * 50 > limit) begin
        fail($sformatf("STATUS bit %0d did not reach %0b: %s", bit_index, level, what));
        break;
      end
      repeat (50) @(posedge clk);
    end
  endtask

  // Snapshot beats
  function automatic logic [95:0] element_beat(input logic [11:0] i0, input logic [11:0] q0,
                                               input logic [11:0] i1, input logic [11:0] q1,
                                               input logic [11:0] i2, input logic [11:0] q2,
                                               input logic [11:0] i3, input logic [11:0] q3);
    return {q3, i3, q2, i2, q1, i1, q0, i0};
  endfunction

  task automatic send_random_snapshot();
    for (int k = 0; k < 4; k++)
      put_beat(1'b0, k == 3, {random32(), random32(), random32()});
  endtask

  // Resets. Edges are kept off every clock edge so that sampling stays clean.
  function automatic bit near_edge(input real t);
    return (t - clk_edge_last < 0.05 && t - clk_edge_last > -0.05)
        || (clk_edge_next - t < 0.05 && clk_edge_next - t > -0.05)
        || (t - desp_edge_last < 0.05 && t - desp_edge_last > -0.05)
        || (desp_edge_next - t < 0.05 && desp_edge_next - t > -0.05);
  endfunction

  task automatic off_edge();
    while (near_edge(now_ns())) #(0.13 * 1ns);
  endtask

  real core_release_time = 0.0;
  real link_release_time = 0.0;

  task automatic pulse_core_reset(input real delay, input int cycles);
    #((delay) * 1ns);
    off_edge();
    rst_n = 1'b0;
    checks_on = 1'b1;
    #((cycles * clk_period) * 1ns);
    off_edge();
    rst_n = 1'b1;
    core_release_time = now_ns();
  endtask

  task automatic pulse_link_reset(input real delay, input int cycles);
    #((delay) * 1ns);
    off_edge();
    desp_rst_n = 1'b0;
    checks_on = 1'b1;
    #((cycles * desp_period) * 1ns);
    off_edge();
    desp_rst_n = 1'b1;
    link_release_time = now_ns();
  endtask

  // Apply the chosen resets and hold a register write on the link across the
  // release: it must be taken in the first cycle with tready high and take
  // effect. With stop_case set, a case being played stops at the reset.
  task automatic reset_with_access(input bit core, input bit link,
                                   input real core_delay, input int core_cycles,
                                   input real link_delay, input int link_cycles,
                                   input logic [23:0] address, input logic [63:0] value,
                                   input bit stop_case);
    real released;
    fork
      if (core) pulse_core_reset(core_delay, core_cycles);
      if (link) pulse_link_reset(link_delay, link_cycles);
      begin
        bit taken;
        wait (!rst_n || !desp_rst_n);
        if (stop_case) begin
          case_active = 1'b0;
          abort_stream = 1'b1;
          wait (case_done);
          abort_stream = 1'b0;
        end
        send_beat(1'b1, 1'b0, config_data(OP_WRITE, address, value), taken);
      end
    join
    released = core && link ? (core_release_time > link_release_time ? core_release_time
                                                                      : link_release_time)
             : core ? core_release_time : link_release_time;
    if (accept_time - released > 40 * desp_period)
      fail($sformatf("link took %0.1f ns after the reset to accept a beat",
                     accept_time - released));
  endtask

  // Start from whatever state power-up left: run both clocks with the resets
  // released, then reset at a random moment.
  task automatic start_up(input bit minimum);
    #((5.0 + random_below(4000) / 100.0) * 1ns);
    fork
      pulse_core_reset(0.0, minimum ? 2 : 4);
      pulse_link_reset(random_below(1000) / 100.0, minimum ? 2 : 3);
    join
    wait_link_ready("start-up reset");
  endtask

  task automatic wait_link_ready(input string what);
    int waited;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < 40) begin
      @(negedge desp_clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1) fail($sformatf("s_axis_tready stayed low after the %s", what));
    driver_time = -1.0;
  endtask

  // Case files
  string case_name = "";
  int stim_index = 0;
  int run_index = -1;
  int case_snapshots = 0;
  int case_misaligned = 0;
  int case_blocks = 0;
  bit probe_rate = 1'b0;
  real snapshot_times [$];
  bit probe_stall = 1'b0;
  int stall_max = 0;
  int stall_beats = 0;
  bit pad_stream = 1'b0;
  bit case_done = 1'b0;
  int snapshots_taken = 0;
  int block_begun = -1;
  int case_snapshots_before_run = 0;

  function automatic bit load_case(input string name);
    int words;
    int expected;
    int group;
    case_name = name;
    case_done = 1'b0;
    case_received = 0;
    for (int i = 0; i < STIM_WORDS; i++) stim[i] = {8'hEE, 104'h0};
    for (int i = 0; i < EXPECT_WORDS; i++) expect_beats[i] = {4'h4, 64'h0};
    $readmemh({"tests/cases/", name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_beats);

    words = -1;
    run_index = -1;
    for (int i = 0; i < STIM_WORDS; i++) begin
      logic [111:0] word;
      word = stim[i];
      if (word[111:104] == 8'hFF) begin
        words = i;
        break;
      end
      if (!(word[111:104] inside {8'h00, 8'h01, 8'h02})) break;
      if (word[111:104] == 8'h00 && word[97] && word[95:88] == OP_WRITE
          && word[87:64] == REG_CONTROL && word[0])
        run_index = i;
    end
    if (words < 0) begin
      fail($sformatf("case %s: stimulus missing, unreadable or without an end marker", name));
      return 1'b0;
    end

    expected = -1;
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      if (expect_beats[i][67]) begin
        expected = i;
        break;
      end
      if (expect_beats[i][66]) break;
    end
    if (expected < 0) begin
      fail($sformatf("case %s: expected egress missing or without an end marker", name));
      return 1'b0;
    end

    // Count snapshots and misaligned groups as the block should
    case_snapshots = 0;
    case_snapshots_before_run = 0;
    case_misaligned = 0;
    group = 0;
    for (int i = 0; i < words; i++) begin
      logic [111:0] word;
      word = stim[i];
      if (word[111:104] != 8'h00 || word[97]) continue;
      group++;
      if (word[96]) begin
        if (group != 4) case_misaligned++;
        else if (run_index >= 0 && i > run_index) case_snapshots++;
        else case_snapshots_before_run++;
        group = 0;
      end
    end
    case_blocks = case_snapshots / SNAPSHOTS_PER_BLOCK;
    note($sformatf("case %s: %0d stimulus words, %0d expected egress beats, %0d snapshots after run",
                   name, words, expected, case_snapshots));
    return 1'b1;
  endfunction

  task automatic wait_case_egress(input int count, input int limit, output bit reached);
    int waited;
    waited = 0;
    while (case_received < count && waited < limit && !abort_stream) begin
      @(posedge clk);
      waited++;
    end
    reached = case_received >= count;
  endtask

  // Play a loaded case and compare the egress with the expected beats. With
  // pad_stream set, the last snapshot is repeated after the stimulus until
  // every expected beat is in, for stationary cases whose snapshots a link
  // reset may drop.
  task automatic play_case();
    int total;
    int padded;
    bit reached;
    bit taken;
    logic [95:0] last_snapshot [4];
    total = 0;
    while (!expect_beats[total][67]) total++;
    case_received = 0;
    expect_index = 0;
    case_mismatches = 0;
    snapshot_times.delete();
    stall_max = 0;
    stall_beats = 0;
    snapshots_taken = 0;
    block_begun = -1;
    case_active = 1'b1;

    for (int i = 0; i < STIM_WORDS && !abort_stream; i++) begin
      logic [111:0] word;
      word = stim[i];
      stim_index = i;
      if (word[111:104] == 8'hFF) break;
      case (word[111:104])
        8'h00: begin
          send_beat(word[97], word[96], word[95:0], taken);
          if (taken && probe_stall && i < run_index) begin
            stall_beats++;
            if (last_wait > stall_max) stall_max = last_wait;
          end
          if (taken && probe_rate && i > run_index && !word[97] && word[96])
            snapshot_times.push_back(accept_time);
          if (taken && i > run_index && !word[97] && word[96]) mark_snapshot();
          if (!word[97]) last_snapshot[i % 4] = word[95:0];
        end
        8'h01: idle_link(int'(word[31:0]));
        8'h02: begin
          wait_case_egress(int'(word[31:0]), 200000, reached);
          if (!reached && !abort_stream)
            fail($sformatf("case %s: sync at word %0d waited for %0d egress beats, %0d came",
                           case_name, i, word[31:0], case_received));
        end
        default: fail($sformatf("case %s: unknown stimulus word %0d", case_name, i));
      endcase
    end

    // Pad a stationary stream until every report is in
    padded = 0;
    while (pad_stream && !abort_stream && expect_index < total && padded < 4096) begin
      for (int k = 0; k < 4; k++) put_beat(1'b0, k == 3, last_snapshot[k]);
      padded++;
    end
    if (padded > 0) note($sformatf("case %s: %0d snapshots of padding", case_name, padded));

    wait_case_egress(total, 60000, reached);
    if (abort_stream) begin
      case_active = 1'b0;
      case_done = 1'b1;
      return;
    end
    if (!reached)
      fail($sformatf("case %s: %0d of %0d expected egress beats came",
                     case_name, case_received, total));

    // Nothing more may follow
    repeat (3000) @(posedge clk);
    case_active = 1'b0;
    case_done = 1'b1;
    note($sformatf("case %s: %0d egress beats compared, %0d mismatches",
                   case_name, expect_index, case_mismatches));
  endtask

  // Mark the start of each block from the snapshots the link has taken
  function automatic void mark_snapshot();
    snapshots_taken++;
    if (snapshots_taken > LINK_AHEAD
        && (snapshots_taken - 1 - LINK_AHEAD) % SNAPSHOTS_PER_BLOCK == 0) begin
      block_begun = (snapshots_taken - 1 - LINK_AHEAD) / SNAPSHOTS_PER_BLOCK;
      note($sformatf("case %s: block %0d begins", case_name, block_begun));
    end
  endfunction

  task automatic run_case(input string name);
    if (load_case(name)) play_case();
  endtask

  // Core cycles per accepted snapshot, from the snapshots accepted after the
  // FIFO has filled. The value is rounded up unless it lies within the
  // measurement's error of the integer below.
  task automatic report_rate();
    int count;
    real rate;
    int figure;
    count = snapshot_times.size();
    if (count < 96) begin
      fail($sformatf("only %0d snapshots timed for the rate", count));
      return;
    end
    rate = (snapshot_times[count - 1] - snapshot_times[32]) / (count - 33) / clk_period;
    figure = int'($ceil(rate - 0.05));
    note($sformatf("%0d snapshots timed, %0.3f core cycles per snapshot", count - 33, rate));
    $display("FIGURE cycles_per_snapshot %0d", figure);
    if (figure > SLOT_CYCLES)
      fail($sformatf("%0.3f core cycles per snapshot exceeds the slot of %0d", rate, SLOT_CYCLES));
  endtask

  // State after a stream: R10 asks for STATUS.late = 0 in the sustained runs
  task automatic check_after_stream(input int blocks);
    logic [63:0] status;
    read_register(REG_STATUS, status);
    note($sformatf("STATUS 0x%0h after %0d blocks", status, blocks));
    if (status[LATE] !== 1'b0) fail("STATUS.late set after the stream");
    if (status[RUNNING] !== 1'b1) fail("STATUS.running clear after the stream");
    if (status[INIT] !== 1'b0 || status[BIST_BUSY] !== 1'b0)
      fail("STATUS.init or STATUS.bist_busy set after the stream");
    if (status[HISTORY] !== (blocks >= 1)) fail("STATUS.history wrong after the stream");
    if (status[PUBLISHED] !== (blocks >= 2)) fail("STATUS.published wrong after the stream");
    if (reports_seen > 0 && status[LOCKED] !== last_report_flags[0])
      fail("STATUS.locked differs from the last report");
    check_register("BLOCKS", REG_BLOCKS, 64'(blocks));
  endtask

  task automatic check_drops(input logic [15:0] steering, input logic [15:0] dropped,
                             input logic [15:0] bad, input logic [15:0] misaligned);
    check_register("DROPS", REG_DROPS, {misaligned, bad, dropped, steering});
  endtask

  task automatic load_random_steering();
    for (int memory = 0; memory < 4; memory++)
      for (int bin = 0; bin < 256; bin++)
        put_beat(1'b1, 1'b0, config_data(OP_STEERING, 24'((memory << 8) | bin),
                                         {random32(), random32()}));
  endtask

  task automatic start_run();
    write_register(REG_CONTROL, 64'h1);
    idle_link(1000);
  endtask

  // Mark the power window from the start of one block to the start of a
  // later one, and count the reports made in it
  int window_first = 0;
  int window_last = 0;
  int window_reports = 0;
  int window_tracking = 0;

  task automatic mark_power_window(input int first, input int last);
    window_first = first;
    window_last = last;
    window_reports = 0;
    window_tracking = 0;
    fork
      begin
        wait (block_begun >= window_first);
        window_reports = -reports_seen;
        window_tracking = -tracking_reports;
        $display("FIGURE power_window_start_ns %0d", longint'($realtime / 1ns));
        wait (block_begun >= window_last);
        $display("FIGURE power_window_end_ns %0d", longint'($realtime / 1ns));
        window_reports += reports_seen;
        window_tracking += tracking_reports;
        note($sformatf("power window: blocks %0d to %0d, %0d reports, %0d of them tracking",
                       window_first, window_last - 1, window_reports, window_tracking));
      end
    join_none
  endtask

  // Test acquisition (R1, R6, R10, S1): sustained workload at the full
  // snapshot rate, reports from reset equal to the model, throughput, bus
  task automatic test_acquisition();
    watchdog_ns = 600.0e3;
    start_up(1'b0);
    repeat (64) @(negedge clk);
    soft_mode = SOFT_TOGGLE;
    probe_rate = 1'b1;

    mark_power_window(2, 5);
    run_case("acquisition");
    probe_rate = 1'b0;
    report_rate();
    if (reports_seen < 3) fail($sformatf("only %0d reports", reports_seen));
    if (block_begun < 5) fail("the stream ended before the power window did");
    if (window_reports != 3 || window_tracking != 0)
      fail($sformatf("%0d reports, %0d of them tracking, in the power window, expected 3 and 0",
                     window_reports, window_tracking));
    check_after_stream(case_blocks);
    check_drops(16'd0, 16'd0, 16'd0, 16'd0);
    note($sformatf("%0d soft_out cycles checked", soft_checked));
  endtask

  // Test tracking (R10): lock reached and tracking sweeps at the full rate,
  // tracking windows at their limits and the stored sums at theirs
  task automatic test_tracking();
    watchdog_ns = 2.0e6;
    start_up(1'b0);
    repeat (64) @(negedge clk);
    soft_mode = SOFT_TOGGLE;
    mark_power_window(4, 7);
    run_case("tracking");
    note($sformatf("%0d of %0d reports locked with a tracking sweep", tracking_reports,
                   reports_seen));
    if (tracking_reports < 3) fail("fewer than three tracking reports");
    if (block_begun < 7) fail("the stream ended before the power window did");
    if (window_reports != 3 || window_tracking != 3)
      fail($sformatf("%0d reports, %0d of them tracking, in the power window, expected 3 and 3",
                     window_reports, window_tracking));
    if (last_report_flags[0] !== 1'b1) fail("the last report is not locked");
    check_after_stream(case_blocks);
    check_drops(16'd0, 16'd0, 16'd0, 16'd0);

    // Windows at the top of both halves, then a level drop at the largest beta
    write_register(REG_CONTROL, 64'h0);
    run_case("edges");
    check_after_stream(case_blocks);
    check_drops(16'd0, 16'd0, 16'd0, 16'd0);
  endtask

  // Test recovery: lock-on only after both halves are swept, reacquisition
  // after a loss of lock at the rays' new bins, a single clean ray that
  // moves the basis off its start, and tracking windows that follow a moving
  // ray
  task automatic test_recovery();
    watchdog_ns = 4.5e6;
    start_up(1'b0);
    repeat (64) @(negedge clk);
    run_case("early_lock");
    check_drops(16'd0, 16'd0, 16'd0, 16'd0);

    write_register(REG_CONTROL, 64'h0);
    run_case("reacquire");
    check_after_stream(case_blocks);

    write_register(REG_CONTROL, 64'h0);
    run_case("single_ray");
    check_after_stream(case_blocks);
    if (last_report_flags[3] !== 1'b0) fail("det_low set in the last single-ray report");

    write_register(REG_CONTROL, 64'h0);
    run_case("moving_ray");
    check_after_stream(case_blocks);
  endtask

  // Test idle: running, no snapshots, quiet bus, then silent and faint
  // snapshots that leave the path powers and the split at their limits
  task automatic test_idle();
    longint egress_mark;
    watchdog_ns = 1.0e6;
    soft_mode = SOFT_QUIET;
    start_up(1'b0);
    start_run();
    egress_mark = egress_total;

    // Stay quiet to 137 us, beyond the idle power window of three block
    // lengths from 30 us
    idle_link(10000);
    if (egress_total != egress_mark) fail("egress beats while idle");
    if (s_axis_tready !== 1'b1) fail("s_axis_tready low while idle");
    check_after_stream(0);
    check_drops(16'd0, 16'd0, 16'd0, 16'd0);

    write_register(REG_CONTROL, 64'h0);
    run_case("corners");
    check_after_stream(case_blocks);
    check_drops(16'd0, 16'd0, 16'd0, 16'd0);
  endtask

  // Test config (R5): first-cycle and after-idle writes, the register map
  task automatic test_config();
    logic [63:0] value;
    watchdog_ns = 300.0e3;
    // R5: a write in the first cycle after reset, read back
    fork
      start_up(1'b1);
      begin
        bit taken;
        wait (!rst_n);
        send_beat(1'b1, 1'b0, config_data(OP_WRITE, REG_BETA, 64'h1234), taken);
      end
    join
    check_register("BETA after the first-cycle write", REG_BETA, 64'h1234);

    // Reset values
    check_register("ID", REG_ID, ID_VALUE);
    check_register("CONTROL", REG_CONTROL, 64'h0);
    check_register("STATUS", REG_STATUS, 64'h0);
    check_register("BIST", REG_BIST, 64'h0);
    check_register("FLOOR", REG_FLOOR, FLOOR_RESET);
    check_register("SMOOTH", REG_SMOOTH, SMOOTH_RESET);
    check_register("LOCK_ON", REG_LOCK_ON, LOCK_ON_RESET);
    check_register("LOCK_OFF", REG_LOCK_OFF, LOCK_OFF_RESET);
    check_register("DROPS", REG_DROPS, 64'h0);
    check_register("BLOCKS", REG_BLOCKS, 64'h0);

    // Unused bits read as 0 and ignore writes
    write_register(REG_BETA, '1);
    write_register(REG_FLOOR, '1);
    write_register(REG_SMOOTH, '1);
    write_register(REG_LOCK_ON, '1);
    write_register(REG_LOCK_OFF, '1);
    write_register(REG_CONTROL, 64'hFFFF_FFFF_FFFF_FFFE);
    check_register("BETA all ones", REG_BETA, 64'hFFFF);
    check_register("FLOOR all ones", REG_FLOOR, 64'h1F);
    check_register("SMOOTH all ones", REG_SMOOTH, 64'hF0F);
    check_register("LOCK_ON all ones", REG_LOCK_ON, 64'hFF_FFFF_FFFF);
    check_register("LOCK_OFF all ones", REG_LOCK_OFF, 64'hFF_FFFF_FFFF);
    check_register("CONTROL with run clear", REG_CONTROL, 64'h0);
    write_register(REG_BETA, 64'h0000_0000_0001_8001);
    check_register("BETA masked", REG_BETA, 64'h8001);
    check_register("DROPS after legal writes", REG_DROPS, 64'h0);

    // Bad packets: read-only and unlisted writes, unlisted reads, bad
    // opcodes, steering addresses with high bits
    write_register(REG_ID, 64'h5A5A);
    write_register(REG_STATUS, '1);
    write_register(REG_BIST, '1);
    write_register(REG_BLOCKS, '1);
    write_register(24'h00B, 64'h1);
    write_register(24'hFFFFFF, 64'h1);
    check_register("unlisted register 0x00B", 24'h00B, 64'h0);
    check_register("unlisted register 0x800", 24'h800, 64'h0);
    put_beat(1'b1, 1'b0, config_data(8'h00, REG_BETA, 64'h1));
    put_beat(1'b1, 1'b0, config_data(8'h05, REG_BETA, 64'h1));
    put_beat(1'b1, 1'b1, config_data(8'hFF, REG_BETA, 64'h1));
    put_beat(1'b1, 1'b0, config_data(OP_STEERING, 24'h000400, 64'h1));
    put_beat(1'b1, 1'b0, config_data(OP_STEERING, 24'h800000, 64'h1));
    check_register("ID after the bad writes", REG_ID, ID_VALUE);
    check_register("BETA after the bad packets", REG_BETA, 64'h8001);
    check_drops(16'd0, 16'd0, 16'd13, 16'd0);
    // DROPS clears on any write and the write is not counted
    write_register(REG_DROPS, 64'h0);
    check_register("DROPS after clear", REG_DROPS, 64'h0);
    write_register(REG_DROPS, '1);
    check_register("DROPS after a second clear", REG_DROPS, 64'h0);

    // tlast is ignored on configuration beats and they are not snapshot beats
    put_beat(1'b1, 1'b1, config_data(OP_WRITE, REG_FLOOR, 64'd9));
    put_beat(1'b1, 1'b1, config_data(OP_WRITE, REG_FLOOR, 64'd10));
    check_register("FLOOR written with tlast", REG_FLOOR, 64'd10);
    check_drops(16'd0, 16'd0, 16'd0, 16'd0);

    // R5: a write after a long idle, stopped, read back
    idle_link(3000);
    write_register(REG_SMOOTH, 64'h0302);
    check_register("SMOOTH after a long idle", REG_SMOOTH, 64'h302);

    // Run and stop
    write_register(REG_CONTROL, 64'h1);
    check_register("CONTROL run", REG_CONTROL, 64'h1);
    wait_status(RUNNING, 1'b1, 4000, "run");
    read_register(REG_STATUS, value);
    check_value("STATUS while running", value & 64'hFF, 64'h01);
    write_register(REG_CONTROL, 64'h1);
    check_register("CONTROL run again", REG_CONTROL, 64'h1);
    check_register("STATUS after run again", REG_STATUS, 64'h1);

    // R5: a write after a long idle, running, read back
    idle_link(3000);
    write_register(REG_LOCK_ON, 64'h05_1234_5678);
    check_register("LOCK_ON after a long idle while running", REG_LOCK_ON, 64'h05_1234_5678);
    check_register("BLOCKS while running without snapshots", REG_BLOCKS, 64'h0);

    write_register(REG_CONTROL, 64'h0);
    check_register("CONTROL stop", REG_CONTROL, 64'h0);
    check_register("STATUS stopped", REG_STATUS, 64'h0);
    write_register(REG_CONTROL, 64'h0);
    check_register("STATUS stopped again", REG_STATUS, 64'h0);
    check_drops(16'd0, 16'd0, 16'd0, 16'd0);

    // The core reset restores every register
    pulse_core_reset(0.0, 3);
    wait_link_ready("core reset");
    check_register("BETA after reset", REG_BETA, BETA_RESET);
    check_register("FLOOR after reset", REG_FLOOR, FLOOR_RESET);
    check_register("SMOOTH after reset", REG_SMOOTH, SMOOTH_RESET);
    check_register("LOCK_ON after reset", REG_LOCK_ON, LOCK_ON_RESET);
    check_register("LOCK_OFF after reset", REG_LOCK_OFF, LOCK_OFF_RESET);
    check_register("CONTROL after reset", REG_CONTROL, 64'h0);
  endtask

  // Test modes (R7): parameters changed at block boundaries, lock and loss
  // of lock, stop and restart, a refused steering write while running
  task automatic test_modes();
    watchdog_ns = 5.0e6;
    start_up(1'b0);
    run_case("modes");
    check_after_stream(case_blocks);
    check_drops(16'd1, 16'd0, 16'd0, 16'd0);
    stop_sweep();
  endtask

  // Run for two blocks of random snapshots and stop the block a whole number
  // of clk cycles after the last one. The stop beat is taken at the same
  // phase of clk as that snapshot, so both cross into the core alike and the
  // stop lands exactly that many cycles later. Early stops may wait behind
  // the snapshots in the FIFO, so only late ones are held to the exact edge.
  // Until its stop, the attempt may send report 0 at most, and only whole.
  int first_report_cycles = 0;
  real last_snapshot_time = 0.0;

  task automatic stop_after(input int cycles, input bit exact, output bit reported);
    int mark;
    real target;
    real stopped;
    logic [63:0] value;
    write_register(REG_CONTROL, 64'h1);
    idle_link(400);
    repeat (2 * SNAPSHOTS_PER_BLOCK) send_random_snapshot();
    last_snapshot_time = accept_time;
    mark = reports_seen;

    // Stretch the low phase of desp_clk before the stop beat's edge
    target = last_snapshot_time + cycles * clk_period;
    if (target - now_ns() < 2.0 * desp_period)
      fail($sformatf("a stop %0d cycles after the last snapshot is too early", cycles));
    do @(posedge desp_clk);
    while (target - now_ns() >= 2.0 * desp_period);
    desp_shift = target - now_ns() - desp_period;
    write_register(REG_CONTROL, 64'h0);
    stopped = accept_time;
    if (exact && (stopped - target > 0.01 || target - stopped > 0.01))
      fail($sformatf("stop beat taken at %0.3f ns, not at %0.3f ns", stopped, target));

    while (now_ns() < last_snapshot_time + (first_report_cycles + 300) * clk_period
           || now_ns() < stopped + 2000.0)
      @(posedge clk);
    reported = reports_seen > mark;
    if (reports_seen > mark + 1) fail($sformatf("%0d reports after a stop", reports_seen - mark));
    if (reported && report_numbers[$] != 32'd0)
      fail($sformatf("report %0d before the first block was swept", report_numbers[$]));
    if (reported && report_start_time > stopped + STOP_REPORT_LIMIT * clk_period)
      fail($sformatf("report started %0.1f ns after the stop was accepted",
                     report_start_time - stopped));
    read_register(REG_STATUS, value);
    check_value("STATUS after the stop", value & 64'h7, 64'h0);
    note($sformatf("stop %0d cycles after the last snapshot: %s", cycles,
                   reported ? "report sent" : "no report"));
  endtask

  // Stop the block while the tracker gathers, while the resolver sweeps,
  // while it projects the peaks again and in the cycle before the report:
  // abandoned work leaves no trace, so a run after it gives the model's
  // reports
  task automatic stop_sweep();
    bit reported;
    int early;
    int late;
    write_register(REG_CONTROL, 64'h0);
    write_register(REG_DROPS, 64'h0);

    // Measure when report 0 starts
    first_report_cycles = 6000;
    stop_after(first_report_cycles, 1'b1, reported);
    if (!reported) begin
      fail("no report 0 before the late stop");
      return;
    end
    first_report_cycles = int'((report_start_time - last_snapshot_time) / clk_period);
    note($sformatf("report 0 starts %0d cycles after the last snapshot", first_report_cycles));

    // Stops during the update, the sweep and the reprojection, which starts
    // about 280 cycles before the report and lasts about 70
    foreach (stop_early[k]) begin
      stop_after(stop_early[k], 1'b0, reported);
      if (reported)
        fail($sformatf("report after a stop %0d cycles into the update", stop_early[k]));
    end
    stop_after(first_report_cycles / 2, 1'b1, reported);
    if (reported) fail("report after a stop in the middle of the sweep");
    stop_after(first_report_cycles - 250, 1'b1, reported);
    if (reported) fail("report after a stop in the reprojection of the peaks");

    // Bisect for the latest stop that still abandons the report. It lands
    // in the last state before the report, where the sweep stops too.
    early = first_report_cycles - 150;
    late = first_report_cycles + 30;
    stop_after(late, 1'b1, reported);
    if (!reported) fail("no report when the stop came after it");
    while (late - early > 1) begin
      int middle;
      middle = (early + late) / 2;
      stop_after(middle, 1'b1, reported);
      if (reported) late = middle;
      else early = middle;
    end
    note($sformatf("a stop abandons report 0 up to %0d cycles before it starts",
                   first_report_cycles - early));
    check_drops(16'd0, 16'd0, 16'd0, 16'd0);

    // Registers back to their reset values, then the model's reports again
    write_register(REG_BETA, BETA_RESET);
    write_register(REG_FLOOR, FLOOR_RESET);
    write_register(REG_SMOOTH, SMOOTH_RESET);
    write_register(REG_LOCK_ON, LOCK_ON_RESET);
    write_register(REG_LOCK_OFF, LOCK_OFF_RESET);
    run_case("restart");
    check_after_stream(case_blocks);
    check_drops(16'd0, 16'd0, 16'd0, 16'd0);
  endtask

  // Test bist (R2, R3, R13): BIST on every memory, refused packets during
  // BIST, reload and run equal to the model, BIST start while running
  task automatic test_bist();
    logic [63:0] value;
    real started;
    watchdog_ns = 600.0e3;
    start_up(1'b0);
    check_register("BIST after reset", REG_BIST, 64'h0);

    put_beat(1'b1, 1'b0, config_data(OP_BIST, 24'h0, 64'h0));
    started = accept_time;
    // Steering write, run and a second start while BIST runs
    put_beat(1'b1, 1'b0, config_data(OP_STEERING, 24'h0, 64'hFFFF_FFFF_FFFF_FFFF));
    write_register(REG_CONTROL, 64'h1);
    put_beat(1'b1, 1'b0, config_data(OP_BIST, 24'h0, 64'h0));
    read_register(REG_STATUS, value);
    if (value[BIST_BUSY] !== 1'b1) fail("STATUS.bist_busy clear during BIST");
    if (value[RUNNING] !== 1'b0 || value[INIT] !== 1'b0)
      fail("run took effect during BIST");
    check_register("CONTROL during BIST", REG_CONTROL, 64'h0);
    wait_status(BIST_BUSY, 1'b0, 20000, "BIST end");
    note($sformatf("BIST took about %0.0f core cycles", (now_ns() - started) / clk_period));
    check_register("BIST result", REG_BIST, BIST_PASSED);
    check_register("CONTROL after BIST", REG_CONTROL, 64'h0);
    check_drops(16'd1, 16'd0, 16'd2, 16'd0);
    write_register(REG_DROPS, 64'h0);

    // Reload, run, reports equal to the model
    run_case("reload");
    check_after_stream(case_blocks);
    check_drops(16'd0, 16'd0, 16'd0, 16'd0);

    // BIST start while running is refused and keeps the last result
    put_beat(1'b1, 1'b0, config_data(OP_BIST, 24'h0, 64'h0));
    read_register(REG_STATUS, value);
    if (value[BIST_BUSY] !== 1'b0) fail("BIST started while running");
    if (value[RUNNING] !== 1'b1) fail("BIST start stopped the block");
    check_register("BIST after a refused start", REG_BIST, BIST_PASSED);
    check_drops(16'd0, 16'd0, 16'd1, 16'd0);

    // A second BIST after the block has run
    write_register(REG_CONTROL, 64'h0);
    put_beat(1'b1, 1'b0, config_data(OP_BIST, 24'h0, 64'h0));
    read_register(REG_STATUS, value);
    if (value[BIST_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS.bist_busy clear in the read after a BIST start, STATUS 0x%0h",
                     value));
      repeat (20) @(posedge clk);
      read_register(REG_STATUS, value);
      note($sformatf("STATUS 0x%0h a little later", value));
    end
    read_register(REG_BIST, value);
    if (value[16] !== 1'b0) fail("a new BIST run did not clear the result");
    wait_status(BIST_BUSY, 1'b0, 20000, "second BIST end");
    check_register("second BIST result", REG_BIST, BIST_PASSED);
  endtask

  // Test backpressure (S6): random sink stalls, held reads answered in order,
  // reports dropped and counted
  task automatic test_backpressure();
    logic [63:0] expected [12];
    logic [63:0] value;
    longint egress_mark;
    int first_report;
    int skipped;
    watchdog_ns = 800.0e3;
    start_up(1'b0);
    sink_percent = 35;
    run_case("backpressure");
    sink_percent = 100;
    check_after_stream(case_blocks);

    // Twelve reads while tready is low
    write_register(REG_BETA, 64'hC001);
    write_register(REG_FLOOR, 64'd7);
    write_register(REG_SMOOTH, 64'h0502);
    write_register(REG_LOCK_ON, 64'h02_0000_1111);
    write_register(REG_LOCK_OFF, 64'h04_0000_2222);
    expected = '{ID_VALUE, 64'hC001, 64'd7, 64'h0502, 64'h02_0000_1111, 64'h04_0000_2222,
                 ID_VALUE, 64'd7, 64'hC001, 64'h04_0000_2222, 64'h0502, 64'h1};
    sink_hold = 1'b1;
    egress_mark = egress_total;
    fork
      begin
        logic [23:0] addresses [12];
        addresses = '{REG_ID, REG_BETA, REG_FLOOR, REG_SMOOTH, REG_LOCK_ON, REG_LOCK_OFF,
                      REG_ID, REG_FLOOR, REG_BETA, REG_LOCK_OFF, REG_SMOOTH, REG_CONTROL};
        for (int k = 0; k < 12; k++) begin
          answers_pending++;
          put_beat(1'b1, 1'b0, config_data(OP_READ, addresses[k], 64'h0));
        end
      end
      begin
        repeat (400) @(posedge clk);
        if (egress_total != egress_mark) fail("egress beats taken while tready was low");
        note($sformatf("%0d beats accepted while the sink was held", beats_accepted));
        sink_hold = 1'b0;
      end
    join
    foreach (expected[k]) begin
      wait_answer($sformatf("held read %0d", k), value);
      check_value($sformatf("held read %0d", k), value, expected[k]);
    end

    // Hold the sink over two report times while snapshots flow, then let a
    // further report through. An acquisition sweep takes nearly a whole block,
    // so a report is ready up to one block time after its block ends. The
    // hold therefore lasts one block time beyond the last snapshot.
    write_register(REG_DROPS, 64'h0);
    first_report = report_numbers.size();
    sink_hold = 1'b1;
    note("sink held");
    repeat (3 * SNAPSHOTS_PER_BLOCK) send_random_snapshot();
    repeat (SNAPSHOTS_PER_BLOCK * SLOT_CYCLES) @(posedge clk);
    sink_hold = 1'b0;
    note("sink released");
    repeat (SNAPSHOTS_PER_BLOCK + 16) send_random_snapshot();
    repeat (8000) @(posedge clk);

    // A dropped report keeps its number, so the numbers skip exactly the drops
    skipped = 0;
    for (int k = first_report; k < report_numbers.size(); k++) begin
      if (report_numbers[k] <= report_numbers[k - 1])
        fail("report numbers out of order after the held sink");
      else skipped += int'(report_numbers[k] - report_numbers[k - 1] - 1);
    end
    read_register(REG_DROPS, value);
    note($sformatf("%0d reports after the held sink, %0d counted as dropped, numbers skip %0d",
                   report_numbers.size() - first_report, value[31:16], skipped));
    if (value[31:16] == 16'd0) fail("no report counted as dropped");
    if (skipped != int'(value[31:16]))
      fail($sformatf("report numbers skip %0d, but %0d reports were dropped", skipped,
                     value[31:16]));
    if (report_numbers.size() - first_report < 2) fail("too few reports after the held sink");
  endtask

  // Test stream (S2, S3): snapshots while stopped, misaligned groups
  task automatic test_stream();
    logic [63:0] value;
    watchdog_ns = 600.0e3;
    start_up(1'b0);
    probe_stall = 1'b1;
    if (load_case("stream")) begin
      play_case();
      note($sformatf("%0d beats and %0d snapshots before run, longest wait %0d cycles",
                     stall_beats, case_snapshots_before_run, stall_max));
      if (case_snapshots_before_run <= 10) fail("ten snapshots or fewer before run");
      if (stall_max != 0) fail($sformatf("a beat waited %0d cycles before run", stall_max));
      check_after_stream(case_blocks);
      if (case_misaligned == 0) fail("the stream case has no misaligned group");
      check_drops(16'd0, 16'd0, 16'd0, 16'(case_misaligned));
    end
    probe_stall = 1'b0;

    // Stop and stream on: no stall, nothing counted
    write_register(REG_CONTROL, 64'h0);
    stall_max = 0;
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < 4; k++) begin
        put_beat(1'b0, k == 3, {random32(), random32(), random32()});
        if (last_wait > stall_max) stall_max = last_wait;
      end
    end
    if (stall_max != 0) fail($sformatf("a beat waited %0d cycles while stopped", stall_max));
    read_register(REG_STATUS, value);
    check_value("STATUS after stop", value & 64'h7, 64'h0);
    check_drops(16'd0, 16'd0, 16'd0, 16'(case_misaligned));
  endtask

  // Snapshot beats from the last tlast up to and including this word
  function automatic int beat_position(input int index);
    int position;
    position = 0;
    for (int i = index; i >= 0; i--) begin
      if (stim[i][111:104] != 8'h00 || stim[i][97]) continue;
      if (stim[i][96] && i != index) break;
      position++;
    end
    return position;
  endfunction

  // Core reset in mid-traffic: it hits report 0 on the egress and a snapshot
  // after its second beat. The despreader then carries on with beat 2, and
  // the block must realign at tlast.
  task automatic core_reset_midstream(input bit both);
    int resume;
    if (!load_case("restart")) return;
    sink_percent = 20;
    resume = -1;
    fork
      play_case();
      begin
        wait (case_received >= 5 || case_done);
        while (!case_done && beat_position(stim_index) != 2) begin
          longint mark;
          mark = beats_accepted;
          wait (beats_accepted > mark || case_done);
        end
        if (case_done) fail("the case ended before the core reset");
        resume = stim_index + 1;
        note($sformatf("core reset at stimulus word %0d, egress beat %0d", stim_index,
                       case_received));
        reset_with_access(1'b1, both, 0.0, 2, 1.7, 2, REG_FLOOR, 64'd21, 1'b1);
      end
    join
    abort_stream = 1'b0;
    sink_percent = 100;
    answers_pending = 0;
    check_register("FLOOR written in the first cycle", REG_FLOOR, 64'd21);
    check_register("BETA after the reset", REG_BETA, BETA_RESET);
    check_register("CONTROL after the reset", REG_CONTROL, 64'h0);
    write_register(REG_FLOOR, FLOOR_RESET);

    // Rest of the cut snapshot
    if (resume >= 0) begin
      for (int i = resume; i < STIM_WORDS && stim[i][111:104] == 8'h00; i++) begin
        put_beat(stim[i][97], stim[i][96], stim[i][95:0]);
        if (stim[i][96] && !stim[i][97]) break;
      end
    end
    write_register(REG_DROPS, 64'h0);
  endtask

  task automatic core_reset_sweep(input bit both, input int steps);
    logic [63:0] value;
    for (int k = 0; k < steps; k++) begin
      real offset;
      real link_delay;
      int step;
      logic [63:0] first;
      offset = 0.1 + k * 1.37;
      link_delay = both ? (k % 5 - 2) * 3.3 : 0.0;
      step = k % 16;
      first = {52'h0, 4'(step), 4'h0, 4'(15 - step)};
      desp_shift = (k % 7) * 0.83;
      answers_pending = k % 3 == 1 ? 1 : 0;
      fork
        begin
          bit taken;
          // Alternate a write and a read as the beat in transfer
          if (k % 3 == 1) send_beat(1'b1, 1'b0, config_data(OP_READ, REG_ID, 64'h0), taken);
          else send_beat(1'b1, 1'b0, config_data(OP_WRITE, REG_BETA, 64'h2000 + 64'(k)), taken);
        end
        begin
          @(beat_accepted);
          #((offset) * 1ns);
          reset_with_access(1'b1, both, link_delay < 0.0 ? -link_delay : 0.0, 2 + k % 3 / 2,
                            link_delay > 0.0 ? link_delay : 0.0, 2 + k % 4 / 3,
                            REG_SMOOTH, first, 1'b0);
        end
      join
      // A read answered before the reset may have left; no answer may follow it
      answers_pending = 0;
      answer_queue.delete();
      check_register($sformatf("BETA after reset at %0.2f ns", offset), REG_BETA, BETA_RESET);
      check_register($sformatf("SMOOTH first access after reset at %0.2f ns", offset),
                     REG_SMOOTH, first);
    end
    check_drops(16'd0, 16'd0, 16'd0, 16'd0);
  endtask

  // Test resets (R1, R4, R5, S3): the core reset alone and both resets, from
  // a random start, in mid-traffic, at the minimum length and at each phase
  // across a transfer, each followed by a first-cycle access
  task automatic test_resets();
    watchdog_ns = 1.5e6;
    // Random start at the minimum length, then the first-cycle access
    fork
      start_up(1'b1);
      begin
        bit taken;
        wait (!rst_n);
        send_beat(1'b1, 1'b0, config_data(OP_WRITE, REG_LOCK_OFF, 64'h07_0000_0100), taken);
      end
    join
    check_register("LOCK_OFF written in the first cycle", REG_LOCK_OFF, 64'h07_0000_0100);
    write_register(REG_LOCK_OFF, LOCK_OFF_RESET);

    // R1 from the random start
    run_case("restart");
    write_register(REG_CONTROL, 64'h0);

    // Core reset alone in mid-traffic, then reports from reset again
    note("core reset alone in mid-traffic");
    core_reset_midstream(1'b0);
    run_case("restart");
    write_register(REG_CONTROL, 64'h0);

    // Both resets together in mid-traffic
    note("both resets in mid-traffic");
    core_reset_midstream(1'b1);
    run_case("restart");

    // Phase sweeps across a transfer
    write_register(REG_CONTROL, 64'h0);
    note("core reset sweep");
    core_reset_sweep(1'b0, 24);
    note("both resets sweep");
    core_reset_sweep(1'b1, 24);
  endtask

  // Link reset at each phase across a transfer, with a first-cycle access
  task automatic link_reset_sweep(input int steps);
    logic [63:0] beta;
    logic [63:0] value;
    read_register(REG_BETA, beta);
    write_register(REG_DROPS, 64'h0);
    for (int k = 0; k < steps; k++) begin
      real offset;
      logic [63:0] written;
      int step;
      logic [63:0] first;
      bit read_in_transfer;
      offset = 0.1 + k * 1.53;
      written = 64'h3000 + 64'(k);
      step = k % 16;
      first = {52'h0, 4'(15 - step), 4'h0, 4'(step)};
      read_in_transfer = k % 3 == 1;
      desp_shift = (k % 5) * 1.1;
      answers_pending = read_in_transfer ? 1 : 0;
      fork
        begin
          bit taken;
          if (read_in_transfer)
            send_beat(1'b1, 1'b0, config_data(OP_READ, REG_ID, 64'h0), taken);
          else send_beat(1'b1, 1'b0, config_data(OP_WRITE, REG_BETA, written), taken);
        end
        begin
          @(beat_accepted);
          #((offset) * 1ns);
          reset_with_access(1'b0, 1'b1, 0.0, 0, 0.0, k % 4 == 3 ? 7 : 2, REG_SMOOTH, first,
                            1'b0);
        end
      join
      // The beat in transfer is either executed once or lost
      repeat (200) @(posedge clk);
      if (answer_queue.size() > 1) fail("a read in transfer was answered twice");
      if (answer_queue.size() == 1) check_value("read in transfer", answer_queue[0], ID_VALUE);
      answer_queue.delete();
      answers_pending = 0;
      read_register(REG_BETA, value);
      if (value !== beta && (read_in_transfer || value !== written))
        fail($sformatf("BETA 0x%0h after a link reset at %0.2f ns, neither 0x%0h nor 0x%0h",
                       value, offset, beta, written));
      beta = value;
      check_register($sformatf("SMOOTH first access after link reset at %0.2f ns", offset),
                     REG_SMOOTH, first);
    end

    // A second reset while the first one's handshake is still running
    for (int k = 0; k < 4; k++) begin
      pulse_link_reset(0.7 * k, 2);
      repeat (1 + 2 * k) @(negedge desp_clk);
      reset_with_access(1'b0, 1'b1, 0.0, 0, 0.3, 2, REG_LOCK_ON, 64'h01_0000_0000 + 64'(k),
                        1'b0);
      check_register("LOCK_ON after back-to-back link resets", REG_LOCK_ON,
                     64'h01_0000_0000 + 64'(k));
    end
    check_drops(16'd0, 16'd0, 16'd0, 16'd0);
  endtask

  // Test link_reset (R4, S4): the despreader reset alone in mid-traffic on a
  // stationary stream, reports equal to the model, then the phase sweep
  task automatic test_link_reset();
    logic [63:0] value;
    int resets;
    watchdog_ns = 800.0e3;
    start_up(1'b0);
    if (load_case("stationary")) begin
      pad_stream = 1'b1;
      resets = 0;
      fork
        play_case();
        begin
          // Six resets spread over the snapshots, each at its own phase and length
          wait (run_index >= 0 && stim_index > run_index + 1);
          for (int k = 0; k < 6; k++) begin
            longint target;
            target = beats_accepted + 80 + 30 * k;
            wait (beats_accepted >= target || case_done);
            if (case_done) break;
            #((0.3 + k * 2.9) * 1ns);
            pulse_link_reset(0.0, k == 2 ? 9 : 2 + k % 2);
            resets++;
          end
        end
      join
      pad_stream = 1'b0;
      note($sformatf("%0d link resets during the stationary stream", resets));
      read_register(REG_STATUS, value);
      if (value[LATE] !== 1'b0) fail("STATUS.late set after the stream");
      if (value[RUNNING] !== 1'b1) fail("a link reset stopped the block");
      read_register(REG_BLOCKS, value);
      if (value < 64'(case_blocks) || value > 64'(case_blocks + 1))
        fail($sformatf("BLOCKS %0d after %0d blocks of stimulus", value, case_blocks));
      read_register(REG_DROPS, value);
      if (value[31:0] !== 32'h0) fail("steering or report drops after the link resets");
      note($sformatf("%0d misaligned groups after the link resets", value[63:48]));
    end
    note("link reset sweep");
    link_reset_sweep(30);
  endtask

  // Beats in test mode, where the write side runs on clk
  task automatic send_beat_on_clk(input logic tuser, input logic tlast, input logic [95:0] tdata,
                                  output bit taken);
    logic ready;
    taken = 1'b0;
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = tuser;
    s_axis_tlast = tlast;
    s_axis_tdata = tdata;
    for (int waited = 0; waited < 100 && !taken; waited++) begin
      ready = s_axis_tready;
      @(posedge clk);
      if (ready === 1'b1 && rst_n && desp_rst_n) taken = 1'b1;
      else @(negedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic check_register_on_clk(input string name, input logic [23:0] address,
                                       input logic [63:0] expected);
    logic [63:0] value;
    bit taken;
    answers_pending++;
    send_beat_on_clk(1'b1, 1'b0, config_data(OP_READ, address, 64'h0), taken);
    if (!taken) begin
      answers_pending--;
      fail($sformatf("read of %s not taken in test mode", name));
      return;
    end
    wait_answer(name, value);
    check_value(name, value, expected);
  endtask

  // Rising clk edges from now until s_axis_tready is 1
  task automatic count_link_reopen(input string what, output int edges);
    edges = 0;
    while (s_axis_tready !== 1'b1 && edges < 100) begin
      @(posedge clk);
      edges++;
      #(0.1 * 1ns);
    end
    if (s_axis_tready !== 1'b1) fail($sformatf("s_axis_tready stayed low after the %s", what));
    note($sformatf("link open %0d clk edges after the %s", edges, what));
  endtask

  // Test scan_mode: with test_mode = 1 the write side runs on clk and both
  // resets reach their flops straight from the pins
  task automatic test_scan_mode();
    bit taken;
    int edges;
    watchdog_ns = 100.0e3;
    start_up(1'b0);
    check_register("ID in functional mode", REG_ID, ID_VALUE);

    // Enter test mode under both resets and stop desp_clk, which is unused now
    off_edge();
    rst_n = 1'b0;
    desp_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    test_mode = 1'b1;
    desp_stopped = 1'b1;
    repeat (3) @(negedge clk);
    #(1.3 * 1ns);
    rst_n = 1'b1;
    desp_rst_n = 1'b1;
    count_link_reopen("release of both resets in test mode", edges);
    if (edges > TEST_MODE_REOPEN_EDGES)
      fail($sformatf("link opened %0d edges after the reset release in test mode, limit %0d",
                     edges, TEST_MODE_REOPEN_EDGES));

    // The ingress works on clk alone
    send_beat_on_clk(1'b1, 1'b0, config_data(OP_WRITE, REG_BETA, 64'h5151), taken);
    if (!taken) fail("write not taken in test mode");
    check_register_on_clk("BETA written in test mode", REG_BETA, 64'h5151);

    // A link reset held past the handshake: the acknowledgement is already
    // up at release, so with the reset passed straight through the request
    // falls at the first edge. The core then withdraws the acknowledgement
    // through its two-stage synchronizer and one register, and the write side
    // sees that through its own two stages and registers tready.
    for (int k = 0; k < 3; k++) begin
      @(negedge clk);
      #((0.9 + k * 1.1) * 1ns);
      desp_rst_n = 1'b0;
      #(0.1 * 1ns);
      if (s_axis_tready !== 1'b0) fail("s_axis_tready did not fall with desp_rst_n in test mode");
      repeat (8 + 4 * k) @(negedge clk);
      #((1.7 + k * 0.6) * 1ns);
      desp_rst_n = 1'b1;
      count_link_reopen("link reset in test mode", edges);
      if (edges > TEST_MODE_LINK_EDGES)
        fail($sformatf("link opened %0d edges after the link reset in test mode, limit %0d",
                       edges, TEST_MODE_LINK_EDGES));
      send_beat_on_clk(1'b1, 1'b0, config_data(OP_WRITE, REG_FLOOR, 64'(3 + k)), taken);
      if (!taken) fail("write not taken after the link reset in test mode");
      check_register_on_clk("FLOOR after the link reset in test mode", REG_FLOOR, 64'(3 + k));
    end
    check_register_on_clk("BETA kept over the link resets", REG_BETA, 64'h5151);

    // Back to functional use under both resets
    off_edge();
    rst_n = 1'b0;
    desp_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    test_mode = 1'b0;
    desp_stopped = 1'b0;
    repeat (4) @(negedge desp_clk);
    pulse_core_reset(1.1, 2);
    off_edge();
    desp_rst_n = 1'b1;
    wait_link_ready("return to functional mode");
    check_register("BETA after the return to functional mode", REG_BETA, BETA_RESET);
    write_register(REG_BETA, 64'h6262);
    check_register("BETA written in functional mode", REG_BETA, 64'h6262);
    check_drops(16'd0, 16'd0, 16'd0, 16'd0);
  endtask

  // Test sequencer
  initial begin
    string name;
    int unsigned seed;
    #(0.01 * 1ns);
    if ($value$plusargs("test=%s", name)) test_name = name;
    if ($value$plusargs("seed=%d", seed)) random_state ^= {seed, seed};
    note($sformatf("test %s, clk period %0.3f ns, desp_clk period %0.3f ns",
                   test_name, clk_period, desp_period));
    case (test_name)
      "acquisition": test_acquisition();
      "tracking": test_tracking();
      "recovery": test_recovery();
      "idle": test_idle();
      "config": test_config();
      "modes": test_modes();
      "bist": test_bist();
      "backpressure": test_backpressure();
      "stream": test_stream();
      "resets": test_resets();
      "link_reset": test_link_reset();
      "scan_mode": test_scan_mode();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (100) @(posedge clk);
    if (answers_pending != 0) fail($sformatf("%0d reads never answered", answers_pending));
    if (report_position != 0) fail("a report was left unfinished");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    forever begin
      #(1000.0 * 1ns);
      if (now_ns() > watchdog_ns) begin
        $display("BENCH FAIL: watchdog at %0.0f ns in test %s", now_ns(), test_name);
        $display("  s_axis valid %0b ready %0b, m_axis valid %0b ready %0b, case %s word %0d, %0d egress beats in the case",
                 s_axis_tvalid, s_axis_tready, m_axis_tvalid, m_axis_tready, case_name, stim_index,
                 case_received);
        $finish;
      end
    end
  end

endmodule
