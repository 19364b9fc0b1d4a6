// Modbury-SST package

package modbury_pkg;

  // Sizing
  parameter int LANES = 2;
  parameter int ELEMENTS = 16;
  parameter int ENTRIES = 136;
  parameter int SNAPSHOTS_PER_BLOCK = 64;
  parameter int BINS = 256;
  parameter int MEMORIES = 8 + 2 * LANES;

  // Lane k takes entries lane_first(k) to lane_first(k + 1) - 1
  function automatic int lane_first(int lane);
    return (ENTRIES * lane + LANES - 1) / LANES;
  endfunction

  // Slot length: entries of the longest lane plus four spare cycles
  parameter int SLOT_CYCLES = (ENTRIES + LANES - 1) / LANES + 4;

  // Opcodes
  parameter logic [7:0] OP_WRITE = 8'h01;
  parameter logic [7:0] OP_READ = 8'h02;
  parameter logic [7:0] OP_STEERING = 8'h03;
  parameter logic [7:0] OP_BIST = 8'h04;

  // Register addresses
  parameter logic [23:0] REG_ID = 24'h000;
  parameter logic [23:0] REG_CONTROL = 24'h001;
  parameter logic [23:0] REG_STATUS = 24'h002;
  parameter logic [23:0] REG_BIST = 24'h003;
  parameter logic [23:0] REG_BETA = 24'h004;
  parameter logic [23:0] REG_FLOOR = 24'h005;
  parameter logic [23:0] REG_SMOOTH = 24'h006;
  parameter logic [23:0] REG_LOCK_ON = 24'h007;
  parameter logic [23:0] REG_LOCK_OFF = 24'h008;
  parameter logic [23:0] REG_DROPS = 24'h009;
  parameter logic [23:0] REG_BLOCKS = 24'h00A;

  // Reset values
  parameter logic [63:0] ID_VALUE = 64'h004D_4F44_4255_5259;
  parameter logic [15:0] BETA_RESET = 16'hE000;
  parameter logic [4:0] FLOOR_RESET = 5'd16;
  parameter logic [3:0] FAST_SHIFT_RESET = 4'd1;
  parameter logic [3:0] SLOW_SHIFT_RESET = 4'd4;
  parameter logic [31:0] LOCK_ON_THRESHOLD_RESET = 32'h0800_0000;
  parameter logic [7:0] LOCK_ON_COUNT_RESET = 8'd3;
  parameter logic [31:0] LOCK_OFF_THRESHOLD_RESET = 32'h0400_0000;
  parameter logic [7:0] LOCK_OFF_COUNT_RESET = 8'd3;

  // Report
  parameter int REPORT_BEATS = 11;
  parameter logic [7:0] REPORT_MARKER = 8'hA5;

endpackage
