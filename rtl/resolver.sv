// Modbury-SST resolver

module resolver
  import modbury_pkg::*;
#(
  parameter int MACS = (LANES == 3) ? 2 : 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         running,
  input  logic         init_start,
  output logic         init_done,
  input  logic         block_end,

  input  logic [3:0]   fast_shift,
  input  logic [3:0]   slow_shift,
  input  logic [31:0]  lock_on_threshold,
  input  logic [7:0]   lock_on_count,
  input  logic [31:0]  lock_off_threshold,
  input  logic [7:0]   lock_off_count,

  input  logic         steering_write,
  input  logic [9:0]   steering_address,
  input  logic [63:0]  steering_data,

  input  logic         published,
  input  logic         basis_slot,
  output logic         basis_read,
  output logic [5:0]   basis_address,
  input  logic [63:0]  basis_data,
  input  logic [15:0]  h11,
  input  logic [15:0]  h22,
  input  logic [15:0]  h12_re,
  input  logic [15:0]  h12_im,
  input  logic [7:0]   basis_exponent,
  input  logic         det_low,
  input  logic         late_pulse,

  output logic         report_valid,
  output logic [703:0] report_data,
  output logic         locked,

  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_port_b,
  input  logic         bist_select,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [5:0]   fail
);

  // Sweep sizes in groups of MACS bins
  localparam int WINDOW_GROUPS = 16 / MACS;
  localparam int HALF_GROUPS = 128 / MACS;

  // Back-end schedule: bin j of a group starts at step 6 j
  localparam int LAST_OFFSET = 6 * (MACS - 1);
  localparam logic [4:0] COMMIT_STEP = 5'(LAST_OFFSET + 11);
  localparam logic [4:0] END_STEP = 5'(LAST_OFFSET + 12);

  // Multiplier operations, shifts and result tags
  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_ADD = 2'd1;
  localparam logic [1:0] OP_SUB = 2'd2;

  localparam logic [2:0] SHIFT_0 = 3'd0;
  localparam logic [2:0] SHIFT_1 = 3'd1;
  localparam logic [2:0] SHIFT_17 = 3'd2;
  localparam logic [2:0] SHIFT_18 = 3'd3;
  localparam logic [2:0] SHIFT_34 = 3'd4;

  localparam logic [3:0] TAG_NONE = 4'd0;
  localparam logic [3:0] TAG_T0 = 4'd1;
  localparam logic [3:0] TAG_T1 = 4'd2;
  localparam logic [3:0] TAG_T2 = 4'd3;
  localparam logic [3:0] TAG_T3 = 4'd4;
  localparam logic [3:0] TAG_DEN = 4'd5;
  localparam logic [3:0] TAG_NUM_D = 4'd6;
  localparam logic [3:0] TAG_NUM_M = 4'd7;
  localparam logic [3:0] TAG_WRE = 4'd8;
  localparam logic [3:0] TAG_WIM = 4'd9;

  // Operand sources: q bank 0-7, h 8-11, temporary low and high chunks
  // 12-15 and 16-19, basis parts 20-23
  localparam logic [4:0] Q0 = 5'd0;
  localparam logic [4:0] Q1 = 5'd1;
  localparam logic [4:0] Q2 = 5'd2;
  localparam logic [4:0] Q3 = 5'd3;
  localparam logic [4:0] Q4 = 5'd4;
  localparam logic [4:0] Q5 = 5'd5;
  localparam logic [4:0] Q6 = 5'd6;
  localparam logic [4:0] Q7 = 5'd7;
  localparam logic [4:0] H11 = 5'd8;
  localparam logic [4:0] H22 = 5'd9;
  localparam logic [4:0] H12R = 5'd10;
  localparam logic [4:0] H12I = 5'd11;
  localparam logic [4:0] TL0 = 5'd12;
  localparam logic [4:0] TL1 = 5'd13;
  localparam logic [4:0] TL2 = 5'd14;
  localparam logic [4:0] TL3 = 5'd15;
  localparam logic [4:0] TH0 = 5'd16;
  localparam logic [4:0] TH1 = 5'd17;
  localparam logic [4:0] TH2 = 5'd18;
  localparam logic [4:0] TH3 = 5'd19;
  localparam logic [4:0] W0 = 5'd20;
  localparam logic [4:0] W1 = 5'd21;
  localparam logic [4:0] W2 = 5'd22;
  localparam logic [4:0] W3 = 5'd23;

  localparam logic [5:0] PROGRAM_STEPS = 6'd47;

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    SWEEP,
    REPROJECT,
    SOLVE,
    LOCK,
    REPORT
  } state_t;

  typedef struct packed {
    logic       valid;
    logic [4:0] a;
    logic [4:0] b;
    logic [1:0] operation;
    logic [2:0] shift;
    logic [3:0] tag;
    logic       wait_divider;
  } micro_t;

  localparam logic [1:0] TARGET_NONE = 2'd0;
  localparam logic [1:0] TARGET_D = 2'd1;
  localparam logic [1:0] TARGET_M = 2'd2;
  localparam logic [1:0] TARGET_SUM = 2'd3;

  localparam logic [1:0] QUOTIENT_D = 2'd0;
  localparam logic [1:0] QUOTIENT_M = 2'd1;
  localparam logic [1:0] QUOTIENT_SPLIT = 2'd2;

  // Free-running control
  logic         gated_clk;
  logic         gate_enable;
  logic [1:0]   block_request;
  logic         init_request;
  logic         steering_pending;
  logic [9:0]   steering_address_hold;
  logic [63:0]  steering_data_hold;
  logic         late_seen;
  logic         init_finish;
  logic         busy;

  // Main state
  state_t       state;
  logic         flush;
  logic [7:0]   init_count;

  // Sweep context
  logic         sweep_tracking;
  logic         sweep_mirrored;
  logic         sweep_det_low;
  logic         sweep_late;
  logic [7:0]   exponent;
  logic [7:0]   sweep_start_d;
  logic [7:0]   sweep_start_m;

  // Bins that the previous sweep covered: its kind, its half in acquisition
  // and its windows in tracking
  logic         cover_tracking;
  logic         cover_mirrored;
  logic [7:0]   cover_start_d;
  logic [7:0]   cover_start_m;
  logic         bin_fresh;

  // State kept between reports
  logic [7:0]   peak_d;
  logic [7:0]   peak_m;
  logic [31:0]  psd;
  logic [7:0]   lock_count;
  logic         acquire_mirrored;
  logic [31:0]  report_number;
  logic [31:0]  smooth_d;
  logic [31:0]  smooth_m;
  logic [15:0]  split;
  logic [15:0]  weight_re [16];
  logic [15:0]  weight_im [16];

  // Basis and steering reads
  logic         stream_active;
  logic         reproject;
  logic         read_armed;
  logic [3:0]   word;
  logic [7:0]   issue_bin;
  logic         issue_half;
  logic         issue_first;
  logic [7:0]   half_groups;
  logic         second_pending;
  logic [7:0]   second_start;
  logic [7:0]   group_base;
  logic         group_half;
  logic         group_first;
  logic         group_last;
  logic         group_final;
  logic [3:0]   tag_valid;
  logic [3:0]   tag_word [4];
  logic [3:0]   tag_lanes;
  logic         late_read;
  logic [1:0]   late_read_memory;
  logic [7:0]   late_read_bin;
  logic [63:0]  basis_hold;
  logic [7:0]   start_d;
  logic [7:0]   start_m;
  logic         issue_read;
  logic         group_issued;
  logic         start_sweep;
  logic         start_reproject;

  // Memories
  logic [3:0]   steer_read;
  logic [3:0]   steer_write;
  logic [7:0]   steer_address;
  logic [63:0]  steer_read_data [4];
  logic [63:0]  steer_word;
  logic         fast_read;
  logic         fast_write;
  logic         slow_read;
  logic         slow_write;
  logic [7:0]   fast_address;
  logic [7:0]   slow_address;
  logic [31:0]  power_write_data;
  logic [31:0]  fast_read_data;
  logic [31:0]  slow_read_data;

  // Projection lanes
  logic [63:0]  lane_q [MACS];
  logic [MACS-1:0] lane_done;
  logic [63:0]  q_direct_hold;
  logic [15:0]  q_bank [8];
  logic         to_lanes;

  // Back-end
  logic         backend_active;
  logic [4:0]   backend_step;
  logic [7:0]   best_bin;
  logic [30:0]  best_fast;
  logic [31:0]  best_slow;
  logic         take_slow;
  logic [30:0]  fast_new;
  logic         fast_greater;
  logic [30:0]  power;

  // Multiplier
  logic         multiply_issue;
  logic [17:0]  multiply_a;
  logic [17:0]  multiply_b;
  logic [1:0]   multiply_operation;
  logic [2:0]   multiply_shift;
  logic [3:0]   multiply_tag;
  logic [65:0]  accumulator;
  logic         result_valid;
  logic [3:0]   result_tag;
  logic [33:0]  temporary [4];

  // Solver
  logic [5:0]   program_counter;
  micro_t       micro;
  logic         program_issue;
  logic         weights_phase;
  logic [3:0]   weight_element;
  logic [2:0]   weight_op;
  logic         weight_ready;
  logic         weight_request;
  logic         weight_issue;
  logic [3:0]   weight_store;
  logic         weights_issued;
  logic         weights_done;
  logic         divided_d;
  logic         split_done;

  // Divider and smoother
  logic         divide_load;
  logic         divide_start;
  logic [65:0]  divide_denominator;
  logic [50:0]  divide_numerator;
  logic [8:0]   divide_exponent;
  logic         divide_done;
  logic [31:0]  quotient;
  logic [1:0]   quotient_target;
  logic         smooth_valid;
  logic         smooth_add;
  logic [31:0]  smooth_sample;
  logic [31:0]  smooth_average;
  logic [3:0]   smooth_shift;
  logic [33:0]  smooth_total;
  logic [31:0]  smooth_result;
  logic [1:0]   smooth_target [1:2];
  logic         sum_request;

  // Lock detector
  logic [31:0]  lock_threshold;
  logic         lock_not_below;
  logic         lock_compare;

  // Capture requests on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_request <= '0;
      init_request <= 1'b0;
      steering_pending <= 1'b0;
      late_seen <= 1'b0;
      init_done <= 1'b0;
      gate_enable <= 1'b0;
    end else begin
      block_request <= {block_request[0], block_end & running};
      init_request <= init_start;
      steering_pending <= steering_write;
      if (init_start) late_seen <= 1'b0;
      else if (late_pulse) late_seen <= 1'b1;
      if (init_start) init_done <= 1'b0;
      else if (init_finish) init_done <= 1'b1;
      gate_enable <= block_end | (|block_request) | init_start | init_request
                   | steering_write | steering_pending | busy;
    end
  end

  always_ff @(posedge clk) begin
    if (steering_write) begin
      steering_address_hold <= steering_address;
      steering_data_hold <= steering_data;
    end
  end

  // Open the root gate for a sweep, the init pass, a steering write or BIST.
  // The enable stays on for one cycle after the unit goes idle, so that the
  // memory enables and the report pulse fall before the clock stops.
  clock_gate u_cg (
    .clk         (clk),
    .enable      (gate_enable | bist_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign busy = state != IDLE || report_valid;
  assign flush = state == IDLE || state == INIT;
  assign init_finish = state == INIT && init_count == 8'hFF;
  assign to_lanes = state == SWEEP || state == REPROJECT;
  assign start_sweep = state == IDLE && block_request[1] && published && running && !init_request;
  assign start_reproject = state == SWEEP && backend_active && backend_step == END_STEP && group_final;

  // Place the tracking windows
  always_comb begin
    start_d = (peak_d < 8'd8) ? 8'd0 : ((peak_d > 8'd120) ? 8'd112 : peak_d - 8'd8);
    start_m = (peak_m < 8'd136) ? 8'd128 : ((peak_m > 8'd248) ? 8'd240 : peak_m - 8'd8);
  end

  // Sequence the sweep
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      init_count <= '0;
      report_valid <= 1'b0;
    end else if (init_request) begin
      state <= INIT;
      init_count <= '0;
      report_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_sweep) state <= SWEEP;
        end

        INIT: begin
          init_count <= init_count + 8'd1;
          if (init_finish) state <= IDLE;
        end

        SWEEP: begin
          if (!running) state <= IDLE;
          else if (start_reproject) state <= REPROJECT;
        end

        REPROJECT: begin
          if (!running) state <= IDLE;
          else if (lane_done[MACS-1] && group_final) state <= SOLVE;
        end

        SOLVE: begin
          if (!running) state <= IDLE;
          else if (weights_done && split_done) state <= LOCK;
        end

        LOCK: begin
          if (!running) begin
            state <= IDLE;
          end else begin
            state <= REPORT;
            report_valid <= 1'b1;
          end
        end

        REPORT: begin
          state <= IDLE;
          report_valid <= 1'b0;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Latch the sweep context
  always_ff @(posedge gated_clk) begin
    if (start_sweep) begin
      sweep_tracking <= locked;
      sweep_mirrored <= !locked && acquire_mirrored;
      sweep_det_low <= det_low;
      sweep_late <= late_seen;
      exponent <= basis_exponent;
      sweep_start_d <= start_d;
      sweep_start_m <= start_m;
    end
  end

  // Record the bins of each sweep as it ends, for the next one. A sweep
  // that stops early is followed by initialization, which starts with an
  // acquisition sweep.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cover_tracking <= 1'b0;
      cover_mirrored <= 1'b0;
    end else if (init_request) begin
      cover_tracking <= 1'b0;
      cover_mirrored <= 1'b0;
    end else if (start_reproject) begin
      cover_tracking <= sweep_tracking;
      cover_mirrored <= sweep_mirrored;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_reproject) begin
      cover_start_d <= sweep_start_d;
      cover_start_m <= sweep_start_m;
    end
  end

  // Issue basis reads on the tracker's slots, never in consecutive cycles
  assign issue_read = read_armed & basis_slot;
  assign basis_read = issue_read;
  assign basis_address = {2'b00, word};
  assign group_issued = issue_read && word == 4'd15 && to_lanes;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      read_armed <= 1'b0;
      weight_request <= 1'b0;
    end else begin
      logic active_next;
      logic request_next;
      active_next = stream_active;
      request_next = weight_request;
      if (start_sweep || (start_reproject && running)) begin
        active_next = 1'b1;
      end else if (flush || !running) begin
        active_next = 1'b0;
      end else if (group_issued && half_groups == 8'd1 && !second_pending) begin
        active_next = 1'b0;
      end
      if (flush || !running) begin
        request_next = 1'b0;
      end else if (state == REPROJECT && lane_done[MACS-1] && group_final) begin
        request_next = 1'b1;
      end else if (weight_issue && weight_op == 3'd3 && weight_element != 4'd15) begin
        request_next = 1'b1;
      end else if (issue_read && state == SOLVE) begin
        request_next = 1'b0;
      end
      stream_active <= active_next;
      weight_request <= request_next;
      read_armed <= (active_next | request_next) & ~issue_read;
    end
  end

  // Walk the bins of the sweep, then the two peaks
  always_ff @(posedge gated_clk) begin
    if (start_sweep) begin
      word <= '0;
      reproject <= 1'b0;
      issue_first <= 1'b1;
      if (locked) begin
        issue_bin <= start_d;
        issue_half <= 1'b0;
        half_groups <= 8'(WINDOW_GROUPS);
        second_pending <= 1'b1;
        second_start <= start_m;
      end else begin
        issue_bin <= acquire_mirrored ? 8'd128 : 8'd0;
        issue_half <= acquire_mirrored;
        half_groups <= 8'(HALF_GROUPS);
        second_pending <= 1'b0;
      end
    end else if (start_reproject) begin
      word <= '0;
      reproject <= 1'b1;
      issue_first <= 1'b1;
      issue_bin <= peak_d;
      issue_half <= 1'b0;
      half_groups <= 8'd1;
      second_pending <= MACS == 1;
      second_start <= peak_m;
    end else if (state == REPROJECT && lane_done[MACS-1] && group_final) begin
      word <= '0;
    end else if (issue_read) begin
      word <= word + 4'd1;
      if (group_issued) begin
        if (half_groups == 8'd1) begin
          issue_bin <= second_start;
          issue_half <= 1'b1;
          half_groups <= reproject ? 8'd1 : 8'(WINDOW_GROUPS);
          second_pending <= 1'b0;
          issue_first <= 1'b1;
        end else begin
          issue_bin <= issue_bin + 8'(MACS);
          half_groups <= half_groups - 8'd1;
          issue_first <= 1'b0;
        end
      end
    end
  end

  // Hand the group's bins to the back-end once its reads are out
  always_ff @(posedge gated_clk) begin
    if (group_issued) begin
      group_base <= issue_bin;
      group_half <= issue_half;
      group_first <= issue_first;
      group_last <= half_groups == 8'd1;
      group_final <= half_groups == 8'd1 && !second_pending;
    end
  end

  // Track each read to its data, three cycles later
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (flush) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], issue_read};
    end
  end

  // Mark reads for the lanes at issue, so that the lane controls come
  // straight from registers
  always_ff @(posedge gated_clk) begin
    if (issue_read) begin
      tag_word[0] <= word;
      tag_lanes[0] <= to_lanes;
    end
    for (int s = 1; s < 4; s++) begin
      if (tag_valid[s-1]) begin
        tag_word[s] <= tag_word[s-1];
        tag_lanes[s] <= tag_lanes[s-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tag_valid[2]) basis_hold <= basis_data;
  end

  // Read the steering word of each element group: lane 0 with the basis
  // read, lane 1 in the cycle after it
  if (MACS == 2) begin : g_late_read
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        late_read <= 1'b0;
      end else begin
        late_read <= issue_read && to_lanes && word[1:0] == 2'd0;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (issue_read && to_lanes && word[1:0] == 2'd0) begin
        late_read_memory <= word[3:2];
        late_read_bin <= reproject ? peak_m : issue_bin + 8'd1;
      end
    end
  end else begin : g_no_late_read
    assign late_read = 1'b0;
    assign late_read_memory = 2'd0;
    assign late_read_bin = 8'd0;
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      steer_read[m] = (issue_read && to_lanes && word == 4'(4 * m))
                    || (late_read && late_read_memory == 2'(m));
      steer_write[m] = steering_pending && steering_address_hold[9:8] == 2'(m);
    end
    if (steering_pending) steer_address = steering_address_hold[7:0];
    else if (late_read) steer_address = late_read_bin;
    else steer_address = issue_bin;
  end

  for (genvar m = 0; m < 4; m++) begin : g_steer
    sram_1p_256x64 u_steer (
      .clk          (gated_clk),
      .rst_n        (rst_n),
      .read         (steer_read[m]),
      .write        (steer_write[m]),
      .address      (steer_address),
      .write_data   (steering_data_hold),
      .read_data    (steer_read_data[m]),
      .bist_enable  (bist_enable),
      .bist_port_b  (bist_port_b),
      .bist_select  (bist_select),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .fail         (fail[m])
    );
  end

  // Select the steering word that arrives this cycle
  always_comb begin
    if (tag_valid[2]) steer_word = steer_read_data[tag_word[2][3:2]];
    else steer_word = steer_read_data[tag_word[3][3:2]];
  end

  // Feed each lane: column 1 when its word arrives, column 2 a cycle later
  for (genvar j = 0; j < MACS; j++) begin : g_lane
    logic        arrival;
    logic [3:0]  arrival_word;
    logic        second;
    logic [3:0]  second_word;
    logic [63:16] element_hold;
    logic        op_valid;
    logic [3:0]  op_word;
    logic [15:0] element;
    logic [31:0] weight_word;

    assign arrival = tag_valid[2 + j] && tag_lanes[2 + j];
    assign arrival_word = tag_word[2 + j];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        second <= 1'b0;
      end else begin
        second <= arrival;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (arrival) second_word <= arrival_word;
      if (arrival && arrival_word[1:0] == 2'd0) element_hold <= steer_word[63:16];
    end

    assign op_valid = arrival | second;
    assign op_word = arrival ? arrival_word : second_word;

    always_comb begin
      case (arrival_word[1:0])
        2'd1: element = element_hold[31:16];
        2'd2: element = element_hold[47:32];
        2'd3: element = element_hold[63:48];
        default: element = steer_word[15:0];
      endcase
      if (!arrival) weight_word = basis_hold[63:32];
      else if (j == 0) weight_word = basis_data[31:0];
      else weight_word = basis_hold[31:0];
    end

    resolver_mac u_mac (
      .clk       (gated_clk),
      .rst_n     (rst_n),
      .flush     (flush),
      .op_valid  (op_valid),
      .op_column (!arrival),
      .op_first  (op_word == 4'd0),
      .op_last   (op_word == 4'd15),
      .a_re      (element[7:0]),
      .a_im      (element[15:8]),
      .w_re      (weight_word[15:0]),
      .w_im      (weight_word[31:16]),
      .q1_re     (lane_q[j][15:0]),
      .q1_im     (lane_q[j][31:16]),
      .q2_re     (lane_q[j][47:32]),
      .q2_im     (lane_q[j][63:48]),
      .done      (lane_done[j])
    );
  end

  // Keep the direct peak's projection while lane 0 projects the mirrored one
  always_ff @(posedge gated_clk) begin
    if (MACS == 1 && state == REPROJECT && lane_done[0] && !group_final) q_direct_hold <= lane_q[0];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (MACS == 1) begin
        q_bank[k] = q_direct_hold[16 * k +: 16];
        q_bank[4 + k] = lane_q[0][16 * k +: 16];
      end else begin
        q_bank[k] = lane_q[0][16 * k +: 16];
        q_bank[4 + k] = lane_q[MACS-1][16 * k +: 16];
      end
    end
  end

  // Run the per-group schedule of power, averages and peaks
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      backend_active <= 1'b0;
      backend_step <= '0;
    end else if (flush) begin
      backend_active <= 1'b0;
    end else if (state == SWEEP && lane_done[MACS-1]) begin
      backend_active <= 1'b1;
      backend_step <= '0;
    end else if (backend_active) begin
      backend_step <= backend_step + 5'd1;
      if (backend_step == END_STEP) backend_active <= 1'b0;
    end
  end

  assign power = (accumulator[32:31] != 2'b00) ? 31'h7FFF_FFFF : accumulator[30:0];

  // Compare the new fast average with the best so far, in two halves so
  // that no carry chain spans the whole word
  assign fast_new = smooth_result[30:0];
  assign fast_greater = (fast_new[30:16] > best_fast[30:16])
                      || (fast_new[30:16] == best_fast[30:16] && fast_new[15:0] > best_fast[15:0]);

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < MACS; j++) begin
      if (backend_active && backend_step == 5'(6 * j + 9)) begin
        if ((group_first && j == 0) || fast_greater) begin
          best_bin <= group_base + 8'(j);
          best_fast <= smooth_result[30:0];
          take_slow <= 1'b1;
        end else begin
          take_slow <= 1'b0;
        end
      end
      if (backend_active && backend_step == 5'(6 * j + 10) && take_slow) begin
        best_slow <= smooth_result;
      end
    end
  end

  // Drive the power memories
  always_comb begin
    fast_read = 1'b0;
    slow_read = 1'b0;
    fast_write = 1'b0;
    slow_write = 1'b0;
    fast_address = group_base;
    slow_address = group_base;
    power_write_data = smooth_result;
    if (state == INIT) begin
      fast_write = 1'b1;
      slow_write = 1'b1;
      fast_address = init_count;
      slow_address = init_count;
      power_write_data = '0;
    end else if (backend_active) begin
      for (int j = 1; j < MACS; j++) begin
        if (backend_step >= 5'(6 * j + 4)) fast_address = group_base + 8'(j);
        if (backend_step >= 5'(6 * j + 5)) slow_address = group_base + 8'(j);
      end
      for (int j = 0; j < MACS; j++) begin
        if (backend_step == 5'(6 * j + 4)) fast_read = 1'b1;
        if (backend_step == 5'(6 * j + 5)) slow_read = 1'b1;
        if (backend_step == 5'(6 * j + 9)) fast_write = 1'b1;
        if (backend_step == 5'(6 * j + 10)) slow_write = 1'b1;
      end
    end
  end

  sram_1p_256x32 u_power_fast (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .read         (fast_read),
    .write        (fast_write),
    .address      (fast_address),
    .write_data   (power_write_data),
    .read_data    (fast_read_data),
    .bist_enable  (bist_enable),
    .bist_port_b  (bist_port_b),
    .bist_select  (bist_select),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (fail[4])
  );

  sram_1p_256x32 u_power_slow (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .read         (slow_read),
    .write        (slow_write),
    .address      (slow_address),
    .write_data   (power_write_data),
    .read_data    (slow_read_data),
    .bist_enable  (bist_enable),
    .bist_port_b  (bist_port_b),
    .bist_select  (bist_select),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (fail[5])
  );

  // Path power program: T = q1d q2m - q1m q2d, DB = |T|^2, then Qd and Qm,
  // each as h11 |x|^2 + h22 |y|^2 - 2 Re(h12 y conj(x))
  function automatic micro_t program_step(input logic [5:0] counter);
    micro_t m;
    m = '0;
    m.valid = 1'b1;
    case (counter)
      6'd0:  begin m.a = Q0;   m.b = Q6;  m.operation = OP_LOAD; end
      6'd1:  begin m.a = Q1;   m.b = Q7;  m.operation = OP_SUB; end
      6'd2:  begin m.a = Q4;   m.b = Q2;  m.operation = OP_SUB; end
      6'd3:  begin m.a = Q5;   m.b = Q3;  m.operation = OP_ADD; m.tag = TAG_T0; end
      6'd4:  begin m.a = Q0;   m.b = Q7;  m.operation = OP_LOAD; end
      6'd5:  begin m.a = Q1;   m.b = Q6;  m.operation = OP_ADD; end
      6'd6:  begin m.a = Q4;   m.b = Q3;  m.operation = OP_SUB; end
      6'd7:  begin m.a = Q5;   m.b = Q2;  m.operation = OP_SUB; m.tag = TAG_T1; end
      6'd8:  begin m.a = TH0;  m.b = TH0; m.operation = OP_LOAD; m.shift = SHIFT_34; end
      6'd9:  begin m.a = TH0;  m.b = TL0; m.operation = OP_ADD; m.shift = SHIFT_18; end
      6'd10: begin m.a = TL0;  m.b = TL0; m.operation = OP_ADD; end
      6'd11: begin m.valid = 1'b0; end
      6'd12: begin m.a = TH1;  m.b = TH1; m.operation = OP_ADD; m.shift = SHIFT_34; end
      6'd13: begin m.a = TH1;  m.b = TL1; m.operation = OP_ADD; m.shift = SHIFT_18; end
      6'd14: begin m.a = TL1;  m.b = TL1; m.operation = OP_ADD; m.tag = TAG_DEN; end
      6'd15: begin m.a = Q6;   m.b = Q6;  m.operation = OP_LOAD; end
      6'd16: begin m.a = Q7;   m.b = Q7;  m.operation = OP_ADD; m.tag = TAG_T0; end
      6'd17: begin m.a = Q4;   m.b = Q4;  m.operation = OP_LOAD; end
      6'd18: begin m.a = Q5;   m.b = Q5;  m.operation = OP_ADD; m.tag = TAG_T1; end
      6'd19: begin m.a = Q4;   m.b = Q6;  m.operation = OP_LOAD; end
      6'd20: begin m.a = Q5;   m.b = Q7;  m.operation = OP_ADD; m.tag = TAG_T2; end
      6'd21: begin m.a = Q5;   m.b = Q6;  m.operation = OP_LOAD; end
      6'd22: begin m.a = Q4;   m.b = Q7;  m.operation = OP_SUB; m.tag = TAG_T3; end
      6'd23: begin m.a = H11;  m.b = TL0; m.operation = OP_LOAD; end
      6'd24: begin m.a = H11;  m.b = TH0; m.operation = OP_ADD; m.shift = SHIFT_17; end
      6'd25: begin m.a = H22;  m.b = TL1; m.operation = OP_ADD; end
      6'd26: begin m.a = H22;  m.b = TH1; m.operation = OP_ADD; m.shift = SHIFT_17; end
      6'd27: begin m.a = H12R; m.b = TL2; m.operation = OP_SUB; m.shift = SHIFT_1; end
      6'd28: begin m.a = H12R; m.b = TH2; m.operation = OP_SUB; m.shift = SHIFT_18; end
      6'd29: begin m.a = H12I; m.b = TL3; m.operation = OP_ADD; m.shift = SHIFT_1; end
      6'd30: begin m.a = H12I; m.b = TH3; m.operation = OP_ADD; m.shift = SHIFT_18; m.tag = TAG_NUM_D; end
      6'd31: begin m.a = Q2;   m.b = Q2;  m.operation = OP_LOAD; end
      6'd32: begin m.a = Q3;   m.b = Q3;  m.operation = OP_ADD; m.tag = TAG_T0; end
      6'd33: begin m.a = Q0;   m.b = Q0;  m.operation = OP_LOAD; end
      6'd34: begin m.a = Q1;   m.b = Q1;  m.operation = OP_ADD; m.tag = TAG_T1; end
      6'd35: begin m.a = Q0;   m.b = Q2;  m.operation = OP_LOAD; end
      6'd36: begin m.a = Q1;   m.b = Q3;  m.operation = OP_ADD; m.tag = TAG_T2; end
      6'd37: begin m.a = Q1;   m.b = Q2;  m.operation = OP_LOAD; end
      6'd38: begin m.a = Q0;   m.b = Q3;  m.operation = OP_SUB; m.tag = TAG_T3; end
      6'd39: begin m.a = H11;  m.b = TL0; m.operation = OP_LOAD; m.wait_divider = 1'b1; end
      6'd40: begin m.a = H11;  m.b = TH0; m.operation = OP_ADD; m.shift = SHIFT_17; end
      6'd41: begin m.a = H22;  m.b = TL1; m.operation = OP_ADD; end
      6'd42: begin m.a = H22;  m.b = TH1; m.operation = OP_ADD; m.shift = SHIFT_17; end
      6'd43: begin m.a = H12R; m.b = TL2; m.operation = OP_SUB; m.shift = SHIFT_1; end
      6'd44: begin m.a = H12R; m.b = TH2; m.operation = OP_SUB; m.shift = SHIFT_18; end
      6'd45: begin m.a = H12I; m.b = TL3; m.operation = OP_ADD; m.shift = SHIFT_1; end
      6'd46: begin m.a = H12I; m.b = TH3; m.operation = OP_ADD; m.shift = SHIFT_18; m.tag = TAG_NUM_M; end
      default: m.valid = 1'b0;
    endcase
    return m;
  endfunction

  // Weights: conj(q1d) w1 + conj(q2d) w2, real part in ops 0-3, imaginary in 4-7
  function automatic micro_t weight_step(input logic [2:0] op);
    micro_t m;
    m = '0;
    m.valid = 1'b1;
    case (op)
      3'd0: begin m.a = Q0; m.b = W0; m.operation = OP_LOAD; end
      3'd1: begin m.a = Q1; m.b = W1; m.operation = OP_ADD; end
      3'd2: begin m.a = Q2; m.b = W2; m.operation = OP_ADD; end
      3'd3: begin m.a = Q3; m.b = W3; m.operation = OP_ADD; m.tag = TAG_WRE; end
      3'd4: begin m.a = Q0; m.b = W1; m.operation = OP_LOAD; end
      3'd5: begin m.a = Q1; m.b = W0; m.operation = OP_SUB; end
      3'd6: begin m.a = Q2; m.b = W3; m.operation = OP_ADD; end
      default: begin m.a = Q3; m.b = W2; m.operation = OP_SUB; m.tag = TAG_WIM; end
    endcase
    return m;
  endfunction

  // Step through the program, then the weights
  always_comb begin
    if (weights_phase) micro = weight_step(weight_op);
    else micro = program_step(program_counter);
  end

  assign program_issue = state == SOLVE && !weights_phase && micro.valid
                       && !(micro.wait_divider && !divided_d);
  assign weight_issue = state == SOLVE && weights_phase && !weights_issued
                      && (weight_op != 3'd0 || weight_ready);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      program_counter <= '0;
      weights_phase <= 1'b0;
      weight_element <= '0;
      weight_op <= '0;
      weight_ready <= 1'b0;
      weights_issued <= 1'b0;
    end else if (state != SOLVE) begin
      program_counter <= '0;
      weights_phase <= 1'b0;
      weight_element <= '0;
      weight_op <= '0;
      weight_ready <= 1'b0;
      weights_issued <= 1'b0;
    end else begin
      if (!weights_phase && (program_issue || !micro.valid)) begin
        program_counter <= program_counter + 6'd1;
        if (program_counter == PROGRAM_STEPS - 6'd1) weights_phase <= 1'b1;
      end
      if (weight_issue) begin
        weight_op <= weight_op + 3'd1;
        if (weight_op == 3'd7) weight_element <= weight_element + 4'd1;
        if (weight_op == 3'd7 && weight_element == 4'd15) weights_issued <= 1'b1;
      end
      if (tag_valid[2]) weight_ready <= 1'b1;
      else if (weight_issue && weight_op == 3'd0) weight_ready <= 1'b0;
    end
  end

  // Share the multiplier between the back-end and the solver
  function automatic logic [17:0] source_a(input logic [4:0] select);
    logic [17:0] value;
    case (select)
      H11:  value = {{2{h11[15]}}, h11};
      H22:  value = {{2{h22[15]}}, h22};
      H12R: value = {{2{h12_re[15]}}, h12_re};
      H12I: value = {{2{h12_im[15]}}, h12_im};
      TL0, TL1, TL2, TL3: value = {1'b0, temporary[select[1:0]][16:0]};
      TH0, TH1, TH2, TH3: value = {temporary[select[1:0]][33], temporary[select[1:0]][33:17]};
      default: value = {{2{q_bank[select[2:0]][15]}}, q_bank[select[2:0]]};
    endcase
    return value;
  endfunction

  function automatic logic [17:0] source_b(input logic [4:0] select);
    logic [17:0] value;
    logic [15:0] part;
    case (select)
      TL0, TL1, TL2, TL3: value = {1'b0, temporary[select[1:0]][16:0]};
      TH0, TH1, TH2, TH3: value = {temporary[select[1:0]][33], temporary[select[1:0]][33:17]};
      W0, W1, W2, W3: begin
        part = basis_hold[16 * select[1:0] +: 16];
        value = {{2{part[15]}}, part};
      end
      default: value = {{2{q_bank[select[2:0]][15]}}, q_bank[select[2:0]]};
    endcase
    return value;
  endfunction

  always_comb begin
    logic [4:0] select_a;
    logic [4:0] select_b;
    multiply_issue = 1'b0;
    multiply_operation = micro.operation;
    multiply_shift = micro.shift;
    multiply_tag = micro.tag;
    select_a = micro.a;
    select_b = micro.b;
    if (state == SWEEP) begin
      multiply_operation = OP_ADD;
      multiply_shift = SHIFT_0;
      multiply_tag = TAG_NONE;
      for (int j = 0; j < MACS; j++) begin
        if (backend_active && backend_step >= 5'(6 * j) && backend_step <= 5'(6 * j + 3)) begin
          multiply_issue = 1'b1;
          select_a = 5'(MACS == 1 ? 4 : 4 * j) + {3'b000, 2'(backend_step - 5'(6 * j))};
          if (backend_step == 5'(6 * j)) multiply_operation = OP_LOAD;
        end
      end
      select_b = select_a;
    end else begin
      multiply_issue = program_issue | weight_issue;
    end
    multiply_a = source_a(select_a);
    multiply_b = source_b(select_b);
  end

  resolver_multiplier u_multiplier (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .issue        (multiply_issue),
    .a            (multiply_a),
    .b            (multiply_b),
    .operation    (multiply_operation),
    .shift        (multiply_shift),
    .tag          (multiply_tag),
    .accumulator  (accumulator),
    .result_valid (result_valid),
    .result_tag   (result_tag)
  );

  // Store tagged sums
  function automatic logic [15:0] weight_value(input logic [19:0] v);
    if (v[19:15] == {5{v[15]}}) return v[15:0];
    return v[19] ? 16'h8000 : 16'h7FFF;
  endfunction

  always_ff @(posedge gated_clk) begin
    if (result_valid) begin
      case (result_tag)
        TAG_T0: temporary[0] <= accumulator[33:0];
        TAG_T1: temporary[1] <= accumulator[33:0];
        TAG_T2: temporary[2] <= accumulator[33:0];
        TAG_T3: temporary[3] <= accumulator[33:0];
        default: ;
      endcase
    end
    for (int i = 0; i < 16; i++) begin
      if (result_valid && result_tag == TAG_WRE && weight_store == 4'(i)) weight_re[i] <= weight_value(accumulator[34:15]);
      if (result_valid && result_tag == TAG_WIM && weight_store == 4'(i)) weight_im[i] <= weight_value(accumulator[34:15]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_store <= '0;
      weights_done <= 1'b0;
    end else if (state != SOLVE) begin
      weight_store <= '0;
      weights_done <= 1'b0;
    end else if (result_valid && result_tag == TAG_WIM) begin
      weight_store <= weight_store + 4'd1;
      if (weight_store == 4'd15) weights_done <= 1'b1;
    end
  end

  // Divide the path powers, then the split
  always_comb begin
    divide_load = 1'b0;
    divide_start = 1'b0;
    divide_denominator = accumulator[65:0];
    divide_numerator = accumulator[50:0];
    divide_exponent = {1'b0, exponent} + 9'd22;
    if (result_valid && result_tag == TAG_DEN) divide_load = 1'b1;
    if (result_valid && (result_tag == TAG_NUM_D || result_tag == TAG_NUM_M)) divide_start = 1'b1;
    if (smooth_target[1] == TARGET_SUM) begin
      divide_load = 1'b1;
      divide_start = 1'b1;
      divide_denominator = {32'd0, smooth_total};
      divide_numerator = {19'd0, smooth_d};
      divide_exponent = 9'd16;
    end
  end

  resolver_divider u_divider (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .load_denominator (divide_load),
    .denominator      (divide_denominator),
    .start            (divide_start),
    .numerator        (divide_numerator),
    .exponent         (divide_exponent),
    .done             (divide_done),
    .quotient         (quotient)
  );

  always_ff @(posedge gated_clk) begin
    if (divide_start) begin
      if (smooth_target[1] == TARGET_SUM) quotient_target <= QUOTIENT_SPLIT;
      else if (result_tag == TAG_NUM_M) quotient_target <= QUOTIENT_M;
      else quotient_target <= QUOTIENT_D;
    end
  end

  // A bin of a tracking sweep that the previous sweep did not cover restarts
  // both averages, as acquisition does. The flag is set one step before the
  // bin's first average update.
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < MACS; j++) begin
      if (backend_active && backend_step == 5'(6 * j + 6)) begin
        logic [7:0] bin;
        logic [7:0] offset;
        logic       covered;
        bin = group_base + 8'(j);
        offset = bin - (group_half ? cover_start_m : cover_start_d);
        covered = cover_tracking ? offset < 8'd16 : group_half == cover_mirrored;
        bin_fresh <= !sweep_tracking || !covered;
      end
    end
  end

  // Smooth each path power as its division ends, then sum them for the split
  always_comb begin
    smooth_valid = 1'b0;
    smooth_add = 1'b0;
    smooth_sample = {1'b0, power};
    smooth_average = fast_read_data;
    smooth_shift = fast_shift;
    if (state == SWEEP) begin
      // A fresh bin restarts both averages with a shift of 0
      for (int j = 0; j < MACS; j++) begin
        if (backend_active && backend_step == 5'(6 * j + 7)) begin
          smooth_valid = 1'b1;
          if (bin_fresh) smooth_shift = 4'd0;
        end
        if (backend_active && backend_step == 5'(6 * j + 8)) begin
          smooth_valid = 1'b1;
          smooth_average = slow_read_data;
          smooth_shift = bin_fresh ? 4'd0 : slow_shift;
        end
      end
    end else if (sum_request) begin
      smooth_valid = 1'b1;
      smooth_add = 1'b1;
      smooth_sample = smooth_m;
      smooth_average = smooth_d;
    end else if (divide_done && quotient_target != QUOTIENT_SPLIT) begin
      smooth_valid = 1'b1;
      smooth_sample = quotient;
      smooth_average = (quotient_target == QUOTIENT_D) ? smooth_d : smooth_m;
      smooth_shift = slow_shift;
    end
  end

  resolver_smoother u_smoother (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .valid        (smooth_valid),
    .add          (smooth_add),
    .sample       (smooth_sample),
    .average      (smooth_average),
    .shift        (smooth_shift),
    .total        (smooth_total),
    .result       (smooth_result)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_target[1] <= TARGET_NONE;
      smooth_target[2] <= TARGET_NONE;
      sum_request <= 1'b0;
      divided_d <= 1'b0;
      split_done <= 1'b0;
    end else if (state != SOLVE) begin
      smooth_target[1] <= TARGET_NONE;
      smooth_target[2] <= TARGET_NONE;
      sum_request <= 1'b0;
      divided_d <= 1'b0;
      split_done <= 1'b0;
    end else begin
      if (sum_request) smooth_target[1] <= TARGET_SUM;
      else if (divide_done && quotient_target == QUOTIENT_D) smooth_target[1] <= TARGET_D;
      else if (divide_done && quotient_target == QUOTIENT_M) smooth_target[1] <= TARGET_M;
      else smooth_target[1] <= TARGET_NONE;
      smooth_target[2] <= (smooth_target[1] == TARGET_SUM) ? TARGET_NONE : smooth_target[1];
      sum_request <= smooth_target[2] == TARGET_M;
      if (smooth_target[2] == TARGET_D) divided_d <= 1'b1;
      if (divide_done && quotient_target == QUOTIENT_SPLIT) split_done <= 1'b1;
    end
  end

  // Compare the slow average at the direct peak with the active threshold
  always_comb begin
    lock_threshold = locked ? lock_off_threshold : lock_on_threshold;
    lock_not_below = (psd[31:16] > lock_threshold[31:16])
                   || (psd[31:16] == lock_threshold[31:16] && psd[15:0] >= lock_threshold[15:0]);
  end

  always_ff @(posedge gated_clk) begin
    if (state == SOLVE) lock_compare <= locked ? !lock_not_below : lock_not_below;
  end

  // Update the state kept between reports
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_d <= '0;
      peak_m <= 8'd128;
      psd <= '0;
      locked <= 1'b0;
      lock_count <= '0;
      acquire_mirrored <= 1'b0;
      report_number <= '0;
      smooth_d <= '0;
      smooth_m <= '0;
      split <= '0;
    end else if (init_request) begin
      peak_d <= '0;
      peak_m <= 8'd128;
      psd <= '0;
      locked <= 1'b0;
      lock_count <= '0;
      acquire_mirrored <= 1'b0;
      report_number <= '0;
      smooth_d <= '0;
      smooth_m <= '0;
      split <= '0;
    end else begin
      if (state == SWEEP && backend_active && backend_step == COMMIT_STEP && group_last) begin
        if (group_half) begin
          peak_m <= best_bin;
        end else begin
          peak_d <= best_bin;
          psd <= best_slow;
        end
      end

      if (state == SOLVE && smooth_target[2] == TARGET_D) smooth_d <= smooth_result;
      if (state == SOLVE && smooth_target[2] == TARGET_M) smooth_m <= smooth_result;
      if (state == SOLVE && divide_done && quotient_target == QUOTIENT_SPLIT) begin
        split <= (quotient[31:16] != '0) ? 16'hFFFF : quotient[15:0];
      end

      if (state == LOCK && running) begin
        logic [7:0] count_next;
        logic [7:0] limit;
        count_next = lock_compare ? lock_count + 8'd1 : 8'd0;
        limit = locked ? lock_off_count : lock_on_count;
        // Lock on needs two reports at least, so that both halves are swept
        if (limit == '0) limit = 8'd1;
        if (!locked && limit == 8'd1) limit = 8'd2;
        if (count_next >= limit) begin
          locked <= !locked;
          lock_count <= '0;
          acquire_mirrored <= 1'b0;
        end else begin
          lock_count <= count_next;
          if (!sweep_tracking) acquire_mirrored <= !acquire_mirrored;
        end
      end

      if (state == REPORT) report_number <= report_number + 32'd1;
    end
  end

  // Assemble the report
  always_comb begin
    logic [7:0] flags;
    flags = {3'b000, sweep_late, sweep_det_low, sweep_mirrored, sweep_tracking, locked};
    report_data[63:0] = {REPORT_MARKER, flags, peak_d, peak_m, report_number};
    report_data[127:64] = {smooth_m, smooth_d};
    report_data[191:128] = {8'd0, exponent, psd, split};
    for (int k = 0; k < 8; k++) begin
      report_data[192 + 64 * k +: 64] = {weight_im[2 * k + 1], weight_re[2 * k + 1],
                                         weight_im[2 * k], weight_re[2 * k]};
    end
  end

endmodule
