// Resolver testbench

module resolver_tb;

  parameter int MACS = 1;

  localparam int RECORD_WORDS = 29;
  localparam int MAX_SWEEPS = 32;
  localparam int BLOCK_CYCLES = (MACS == 2) ? 3157 : 4608;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  string vectors;
  int    errors = 0;
  int    fault = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Stimulus
  logic         running = 1'b0;
  logic         init_start = 1'b0;
  logic         init_done;
  logic         block_end = 1'b0;
  logic [3:0]   fast_shift;
  logic [3:0]   slow_shift;
  logic [31:0]  lock_on_threshold;
  logic [7:0]   lock_on_count;
  logic [31:0]  lock_off_threshold;
  logic [7:0]   lock_off_count;
  logic         steering_write = 1'b0;
  logic [9:0]   steering_address = '0;
  logic [63:0]  steering_data = '0;
  logic         published = 1'b0;
  logic         basis_slot = 1'b0;
  logic         basis_read;
  logic [5:0]   basis_address;
  logic [63:0]  basis_data;
  logic [15:0]  h11 = '0;
  logic [15:0]  h22 = '0;
  logic [15:0]  h12_re = '0;
  logic [15:0]  h12_im = '0;
  logic [7:0]   basis_exponent = '0;
  logic         det_low = 1'b0;
  logic         late_pulse = 1'b0;
  logic         report_valid;
  logic [703:0] report_data;
  logic         locked;
  logic [5:0]   fail;

  resolver #(.MACS(MACS)) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .running            (running),
    .init_start         (init_start),
    .init_done          (init_done),
    .block_end          (block_end),
    .fast_shift         (fast_shift),
    .slow_shift         (slow_shift),
    .lock_on_threshold  (lock_on_threshold),
    .lock_on_count      (lock_on_count),
    .lock_off_threshold (lock_off_threshold),
    .lock_off_count     (lock_off_count),
    .steering_write     (steering_write),
    .steering_address   (steering_address),
    .steering_data      (steering_data),
    .published          (published),
    .basis_slot         (basis_slot),
    .basis_read         (basis_read),
    .basis_address      (basis_address),
    .basis_data         (basis_data),
    .h11                (h11),
    .h22                (h22),
    .h12_re             (h12_re),
    .h12_im             (h12_im),
    .basis_exponent     (basis_exponent),
    .det_low            (det_low),
    .late_pulse         (late_pulse),
    .report_valid       (report_valid),
    .report_data        (report_data),
    .locked             (locked),
    .bist_active        (1'b0),
    .bist_enable        (1'b0),
    .bist_port_b        (1'b0),
    .bist_select        (1'b0),
    .bist_write         (1'b0),
    .bist_address       (8'd0),
    .bist_data          (1'b0),
    .bist_compare       (1'b0),
    .bist_expect        (1'b0),
    .bist_clear         (1'b0),
    .fail               (fail)
  );

  // Published memory of the tracker: a slot on every other cycle, data
  // three cycles after the read and a poison word in between
  logic [63:0] basis_memory [16];
  logic [2:0]  read_pipe;
  logic [5:0]  address_pipe [3];

  always @(posedge clk) begin
    basis_slot <= ~basis_slot;
    read_pipe <= {read_pipe[1:0], basis_read};
    address_pipe[0] <= basis_address;
    address_pipe[1] <= address_pipe[0];
    address_pipe[2] <= address_pipe[1];
    if (basis_read && !basis_slot) begin
      errors++;
      $display("ERROR: basis read outside a slot at cycle %0d", cycle);
    end
    if (basis_read && basis_address > 6'd15) begin
      errors++;
      $display("ERROR: basis read of word %0d", basis_address);
    end
  end

  assign basis_data = read_pipe[2] ? basis_memory[address_pipe[2][3:0]] : 64'hBAD0_BAD0_BAD0_BAD0;

  // Watch the report pulse
  int reports_seen = 0;
  logic report_valid_previous = 1'b0;
  always @(posedge clk) begin
    report_valid_previous <= report_valid;
    if (report_valid) reports_seen++;
    if (report_valid && report_valid_previous) begin
      errors++;
      $display("ERROR: report_valid longer than one cycle");
    end
  end

  logic [63:0] steering [1024];
  logic [63:0] sweeps [RECORD_WORDS * MAX_SWEEPS];
  logic [63:0] parameters [8];

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic load_steering();
    for (int k = 0; k < 1024; k++) begin
      steering_write = 1'b1;
      steering_address = 10'(k);
      steering_data = steering[k];
      step();
      steering_write = 1'b0;
      step(k % 3);
    end
    $display("[steering] 1024 words written");
  endtask

  task automatic initialize();
    int cycles = 0;
    init_start = 1'b1;
    step();
    init_start = 1'b0;
    while (!init_done) begin
      step();
      cycles++;
      if (cycles > 2000) begin
        errors++;
        $display("ERROR: init_done never rose");
        return;
      end
    end
    $display("[init] done after %0d cycles", cycles);
  endtask

  // Publish one record and run its sweep
  task automatic sweep(input int index, input int number);
    int base = RECORD_WORDS * index;
    int cycles = 0;
    logic [63:0] h;
    logic [63:0] extra;
    logic [703:0] expected;
    for (int i = 0; i < 16; i++) basis_memory[i] = sweeps[base + i];
    h = sweeps[base + 16];
    extra = sweeps[base + 17];
    for (int k = 0; k < 11; k++) expected[64 * k +: 64] = sweeps[base + 18 + k];
    if (extra[9]) begin
      late_pulse = 1'b1;
      step();
      late_pulse = 1'b0;
      step(5);
    end
    block_end = 1'b1;
    step();
    block_end = 1'b0;
    published = 1'b1;
    {h12_im, h12_re, h22, h11} = h;
    basis_exponent = extra[7:0];
    det_low = extra[8];
    while (!report_valid) begin
      step();
      cycles++;
      if (cycles > 20000) begin
        errors++;
        $display("ERROR: report %0d never came", number);
        return;
      end
    end
    if (fault != 0 && number == 2) expected[fault] = ~expected[fault];
    if (report_data !== expected) begin
      errors++;
      $display("ERROR: report %0d differs", number);
      for (int k = 0; k < 11; k++) begin
        if (report_data[64 * k +: 64] !== expected[64 * k +: 64]) begin
          $display("  beat %0d: got %h expected %h", k, report_data[64 * k +: 64], expected[64 * k +: 64]);
        end
      end
    end
    $display("[report %0d] %s, %0d cycles from block_end, flags %02h peaks %0d %0d",
             number, report_data[49] ? "tracking" : "acquisition", cycles,
             report_data[55:48], report_data[47:40], report_data[39:32]);
    if (cycles >= BLOCK_CYCLES) begin
      errors++;
      $display("ERROR: the sweep does not fit a block of %0d cycles", BLOCK_CYCLES);
    end

    // The root gate must close soon after the report
    step(4);
    if (dut.gate_enable) begin
      errors++;
      $display("ERROR: clock gate still open after the report");
    end
    if (dut.u_power_fast.memory_enable || dut.u_power_slow.memory_enable) begin
      errors++;
      $display("ERROR: memory enable left high in idle");
    end
    step(20);
  endtask

  initial begin
    int first_count;
    int second_count;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/resolver/vectors";
    void'($value$plusargs("fault=%d", fault));
    $readmemh({vectors, "/steering.hex"}, steering);
    $readmemh({vectors, "/sweeps.hex"}, sweeps);
    $readmemh({vectors, "/parameters.hex"}, parameters);
    if ($isunknown(parameters[7]) || $isunknown(steering[1023])) begin
      $display("BENCH FAIL: vectors missing in %s", vectors);
      $finish;
    end
    fast_shift = parameters[0][3:0];
    slow_shift = parameters[1][3:0];
    lock_on_threshold = parameters[2][31:0];
    lock_on_count = parameters[3][7:0];
    lock_off_threshold = parameters[4][31:0];
    lock_off_count = parameters[5][7:0];
    first_count = int'(parameters[6]);
    second_count = int'(parameters[7]);
    $display("[bench] MACS %0d, %0d + %0d sweeps", MACS, first_count, second_count);

    step(3);
    rst_n = 1'b1;
    step(3);

    load_steering();
    initialize();
    running = 1'b1;
    step(10);

    // A block end before the first publication starts nothing
    block_end = 1'b1;
    step();
    block_end = 1'b0;
    step(200);
    if (reports_seen != 0 || dut.gate_enable) begin
      errors++;
      $display("ERROR: the resolver ran before a basis was published");
    end

    for (int k = 0; k < first_count; k++) sweep(k, k);

    // Stop in the middle of a sweep: nothing is reported
    block_end = 1'b1;
    step();
    block_end = 1'b0;
    step(400);
    running = 1'b0;
    step(6000);
    if (reports_seen != first_count) begin
      errors++;
      $display("ERROR: an abandoned sweep was reported");
    end
    if (dut.gate_enable) begin
      errors++;
      $display("ERROR: clock gate open after the stop");
    end
    $display("[stop] sweep abandoned");

    // Start again from a fresh initialization
    published = 1'b0;
    initialize();
    running = 1'b1;
    step(10);
    for (int k = 0; k < second_count; k++) sweep(first_count + k, k);

    if (reports_seen != first_count + second_count) begin
      errors++;
      $display("ERROR: %0d reports seen", reports_seen);
    end
    if (fail != '0) begin
      errors++;
      $display("ERROR: fail flags %b without BIST", fail);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
