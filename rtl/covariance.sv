// Covariance accumulation

module covariance #(
  parameter int LANES = modbury_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   running,
  input  logic                   snapshot_valid,
  input  logic [383:0]           snapshot_data,
  output logic                   snapshot_take,

  output logic                   block_end,
  output logic [29:0]            dmax,

  input  logic [LANES-1:0]       gather_request,
  input  logic [LANES-1:0][6:0]  gather_address,
  output logic [LANES-1:0]       gather_grant,
  output logic [LANES-1:0]       gather_valid,
  output logic [LANES-1:0][63:0] gather_data,

  output logic                   lanes_busy,

  input  logic                   bist_active,
  input  logic                   bist_enable,
  input  logic                   bist_port_b,
  input  logic                   bist_select,
  input  logic                   bist_write,
  input  logic [7:0]             bist_address,
  input  logic                   bist_data,
  input  logic                   bist_compare,
  input  logic                   bist_expect,
  input  logic                   bist_clear,
  output logic [2*LANES-1:0]     fail
);

  localparam int ENTRIES = modbury_pkg::ENTRIES;
  localparam int SLOTS = modbury_pkg::SNAPSHOTS_PER_BLOCK;

  // Slot length. A fractional count lengthens REMAINDER slots in every LANES
  // by one cycle, so the average stays at ENTRIES / LANES + 4 (49, 49 and 50
  // cycles with three lanes).
  localparam int LONGEST = (ENTRIES + LANES - 1) / LANES;
  localparam int BASE_CYCLES = ENTRIES / LANES + 4;
  localparam int REMAINDER = ENTRIES % LANES;
  localparam int FRACTION_BITS = $clog2(2 * LANES);

  // Lane maxima are final five cycles after the last read of the longest lane
  localparam int PEAK_READY = LONGEST + 5;

  if (LANES < 2) begin : g_too_few_lanes
    $error("a lane addresses at most 128 entries");
  end

  if (BASE_CYCLES < LONGEST + 3) begin : g_slot_too_short
    $error("a slot must cover the lane pipeline");
  end

  logic                     start;
  logic                     slot_active;
  logic [6:0]               slot_cycle;
  logic                     slot_long;
  logic                     slot_end;
  logic [5:0]               slot_index;
  logic                     slot_start;
  logic                     slot_first;
  logic                     slot_last;
  logic                     bank;
  logic [FRACTION_BITS-1:0] fraction;
  logic [FRACTION_BITS-1:0] fraction_sum;
  logic                     next_long;
  logic                     finishing;
  logic [6:0]               finish_count;
  logic [383:0]             snapshot;

  logic [LANES-1:0][29:0]   lane_max;
  logic [LANES-1:0]         lane_busy;
  logic [29:0]              block_max;

  // Start a slot once the previous one has run its length
  assign slot_end = slot_active && slot_cycle == (slot_long ? 7'(BASE_CYCLES) : 7'(BASE_CYCLES - 1));
  assign start = running && snapshot_valid && (!slot_active || slot_end);
  assign snapshot_take = start;

  assign fraction_sum = fraction + FRACTION_BITS'(REMAINDER);
  assign next_long = fraction_sum >= FRACTION_BITS'(LANES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_cycle <= '0;
      slot_long <= 1'b0;
      slot_index <= '0;
      slot_start <= 1'b0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      fraction <= '0;
    end else if (!running) begin
      slot_active <= 1'b0;
      slot_index <= '0;
      slot_start <= 1'b0;
      fraction <= '0;
    end else if (start) begin
      slot_active <= 1'b1;
      slot_cycle <= '0;
      slot_long <= next_long;
      slot_index <= slot_index + 6'd1;
      slot_start <= 1'b1;
      slot_first <= slot_index == 6'd0;
      slot_last <= slot_index == 6'(SLOTS - 1);
      fraction <= next_long ? fraction_sum - FRACTION_BITS'(LANES) : fraction_sum;
    end else begin
      slot_start <= 1'b0;
      if (slot_end) begin
        slot_active <= 1'b0;
      end else if (slot_active) begin
        slot_cycle <= slot_cycle + 7'd1;
      end
    end
  end

  // Copy the snapshot at the take, since the ingress refills its hold buffer
  // in the next cycle
  always_ff @(posedge clk) begin
    if (start) snapshot <= snapshot_data;
  end

  // Toggle the bank as the last slot of a block ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 1'b0;
    end else if (running && slot_end && slot_last) begin
      bank <= !bank;
    end
  end

  // Count out the last slot until every lane maximum is final
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      finish_count <= '0;
      block_end <= 1'b0;
    end else if (!running) begin
      finishing <= 1'b0;
      block_end <= 1'b0;
    end else begin
      block_end <= finishing && finish_count == 7'(PEAK_READY);
      if (start && slot_index == 6'(SLOTS - 1)) begin
        finishing <= 1'b1;
        finish_count <= '0;
      end else if (finishing) begin
        finishing <= finish_count != 7'(PEAK_READY);
        finish_count <= finish_count + 7'd1;
      end
    end
  end

  // Take the largest diagonal entry over the lanes
  always_comb begin
    block_max = lane_max[0];
    for (int k = 1; k < LANES; k++) begin
      if (lane_max[k] > block_max) block_max = lane_max[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmax <= '0;
    end else if (finishing && finish_count == 7'(PEAK_READY)) begin
      dmax <= block_max;
    end
  end

  // Lanes, named u_lane0 and u_lane1 for the memory BIST order
  cov_lane #(
    .LANE (0),
    .LANES(LANES)
  ) u_lane0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .running       (running),
    .slot_start    (slot_start),
    .slot_first    (slot_first),
    .slot_last     (slot_last),
    .slot_bank     (bank),
    .snapshot      (snapshot),
    .gather_bank   (!bank),
    .gather_request(gather_request[0]),
    .gather_address(gather_address[0]),
    .gather_grant  (gather_grant[0]),
    .gather_valid  (gather_valid[0]),
    .gather_data   (gather_data[0]),
    .diagonal_max  (lane_max[0]),
    .busy          (lane_busy[0]),
    .bist_active   (bist_active),
    .bist_enable   (bist_enable),
    .bist_port_b   (bist_port_b),
    .bist_select   (bist_select),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .fail          (fail[1:0])
  );

  cov_lane #(
    .LANE (1),
    .LANES(LANES)
  ) u_lane1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .running       (running),
    .slot_start    (slot_start),
    .slot_first    (slot_first),
    .slot_last     (slot_last),
    .slot_bank     (bank),
    .snapshot      (snapshot),
    .gather_bank   (!bank),
    .gather_request(gather_request[1]),
    .gather_address(gather_address[1]),
    .gather_grant  (gather_grant[1]),
    .gather_valid  (gather_valid[1]),
    .gather_data   (gather_data[1]),
    .diagonal_max  (lane_max[1]),
    .busy          (lane_busy[1]),
    .bist_active   (bist_active),
    .bist_enable   (bist_enable),
    .bist_port_b   (bist_port_b),
    .bist_select   (bist_select),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .fail          (fail[3:2])
  );

  for (genvar k = 2; k < LANES; k++) begin : g_lane
    cov_lane #(
      .LANE (k),
      .LANES(LANES)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .running       (running),
      .slot_start    (slot_start),
      .slot_first    (slot_first),
      .slot_last     (slot_last),
      .slot_bank     (bank),
      .snapshot      (snapshot),
      .gather_bank   (!bank),
      .gather_request(gather_request[k]),
      .gather_address(gather_address[k]),
      .gather_grant  (gather_grant[k]),
      .gather_valid  (gather_valid[k]),
      .gather_data   (gather_data[k]),
      .diagonal_max  (lane_max[k]),
      .busy          (lane_busy[k]),
      .bist_active   (bist_active),
      .bist_enable   (bist_enable),
      .bist_port_b   (bist_port_b),
      .bist_select   (bist_select),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_compare  (bist_compare),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .fail          (fail[2*k+1:2*k])
    );
  end

  assign lanes_busy = |lane_busy;

endmodule
