// Tracker unit test

module tracker_tb;

  parameter int LANES = 2;

  localparam int ENTRIES = 136;
  // Slots of ENTRIES / LANES + 4 cycles, one in LANES a cycle longer when
  // the entries do not divide evenly, as the covariance unit runs them
  localparam int SLOT = ENTRIES / LANES + 4;
  localparam int REMAINDER = ENTRIES % LANES;
  localparam int BLOCKS = 14;
  localparam int WORDS = 48;
  localparam int LATENCY = 4;

  // ---------------------------------------------------------------------------
  // Device under test

  logic                   clk;
  logic                   rst_n;
  logic                   running;
  logic                   init_start;
  logic                   block_end;
  logic [29:0]            dmax;
  logic [15:0]            beta;
  logic [4:0]             floor_shift;
  logic [LANES-1:0]       gather_request;
  logic [LANES-1:0][6:0]  gather_address;
  logic [LANES-1:0]       gather_grant;
  logic [LANES-1:0]       gather_valid;
  logic [LANES-1:0][63:0] gather_data;
  logic                   basis_read;
  logic [5:0]             basis_address;
  logic                   basis_slot;
  logic [63:0]            basis_data;
  logic                   published;
  logic [15:0]            h11;
  logic [15:0]            h22;
  logic [15:0]            h12_re;
  logic [15:0]            h12_im;
  logic [7:0]             basis_exponent;
  logic                   det_low;
  logic                   late_pulse;
  logic                   history;
  logic                   init_done;
  logic [1:0]             fail;

  tracker #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .running        (running),
    .init_start     (init_start),
    .block_end      (block_end),
    .dmax           (dmax),
    .beta           (beta),
    .floor_shift    (floor_shift),
    .gather_request (gather_request),
    .gather_address (gather_address),
    .gather_grant   (gather_grant),
    .gather_valid   (gather_valid),
    .gather_data    (gather_data),
    .basis_read     (basis_read),
    .basis_address  (basis_address),
    .basis_slot     (basis_slot),
    .basis_data     (basis_data),
    .published      (published),
    .h11            (h11),
    .h22            (h22),
    .h12_re         (h12_re),
    .h12_im         (h12_im),
    .basis_exponent (basis_exponent),
    .det_low        (det_low),
    .late_pulse     (late_pulse),
    .history        (history),
    .init_done      (init_done),
    .bist_active    (1'b0),
    .bist_enable    (1'b0),
    .bist_port_b    (1'b0),
    .bist_select    (1'b0),
    .bist_write     (1'b0),
    .bist_address   (8'd0),
    .bist_data      (1'b0),
    .bist_compare   (1'b0),
    .bist_expect    (1'b0),
    .bist_clear     (1'b0),
    .fail           (fail)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors

  logic [127:0] blocks [BLOCKS];
  logic [63:0]  entries [BLOCKS*ENTRIES];
  logic [63:0]  expected_words [BLOCKS*WORDS];
  logic [75:0]  expected_status [BLOCKS];
  string        vectors;
  string        corrupt;
  int           errors = 0;

  task automatic error(input string message);
    if (errors < 20) $display("ERROR %s", message);
    errors++;
  endtask

  function automatic int lane_first(int lane);
    return (ENTRIES * lane + LANES - 1) / LANES;
  endfunction

  // ---------------------------------------------------------------------------
  // Covariance store: grants in the spare cycles of each slot, or every cycle

  int          store_block = 0;
  logic        every_cycle = 1'b0;
  int          slot_counter = 0;
  int          slot_fraction = 0;
  int          slot_length = SLOT;
  logic [LANES-1:0] delay_valid [LATENCY];
  logic [63:0] delay_data [LATENCY][LANES];
  int          returns = 0;
  int          grants_in_slot [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      gather_grant[lane] = gather_request[lane]
        && (every_cycle || slot_counter >= lane_first(lane + 1) - lane_first(lane));
      gather_valid[lane] = delay_valid[LATENCY-1][lane];
      gather_data[lane] = delay_data[LATENCY-1][lane];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_counter == slot_length - 1) begin
      slot_counter <= 0;
      if (slot_fraction + REMAINDER >= LANES) begin
        slot_fraction <= slot_fraction + REMAINDER - LANES;
        slot_length <= SLOT + 1;
      end else begin
        slot_fraction <= slot_fraction + REMAINDER;
        slot_length <= SLOT;
      end
    end else begin
      slot_counter <= slot_counter + 1;
    end
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      delay_valid[stage] <= delay_valid[stage-1];
      delay_data[stage] <= delay_data[stage-1];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [63:0] value;
      value = entries[store_block * ENTRIES + lane_first(lane) + int'(gather_address[lane])];
      if (gather_grant[lane]) begin
        returns <= returns + 1;
        if (corrupt == "entry" && store_block == 2 && lane == 0 && gather_address[lane] == 7'd5) value[28] = !value[28];
        if (int'(gather_address[lane]) >= lane_first(lane + 1) - lane_first(lane)) begin
          error($sformatf("lane %0d address %0d out of range", lane, gather_address[lane]));
        end
      end
      delay_valid[0][lane] <= gather_grant[lane];
      delay_data[0][lane] <= value;
    end
  end

  // ---------------------------------------------------------------------------
  // Resolver side: reads on slot cycles, data three cycles later

  logic [63:0] image [WORDS];
  int          tick_count = 0;
  logic        last_slot;
  int          read_queue [$];
  logic        pending_valid [3];
  logic [5:0]  pending_address [3];
  logic [63:0] pending_expect [3];
  int          reads_checked = 0;
  int          random_reads = 0;
  logic        random_enabled = 1'b0;

  task automatic set_initial_image();
    for (int index = 0; index < WORDS; index++) image[index] = '0;
    image[0] = 64'h0000_0000_0000_4000;
    image[1] = 64'h0000_4000_0000_0000;
  endtask

  // One cycle: check returning reads, then drive the next read
  task automatic tick();
    @(negedge clk);
    tick_count++;
    if (basis_slot == last_slot) error("basis_slot does not alternate");
    last_slot = basis_slot;
    if (pending_valid[2]) begin
      reads_checked++;
      if (basis_data !== pending_expect[2]) begin
        error($sformatf("basis word %0d read %h, expected %h", pending_address[2], basis_data, pending_expect[2]));
      end
    end
    for (int stage = 2; stage > 0; stage--) begin
      pending_valid[stage] = pending_valid[stage-1];
      pending_address[stage] = pending_address[stage-1];
      pending_expect[stage] = pending_expect[stage-1];
    end
    pending_valid[0] = 1'b0;
    basis_read = 1'b0;
    if (basis_slot) begin
      if (read_queue.size() != 0) begin
        basis_read = 1'b1;
        basis_address = 6'(read_queue.pop_front());
      end else if (random_enabled && $urandom_range(0, 7) == 0) begin
        basis_read = 1'b1;
        basis_address = 6'($urandom_range(0, WORDS - 1));
        random_reads++;
      end
      if (basis_read) begin
        pending_valid[0] = 1'b1;
        pending_address[0] = basis_address;
        pending_expect[0] = image[basis_address];
      end
    end
  endtask

  task automatic wait_ticks(input int count);
    repeat (count) tick();
  endtask

  task automatic read_all_words();
    for (int index = 0; index < WORDS; index++) read_queue.push_back(index);
    while (read_queue.size() != 0) tick();
    wait_ticks(4);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence

  int  boundary_tick;
  int  finish_tick;
  int  gather_tick;
  int  period;
  int  worst_slots = 0;
  int  published_updates = 0;
  int  late_count = 0;
  logic busy_before;

  task automatic watch_update();
    if (busy_before && !dut.update_busy && finish_tick < 0) finish_tick = tick_count;
    if (dut.stage != 3'd2 && gather_tick < 0 && dut.update_busy && tick_count > boundary_tick + 2) begin
      gather_tick = tick_count;
    end
    busy_before = dut.update_busy;
  endtask

  task automatic boundary(input int block);
    logic [127:0] info;
    info = blocks[block];
    beta = info[91:76];
    floor_shift = info[75:71];
    dmax = info[70:41];
    if (corrupt == "dmax" && block == 4) dmax = dmax + 30'h0200_0000;
    every_cycle = info[92];

    // Assert block_end for one cycle, switching the store to this block.
    // Reads driven from the next cycle on see the new publication.
    block_end = 1'b1;
    if (info[39]) begin
      for (int index = 0; index < WORDS; index++) image[index] = expected_words[(block - 1) * WORDS + index];
    end
    @(posedge clk);
    store_block <= block;
    tick();
    block_end = 1'b0;
    if (late_pulse !== info[40]) error($sformatf("block %0d late_pulse %b, expected %b", block, late_pulse, info[40]));
    if (late_pulse) late_count++;
    if (!history) error("history not set after a boundary");

    // The tracker latches its parameters: change them after the start
    tick();
    beta = ~beta;
    floor_shift = ~floor_shift;
    dmax = ~dmax;
  endtask

  task automatic check_publication(input int update);
    logic [75:0] status;
    status = expected_status[update];
    published_updates++;
    if (!published) error("published not set");
    if ({det_low, basis_exponent, h11, h22, h12_re, h12_im} !== status[72:0]) begin
      error($sformatf("update %0d: det_low %b Eg %0d h %0d %0d %0d %0d, expected det_low %b Eg %0d h %0d %0d %0d %0d",
                      update, det_low, basis_exponent, $signed(h11), $signed(h22), $signed(h12_re), $signed(h12_im),
                      status[72], status[71:64], $signed(status[63:48]), $signed(status[47:32]),
                      $signed(status[31:16]), $signed(status[15:0])));
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors");
    if (!$value$plusargs("corrupt=%s", corrupt)) corrupt = "";
    $readmemh($sformatf("%s/blocks%0d.hex", vectors, LANES), blocks);
    $readmemh($sformatf("%s/entries%0d.hex", vectors, LANES), entries);
    $readmemh($sformatf("%s/expect%0d.hex", vectors, LANES), expected_words);
    $readmemh($sformatf("%s/status%0d.hex", vectors, LANES), expected_status);

    rst_n = 1'b0;
    running = 1'b0;
    init_start = 1'b0;
    block_end = 1'b0;
    dmax = '0;
    beta = '0;
    floor_shift = '0;
    basis_read = 1'b0;
    basis_address = '0;
    for (int stage = 0; stage < 3; stage++) pending_valid[stage] = 1'b0;
    for (int stage = 0; stage < LATENCY; stage++) delay_valid[stage] = '0;
    set_initial_image();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    last_slot = !basis_slot;
    @(negedge clk);
    last_slot = basis_slot;
    wait_ticks(3);

    // Initialization pass
    $display("== init, LANES = %0d", LANES);
    init_start = 1'b1;
    tick();
    init_start = 1'b0;
    begin
      int waited;
      waited = 0;
      while (!init_done) begin
        tick();
        waited++;
        if (waited > 1000) $fatal(1, "init_done not raised");
      end
      $display("  init done after %0d cycles", waited);
    end
    if (published || history || det_low) error("status not cleared by init");
    read_all_words();
    running = 1'b1;
    random_enabled = 1'b1;
    wait_ticks(20);

    // Blocks
    busy_before = 1'b0;
    for (int block = 0; block < BLOCKS; block++) begin
      logic [127:0] info;
      info = blocks[block];
      period = int'(info[127:96]);
      finish_tick = -1;
      gather_tick = -1;
      boundary_tick = tick_count;
      for (int cycle = 1; cycle < period; cycle++) begin
        tick();
        watch_update();
      end
      if (block > 0 && finish_tick >= 0) begin
        int cycles;
        int slot;
        cycles = finish_tick - boundary_tick;
        slot = cycles * LANES / (ENTRIES + 4 * LANES);
        $display("  update %0d: gather %0d cycles, finished after %0d cycles, in slot %0d (%s grants)",
                 block - 1, gather_tick - boundary_tick, cycles, slot,
                 blocks[block-1][92] ? "every-cycle" : "spare-cycle");
        if (!blocks[block-1][92] && slot > worst_slots) worst_slots = slot;
        if (slot >= 64) error("update did not finish within 64 slots");
      end
      boundary(block);
      if (info[39]) begin
        check_publication(block - 1);
        $display("  block %0d: published update %0d, Eg %0d, det_low %b", block, block - 1, basis_exponent, det_low);
        read_all_words();
      end else if (info[40]) begin
        $display("  block %0d: update %0d late, nothing published", block, block - 1);
      end else begin
        $display("  block %0d: started the first update", block);
      end
      finish_tick = -1;
    end

    // Publish the last update
    wait_ticks(64 * (SLOT + 1) - 300);
    block_end = 1'b1;
    dmax = 30'd1000;
    beta = 16'hE000;
    floor_shift = 5'd16;
    for (int index = 0; index < WORDS; index++) image[index] = expected_words[(BLOCKS - 1) * WORDS + index];
    tick();
    block_end = 1'b0;
    check_publication(BLOCKS - 1);
    read_all_words();

    // Stop in the middle of an update: everything is abandoned at once
    wait_ticks(300);
    running = 1'b0;
    tick();
    tick();
    if (gather_request != '0 || dut.update_busy) error("update not abandoned when running fell");
    if (!published) error("published lost when running fell");
    read_all_words();
    $display("  stop during an update checked");

    // A second init restores W = (e1, e2) and C = 0 in both memories
    random_enabled = 1'b0;
    init_start = 1'b1;
    tick();
    init_start = 1'b0;
    while (!init_done) tick();
    set_initial_image();
    if (published || history || det_low) error("status not cleared by the second init");
    read_all_words();
    $display("  second init checked");
    running = 1'b1;
    block_end = 1'b1;
    dmax = 30'd1000;
    beta = 16'hE000;
    floor_shift = 5'd16;
    tick();
    block_end = 1'b0;
    wait_ticks(64 * (SLOT + 1));
    block_end = 1'b1;
    tick();
    block_end = 1'b0;
    if (!published) error("no publication after the second init");
    if (init_done !== 1'b1) error("init_done not held");

    $display("  %0d updates published, %0d late, %0d basis reads checked (%0d random)",
             published_updates, late_count, reads_checked, random_reads);
    $display("  slowest update at the snapshot rate finished in slot %0d", worst_slots);
    if (late_count != 1) error("expected exactly one late update");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
