// Modbury-SST top level

module modbury_sst
  import modbury_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desp_clk,
  input  logic         desp_rst_n,

  input  logic [95:0]  s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [128:0] soft_in,
  output logic [128:0] soft_out,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Clocks and resets
  logic core_rst_n;
  logic ingress_clk;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  clock_mux u_desp_clk_mux (
    .clk0    (desp_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (ingress_clk)
  );

  // Ingress to core
  logic         snapshot_valid;
  logic [383:0] snapshot_data;
  logic         snapshot_take;
  logic         config_valid;
  logic [7:0]   config_opcode;
  logic [23:0]  config_address;
  logic [63:0]  config_data;
  logic         config_ready;
  logic         misaligned;

  // Run state and parameters
  logic         running;
  logic         init_start;
  logic         tracker_init_done;
  logic         resolver_init_done;
  logic [15:0]  beta;
  logic [4:0]   floor_shift;
  logic [3:0]   fast_shift;
  logic [3:0]   slow_shift;
  logic [31:0]  lock_on_threshold;
  logic [7:0]   lock_on_count;
  logic [31:0]  lock_off_threshold;
  logic [7:0]   lock_off_count;
  logic         steering_write;
  logic [9:0]   steering_address;
  logic [63:0]  steering_data;

  // Covariance to tracker
  logic                   block_end;
  logic [29:0]            dmax;
  logic [LANES-1:0]       gather_request;
  logic [LANES-1:0][6:0]  gather_address;
  logic [LANES-1:0]       gather_grant;
  logic [LANES-1:0]       gather_valid;
  logic [LANES-1:0][63:0] gather_data;
  logic                   unused_lanes_busy;

  // Tracker to resolver
  logic         basis_read;
  logic [5:0]   basis_address;
  logic         basis_slot;
  logic [63:0]  basis_data;
  logic         published;
  logic [15:0]  h11;
  logic [15:0]  h22;
  logic [15:0]  h12_re;
  logic [15:0]  h12_im;
  logic [7:0]   basis_exponent;
  logic         det_low;
  logic         late_pulse;
  logic         history;
  logic         locked;

  // Resolver and configuration to egress
  logic         report_valid;
  logic [703:0] report_data;
  logic         report_dropped;
  logic         answer_valid;
  logic [63:0]  answer_data;
  logic         answer_ready;

  // BIST bus
  logic         bist_start;
  logic         bist_active;
  logic         bist_enable;
  logic         bist_port_b;
  logic         bist_select;
  logic         bist_write;
  logic [7:0]   bist_address;
  logic         bist_data;
  logic         bist_compare;
  logic         bist_expect;
  logic         bist_clear;
  logic         bist_busy;
  logic         bist_done;

  logic [2*LANES-1:0]  covariance_fail;
  logic [1:0]          tracker_fail;
  logic [5:0]          resolver_fail;
  logic [MEMORIES-1:0] bist_fail;

  // Gather fail flags in BIST register order
  assign bist_fail = {resolver_fail, tracker_fail, covariance_fail};

  ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .raw_rst_n        (rst_n),
    .desp_clk         (ingress_clk),
    .desp_rst_n       (desp_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .snapshot_valid   (snapshot_valid),
    .snapshot_data    (snapshot_data),
    .snapshot_take    (snapshot_take),
    .accept_snapshots (running),
    .config_valid     (config_valid),
    .config_opcode    (config_opcode),
    .config_address   (config_address),
    .config_data      (config_data),
    .config_ready     (config_ready),
    .misaligned       (misaligned)
  );

  config_regs u_config (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .config_valid       (config_valid),
    .config_opcode      (config_opcode),
    .config_address     (config_address),
    .config_data        (config_data),
    .config_ready       (config_ready),
    .misaligned         (misaligned),
    .report_dropped     (report_dropped),
    .running            (running),
    .init_start         (init_start),
    .tracker_init_done  (tracker_init_done),
    .resolver_init_done (resolver_init_done),
    .block_end          (block_end),
    .beta               (beta),
    .floor_shift        (floor_shift),
    .fast_shift         (fast_shift),
    .slow_shift         (slow_shift),
    .lock_on_threshold  (lock_on_threshold),
    .lock_on_count      (lock_on_count),
    .lock_off_threshold (lock_off_threshold),
    .lock_off_count     (lock_off_count),
    .history            (history),
    .published          (published),
    .det_low            (det_low),
    .late_pulse         (late_pulse),
    .locked             (locked),
    .steering_write     (steering_write),
    .steering_address   (steering_address),
    .steering_data      (steering_data),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .answer_valid       (answer_valid),
    .answer_data        (answer_data),
    .answer_ready       (answer_ready)
  );

  covariance u_covariance (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .running        (running),
    .snapshot_valid (snapshot_valid),
    .snapshot_data  (snapshot_data),
    .snapshot_take  (snapshot_take),
    .block_end      (block_end),
    .dmax           (dmax),
    .gather_request (gather_request),
    .gather_address (gather_address),
    .gather_grant   (gather_grant),
    .gather_valid   (gather_valid),
    .gather_data    (gather_data),
    .lanes_busy     (unused_lanes_busy),
    .bist_active    (bist_active),
    .bist_enable    (bist_enable),
    .bist_port_b    (bist_port_b),
    .bist_select    (bist_select),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_compare   (bist_compare),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .fail           (covariance_fail)
  );

  tracker u_tracker (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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
    .init_done      (tracker_init_done),
    .bist_active    (bist_active),
    .bist_enable    (bist_enable),
    .bist_port_b    (bist_port_b),
    .bist_select    (bist_select),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_compare   (bist_compare),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .fail           (tracker_fail)
  );

  resolver u_resolver (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .running            (running),
    .init_start         (init_start),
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
    .basis_read         (basis_read),
    .basis_address      (basis_address),
    .basis_slot         (basis_slot),
    .basis_data         (basis_data),
    .published          (published),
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
    .init_done          (resolver_init_done),
    .bist_active        (bist_active),
    .bist_enable        (bist_enable),
    .bist_port_b        (bist_port_b),
    .bist_select        (bist_select),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .fail               (resolver_fail)
  );

  egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .report_valid   (report_valid),
    .report_data    (report_data),
    .report_dropped (report_dropped),
    .answer_valid   (answer_valid),
    .answer_data    (answer_data),
    .answer_ready   (answer_ready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

  mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bist_start   (bist_start),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable),
    .bist_port_b  (bist_port_b),
    .bist_select  (bist_select),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done)
  );

  bus_pipeline u_bus (
    .clk      (clk),
    .soft_in  (soft_in),
    .soft_out (soft_out)
  );

  // Tie off the scan ports until the chains are stitched after synthesis
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
