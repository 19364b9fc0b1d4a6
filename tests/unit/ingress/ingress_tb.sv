// Ingress unit testbench

`timescale 1ps / 100fs

module ingress_tb;

  typedef struct packed {
    logic        tuser;
    logic        tlast;
    logic [95:0] tdata;
  } beat_t;

  // Settings
  string       test_name = "stream";
  string       inject = "none";
  int unsigned seed = 1;
  int          clk_period = 7142;
  int          desp_period = 12500;
  int          desp_phase = 0;
  int          reset_events = 150;
  bit          settings_ready = 0;

  // Clocks and resets
  logic clk = 1'b0;
  logic desp_clk_source = 1'b0;
  logic desp_clk;
  logic raw_rst_n = 1'b1;
  logic desp_rst_n = 1'b1;
  logic core_rst_n;
  logic test_mode = 1'b0;

  initial begin
    wait (settings_ready);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    wait (settings_ready);
    #(desp_phase);
    forever #(desp_period / 2.0) desp_clk_source = ~desp_clk_source;
  end

  // Device under test
  logic [95:0]  s_axis_tdata = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         snapshot_valid;
  logic [383:0] snapshot_data;
  logic         snapshot_take = 1'b0;
  logic         accept_snapshots = 1'b1;
  logic         config_valid;
  logic [7:0]   config_opcode;
  logic [23:0]  config_address;
  logic [63:0]  config_data;
  logic         config_ready = 1'b0;
  logic         misaligned;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (raw_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  clock_mux u_desp_clk_mux (
    .clk0    (desp_clk_source),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (desp_clk)
  );

  ingress u_dut (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .raw_rst_n        (raw_rst_n),
    .desp_clk         (desp_clk),
    .desp_rst_n       (desp_rst_n),
    .test_mode        (test_mode),
    .scan_en          (1'b0),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .snapshot_valid   (snapshot_valid),
    .snapshot_data    (snapshot_data),
    .snapshot_take    (snapshot_take),
    .accept_snapshots (accept_snapshots),
    .config_valid     (config_valid),
    .config_opcode    (config_opcode),
    .config_address   (config_address),
    .config_data      (config_data),
    .config_ready     (config_ready),
    .misaligned       (misaligned)
  );

  // Error reporting
  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t ps: %s", $time, message);
  endfunction

  // Stimulus list
  beat_t       items[$];
  int unsigned serial_counter = 1;

  function automatic beat_t make_beat(bit tuser, bit tlast);
    beat_t beat;
    beat.tuser = tuser;
    beat.tlast = tlast;
    beat.tdata = {$urandom, $urandom, $urandom};
    beat.tdata[63:32] = serial_counter;
    serial_counter++;
    return beat;
  endfunction

  function automatic void add_config();
    items.push_back(make_beat(1'b1, 1'($urandom_range(1))));
  endfunction

  function automatic void add_snapshot(int config_percent);
    for (int k = 0; k < 4; k++) begin
      if ($urandom_range(99) < config_percent) add_config();
      items.push_back(make_beat(1'b0, k == 3));
    end
  endfunction

  function automatic void add_group(int length, int config_percent);
    for (int k = 0; k < length; k++) begin
      if ($urandom_range(99) < config_percent) add_config();
      items.push_back(make_beat(1'b0, k == length - 1));
    end
  endfunction

  // Mixed traffic: snapshots, configuration beats and broken groups
  function automatic void add_mixed(int count, int broken_percent);
    repeat (count) begin
      int choice = $urandom_range(99);
      if (choice < 15) add_config();
      else if (choice < 15 + broken_percent) begin
        int length = $urandom_range(1, 7);
        if (length == 4) length = 5;
        add_group(length, 10);
      end else add_snapshot(10);
    end
  endfunction

  // Reference model of the accepted stream
  // Every beat carries a serial number in tdata[63:32]. Outputs of one epoch
  // (the beats accepted between two resets) must be a prefix of what the
  // model expects for that epoch, because a reset only drops the tail.
  int           current_epoch = 0;
  int           beat_epoch[int];
  beat_t        beat_value[int];
  realtime      beat_time[int];
  int           model_epoch = -1;
  int           model_count = 0;
  logic [95:0]  model_group[3];
  int           config_index[int];
  int           config_total[int];
  int           snapshot_index[int];
  logic [383:0] snapshot_expected[int];
  int           snapshot_total[int];
  int           misaligned_expected = 0;
  int           aligned_serials[$];

  function automatic void model_accept(beat_t beat, int epoch);
    int serial = int'(beat.tdata[63:32]);
    if (epoch != model_epoch) begin
      model_epoch = epoch;
      model_count = 0;
      config_total[epoch] = 0;
      snapshot_total[epoch] = 0;
    end
    beat_epoch[serial] = epoch;
    beat_value[serial] = beat;
    beat_time[serial] = $realtime;
    if (beat.tuser) begin
      config_index[serial] = config_total[epoch];
      config_total[epoch]++;
    end else if (beat.tlast) begin
      if (model_count == 3) begin
        snapshot_index[serial] = snapshot_total[epoch];
        snapshot_total[epoch]++;
        snapshot_expected[serial] = {beat.tdata, model_group[2], model_group[1], model_group[0]};
        aligned_serials.push_back(serial);
      end else begin
        misaligned_expected++;
      end
      model_count = 0;
    end else begin
      if (model_count < 3) model_group[model_count] = beat.tdata;
      if (model_count < 4) model_count++;
    end
  endfunction

  // Stream driver
  int  send_index = 0;
  int  accepted_count = 0;
  int  gap_percent = 0;
  bit  handshake = 0;
  bit  presenting = 0;
  real drive_delay;

  always @(posedge desp_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      handshake = 1;
      accepted_count++;
      model_accept({s_axis_tuser, s_axis_tlast, s_axis_tdata}, current_epoch);
    end
  end

  initial begin
    wait (settings_ready);
    forever begin
      @(posedge desp_clk);
      #(drive_delay);
      if (handshake) begin
        handshake = 0;
        presenting = 0;
        send_index++;
      end
      if (!desp_rst_n) begin
        // A reset despreader may lose the beat it was presenting
        if (presenting && $urandom_range(1) == 1) send_index++;
        presenting = 0;
      end else if (!presenting && send_index < items.size()
                   && $urandom_range(99) >= gap_percent) begin
        presenting = 1;
      end
      s_axis_tvalid = presenting;
      if (presenting) {s_axis_tuser, s_axis_tlast, s_axis_tdata} = items[send_index];
      else {s_axis_tuser, s_axis_tlast, s_axis_tdata} = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // Core-side consumer
  int ready_percent = 100;
  int take_percent = 100;
  int accept_flip_per_mille = 0;

  initial begin
    wait (settings_ready);
    forever begin
      @(posedge clk);
      #(clk_period / 4.0);
      config_ready = $urandom_range(99) < ready_percent;
      if (accept_flip_per_mille > 0 && $urandom_range(999) < accept_flip_per_mille)
        accept_snapshots = !accept_snapshots;
      snapshot_take = snapshot_valid && accept_snapshots && $urandom_range(99) < take_percent;
    end
  end

  // Check configuration beats
  int last_config_epoch = -1;
  int last_config_index = -1;
  int configs_seen = 0;

  always @(posedge clk) begin
    if (config_valid && config_ready) begin
      automatic int serial = int'(config_data[63:32]);
      configs_seen++;
      if (!beat_epoch.exists(serial) || !beat_value[serial].tuser) begin
        fail($sformatf("configuration beat %0d was never accepted", serial));
      end else begin
        automatic int epoch = beat_epoch[serial];
        automatic int index = config_index[serial];
        if ({config_opcode, config_address, config_data} != beat_value[serial].tdata)
          fail($sformatf("configuration beat %0d corrupted", serial));
        if (epoch == last_config_epoch ? index != last_config_index + 1
                                       : (epoch < last_config_epoch || index != 0))
          fail($sformatf("configuration beat %0d out of order (epoch %0d index %0d after %0d/%0d)",
                         serial, epoch, index, last_config_epoch, last_config_index));
        last_config_epoch = epoch;
        last_config_index = index;
        checks++;
      end
    end
  end

  // Check snapshots
  bit           accept_mode = 0;
  int           last_snapshot_epoch = -1;
  int           last_snapshot_index = -1;
  int           snapshots_seen = 0;
  int           aligned_next = 0;
  int           pending_snapshots[$];
  int           misaligned_seen = 0;
  bit           must_deliver = 0;
  logic [383:0] must_deliver_data;

  always @(posedge clk) begin
    if (misaligned) misaligned_seen++;
    if (snapshot_take && snapshot_valid) begin
      automatic int serial = int'(snapshot_data[351:320]);
      snapshots_seen++;
      if (must_deliver) begin
        if (snapshot_data != must_deliver_data) fail("held snapshot lost in a despreader reset");
        must_deliver = 0;
        checks++;
      end
      if (!snapshot_expected.exists(serial)) begin
        fail($sformatf("snapshot ending with beat %0d is not aligned", serial));
      end else begin
        automatic int epoch = beat_epoch[serial];
        automatic int index = snapshot_index[serial];
        if (snapshot_data != snapshot_expected[serial])
          fail($sformatf("snapshot ending with beat %0d corrupted", serial));
        if (accept_mode) begin
          if (pending_snapshots.size() == 0 || pending_snapshots[0] != serial)
            fail($sformatf("snapshot %0d delivered but not kept", serial));
          else void'(pending_snapshots.pop_front());
        end else if (epoch == last_snapshot_epoch ? index != last_snapshot_index + 1
                                                   : (epoch < last_snapshot_epoch || index != 0)) begin
          fail($sformatf("snapshot %0d out of order (epoch %0d index %0d after %0d/%0d)",
                         serial, epoch, index, last_snapshot_epoch, last_snapshot_index));
        end
        last_snapshot_epoch = epoch;
        last_snapshot_index = index;
        checks++;
      end
    end else if (accept_mode && snapshot_valid && !accept_snapshots) begin
      if (pending_snapshots.size() != 1) fail("hold buffer cleared with no kept snapshot");
      else void'(pending_snapshots.pop_front());
    end

    // Track which snapshots must be kept from the fourth-beat read
    if (accept_mode && u_dut.head_closes && u_dut.beat_count == 3'd3 && !u_dut.head_stall
        && !u_dut.link_request_sync) begin
      automatic int serial = aligned_serials[aligned_next];
      aligned_next++;
      if (int'(u_dut.head_tdata[63:32]) != serial) fail("fourth beat read out of order");
      if (accept_snapshots) pending_snapshots.push_back(serial);
    end

    if (must_deliver && core_rst_n && accept_snapshots && !snapshot_valid) begin
      fail("held snapshot dropped by a despreader reset");
      must_deliver = 0;
    end

    // Remember a snapshot held across a link reset
    if (core_rst_n && u_dut.link_request_sync && !u_dut.acknowledge && snapshot_valid
        && !snapshot_take) begin
      must_deliver = 1;
      must_deliver_data = snapshot_data;
    end
  end

  // Protocol check of the FIFO entries
  // An entry may be read only after a write since the last reset or link
  // flush, and may not be written again before it is read.
  bit    written[8];
  beat_t written_value[8];
  int    reads_checked = 0;

  always @(posedge desp_clk) begin
    if (u_dut.write_beat) begin
      automatic int entry = int'(u_dut.write_pointer[2:0]);
      if (written[entry]) fail($sformatf("entry %0d overwritten before it was read", entry));
      if (u_dut.link_request_sync || u_dut.acknowledge) fail("beat written during the link handshake");
      written[entry] = 1;
      written_value[entry] = {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  always @(posedge clk) begin
    if (u_dut.fifo_read) begin
      automatic int entry = int'(u_dut.read_pointer[2:0]);
      if (!written[entry]) fail($sformatf("entry %0d read but not written since the last reset", entry));
      else if (u_dut.entry_data[entry] != written_value[entry])
        fail($sformatf("entry %0d read back wrong", entry));
      written[entry] = 0;
      reads_checked++;
    end
    if (u_dut.link_request_sync) written = '{default: 0};
  end

  always @(negedge raw_rst_n) begin
    written = '{default: 0};
    must_deliver = 0;
  end

  // Check that no beat can be accepted in reset
  int ready_checks = 0;

  function automatic void check_ready_in_reset();
    if (s_axis_tready && (!raw_rst_n || !desp_rst_n)) fail("s_axis_tready high in reset");
    ready_checks++;
  endfunction

  always @(posedge desp_clk or negedge desp_clk) begin
    #1;
    check_ready_in_reset();
  end

  always @(negedge raw_rst_n or negedge desp_rst_n or posedge s_axis_tready) begin
    #0.1;
    check_ready_in_reset();
  end

  // Latency of an isolated beat
  int      last_head_serial = -1;
  int      last_hold_serial = -1;
  bit      measure_latency = 0;
  realtime config_latency_min = 1e9, config_latency_max = 0;
  realtime snapshot_latency_min = 1e9, snapshot_latency_max = 0;

  always @(negedge clk) begin
    if (measure_latency && config_valid && int'(config_data[63:32]) != last_head_serial) begin
      realtime latency;
      last_head_serial = int'(config_data[63:32]);
      latency = $realtime - clk_period / 2.0 - beat_time[last_head_serial];
      if (latency < config_latency_min) config_latency_min = latency;
      if (latency > config_latency_max) config_latency_max = latency;
    end
    if (measure_latency && snapshot_valid && int'(snapshot_data[351:320]) != last_hold_serial) begin
      realtime latency;
      last_hold_serial = int'(snapshot_data[351:320]);
      latency = $realtime - clk_period / 2.0 - beat_time[last_hold_serial];
      if (latency < snapshot_latency_min) snapshot_latency_min = latency;
      if (latency > snapshot_latency_max) snapshot_latency_max = latency;
    end
  end

  // Helpers
  task automatic wait_desp(int cycles);
    repeat (cycles) @(posedge desp_clk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_idle();
    int quiet = 0;
    int limit = 0;
    while (quiet < 40) begin
      @(posedge clk);
      limit++;
      if (limit > 2000000) begin
        fail("stream never drained");
        return;
      end
      if (send_index == items.size() && !s_axis_tvalid && !u_dut.fifo_nonempty && !u_dut.head_valid
          && !snapshot_valid && s_axis_tready)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  function automatic void check_complete(string label);
    int epoch = model_epoch;
    if (epoch < 0) return;
    if (config_total[epoch] > 0 && !(last_config_epoch == epoch && last_config_index == config_total[epoch] - 1))
      fail($sformatf("%s: configuration beats of the last epoch missing (%0d/%0d of %0d)", label,
                     last_config_epoch, last_config_index, config_total[epoch]));
    if (!accept_mode && snapshot_total[epoch] > 0
        && !(last_snapshot_epoch == epoch && last_snapshot_index == snapshot_total[epoch] - 1))
      fail($sformatf("%s: snapshots of the last epoch missing (%0d/%0d of %0d)", label,
                     last_snapshot_epoch, last_snapshot_index, snapshot_total[epoch]));
    if (must_deliver) fail($sformatf("%s: snapshot held across a link reset never delivered", label));
    checks++;
  endfunction

  task automatic release_resets();
    #100.5;
    raw_rst_n = 1'b0;
    desp_rst_n = 1'b0;
    #(3 * desp_period);
    raw_rst_n = 1'b1;
    desp_rst_n = 1'b1;
    wait_desp(30);
  endtask

  // Reset one or both domains
  realtime ready_delay_min[3] = '{1e9, 1e9, 1e9};
  realtime ready_delay_max[3] = '{0, 0, 0};
  int      reset_counts[3];

  task automatic reset_event(int kind, bit minimum);
    realtime core_length = minimum ? 2 * clk_period : 2 * clk_period + $urandom_range(20 * clk_period);
    realtime desp_length = minimum ? 2 * desp_period : 2 * desp_period + $urandom_range(20 * desp_period);
    realtime offset = $urandom_range(3 * desp_period);
    reset_counts[kind]++;
    // Keep reset edges off clock edges, which fall on whole picoseconds
    #0.5;
    fork
      if (kind != 1) begin
        raw_rst_n = 1'b0;
        current_epoch++;
        #(core_length);
        raw_rst_n = 1'b1;
      end
      if (kind != 0) begin
        if (kind == 2) #(offset);
        desp_rst_n = 1'b0;
        current_epoch++;
        #(desp_length);
        desp_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_ready_after_reset(int kind);
    realtime released = $realtime;
    realtime delay;
    int limit = 0;
    while (!s_axis_tready) begin
      @(posedge desp_clk);
      limit++;
      if (limit > 100) begin
        fail("s_axis_tready did not rise after reset");
        return;
      end
    end
    delay = ($realtime - released) / (test_mode ? clk_period : desp_period);
    if (delay < ready_delay_min[kind]) ready_delay_min[kind] = delay;
    if (delay > ready_delay_max[kind]) ready_delay_max[kind] = delay;
  endtask

  // Tests
  task automatic test_stream();
    int  start_count;
    realtime start_time;
    real rate;

    $display("[stream] latency of isolated beats");
    measure_latency = 1;
    for (int k = 0; k < 60; k++) begin
      if (k % 2 == 0) add_config();
      else add_snapshot(0);
      while (send_index < items.size()) @(posedge desp_clk);
      wait_desp(12 + $urandom_range(7));
    end
    wait_idle();
    measure_latency = 0;
    $display("[stream] configuration beat: %0.2f to %0.2f ns from the accepting desp_clk edge to config_valid",
             config_latency_min / 1000.0, config_latency_max / 1000.0);
    $display("[stream] snapshot: %0.2f to %0.2f ns from the fourth beat to snapshot_valid",
             snapshot_latency_min / 1000.0, snapshot_latency_max / 1000.0);
    if (config_latency_max > 5 * clk_period + desp_period) fail("configuration latency too long");

    $display("[stream] throughput with no gaps");
    add_mixed(600, 0);
    wait_desp(20);
    start_count = accepted_count;
    start_time = $realtime;
    wait_desp(1500);
    rate = real'(accepted_count - start_count) / (($realtime - start_time) / desp_period);
    $display("[stream] %0d beats in 1500 desp_clk cycles, %0.3f beats per cycle",
             accepted_count - start_count, rate);
    // A write clock faster than clk is limited by the read side
    if (desp_period >= clk_period ? rate < 0.999 : rate < 0.97 * desp_period / clk_period)
      fail("write side slower than expected");
    wait_idle();

    $display("[stream] FIFO depth with a stalled head");
    ready_percent = 0;
    repeat (30) add_config();
    start_count = accepted_count;
    wait_desp(80);
    $display("[stream] %0d beats taken while the head stalls", accepted_count - start_count);
    if (accepted_count - start_count != 9) fail("stalled FIFO does not hold 8 beats plus the head");
    if (s_axis_tready) fail("s_axis_tready high with the FIFO full");
    ready_percent = 100;
    wait_idle();

    $display("[stream] random gaps and back-pressure");
    gap_percent = 40;
    ready_percent = 60;
    take_percent = 20;
    add_mixed(1500, 0);
    wait_idle();
    gap_percent = 0;
    ready_percent = 30;
    take_percent = 5;
    add_mixed(800, 0);
    wait_idle();
    check_complete("stream");
    if (misaligned_seen != 0) fail("misaligned pulse without a broken group");
  endtask

  task automatic test_tlast();
    $display("[tlast] broken groups between snapshots");
    gap_percent = 20;
    ready_percent = 70;
    take_percent = 50;
    add_mixed(1500, 35);
    wait_idle();
    $display("[tlast] TLAST at random");
    for (int k = 0; k < 2000; k++) begin
      if ($urandom_range(9) == 0) add_config();
      else items.push_back(make_beat(1'b0, $urandom_range(3) == 0));
    end
    items.push_back(make_beat(1'b0, 1'b1));
    wait_idle();
    check_complete("tlast");
    $display("[tlast] %0d misaligned groups expected, %0d seen, %0d snapshots", misaligned_expected,
             misaligned_seen, snapshots_seen);
    if (misaligned_seen != misaligned_expected) fail("misaligned count differs");
  endtask

  task automatic test_accept();
    int start_count;
    $display("[accept] snapshots dropped without a stall while stopped");
    accept_mode = 1;
    accept_snapshots = 0;
    add_mixed(500, 0);
    wait_desp(20);
    start_count = accepted_count;
    wait_desp(1000);
    if (accepted_count - start_count < 999) fail("stream stalled while snapshots are not accepted");
    wait_idle();
    if (snapshots_seen != 0 || pending_snapshots.size() != 0) fail("snapshot kept while not accepted");

    $display("[accept] accept_snapshots toggling");
    accept_flip_per_mille = 8;
    gap_percent = 10;
    ready_percent = 70;
    take_percent = 3;
    add_mixed(3000, 10);
    while (send_index < items.size()) @(posedge clk);
    accept_flip_per_mille = 0;
    accept_snapshots = 1;
    take_percent = 100;
    wait_idle();
    if (pending_snapshots.size() != 0) fail("kept snapshot never delivered");
    check_complete("accept");
    $display("[accept] %0d snapshots delivered, %0d fourth beats read", snapshots_seen, aligned_next);
  endtask

  task automatic test_reset();
    $display("[reset] %0d resets during traffic", reset_events);
    gap_percent = 15;
    ready_percent = 70;
    take_percent = 30;
    for (int event_index = 0; event_index < reset_events; event_index++) begin
      int kind = $urandom_range(2);
      bit minimum = $urandom_range(1);
      if (items.size() - send_index < 200) add_mixed(200, 10);
      wait_desp($urandom_range(1, 120));
      #($urandom_range(desp_period));
      if (inject == "tready" && event_index == 3) begin
        fork
          begin
            #1;
            force u_dut.s_axis_tready = 1'b1;
            #(desp_period);
            release u_dut.s_axis_tready;
          end
        join_none
      end
      reset_event(kind, minimum);
      if ($urandom_range(3) == 0) begin
        // Next reset during the handshake
        #($urandom_range(12 * desp_period));
      end else begin
        wait_ready_after_reset(kind);
      end
    end
    wait_desp(100);
    if (!s_axis_tready) fail("s_axis_tready low after the last reset");
    $display("[reset] %0d core, %0d despreader and %0d overlapping resets", reset_counts[0],
             reset_counts[1], reset_counts[2]);
    $display("[reset] s_axis_tready rises after the last release, in %s cycles:",
             test_mode ? "clk" : "desp_clk");
    $display("[reset]   rst_n %0.1f to %0.1f, desp_rst_n %0.1f to %0.1f, both %0.1f to %0.1f",
             ready_delay_min[0], ready_delay_max[0], ready_delay_min[1], ready_delay_max[1],
             ready_delay_min[2], ready_delay_max[2]);
    $display("[reset] final traffic");
    add_mixed(300, 10);
    take_percent = 100;
    ready_percent = 100;
    wait_idle();
    check_complete("reset");
    if (misaligned_seen > misaligned_expected) fail("more misaligned groups than sent");
  endtask

  // Fault injection to show that the checks fire
  initial begin
    wait (settings_ready);
    if (inject == "read_empty") begin
      wait (accepted_count > 300);
      @(posedge clk);
      #1;
      force u_dut.fifo_nonempty = 1'b1;
      wait_core(20);
      release u_dut.fifo_nonempty;
    end else if (inject == "flush") begin
      wait (accepted_count > 300);
      @(posedge clk);
      #1;
      force u_dut.link_request_sync = 1'b1;
      wait_core(1);
      #1;
      release u_dut.link_request_sync;
    end else if (inject == "hold") begin
      wait (u_dut.acknowledge && snapshot_valid);
      #1;
      force u_dut.snapshot_valid = 1'b0;
      wait_core(2);
      release u_dut.snapshot_valid;
    end
  end

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("desp_period=%d", desp_period));
    void'($value$plusargs("desp_phase=%d", desp_phase));
    void'($value$plusargs("resets=%d", reset_events));
    void'($urandom(seed));
    if (test_name == "testmode") begin
      test_mode = 1'b1;
      desp_period = clk_period;
    end
    drive_delay = (test_mode ? clk_period : desp_period) / 4.0;
    $display("ingress_tb %s: seed %0d, desp_clk %0d ps at phase %0d ps%s", test_name, seed,
             desp_period, desp_phase, inject == "none" ? "" : {", inject ", inject});
    settings_ready = 1;
    release_resets();

    case (test_name)
      "stream":   test_stream();
      "tlast":    test_tlast();
      "accept":   test_accept();
      "reset":    test_reset();
      "testmode": begin
        test_stream();
        reset_events = 40;
        test_reset();
      end
      default: fail({"unknown test ", test_name});
    endcase

    wait_desp(20);
    $display("ingress_tb %s: %0d outputs checked, %0d FIFO reads checked, %0d ready checks, %0d beats accepted",
             test_name, checks, reads_checked, ready_checks, accepted_count);
    if (errors != 0) $fatal(1, "ingress_tb %s: FAIL with %0d errors", test_name, errors);
    $display("ingress_tb %s: PASS", test_name);
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0e10);
    $fatal(1, "ingress_tb: timeout");
  end

endmodule
