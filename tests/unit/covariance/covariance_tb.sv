// Covariance unit testbench

`timescale 1ns / 1ps

module covariance_tb;

  parameter int LANES = 2;

  localparam int ENTRIES = 136;
  localparam int SLOTS = 64;
  localparam int PARTIAL = 23;
  localparam int STREAM = 3 * SLOTS + PARTIAL;
  localparam int LONGEST = (ENTRIES + LANES - 1) / LANES;
  localparam int GATHER_LATENCY = 4;
  localparam int BLOCK_END_DELAY = LONGEST + 7;
  localparam int STOP_CYCLES = 300;
  localparam int TIMEOUT = 80000;

  localparam int IDLE = -1;
  localparam int HAMMER = -2;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   running = 1'b0;
  logic                   snapshot_valid = 1'b0;
  logic [383:0]           snapshot_data = '0;
  logic                   snapshot_take;
  logic                   block_end;
  logic [29:0]            dmax;
  logic [LANES-1:0]       gather_request = '0;
  logic [LANES-1:0][6:0]  gather_address = '0;
  logic [LANES-1:0]       gather_grant;
  logic [LANES-1:0]       gather_valid;
  logic [LANES-1:0][63:0] gather_data;
  logic                   lanes_busy;
  logic [2*LANES-1:0]     fail;

  always #5 clk = !clk;

  covariance #(
    .LANES(LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .running       (running),
    .snapshot_valid(snapshot_valid),
    .snapshot_data (snapshot_data),
    .snapshot_take (snapshot_take),
    .block_end     (block_end),
    .dmax          (dmax),
    .gather_request(gather_request),
    .gather_address(gather_address),
    .gather_grant  (gather_grant),
    .gather_valid  (gather_valid),
    .gather_data   (gather_data),
    .lanes_busy    (lanes_busy),
    .bist_active   (1'b0),
    .bist_enable   (1'b0),
    .bist_port_b   (1'b0),
    .bist_select   (1'b0),
    .bist_write    (1'b0),
    .bist_address  (8'd0),
    .bist_data     (1'b0),
    .bist_compare  (1'b0),
    .bist_expect   (1'b0),
    .bist_clear    (1'b0),
    .fail          (fail)
  );

  logic [383:0] snapshots [STREAM];
  logic [63:0]  entries [3 * ENTRIES];
  logic [31:0]  peaks [3];

  // Fault injection, each must make the bench fail
  string corrupt;
  string vectors;
  int latency_bonus;
  int grant_bonus;
  int slot_bonus;
  int block_end_bonus;

  int cycle;
  int errors;
  int phase;
  int feed;
  int feed_limit;
  int gap;
  int run_slots;
  int slot_in_block;
  int slot_end_cycle;
  int block_end_expected;
  int blocks_done;
  int stop_count;
  int partial_take;
  int drain;

  int window_start;
  int window_end;
  int window_length;
  logic window_first;
  int window_grants [LANES];
  int windows_checked;

  int gather_block [LANES];
  int gather_next [LANES];
  int gather_checked [LANES];
  // Reads in flight per lane, as ring buffers
  int flight_address [LANES][8];
  int flight_cycle [LANES][8];
  int flight_block [LANES][8];
  int flight_head [LANES];
  int flight_count [LANES];
  int gathers_checked;

  function automatic int lane_first(int lane);
    return (ENTRIES * lane + LANES - 1) / LANES;
  endfunction

  function automatic int lane_count(int lane);
    return lane_first(lane + 1) - lane_first(lane);
  endfunction

  // Slot p of a run holds the entries that raise the running share past a whole entry
  function automatic int slot_length(int p);
    int phase_index;
    phase_index = p % LANES;
    return 4 + (ENTRIES * (phase_index + 1)) / LANES - (ENTRIES * phase_index) / LANES;
  endfunction

  task automatic error(string message);
    $display("[%0d] ERROR %s", cycle, message);
    errors++;
  endtask

  // Drive the inputs of one cycle
  task automatic drive();
    running = phase == 1 || phase == 3;
    snapshot_valid = gap == 0 && feed < feed_limit;
    snapshot_data = feed < STREAM ? snapshots[feed] : '0;
    for (int k = 0; k < LANES; k++) begin
      if (gather_block[k] == HAMMER) begin
        gather_request[k] = 1'b1;
        gather_address[k] = 7'($urandom_range(lane_count(k) - 1));
      end else if (gather_block[k] >= 0) begin
        gather_request[k] = gather_next[k] < lane_count(k) && $urandom_range(7) != 0;
        gather_address[k] = 7'(gather_next[k]);
      end else begin
        gather_request[k] = 1'b0;
        gather_address[k] = 7'($urandom_range(127));
      end
    end
  endtask

  // Check the slot timing and feed the next snapshot
  task automatic observe_take();
    int length;
    if (snapshot_take && !(running && snapshot_valid)) error("take without a valid snapshot while running");
    if (running && snapshot_valid && cycle >= slot_end_cycle && !snapshot_take) error("snapshot not taken at the end of the slot");
    if (!snapshot_take) begin
      if (gap > 0) gap--;
      return;
    end
    if (cycle < slot_end_cycle) error($sformatf("take %0d cycles before the end of the slot", slot_end_cycle - cycle));
    length = slot_length(run_slots) + slot_bonus;
    slot_end_cycle = cycle + length;
    run_slots++;

    // Count the grants of a whole slot while the gather hammers the port
    if (gather_block[0] == HAMMER) begin
      window_start = cycle + 1;
      window_end = cycle + length;
      window_length = length;
      window_first = slot_in_block == 0;
      for (int k = 0; k < LANES; k++) window_grants[k] = 0;
    end

    if (slot_in_block == SLOTS - 1) block_end_expected = cycle + BLOCK_END_DELAY + block_end_bonus;
    slot_in_block = (slot_in_block + 1) % SLOTS;
    if (feed == 2 * SLOTS + PARTIAL - 1) partial_take = cycle;
    feed++;
    gap = $urandom_range(5) == 0 ? $urandom_range(150) : 0;
  endtask

  task automatic observe_block_end();
    int block;
    logic due;
    due = block_end_expected >= 0 && cycle == block_end_expected;
    if (due) begin
      if (!block_end) error("block_end missing");
      block_end_expected = -1;
    end
    if (!block_end) return;
    if (!due || blocks_done >= 3) begin
      error("unexpected block_end");
      return;
    end
    block = blocks_done;
    blocks_done++;
    if (dmax != peaks[block][29:0]) error($sformatf("block %0d dmax %0d, expected %0d", block, dmax, peaks[block]));
    else $display("[%0d] block %0d ended, dmax %0d ok", cycle, block, dmax);
    window_end = -1;
    for (int k = 0; k < LANES; k++) begin
      if (gather_block[k] >= 0) error($sformatf("lane %0d gather of block %0d not finished", k, gather_block[k]));
      gather_block[k] = block;
      gather_next[k] = 0;
      gather_checked[k] = 0;
    end
  endtask

  task automatic observe_gather();
    for (int k = 0; k < LANES; k++) begin
      if (gather_grant[k]) begin
        if (!gather_request[k]) error($sformatf("lane %0d grant without request", k));
        if (flight_count[k] == 8) begin
          error($sformatf("lane %0d has too many gather reads in flight", k));
        end else begin
          int tail;
          tail = (flight_head[k] + flight_count[k]) % 8;
          flight_address[k][tail] = int'(gather_address[k]);
          flight_cycle[k][tail] = cycle;
          flight_block[k][tail] = gather_block[k];
          flight_count[k]++;
        end
        if (gather_block[k] >= 0) gather_next[k]++;
        if (cycle >= window_start && cycle <= window_end) window_grants[k]++;
      end

      if (gather_valid[k]) begin
        if (flight_count[k] == 0) begin
          error($sformatf("lane %0d gather data without a grant", k));
        end else begin
          int address;
          int granted;
          int block;
          address = flight_address[k][flight_head[k]];
          granted = flight_cycle[k][flight_head[k]];
          block = flight_block[k][flight_head[k]];
          flight_head[k] = (flight_head[k] + 1) % 8;
          flight_count[k]--;
          if (cycle - granted != GATHER_LATENCY + latency_bonus) begin
            error($sformatf("lane %0d gather latency %0d", k, cycle - granted));
          end
          if (block >= 0) begin
            logic [63:0] expected;
            expected = entries[block * ENTRIES + lane_first(k) + address];
            if (gather_data[k] !== expected) begin
              error($sformatf("block %0d lane %0d entry %0d: %h, expected %h", block, k, address, gather_data[k], expected));
            end
            gather_checked[k]++;
            gathers_checked++;
            if (gather_checked[k] == lane_count(k)) begin
              $display("[%0d] block %0d lane %0d: %0d entries gathered", cycle, block, k, lane_count(k));
              gather_block[k] = IDLE;
            end
          end
        end
      end else if (flight_count[k] > 0 && cycle - flight_cycle[k][flight_head[k]] > GATHER_LATENCY + latency_bonus) begin
        error($sformatf("lane %0d gather data missing", k));
        flight_head[k] = (flight_head[k] + 1) % 8;
        flight_count[k]--;
      end
    end

    // Every lane must take the hammered request in each of its spare cycles
    if (cycle == window_end) begin
      for (int k = 0; k < LANES; k++) begin
        int expected;
        expected = (window_first ? window_length : window_length - lane_count(k)) + grant_bonus;
        if (window_grants[k] != expected) begin
          error($sformatf("lane %0d took %0d gather reads in a slot of %0d cycles, expected %0d", k, window_grants[k], window_length, expected));
        end
      end
      windows_checked++;
      window_end = -1;
    end
  endtask

  // Step the scenario: A, B and a partial block, a stop, then C
  task automatic advance_phase();
    case (phase)
      1: begin
        if (partial_take >= 0 && cycle == partial_take + 30) begin
          $display("[%0d] run dropped in slot %0d of the partial block", cycle, PARTIAL);
          phase = 2;
          stop_count = 0;
          feed_limit = STREAM;
        end
      end
      2: begin
        if (snapshot_take) error("take while stopped");
        stop_count++;
        run_slots = 0;
        slot_in_block = 0;
        slot_end_cycle = 0;
        block_end_expected = -1;
        if (stop_count == STOP_CYCLES) begin
          $display("[%0d] run restarted", cycle);
          phase = 3;
        end
      end
      3: begin
        logic gathered;
        gathered = blocks_done == 3;
        for (int k = 0; k < LANES; k++) begin
          if (gather_block[k] != IDLE || flight_count[k] != 0) gathered = 1'b0;
        end
        if (gathered) begin
          phase = 4;
          drain = 0;
        end
      end
      default: begin
        drain++;
      end
    endcase
  endtask

  initial begin
    if (!$value$plusargs("corrupt=%s", corrupt)) corrupt = "";
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "vectors";
    $readmemh({vectors, "/snapshots.hex"}, snapshots);
    $readmemh({vectors, "/entries.hex"}, entries);
    $readmemh({vectors, "/dmax.hex"}, peaks);
    if (corrupt == "entry") entries[ENTRIES + 77][0] = !entries[ENTRIES + 77][0];
    if (corrupt == "dmax") peaks[0] = peaks[0] + 1;
    latency_bonus = corrupt == "latency" ? 1 : 0;
    grant_bonus = corrupt == "grants" ? 1 : 0;
    slot_bonus = corrupt == "throughput" ? 1 : 0;
    block_end_bonus = corrupt == "block_end" ? 1 : 0;
    if (corrupt != "") $display("injected fault: %s", corrupt);
    $display("LANES %0d, slot lengths %0d and %0d, gather latency %0d", LANES, slot_length(0), slot_length(LANES - 1), GATHER_LATENCY);

    cycle = 0;
    errors = 0;
    phase = 0;
    feed = 0;
    feed_limit = 2 * SLOTS + PARTIAL;
    gap = 0;
    run_slots = 0;
    slot_in_block = 0;
    slot_end_cycle = 0;
    block_end_expected = -1;
    blocks_done = 0;
    partial_take = -1;
    window_start = -1;
    window_end = -1;
    windows_checked = 0;
    gathers_checked = 0;
    for (int k = 0; k < LANES; k++) begin
      gather_block[k] = HAMMER;
      gather_next[k] = 0;
      gather_checked[k] = 0;
      flight_head[k] = 0;
      flight_count[k] = 0;
    end

    // Reset
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (5) @(posedge clk);
    phase = 1;

    // Drive at the start of each cycle, observe once the inputs have settled
    while (phase != 4 || drain < 20) begin
      @(posedge clk);
      cycle++;
      #1;
      drive();
      #1;
      observe_gather();
      observe_take();
      observe_block_end();
      advance_phase();
      if (cycle > TIMEOUT) begin
        error("timeout");
        break;
      end
    end

    // Every lane gate must be off once idle
    if (lanes_busy) error("lanes still busy when idle");
    if (fail != '0) error("fail flag set without BIST");
    if (blocks_done != 3) error($sformatf("%0d blocks ended, expected 3", blocks_done));
    $display("%0d cycles, %0d blocks, %0d slots with grant counts checked, %0d gather reads checked",
             cycle, blocks_done, windows_checked, gathers_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL, %0d errors", errors);
    $finish;
  end

endmodule
