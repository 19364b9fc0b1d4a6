// Configuration registers and run control

module config_regs
  import modbury_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  config_valid,
  input  logic [7:0]            config_opcode,
  input  logic [23:0]           config_address,
  input  logic [63:0]           config_data,
  output logic                  config_ready,
  input  logic                  misaligned,
  input  logic                  report_dropped,

  output logic                  running,
  output logic                  init_start,
  input  logic                  tracker_init_done,
  input  logic                  resolver_init_done,
  input  logic                  block_end,

  output logic [15:0]           beta,
  output logic [4:0]            floor_shift,
  output logic [3:0]            fast_shift,
  output logic [3:0]            slow_shift,
  output logic [31:0]           lock_on_threshold,
  output logic [7:0]            lock_on_count,
  output logic [31:0]           lock_off_threshold,
  output logic [7:0]            lock_off_count,

  input  logic                  history,
  input  logic                  published,
  input  logic                  det_low,
  input  logic                  late_pulse,
  input  logic                  locked,

  output logic                  steering_write,
  output logic [9:0]            steering_address,
  output logic [63:0]           steering_data,

  output logic                  bist_start,
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic [2*LANES+7:0]    bist_fail,

  output logic                  answer_valid,
  output logic [63:0]           answer_data,
  input  logic                  answer_ready
);

  typedef enum logic [1:0] {
    STOPPED,
    INIT,
    RUNNING
  } run_state_t;

  run_state_t  state;
  logic        gated_clk;

  logic [15:0] beta_register;
  logic [4:0]  floor_register;
  logic [3:0]  fast_register;
  logic [3:0]  slow_register;
  logic [31:0] lock_on_threshold_register;
  logic [7:0]  lock_on_count_register;
  logic [31:0] lock_off_threshold_register;
  logic [7:0]  lock_off_count_register;

  logic [15:0] steering_refused_count;
  logic [15:0] report_dropped_count;
  logic [15:0] bad_packet_count;
  logic [15:0] misaligned_count;
  logic [31:0] block_count;
  logic        late;
  logic        bist_pending;

  // Root clock gate
  // Every register below changes only on a beat, a unit event or during
  // initialization, so the gate is open only then.
  wire clock_enable = config_valid | misaligned | report_dropped | block_end | late_pulse
                    | (state == INIT) | init_start | steering_write | bist_start | bist_pending
                    | answer_valid;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Decode the beat
  wire stopped   = state == STOPPED;
  wire bist_running = bist_pending || bist_busy;
  wire bist_idle    = !bist_running;

  wire is_write    = config_opcode == OP_WRITE;
  wire is_read     = config_opcode == OP_READ;
  wire is_steering = config_opcode == OP_STEERING;
  wire is_bist     = config_opcode == OP_BIST;

  // Hold a read until the egress slot is free and no answer is in flight
  assign config_ready = config_valid && (!is_read || (answer_ready && !answer_valid));
  wire take = config_valid && config_ready;

  wire address_control  = config_address == REG_CONTROL;
  wire address_beta     = config_address == REG_BETA;
  wire address_floor    = config_address == REG_FLOOR;
  wire address_smooth   = config_address == REG_SMOOTH;
  wire address_lock_on  = config_address == REG_LOCK_ON;
  wire address_lock_off = config_address == REG_LOCK_OFF;
  wire address_drops    = config_address == REG_DROPS;
  wire address_writable = address_control | address_beta | address_floor | address_smooth
                        | address_lock_on | address_lock_off | address_drops;

  wire write_run   = take && is_write && address_control && config_data[0];
  wire write_stop  = take && is_write && address_control && !config_data[0];
  wire start_init  = write_run && stopped && bist_idle;
  wire run_refused = write_run && stopped && !bist_idle;

  wire steering_legal    = config_address[23:10] == 14'd0;
  wire steering_accepted = take && is_steering && steering_legal && stopped && bist_idle;
  wire steering_refused  = take && is_steering && steering_legal && !(stopped && bist_idle);

  wire bist_accepted = take && is_bist && stopped && bist_idle;

  // Read answer
  logic [63:0] read_value;
  logic        read_listed;

  always_comb begin
    read_value  = 64'd0;
    read_listed = 1'b1;
    case (config_address)
      REG_ID:       read_value = ID_VALUE;
      REG_CONTROL:  read_value[0] = !stopped;
      REG_STATUS:   read_value[7:0] = {published, history, late, det_low, locked, bist_running,
                                       state == INIT, state == RUNNING};
      REG_BIST:     if (!bist_running) begin
                      read_value[2*LANES+7:0] = bist_fail;
                      read_value[16] = bist_done;
                      read_value[17] = bist_done && bist_fail == '0;
                    end
      REG_BETA:     read_value[15:0] = beta_register;
      REG_FLOOR:    read_value[4:0] = floor_register;
      REG_SMOOTH:   read_value[11:0] = {slow_register, 4'd0, fast_register};
      REG_LOCK_ON:  read_value[39:0] = {lock_on_count_register, lock_on_threshold_register};
      REG_LOCK_OFF: read_value[39:0] = {lock_off_count_register, lock_off_threshold_register};
      REG_DROPS:    read_value = {misaligned_count, bad_packet_count, report_dropped_count,
                                  steering_refused_count};
      REG_BLOCKS:   read_value[31:0] = block_count;
      default:      read_listed = 1'b0;
    endcase
  end

  wire bad_packet = take && (
      (is_write && (!address_writable || run_refused))
    || (is_read && !read_listed)
    || (is_steering && !steering_legal)
    || (is_bist && !bist_accepted)
    || !(is_write || is_read || is_steering || is_bist));

  // Run state
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= STOPPED;
      init_start <= 1'b0;
    end else begin
      init_start <= start_init;
      if (write_stop) begin
        state <= STOPPED;
      end else if (start_init) begin
        state <= INIT;
      end else if (state == INIT && !init_start && tracker_init_done && resolver_init_done) begin
        state <= RUNNING;
      end
    end
  end

  assign running = state == RUNNING;

  // Parameter registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      beta_register               <= BETA_RESET;
      floor_register              <= FLOOR_RESET;
      fast_register               <= FAST_SHIFT_RESET;
      slow_register               <= SLOW_SHIFT_RESET;
      lock_on_threshold_register  <= LOCK_ON_THRESHOLD_RESET;
      lock_on_count_register      <= LOCK_ON_COUNT_RESET;
      lock_off_threshold_register <= LOCK_OFF_THRESHOLD_RESET;
      lock_off_count_register     <= LOCK_OFF_COUNT_RESET;
    end else if (take && is_write) begin
      if (address_beta) beta_register <= config_data[15:0];
      if (address_floor) floor_register <= config_data[4:0];
      if (address_smooth) begin
        fast_register <= config_data[3:0];
        slow_register <= config_data[11:8];
      end
      if (address_lock_on) begin
        lock_on_threshold_register <= config_data[31:0];
        lock_on_count_register     <= config_data[39:32];
      end
      if (address_lock_off) begin
        lock_off_threshold_register <= config_data[31:0];
        lock_off_count_register     <= config_data[39:32];
      end
    end
  end

  // Copy to the active set at run and at each block boundary
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      beta               <= BETA_RESET;
      floor_shift        <= FLOOR_RESET;
      fast_shift         <= FAST_SHIFT_RESET;
      slow_shift         <= SLOW_SHIFT_RESET;
      lock_on_threshold  <= LOCK_ON_THRESHOLD_RESET;
      lock_on_count      <= LOCK_ON_COUNT_RESET;
      lock_off_threshold <= LOCK_OFF_THRESHOLD_RESET;
      lock_off_count     <= LOCK_OFF_COUNT_RESET;
    end else if (start_init || block_end) begin
      beta               <= beta_register;
      floor_shift        <= floor_register;
      fast_shift         <= fast_register;
      slow_shift         <= slow_register;
      lock_on_threshold  <= lock_on_threshold_register;
      lock_on_count      <= lock_on_count_register;
      lock_off_threshold <= lock_off_threshold_register;
      lock_off_count     <= lock_off_count_register;
    end
  end

  // Drop counters, saturating, cleared by a write to DROPS
  wire clear_drops = take && is_write && address_drops;

  function automatic logic [15:0] count_up(logic [15:0] count, logic clear, logic event_in);
    logic [15:0] base;
    base = clear ? 16'd0 : count;
    return base + {15'd0, event_in && base != 16'hFFFF};
  endfunction

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      steering_refused_count <= '0;
      report_dropped_count   <= '0;
      bad_packet_count       <= '0;
      misaligned_count       <= '0;
    end else begin
      steering_refused_count <= count_up(steering_refused_count, clear_drops, steering_refused);
      report_dropped_count   <= count_up(report_dropped_count, clear_drops, report_dropped);
      bad_packet_count       <= count_up(bad_packet_count, clear_drops, bad_packet);
      misaligned_count       <= count_up(misaligned_count, clear_drops, misaligned);
    end
  end

  // Block counter and late flag, cleared at run
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
      late        <= 1'b0;
    end else if (start_init) begin
      block_count <= '0;
      late        <= 1'b0;
    end else begin
      if (block_end && running) block_count <= block_count + 32'd1;
      if (late_pulse) late <= 1'b1;
    end
  end

  // Steering write port and BIST start
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      steering_write <= 1'b0;
      bist_start     <= 1'b0;
    end else begin
      steering_write <= steering_accepted;
      bist_start     <= bist_accepted;
    end
  end

  // Count the run as started from the start beat on
  // A read right behind the start beat must already see bist_busy, but
  // u_mbist reports busy a cycle later. BIST reads 0 for the whole run,
  // because the wrappers clear their old fail flags only a few cycles into it.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pending <= 1'b0;
    end else if (bist_accepted) begin
      bist_pending <= 1'b1;
    end else if (bist_busy) begin
      bist_pending <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (steering_accepted) begin
      steering_address <= config_address[9:0];
      steering_data    <= config_data;
    end
  end

  // Read answers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= take && is_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take && is_read) answer_data <= read_value;
  end

endmodule
