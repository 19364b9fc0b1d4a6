// Subspace tracker

module tracker #(
  parameter int LANES = modbury_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   running,
  input  logic                   init_start,
  input  logic                   block_end,
  input  logic [29:0]            dmax,
  input  logic [15:0]            beta,
  input  logic [4:0]             floor_shift,

  output logic [LANES-1:0]       gather_request,
  output logic [LANES-1:0][6:0]  gather_address,
  input  logic [LANES-1:0]       gather_grant,
  input  logic [LANES-1:0]       gather_valid,
  input  logic [LANES-1:0][63:0] gather_data,

  input  logic                   basis_read,
  input  logic [5:0]             basis_address,
  output logic                   basis_slot,
  output logic [63:0]            basis_data,

  output logic                   published,
  output logic [15:0]            h11,
  output logic [15:0]            h22,
  output logic [15:0]            h12_re,
  output logic [15:0]            h12_im,
  output logic [7:0]             basis_exponent,
  output logic                   det_low,
  output logic                   late_pulse,
  output logic                   history,
  output logic                   init_done,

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
  output logic [1:0]             fail
);

  localparam int ENTRIES = modbury_pkg::ENTRIES;
  localparam int LANE_BITS = LANES > 2 ? $clog2(LANES) : 1;

  // Return buffer per lane: four entries cover the spare cycles of a slot
  localparam int DEPTH = 4;
  localparam int POINTER = 3;

  // Accumulators hold the exact gather sums, the MAC adds modulo 2^56
  localparam int ACCUMULATOR = 54;
  localparam int SUM = 56;
  localparam int ROWS = 19;
  localparam int LEVELS = 6;
  localparam int PREFIX_LEVELS = 6;
  localparam int SHIFTED = ACCUMULATOR + 14;

  if (LANES < 2 || LANES > 4) begin : g_lane_count
    $error("the gather supports two to four lanes");
  end

  // ---------------------------------------------------------------------------
  // Tables

  function automatic int lane_first(int lane);
    return (ENTRIES * lane + LANES - 1) / LANES;
  endfunction

  function automatic int row_offset(int row);
    return 16 * row - row * (row - 1) / 2;
  endfunction

  // Bit (lane * 16 + row) * 16 + column is set when lane holds R(row, column)
  function automatic logic [LANES*256-1:0] lane_mask_table();
    logic [LANES*256-1:0] masks;
    int low;
    int high;
    int entry;
    masks = '0;
    for (int row = 0; row < 16; row++) begin
      for (int column = 0; column < 16; column++) begin
        low = row < column ? row : column;
        high = row < column ? column : row;
        entry = row_offset(low) + high - low;
        for (int lane = 0; lane < LANES; lane++) begin
          if (entry >= lane_first(lane) && entry < lane_first(lane + 1)) begin
            masks[(lane * 16 + row) * 16 + column] = 1'b1;
          end
        end
      end
    end
    return masks;
  endfunction

  // Local address of R(row, column) in the lane that holds it, at bits
  // ((lane * 16 + row) * 16 + column) * 7
  function automatic logic [LANES*256*7-1:0] address_table();
    logic [LANES*256*7-1:0] addresses;
    int low;
    int high;
    int entry;
    addresses = '0;
    for (int row = 0; row < 16; row++) begin
      for (int column = 0; column < 16; column++) begin
        low = row < column ? row : column;
        high = row < column ? column : row;
        entry = row_offset(low) + high - low;
        for (int lane = 0; lane < LANES; lane++) begin
          if (entry >= lane_first(lane) && entry < lane_first(lane + 1)) begin
            addresses[((lane * 16 + row) * 16 + column) * 7 +: 7] = 7'(entry - lane_first(lane));
          end
        end
      end
    end
    return addresses;
  endfunction

  // Minus the sign-extension weight of every Booth row, modulo 2^SUM
  function automatic logic [SUM-1:0] extension_constant();
    logic [SUM-1:0] total;
    total = '0;
    for (int digit = 0; digit < 9; digit++) total = total + (SUM'(2) << (33 + 2 * digit));
    return ~total + SUM'(1);
  endfunction

  localparam logic [LANES*256-1:0] LANE_MASKS = lane_mask_table();
  localparam logic [LANES*256*7-1:0] ADDRESSES = address_table();
  localparam logic [SUM-1:0] EXTENSION = extension_constant();

  // ---------------------------------------------------------------------------
  // Arithmetic helpers

  // The final pair holds the highest set bit, so it is zero only for zero
  function automatic logic [6:0] bit_length(logic [63:0] value);
    logic [31:0] half;
    logic [15:0] quarter;
    logic [7:0]  eighth;
    logic [3:0]  sixteenth;
    logic [1:0]  pair;
    logic [5:0]  position;
    position[5] = |value[63:32];
    half = position[5] ? value[63:32] : value[31:0];
    position[4] = |half[31:16];
    quarter = position[4] ? half[31:16] : half[15:0];
    position[3] = |quarter[15:8];
    eighth = position[3] ? quarter[15:8] : quarter[7:0];
    position[2] = |eighth[7:4];
    sixteenth = position[2] ? eighth[7:4] : eighth[3:0];
    position[1] = |sixteenth[3:2];
    pair = position[1] ? sixteenth[3:2] : sixteenth[1:0];
    position[0] = pair[1];
    return pair == 2'd0 ? 7'd0 : 7'(position) + 7'd1;
  endfunction

  function automatic logic [31:0] saturate32(logic [39:0] value);
    if (value[39:31] == {9{value[39]}}) return value[31:0];
    return {value[39], {31{!value[39]}}};
  endfunction

  function automatic logic [15:0] saturate16(logic [39:0] value);
    if (value[39:15] == {25{value[39]}}) return value[15:0];
    return {value[39], {15{!value[39]}}};
  endfunction

  function automatic logic [23:0] saturate24(logic [SHIFTED-1:0] value);
    if (value[SHIFTED-1:23] == {(SHIFTED - 23){value[SHIFTED-1]}}) return value[23:0];
    return {value[SHIFTED-1], {23{!value[SHIFTED-1]}}};
  endfunction

  // Align a stored part to the new block exponent
  function automatic logic [31:0] align(logic [31:0] value, logic double, logic [3:0] shift);
    if (double) begin
      if (value[31] != value[30]) return {value[31], {31{!value[31]}}};
      return {value[30:0], 1'b0};
    end
    return 32'($signed(value) >>> shift);
  endfunction

  // Magnitude stand-in with the same bit length: -v has the length of ~v,
  // plus one when ~v is a run of ones from bit 0 (v = -2^k)
  function automatic logic [32:0] magnitude_bits(logic [31:0] value);
    logic [31:0] inverted;
    inverted = ~value;
    if (!value[31]) return {1'b0, value};
    if (((inverted >> 1) & ~inverted) == 32'd0) return {inverted, 1'b1};
    return {1'b0, inverted};
  endfunction

  function automatic logic [3:0] lowest_column(logic [15:0] mask);
    logic [7:0] half;
    logic [3:0] quarter;
    logic [1:0] pair;
    logic [3:0] column;
    column[3] = mask[7:0] == 8'd0;
    half = column[3] ? mask[15:8] : mask[7:0];
    column[2] = half[3:0] == 4'd0;
    quarter = column[2] ? half[7:4] : half[3:0];
    column[1] = quarter[1:0] == 2'd0;
    pair = column[1] ? quarter[3:2] : quarter[1:0];
    column[0] = pair[1] & !pair[0];
    return column;
  endfunction

  // ---------------------------------------------------------------------------
  // Types

  typedef enum logic [2:0] {
    STAGE_IDLE,
    STAGE_SETUP,
    STAGE_GATHER,
    STAGE_REDUCE,
    STAGE_RECIPROCAL,
    STAGE_BASIS,
    STAGE_COPY,
    STAGE_DONE
  } stage_t;

  typedef enum logic [2:0] {
    ISSUE_NONE,
    ISSUE_GATHER,
    ISSUE_BASIS_ROW,
    ISSUE_FIRST_SUM,
    ISSUE_SECOND_SUM,
    ISSUE_COPY
  } issue_kind_t;

  typedef struct packed {
    issue_kind_t          kind;
    logic [LANE_BITS-1:0] lane;
    logic                 set;
    logic                 conjugate;
    logic [3:0]           row;
  } issue_t;

  typedef enum logic [2:0] {
    ADDEND_ZERO,
    ADDEND_ACCUMULATOR,
    ADDEND_FIRST_TN,
    ADDEND_SECOND_TN,
    ADDEND_GAIN_DIAGONAL,
    ADDEND_GAIN_CROSS,
    ADDEND_RESULT
  } addend_t;

  typedef enum logic [2:0] {
    RESULT_NONE,
    RESULT_SUMS,
    RESULT_GAIN_DIAGONAL,
    RESULT_GAIN_CROSS,
    RESULT_PRODUCT,
    RESULT_DETERMINANT,
    RESULT_FIRST_COLUMN,
    RESULT_SECOND_COLUMN
  } result_t;

  typedef struct packed {
    logic       valid;
    logic       two_pass;
    logic       pass;
    addend_t    addend;
    logic       accumulate;
    logic [2:0] target;
    logic       count;
    result_t    result;
    logic [3:0] row;
    logic       column;
  } control_t;

  typedef enum logic [2:0] {
    FINISH_IDLE,
    FINISH_FIRST,
    FINISH_SECOND,
    FINISH_THIRD,
    FINISH_READ,
    FINISH_WAIT
  } finish_state_t;

  // Signs of the four real products: rr, ii, ri, ir (1 subtracts)
  localparam logic [3:0] SIGNS_PLAIN = 4'b0100;
  localparam logic [3:0] SIGNS_CONJUGATE_A = 4'b0001;
  localparam logic [3:0] SIGNS_CONJUGATE_B = 4'b0010;
  localparam logic [3:0] SIGNS_NEGATIVE_NORM = 4'b1100;
  localparam logic [3:0] SIGNS_NEGATIVE_CONJUGATE_B = 4'b1101;
  localparam logic [3:0] SIGNS_NEGATIVE = 4'b1011;

  // Radix-4 Booth digits of a 17-bit multiplier: select the multiplicand
  // once or twice, and negate (the sign of the digit, flipped to subtract)
  typedef struct packed {
    logic [8:0] one;
    logic [8:0] two;
    logic [8:0] negative;
  } booth_t;

  function automatic booth_t booth_encode(logic [16:0] value, logic flip);
    booth_t      booth;
    logic [17:0] multiplier;
    multiplier = 18'($signed(value));
    for (int digit = 0; digit < 9; digit++) begin
      logic below;
      below = digit == 0 ? 1'b0 : multiplier[2*digit-1];
      booth.one[digit] = multiplier[2*digit] ^ below;
      booth.two[digit] = (multiplier[2*digit+1] & !multiplier[2*digit] & !below)
                         | (!multiplier[2*digit+1] & multiplier[2*digit] & below);
      booth.negative[digit] = multiplier[2*digit+1] ^ flip;
    end
    return booth;
  endfunction

  // One-hot addend selects
  localparam int SELECT_RE = 0;
  localparam int SELECT_IM = 7;
  localparam int SELECT_FIRST_TN_RE = 12;
  localparam int SELECT_FIRST_TN_IM = 13;
  localparam int SELECT_SECOND_TN_RE = 14;
  localparam int SELECT_SECOND_TN_IM = 15;
  localparam int SELECT_G11 = 16;
  localparam int SELECT_G22 = 17;
  localparam int SELECT_G12_RE = 18;
  localparam int SELECT_G12_IM = 19;
  localparam int SELECT_RESULT = 20;
  localparam int SELECTS = 21;

  // Imaginary parts exist for the gather sets (targets 0 to 3) and A12 (6)
  function automatic logic [SELECTS-1:0] addend_decode(control_t control);
    logic [SELECTS-1:0] select;
    select = '0;
    case (control.addend)
      ADDEND_ACCUMULATOR: begin
        if (control.pass) select[SELECT_IM + (control.target == 3'd6 ? 4 : int'(control.target[1:0]))] = 1'b1;
        else if (control.target != 3'd7) select[SELECT_RE + int'(control.target)] = 1'b1;
      end
      ADDEND_FIRST_TN: select[control.pass ? SELECT_FIRST_TN_IM : SELECT_FIRST_TN_RE] = 1'b1;
      ADDEND_SECOND_TN: select[control.pass ? SELECT_SECOND_TN_IM : SELECT_SECOND_TN_RE] = 1'b1;
      ADDEND_GAIN_DIAGONAL: select[control.pass ? SELECT_G22 : SELECT_G11] = 1'b1;
      ADDEND_GAIN_CROSS: select[control.pass ? SELECT_G12_IM : SELECT_G12_RE] = 1'b1;
      ADDEND_RESULT: select[SELECT_RESULT] = 1'b1;
      default: ;
    endcase
    return select;
  endfunction

  // ---------------------------------------------------------------------------
  // Free-running control

  logic       slot;
  logic       update_busy;
  logic       init_busy;
  logic [1:0] read_delay;
  logic       update_finish;
  logic       init_last;
  logic       access_tail;
  logic       gate_enable;
  logic       gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
      update_busy <= 1'b0;
      init_busy <= 1'b0;
      read_delay <= '0;
      late_pulse <= 1'b0;
    end else begin
      slot <= !slot;
      read_delay <= {read_delay[0], basis_read & slot};
      late_pulse <= block_end & running & update_busy;
      if (init_start) begin
        update_busy <= 1'b0;
      end else if (block_end && running) begin
        update_busy <= 1'b1;
      end else if (!running || update_finish) begin
        update_busy <= 1'b0;
      end
      if (init_start) begin
        init_busy <= 1'b1;
      end else if (init_last) begin
        init_busy <= 1'b0;
      end
    end
  end

  assign basis_slot = slot;

  // Open the gate for the update, the init pass, BIST, events and resolver
  // reads. A read launches in its request cycle, so basis_read itself opens
  // the gate, and read_delay keeps it open until the data is captured.
  // access_tail holds it open one cycle after the last launch, so the basis
  // wrappers clear their registered MEN, WEN and REN before the gate closes.
  assign gate_enable = update_busy | init_busy | bist_active | basis_read | (|read_delay)
                       | block_end | init_start | access_tail;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Update state and publication

  stage_t      stage;
  logic        pending;
  logic        published_select;
  logic [5:0]  init_word;
  logic        abort;
  logic        gathering;
  logic        own_cycle;
  logic        gather_complete;
  logic        reduce_complete;
  logic        basis_complete;
  logic        copy_complete;
  logic        reciprocal_start;
  logic        reciprocal_done;
  logic [15:0] reciprocal_result;

  logic [29:0] update_dmax;
  logic [15:0] update_beta;
  logic [4:0]  update_floor;
  logic [5:0]  exponent;
  logic [5:0]  exponent_next;
  logic        align_double;
  logic [3:0]  align_shift;
  logic [31:0] g11;
  logic [31:0] g22;
  logic [31:0] g12_re;
  logic [31:0] g12_im;
  logic [31:0] g11_next;
  logic [31:0] g22_next;
  logic [31:0] g12_re_next;
  logic [31:0] g12_im_next;
  logic [4:0]  reduce_shift;
  logic [15:0] h11_next;
  logic [15:0] h22_next;
  logic [15:0] h12_re_next;
  logic [15:0] h12_im_next;
  logic        det_low_next;
  logic        basis_fallback;
  logic        basis_strong;

  assign abort = init_start | !running | block_end;
  assign gathering = stage == STAGE_GATHER;
  assign own_cycle = !slot;
  assign update_finish = stage == STAGE_DONE;
  assign init_last = init_busy & own_cycle & init_word == 6'd47;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= STAGE_IDLE;
      pending <= 1'b0;
      published_select <= 1'b0;
      published <= 1'b0;
      history <= 1'b0;
      det_low <= 1'b0;
      init_done <= 1'b0;
      init_word <= '0;
      exponent <= '0;
      basis_exponent <= '0;
      g11 <= '0;
      g22 <= '0;
      g12_re <= '0;
      g12_im <= '0;
      h11 <= '0;
      h22 <= '0;
      h12_re <= '0;
      h12_im <= '0;
    end else if (init_start) begin
      stage <= STAGE_IDLE;
      pending <= 1'b0;
      published_select <= 1'b0;
      published <= 1'b0;
      history <= 1'b0;
      det_low <= 1'b0;
      init_done <= 1'b0;
      init_word <= '0;
      exponent <= '0;
      basis_exponent <= '0;
      g11 <= '0;
      g22 <= '0;
      g12_re <= '0;
      g12_im <= '0;
      h11 <= '0;
      h22 <= '0;
      h12_re <= '0;
      h12_im <= '0;
    end else begin
      if (init_busy && own_cycle) init_word <= init_word + 6'd1;
      if (init_last) init_done <= 1'b1;

      if (block_end && running) begin
        // Publish a finished update, then start on the block just ended
        history <= 1'b1;
        pending <= 1'b0;
        stage <= STAGE_SETUP;
        if (pending) begin
          published_select <= !published_select;
          published <= 1'b1;
          g11 <= g11_next;
          g22 <= g22_next;
          g12_re <= g12_re_next;
          g12_im <= g12_im_next;
          exponent <= exponent_next;
          basis_exponent <= 8'(exponent_next) + 8'(reduce_shift);
          h11 <= h11_next;
          h22 <= h22_next;
          h12_re <= h12_re_next;
          h12_im <= h12_im_next;
          det_low <= det_low_next;
        end
      end else if (!running) begin
        stage <= STAGE_IDLE;
        pending <= 1'b0;
      end else begin
        case (stage)
          STAGE_SETUP: stage <= STAGE_GATHER;
          STAGE_GATHER: if (gather_complete) stage <= STAGE_REDUCE;
          STAGE_REDUCE: begin
            if (reduce_complete) stage <= (det_low_next & !basis_fallback) ? STAGE_COPY : STAGE_RECIPROCAL;
          end
          STAGE_RECIPROCAL: if (reciprocal_done) stage <= STAGE_BASIS;
          STAGE_BASIS: if (basis_complete) stage <= STAGE_DONE;
          STAGE_COPY: if (copy_complete) stage <= STAGE_DONE;
          STAGE_DONE: begin
            stage <= STAGE_IDLE;
            pending <= 1'b1;
          end
          default: stage <= STAGE_IDLE;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block scale

  logic [6:0] dmax_length;
  logic [3:0] block_shift;
  logic [5:0] exponent_floor;

  assign dmax_length = bit_length(64'(update_dmax));
  assign block_shift = dmax_length > 7'd20 ? 4'(dmax_length - 7'd20) : 4'd0;
  assign exponent_floor = exponent == 6'd0 ? 6'd0 : exponent - 6'd1;

  always_ff @(posedge gated_clk) begin
    if (block_end) update_dmax <= dmax;
    if (stage == STAGE_SETUP) begin
      update_beta <= beta;
      update_floor <= floor_shift;
      if (6'(block_shift) > exponent_floor) begin
        exponent_next <= 6'(block_shift);
        align_double <= 1'b0;
        align_shift <= 4'(6'(block_shift) - exponent);
      end else begin
        exponent_next <= exponent_floor;
        align_double <= exponent_floor < exponent;
        align_shift <= 4'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row sets: set 0 gathers from row 0 upwards, set 1 from row 15 downwards

  logic [1:0]  set_active;
  logic [3:0]  set_row [2];
  logic [15:0] set_remaining [2][LANES];
  logic [4:0]  set_count [2];
  logic [4:0]  next_up;
  logic [4:0]  down_limit;
  logic [1:0]  set_full;

  logic [LANES-1:0]  take;
  logic              take_set [LANES];
  logic [3:0]        take_column [LANES];

  finish_state_t finish_state;
  logic          finish_set;
  logic [3:0]    finish_row;
  logic [1:0]    finish_reads;
  logic [2:0]    finish_wait;
  logic [4:0]    finished_rows;
  logic          release_set;

  control_t      control_operand;
  control_t      control_tree;
  control_t      control_result;

  assign set_full[0] = set_active[0] & set_count[0] == 5'd16;
  assign set_full[1] = set_active[1] & set_count[1] == 5'd16;
  assign release_set = finish_state == FINISH_THIRD;

  always_ff @(posedge gated_clk) begin
    if (stage == STAGE_SETUP) begin
      set_active <= 2'b11;
      set_row[0] <= 4'd0;
      set_row[1] <= 4'd15;
      set_count[0] <= '0;
      set_count[1] <= '0;
      next_up <= 5'd1;
      down_limit <= 5'd15;
      for (int lane = 0; lane < LANES; lane++) begin
        set_remaining[0][lane] <= LANE_MASKS[(lane * 16 + 0) * 16 +: 16];
        set_remaining[1][lane] <= LANE_MASKS[(lane * 16 + 15) * 16 +: 16];
      end
    end else begin
      // Mark columns as requested
      for (int lane = 0; lane < LANES; lane++) begin
        if (take[lane]) set_remaining[take_set[lane]][lane][take_column[lane]] <= 1'b0;
      end

      // Count the reads whose products have landed
      if (control_tree.valid && control_tree.count && control_tree.pass) begin
        set_count[control_tree.target[1]] <= set_count[control_tree.target[1]] + 5'd1;
      end

      // Hand the next row to a set whose row has been finished
      if (release_set) begin
        set_count[finish_set] <= '0;
        if (next_up < down_limit) begin
          if (finish_set) begin
            set_row[1] <= 4'(down_limit - 5'd1);
            down_limit <= down_limit - 5'd1;
            for (int lane = 0; lane < LANES; lane++) begin
              set_remaining[1][lane] <= LANE_MASKS[(lane * 16 + 32'(down_limit - 5'd1)) * 16 +: 16];
            end
          end else begin
            set_row[0] <= 4'(next_up);
            next_up <= next_up + 5'd1;
            for (int lane = 0; lane < LANES; lane++) begin
              set_remaining[0][lane] <= LANE_MASKS[(lane * 16 + 32'(next_up)) * 16 +: 16];
            end
          end
        end else begin
          set_active[finish_set] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gather requests and return buffers

  logic [6:0]         request_address [LANES];
  logic               request_set [LANES];
  logic               request_conjugate [LANES];
  logic [3:0]         request_column [LANES];

  logic [63:0]        buffer_data [LANES][DEPTH];
  logic               buffer_set [LANES][DEPTH];
  logic               buffer_conjugate [LANES][DEPTH];
  logic [3:0]         buffer_column [LANES][DEPTH];
  logic [POINTER-1:0] grant_pointer [LANES];
  logic [POINTER-1:0] data_pointer [LANES];
  logic [POINTER-1:0] issue_pointer [LANES];
  logic [POINTER-1:0] pop_pointer [LANES];
  logic [3:0]         stale [LANES];
  logic [LANES-1:0]   lane_ready;
  logic [LANES-1:0]   lane_issue;
  logic [LANES-1:0]   lane_pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic               prefer_down;
    logic               pick_valid;
    logic [15:0]        pick_mask;
    logic [3:0]         pick_row;
    logic [3:0]         pick_column;
    logic [6:0]         pick_address;
    logic               granted;
    logic               accepted;
    logic [POINTER-1:0] occupancy;
    logic [POINTER-1:0] occupancy_next;
    logic [3:0]         in_flight;

    // Pick the next column, the downward set first
    assign prefer_down = set_active[1] & (|set_remaining[1][lane]);
    assign pick_valid = prefer_down | (set_active[0] & (|set_remaining[0][lane]));
    assign pick_mask = prefer_down ? set_remaining[1][lane] : set_remaining[0][lane];
    assign pick_row = prefer_down ? set_row[1] : set_row[0];
    assign pick_column = lowest_column(pick_mask);
    assign pick_address = ADDRESSES[((lane * 16 + 32'(pick_row)) * 16 + 32'(pick_column)) * 7 +: 7];

    // Keep a request only while its return has a buffer entry
    assign granted = gather_request[lane] & gather_grant[lane];
    assign accepted = gather_valid[lane] & stale[lane] == 4'd0;
    assign occupancy = grant_pointer[lane] - pop_pointer[lane];
    assign occupancy_next = occupancy + POINTER'(granted) - POINTER'(lane_pop[lane]);
    assign take[lane] = gathering & (!gather_request[lane] | granted) & pick_valid
                        & occupancy_next < POINTER'(DEPTH);
    assign take_set[lane] = prefer_down;
    assign take_column[lane] = pick_column;
    assign in_flight = stale[lane] + 4'(grant_pointer[lane] - data_pointer[lane]) + 4'(granted);
    assign lane_ready[lane] = issue_pointer[lane] != data_pointer[lane];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        gather_request[lane] <= 1'b0;
        grant_pointer[lane] <= '0;
        data_pointer[lane] <= '0;
        issue_pointer[lane] <= '0;
        pop_pointer[lane] <= '0;
        stale[lane] <= '0;
      end else if (init_start) begin
        gather_request[lane] <= 1'b0;
        grant_pointer[lane] <= '0;
        data_pointer[lane] <= '0;
        issue_pointer[lane] <= '0;
        pop_pointer[lane] <= '0;
        stale[lane] <= '0;
      end else if (abort) begin
        // Reads granted before the abort still return: drop them
        gather_request[lane] <= 1'b0;
        grant_pointer[lane] <= '0;
        data_pointer[lane] <= '0;
        issue_pointer[lane] <= '0;
        pop_pointer[lane] <= '0;
        stale[lane] <= (gather_valid[lane] && in_flight != 4'd0) ? in_flight - 4'd1 : in_flight;
      end else begin
        if (!gather_request[lane] || granted) gather_request[lane] <= take[lane];
        if (granted) grant_pointer[lane] <= grant_pointer[lane] + POINTER'(1);
        if (accepted) data_pointer[lane] <= data_pointer[lane] + POINTER'(1);
        if (gather_valid[lane] && stale[lane] != 4'd0) stale[lane] <= stale[lane] - 4'd1;
        if (lane_issue[lane]) issue_pointer[lane] <= issue_pointer[lane] + POINTER'(1);
        if (lane_pop[lane]) pop_pointer[lane] <= pop_pointer[lane] + POINTER'(1);
      end
    end

    always_ff @(posedge gated_clk) begin
      if (take[lane]) begin
        request_address[lane] <= pick_address;
        request_set[lane] <= prefer_down;
        request_conjugate[lane] <= pick_row > pick_column;
        request_column[lane] <= pick_column;
      end
      if (granted) begin
        buffer_set[lane][grant_pointer[lane][POINTER-2:0]] <= request_set[lane];
        buffer_conjugate[lane][grant_pointer[lane][POINTER-2:0]] <= request_conjugate[lane];
        buffer_column[lane][grant_pointer[lane][POINTER-2:0]] <= request_column[lane];
      end
      if (accepted) buffer_data[lane][data_pointer[lane][POINTER-2:0]] <= gather_data[lane];
    end

    assign gather_address[lane] = request_address[lane];
  end

  // ---------------------------------------------------------------------------
  // Reads of the published memory on own cycles

  issue_t               issue_next;
  issue_t               issue_stage [5];
  logic [LANE_BITS-1:0] lane_turn;
  logic                 own_read;
  logic [5:0]           own_address;
  logic [4:0]           copy_count;
  logic [1:0]           issue_hold;
  logic                 issue_open;
  logic                 finish_issue;
  logic                 issue_shift;

  // A read is followed by up to four MAC cycles: hold off the next one
  assign issue_open = own_cycle & issue_hold == 2'd0;
  assign finish_issue = issue_open & finish_state == FINISH_READ;

  always_comb begin
    issue_next = '0;
    own_address = '0;
    lane_issue = '0;
    if (finish_issue) begin
      issue_next.row = finish_row;
      case (finish_reads)
        2'd0: begin
          issue_next.kind = ISSUE_BASIS_ROW;
          own_address = {2'b00, finish_row};
        end
        2'd1: begin
          issue_next.kind = ISSUE_FIRST_SUM;
          own_address = 6'd16 + {1'b0, finish_row, 1'b0};
        end
        default: begin
          issue_next.kind = ISSUE_SECOND_SUM;
          own_address = 6'd17 + {1'b0, finish_row, 1'b0};
        end
      endcase
    end else if (issue_open && stage == STAGE_COPY && copy_count < 5'd16) begin
      issue_next.kind = ISSUE_COPY;
      issue_next.row = copy_count[3:0];
      own_address = {2'b00, copy_count[3:0]};
    end else if (issue_open && gathering) begin
      // Serve the lanes in turn
      for (int offset = LANES; offset >= 1; offset--) begin
        int lane;
        lane = int'(lane_turn) + offset;
        if (lane >= LANES) lane = lane - LANES;
        if (lane_ready[lane]) begin
          issue_next.kind = ISSUE_GATHER;
          issue_next.lane = LANE_BITS'(lane);
          issue_next.set = buffer_set[lane][issue_pointer[lane][POINTER-2:0]];
          issue_next.conjugate = buffer_conjugate[lane][issue_pointer[lane][POINTER-2:0]];
          issue_next.row = buffer_column[lane][issue_pointer[lane][POINTER-2:0]];
          own_address = {2'b00, buffer_column[lane][issue_pointer[lane][POINTER-2:0]]};
          lane_issue = '0;
          lane_issue[lane] = 1'b1;
        end
      end
    end
  end

  assign own_read = issue_next.kind != ISSUE_NONE;

  // Shift the issue pipeline only while it holds a read or may take one.
  // Every case of issue_next is covered from registered state, and the abort
  // sits inside the enable so that synthesis can gate these flops.
  assign issue_shift = abort
                       || (issue_open && (finish_state == FINISH_READ || stage == STAGE_COPY || (gathering && lane_ready != '0)))
                       || issue_stage[0].kind != ISSUE_NONE
                       || issue_stage[1].kind != ISSUE_NONE
                       || issue_stage[2].kind != ISSUE_NONE
                       || issue_stage[3].kind != ISSUE_NONE
                       || issue_stage[4].kind != ISSUE_NONE;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 5; index++) issue_stage[index] <= '0;
    end else if (issue_shift) begin
      issue_stage[0] <= abort ? '0 : issue_next;
      for (int index = 1; index < 5; index++) issue_stage[index] <= abort ? '0 : issue_stage[index-1];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_turn <= '0;
      copy_count <= '0;
      issue_hold <= '0;
    end else if (abort) begin
      lane_turn <= '0;
      copy_count <= '0;
      issue_hold <= '0;
    end else begin
      if (issue_next.kind == ISSUE_GATHER) lane_turn <= issue_next.lane;
      if (issue_next.kind == ISSUE_COPY) copy_count <= copy_count + 5'd1;
      case (issue_next.kind)
        ISSUE_GATHER, ISSUE_BASIS_ROW: issue_hold <= 2'd3;
        ISSUE_FIRST_SUM, ISSUE_SECOND_SUM: issue_hold <= 2'd1;
        ISSUE_NONE: if (issue_hold != 2'd0) issue_hold <= issue_hold - 2'd1;
        default: issue_hold <= '0;
      endcase
    end
  end

  always_comb begin
    lane_pop = '0;
    if (issue_stage[2].kind == ISSUE_GATHER) lane_pop[issue_stage[2].lane] = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Row finish: Tn, then W, C1 and C2 of the row

  logic [SHIFTED-1:0] shift_source_re;
  logic [SHIFTED-1:0] shift_source_im;
  logic [SHIFTED-1:0] shifted_re;
  logic [SHIFTED-1:0] shifted_im;
  logic [6:0]         shift_amount;
  logic [2:0]         shift_index;
  logic               shift_load;
  logic [39:0]        first_tn_re;
  logic [39:0]        first_tn_im;
  logic [39:0]        second_tn_re;
  logic [39:0]        second_tn_im;
  logic               pipeline_empty;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_state <= FINISH_IDLE;
      finish_set <= 1'b0;
      finish_row <= '0;
      finish_reads <= '0;
      finish_wait <= '0;
      finished_rows <= '0;
    end else if (abort || stage == STAGE_SETUP) begin
      finish_state <= FINISH_IDLE;
      finish_reads <= '0;
      finish_wait <= '0;
      finished_rows <= '0;
    end else begin
      case (finish_state)
        FINISH_IDLE: begin
          if (gathering && set_full != 2'b00) begin
            finish_set <= set_full[1];
            finish_row <= set_full[1] ? set_row[1] : set_row[0];
            finish_state <= FINISH_FIRST;
          end
        end
        FINISH_FIRST: finish_state <= FINISH_SECOND;
        FINISH_SECOND: finish_state <= FINISH_THIRD;
        FINISH_THIRD: begin
          finish_reads <= '0;
          finish_state <= FINISH_READ;
        end
        FINISH_READ: begin
          if (finish_issue) begin
            finish_reads <= finish_reads + 2'd1;
            if (finish_reads == 2'd2) begin
              finish_wait <= 3'd4;
              finish_state <= FINISH_WAIT;
            end
          end
        end
        default: begin
          // Tn stays until the last addend of the row has been taken
          finish_wait <= finish_wait - 3'd1;
          if (finish_wait == 3'd0) begin
            finished_rows <= finished_rows + 5'd1;
            finish_state <= FINISH_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (finish_state == FINISH_SECOND) begin
      first_tn_re <= shifted_re[39:0];
      first_tn_im <= shifted_im[39:0];
    end
    if (finish_state == FINISH_THIRD) begin
      second_tn_re <= shifted_re[39:0];
      second_tn_im <= shifted_im[39:0];
    end
  end

  assign gather_complete = finished_rows == 5'd16 & finish_state == FINISH_IDLE & pipeline_empty;

  // ---------------------------------------------------------------------------
  // Reduction of G, determinant and floor test

  logic [4:0]  reduce_step;
  logic [31:0] product_value;
  logic [32:0] determinant;
  logic [31:0] floor_value;
  logic [6:0]  determinant_length;
  logic        determinant_positive;
  logic [15:0] mantissa;
  logic [6:0]  basis_shift;
  logic [32:0] magnitude_all;
  logic [6:0]  magnitude_length;
  logic        floor_below;
  logic        determinant_low;
  logic [15:0] strong_value;
  logic [6:0]  strong_length;
  logic        strong_positive;

  assign magnitude_length = bit_length(64'(magnitude_all));
  assign reduce_complete = reduce_step == 5'd21;
  assign reciprocal_start = stage == STAGE_REDUCE & reduce_complete & (!det_low_next | basis_fallback);
  assign determinant_low = !determinant_positive | floor_below;
  assign strong_positive = !strong_value[15] & (|strong_value);

  always_ff @(posedge gated_clk) begin
    if (stage != STAGE_REDUCE) begin
      reduce_step <= '0;
    end else begin
      reduce_step <= reduce_step + 5'd1;
    end
    if (stage == STAGE_REDUCE) begin
      case (reduce_step)
        5'd7: begin
          magnitude_all <= magnitude_bits(g11_next) | magnitude_bits(g22_next)
                           | magnitude_bits(g12_re_next) | magnitude_bits(g12_im_next);
        end
        5'd8: reduce_shift <= magnitude_length > 7'd15 ? 5'(magnitude_length - 7'd15) : 5'd0;
        5'd10: begin
          h11_next <= shifted_re[15:0];
          h22_next <= shifted_im[15:0];
        end
        5'd11: begin
          h12_re_next <= shifted_re[15:0];
          h12_im_next <= shifted_im[15:0];
        end
        // Pick the column with the larger diagonal for a low determinant
        5'd12: begin
          basis_strong <= $signed(h22_next) > $signed(h11_next);
          strong_value <= ($signed(h22_next) > $signed(h11_next)) ? h22_next : h11_next;
        end
        5'd13: strong_length <= bit_length(64'(strong_value));
        5'd18: begin
          determinant_length <= bit_length(64'(determinant[31:0]));
          determinant_positive <= !determinant[32] & (|determinant[31:0]);
        end
        5'd19: floor_value <= shifted_re[31:0];
        5'd20: begin
          det_low_next <= determinant_low;
          basis_fallback <= determinant_low & strong_positive;
          if (determinant_low) begin
            mantissa <= 16'(strong_value << (7'd16 - strong_length));
            basis_shift <= strong_length + 7'(reduce_shift) - 7'd1;
          end else begin
            mantissa <= shifted_im[15:0];
            basis_shift <= determinant_length + 7'(reduce_shift) - 7'd1;
          end
        end
        default: ;
      endcase
    end
  end

  reciprocal u_reciprocal (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .start    (reciprocal_start),
    .mantissa (mantissa),
    .done     (reciprocal_done),
    .result   (reciprocal_result)
  );

  // ---------------------------------------------------------------------------
  // New basis: fourteen cycles a row, the W products of a row in the next
  // period from scaled sums registered a cycle ahead

  logic [3:0]  basis_phase;
  logic [4:0]  basis_row;
  logic        basis_running;
  logic        basis_reads;
  logic [63:0] sum_hold;

  assign basis_running = stage == STAGE_BASIS & !(basis_row == 5'd16 & basis_phase == 4'd3);
  assign basis_reads = basis_running & basis_row != 5'd16;
  assign basis_complete = stage == STAGE_BASIS & !basis_running & pipeline_empty;
  assign copy_complete = stage == STAGE_COPY & copy_count == 5'd16 & pipeline_empty;

  always_ff @(posedge gated_clk) begin
    if (stage != STAGE_BASIS) begin
      basis_phase <= '0;
      basis_row <= '0;
    end else if (basis_running) begin
      if (basis_phase == 4'd13) begin
        basis_phase <= '0;
        basis_row <= basis_row + 5'd1;
      end else begin
        basis_phase <= basis_phase + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // MAC operands. A complex product takes two cycles, real part first: the
  // operands stay and the second pass follows by itself.

  logic [31:0] operand_a_re;
  logic [31:0] operand_a_im;
  logic        second_pass;
  logic [1:0]  set_fresh;
  logic        gain_fresh;
  logic [16:0] multiplier_first;
  logic [16:0] multiplier_second;
  logic [1:0]  flip_later;
  booth_t      booth_first;
  booth_t      booth_second;
  logic        load;
  logic        load_a;
  logic [31:0] next_a_re;
  logic [31:0] next_a_im;
  logic [16:0] next_b_re;
  logic [16:0] next_b_im;
  logic [3:0]  next_signs;
  control_t    next_control;

  logic [63:0] published_data;
  logic [63:0] working_data;
  logic [31:0] second_weight;
  logic [31:0] first_weight;
  logic [63:0] gather_entry;
  logic [16:0] beta_operand;
  logic [23:0] scaled_re;
  logic [23:0] scaled_im;
  logic [31:0] align_source_re;
  logic [31:0] align_source_im;
  logic [31:0] aligned_re;
  logic [31:0] aligned_im;

  assign gather_entry = buffer_data[issue_stage[2].lane][pop_pointer[issue_stage[2].lane][POINTER-2:0]];
  assign beta_operand = {1'b0, update_beta};

  // Align the stored C of a published read, or G during the reduction
  always_comb begin
    if (stage == STAGE_REDUCE) begin
      align_source_re = reduce_step == 5'd0 ? g11 : g12_re;
      align_source_im = reduce_step == 5'd0 ? g22 : g12_im;
    end else begin
      align_source_re = published_data[31:0];
      align_source_im = published_data[63:32];
    end
  end

  assign aligned_re = align(align_source_re, align_double, align_shift);
  assign aligned_im = align(align_source_im, align_double, align_shift);

  always_comb begin
    load = 1'b1;
    load_a = 1'b1;
    next_a_re = '0;
    next_a_im = '0;
    next_b_re = '0;
    next_b_im = '0;
    next_signs = SIGNS_PLAIN;
    next_control = '0;
    next_control.valid = 1'b1;
    next_control.two_pass = 1'b1;

    if (issue_stage[2].kind == ISSUE_GATHER) begin
      // R(i, j) W(j, 1), conjugated below the diagonal
      next_control.row = issue_stage[2].row;
      next_a_re = gather_entry[31:0];
      next_a_im = gather_entry[63:32];
      next_b_re = 17'($signed(published_data[15:0]));
      next_b_im = 17'($signed(published_data[31:16]));
      next_signs = issue_stage[2].conjugate ? SIGNS_CONJUGATE_A : SIGNS_PLAIN;
      next_control.addend = set_fresh[issue_stage[2].set] ? ADDEND_ZERO : ADDEND_ACCUMULATOR;
      next_control.accumulate = 1'b1;
      next_control.target = {1'b0, issue_stage[2].set, 1'b0};
    end else if (issue_stage[2].kind == ISSUE_BASIS_ROW) begin
      // A11: Re(conj(W(i, 1)) Tn(i, 1))
      next_a_re = saturate32(first_tn_re);
      next_a_im = saturate32(first_tn_im);
      next_b_re = 17'($signed(published_data[15:0]));
      next_b_im = 17'($signed(published_data[31:16]));
      next_signs = SIGNS_CONJUGATE_B;
      next_control.two_pass = 1'b0;
      next_control.addend = gain_fresh ? ADDEND_ZERO : ADDEND_ACCUMULATOR;
      next_control.accumulate = 1'b1;
      next_control.target = 3'd4;
    end else if (issue_stage[2].kind == ISSUE_FIRST_SUM || issue_stage[2].kind == ISSUE_SECOND_SUM) begin
      // C'(i, k) = beta C(i, k) + Tn(i, k), the sum scaled by 2^16
      next_control.row = issue_stage[2].row;
      next_control.column = issue_stage[2].kind == ISSUE_SECOND_SUM;
      next_a_re = aligned_re;
      next_a_im = aligned_im;
      next_b_re = beta_operand;
      next_control.addend = issue_stage[2].kind == ISSUE_SECOND_SUM ? ADDEND_SECOND_TN : ADDEND_FIRST_TN;
      next_control.result = RESULT_SUMS;
    end else if (issue_stage[3].kind == ISSUE_BASIS_ROW) begin
      // A22: Re(conj(W(i, 2)) Tn(i, 2))
      next_a_re = saturate32(second_tn_re);
      next_a_im = saturate32(second_tn_im);
      next_b_re = 17'($signed(second_weight[15:0]));
      next_b_im = 17'($signed(second_weight[31:16]));
      next_signs = SIGNS_CONJUGATE_B;
      next_control.two_pass = 1'b0;
      next_control.addend = gain_fresh ? ADDEND_ZERO : ADDEND_ACCUMULATOR;
      next_control.accumulate = 1'b1;
      next_control.target = 3'd5;
    end else if (issue_stage[4].kind == ISSUE_GATHER) begin
      // R(i, j) W(j, 2) with the entry still in the A operand
      load_a = 1'b0;
      next_b_re = 17'($signed(second_weight[15:0]));
      next_b_im = 17'($signed(second_weight[31:16]));
      next_signs = issue_stage[4].conjugate ? SIGNS_CONJUGATE_A : SIGNS_PLAIN;
      next_control.addend = set_fresh[issue_stage[4].set] ? ADDEND_ZERO : ADDEND_ACCUMULATOR;
      next_control.accumulate = 1'b1;
      next_control.target = {1'b0, issue_stage[4].set, 1'b1};
      next_control.count = 1'b1;
    end else if (issue_stage[4].kind == ISSUE_BASIS_ROW) begin
      // A12: conj(W(i, 1)) Tn(i, 2)
      next_a_re = saturate32(second_tn_re);
      next_a_im = saturate32(second_tn_im);
      next_b_re = 17'($signed(first_weight[15:0]));
      next_b_im = 17'($signed(first_weight[31:16]));
      next_signs = SIGNS_CONJUGATE_B;
      next_control.addend = gain_fresh ? ADDEND_ZERO : ADDEND_ACCUMULATOR;
      next_control.accumulate = 1'b1;
      next_control.target = 3'd6;
    end else if (stage == STAGE_REDUCE) begin
      case (reduce_step)
        5'd0, 5'd2: begin
          // beta (g11 + j g22) and beta g12, with A >>> 14 as the addend
          next_a_re = aligned_re;
          next_a_im = aligned_im;
          next_b_re = beta_operand;
          next_control.addend = reduce_step == 5'd0 ? ADDEND_GAIN_DIAGONAL : ADDEND_GAIN_CROSS;
          next_control.result = reduce_step == 5'd0 ? RESULT_GAIN_DIAGONAL : RESULT_GAIN_CROSS;
        end
        5'd12: begin
          next_a_re = 32'($signed(h11_next));
          next_b_re = 17'($signed(h22_next));
          next_control.two_pass = 1'b0;
          next_control.result = RESULT_PRODUCT;
        end
        5'd14: begin
          // The product h11 h22 is in the result register when this one adds
          next_a_re = 32'($signed(h12_re_next));
          next_a_im = 32'($signed(h12_im_next));
          next_b_re = 17'($signed(h12_re_next));
          next_b_im = 17'($signed(h12_im_next));
          next_signs = SIGNS_NEGATIVE_NORM;
          next_control.two_pass = 1'b0;
          next_control.addend = ADDEND_RESULT;
          next_control.result = RESULT_DETERMINANT;
        end
        default: load = 1'b0;
      endcase
    end else if (stage == STAGE_BASIS && basis_running) begin
      case (basis_phase)
        4'd0, 4'd2: begin
          // W(i - 1, 1) = u1 y, then W(i - 1, 2) = u2 y
          load = basis_row != 5'd0;
          next_a_re = 32'($signed(scaled_re));
          next_a_im = 32'($signed(scaled_im));
          next_b_re = {1'b0, reciprocal_result};
          next_control.result = basis_phase == 4'd0 ? RESULT_FIRST_COLUMN : RESULT_SECOND_COLUMN;
          next_control.row = 4'(basis_row - 5'd1);
        end
        4'd4: begin
          // num1 = c1 h22 ...
          load = basis_reads;
          next_a_re = working_data[31:0];
          next_a_im = working_data[63:32];
          next_b_re = basis_fallback ? 17'd1 : 17'($signed(h22_next));
          next_control.accumulate = 1'b1;
          next_control.target = 3'd0;
        end
        4'd6: begin
          // num2 = c2 h11 ...
          load = basis_reads;
          next_a_re = working_data[31:0];
          next_a_im = working_data[63:32];
          next_b_re = basis_fallback ? 17'd1 : 17'($signed(h11_next));
          next_control.accumulate = 1'b1;
          next_control.target = 3'd1;
        end
        4'd8: begin
          // ... - c2 conj(h12)
          load = basis_reads;
          load_a = 1'b0;
          next_b_re = basis_fallback ? 17'd0 : 17'($signed(h12_re_next));
          next_b_im = basis_fallback ? 17'd0 : 17'($signed(h12_im_next));
          next_signs = SIGNS_NEGATIVE_CONJUGATE_B;
          next_control.addend = ADDEND_ACCUMULATOR;
          next_control.accumulate = 1'b1;
          next_control.target = 3'd0;
        end
        4'd10: begin
          // ... - c1 h12
          load = basis_reads;
          next_a_re = sum_hold[31:0];
          next_a_im = sum_hold[63:32];
          next_b_re = basis_fallback ? 17'd0 : 17'($signed(h12_re_next));
          next_b_im = basis_fallback ? 17'd0 : 17'($signed(h12_im_next));
          next_signs = SIGNS_NEGATIVE;
          next_control.addend = ADDEND_ACCUMULATOR;
          next_control.accumulate = 1'b1;
          next_control.target = 3'd1;
        end
        default: load = 1'b0;
      endcase
    end else begin
      load = 1'b0;
    end
  end

  control_t             operand_next;
  logic [SELECTS-1:0]   addend_select;
  logic                 operand_enable;

  assign second_pass = !load & control_operand.valid & control_operand.two_pass & !control_operand.pass;

  // Clock the operand control only while an operation can load or finish.
  // This covers every case of load from registered state alone, so the
  // enable stays off the operand select.
  assign operand_enable = control_operand.valid
                          || issue_stage[2].kind != ISSUE_NONE
                          || issue_stage[3].kind != ISSUE_NONE
                          || issue_stage[4].kind != ISSUE_NONE
                          || stage == STAGE_REDUCE
                          || stage == STAGE_BASIS;

  always_ff @(posedge gated_clk) begin
    if (load && load_a) begin
      operand_a_re <= next_a_re;
      operand_a_im <= next_a_im;
    end
    // Swap the multipliers for the imaginary pass
    // The Booth digits are encoded as the multipliers load, so that the
    // encoding and its fanout to the partial-product rows stay off the tree
    if (load) begin
      multiplier_first <= next_b_re;
      multiplier_second <= next_b_im;
      booth_first <= booth_encode(next_b_re, next_signs[3]);
      booth_second <= booth_encode(next_b_im, next_signs[2]);
      flip_later <= next_signs[1:0];
    end else if (second_pass) begin
      multiplier_first <= multiplier_second;
      multiplier_second <= multiplier_first;
      booth_first <= booth_encode(multiplier_second, flip_later[1]);
      booth_second <= booth_encode(multiplier_first, flip_later[0]);
    end

    // Hold the weights of a published row and the first sum of a basis row
    if (issue_stage[2].kind == ISSUE_GATHER || issue_stage[2].kind == ISSUE_BASIS_ROW) begin
      second_weight <= published_data[63:32];
    end
    if (issue_stage[2].kind == ISSUE_BASIS_ROW) first_weight <= published_data[31:0];
    if (stage == STAGE_BASIS && basis_phase == 4'd4) sum_hold <= working_data;

    // Scale num1 and num2 one cycle ahead of their W products
    if (stage == STAGE_BASIS) begin
      scaled_re <= saturate24(shifted_re);
      scaled_im <= saturate24(shifted_im);
    end
  end

  always_comb begin
    if (load) begin
      operand_next = next_control;
    end else if (second_pass) begin
      operand_next = control_operand;
      operand_next.pass = 1'b1;
    end else begin
      operand_next = '0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_operand <= '0;
      control_tree <= '0;
      control_result <= '0;
      addend_select <= '0;
    end else if (abort) begin
      control_operand <= '0;
      control_tree <= '0;
      control_result <= '0;
      addend_select <= '0;
    end else begin
      if (operand_enable) begin
        control_operand <= operand_next;
        addend_select <= addend_decode(operand_next);
      end
      if (control_operand.valid || control_tree.valid) control_tree <= control_operand;
      if (control_tree.valid || control_result.valid) control_result <= control_tree;
    end
  end

  // ---------------------------------------------------------------------------
  // Shared shifter: Tn = T >>> (14 + E'), h, the floor, the mantissa of det
  // and the scaling of num1 and num2

  logic [ACCUMULATOR-1:0] accumulator_re [7];
  logic [ACCUMULATOR-1:0] accumulator_im [5];

  // Imaginary parts exist for the gather sets and A12 only
  function automatic logic [2:0] imaginary_index(logic [2:0] target);
    return target == 3'd6 ? 3'd4 : {1'b0, target[1:0]};
  endfunction

  // Register the shift amount, it fans out to every bit of the shifters.
  // The reduction places its 32-bit values at bit 36 and shifts them by
  // 36 + sg (h), 36 + F (floor) and n + 20 (mantissa of det).
  always_ff @(posedge gated_clk) begin
    if (stage == STAGE_GATHER) shift_amount <= 7'd28 + 7'(exponent_next);
    if (stage == STAGE_RECIPROCAL) shift_amount <= basis_shift;
    if (stage == STAGE_REDUCE) begin
      case (reduce_step)
        5'd9: shift_amount <= 7'd36 + 7'(reduce_shift);
        5'd18: shift_amount <= 7'd36 + 7'(update_floor);
        5'd19: shift_amount <= determinant_length + 7'd20;
        default: ;
      endcase
    end
  end

  // Select the source two cycles ahead of the result: num2 of the basis,
  // else the set being finished
  always_ff @(posedge gated_clk) begin
    if (stage == STAGE_BASIS) begin
      shift_index <= {2'b00, basis_phase == 4'd13};
    end else if (finish_state == FINISH_IDLE) begin
      shift_index <= {1'b0, set_full[1], 1'b0};
    end else begin
      shift_index <= {1'b0, finish_set, 1'b1};
    end
  end

  // Load the accumulators only for Tn and the basis, the shifter's users
  // outside the reduction
  assign shift_load = finish_state == FINISH_FIRST || finish_state == FINISH_SECOND || stage == STAGE_BASIS;

  always_ff @(posedge gated_clk) begin
    if (stage != STAGE_REDUCE) begin
      if (shift_load) begin
        shift_source_re <= {accumulator_re[shift_index], 14'd0};
        shift_source_im <= {accumulator_im[shift_index], 14'd0};
      end
    end else if (reduce_step == 5'd9) begin
      shift_source_re <= {g11_next, 36'd0};
      shift_source_im <= {g22_next, 36'd0};
    end else if (reduce_step == 5'd10) begin
      shift_source_re <= {g12_re_next, 36'd0};
      shift_source_im <= {g12_im_next, 36'd0};
    end else if (reduce_step == 5'd18) begin
      shift_source_re <= {product_value, 36'd0};
      shift_source_im <= {determinant[31:0], 36'd0};
    end
  end

  assign shifted_re = SHIFTED'($signed(shift_source_re) >>> shift_amount);
  assign shifted_im = SHIFTED'($signed(shift_source_im) >>> shift_amount);

  // ---------------------------------------------------------------------------
  // MAC stage 1: Booth partial products of the two real products of this
  // pass, rr and ii for the real part, ri and ir for the imaginary part

  logic [SUM-1:0] partial [ROWS];
  logic [SUM-1:0] tree_sum;
  logic [SUM-1:0] tree_carry;
  logic [SUM-1:0] product_sum;
  logic [SUM-1:0] product_carry;
  logic [SUM-1:0] addend_next;
  logic [SUM-1:0] addend_value;
  logic [SUM-1:0] total;
  logic [SUM-1:0] result_value;

  always_comb begin
    logic [1:0] last_negative;
    for (int product = 0; product < 2; product++) begin
      logic [33:0] multiplicand;
      booth_t      booth;
      logic        carried;
      multiplicand = 34'($signed(product == 0 ? operand_a_re : operand_a_im));
      booth = product == 0 ? booth_first : booth_second;
      carried = 1'b0;
      for (int digit = 0; digit < 9; digit++) begin
        logic        one;
        logic        two;
        logic        negative;
        logic [33:0] field;
        one = booth.one[digit];
        two = booth.two[digit];
        negative = booth.negative[digit];
        field = one ? multiplicand : (two ? {multiplicand[32:0], 1'b0} : 34'd0);
        field = field ^ {34{negative}};
        field[33] = !field[33];
        partial[9*product+digit] = SUM'(field) << (2 * digit);

        // The +1 of a negated row rides in the free low bits of the next row
        if (digit != 0) partial[9*product+digit][2*digit-2] = carried;
        carried = negative;
      end
      last_negative[product] = carried;
    end
    partial[18] = EXTENSION;
    partial[18][16] = last_negative[0] ^ last_negative[1];
    partial[18][17] = last_negative[0] & last_negative[1];
  end

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) count = (count / 3) * 2 + count % 3;
    return count;
  endfunction

  logic [SUM-1:0] tree [LEVELS+1][ROWS] /* verilator split_var */;

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign tree[0][row] = partial[row];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_at(level);
    localparam int GROUPS = INPUTS / 3;
    localparam int REST = INPUTS - 3 * GROUPS;
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      wire [SUM-1:0] a = tree[level][3*group];
      wire [SUM-1:0] b = tree[level][3*group+1];
      wire [SUM-1:0] c = tree[level][3*group+2];
      wire [SUM-2:0] majority = (a[SUM-2:0] & b[SUM-2:0]) | (a[SUM-2:0] & c[SUM-2:0])
                                | (b[SUM-2:0] & c[SUM-2:0]);
      assign tree[level+1][2*group] = a ^ b ^ c;
      assign tree[level+1][2*group+1] = {majority, 1'b0};
    end
    for (genvar rest = 0; rest < REST; rest++) begin : g_rest
      assign tree[level+1][2*GROUPS+rest] = tree[level][3*GROUPS+rest];
    end
    for (genvar unused = 2 * GROUPS + REST; unused < ROWS; unused++) begin : g_unused
      assign tree[level+1][unused] = '0;
    end
  end

  assign tree_sum = tree[LEVELS][0];
  assign tree_carry = tree[LEVELS][1];

  // Select the addend of this pass while the tree reduces. The one-hot
  // select is decoded with the operand control, because a mux indexed by the
  // target field put its high fanout in series with the whole mux.
  logic [SUM-1:0] addend_source [SELECTS];

  for (genvar index = 0; index < 7; index++) begin : g_addend_re
    assign addend_source[SELECT_RE+index] = SUM'($signed(accumulator_re[index]));
  end
  for (genvar index = 0; index < 5; index++) begin : g_addend_im
    assign addend_source[SELECT_IM+index] = SUM'($signed(accumulator_im[index]));
  end
  assign addend_source[SELECT_FIRST_TN_RE] = {first_tn_re, 16'd0};
  assign addend_source[SELECT_FIRST_TN_IM] = {first_tn_im, 16'd0};
  assign addend_source[SELECT_SECOND_TN_RE] = {second_tn_re, 16'd0};
  assign addend_source[SELECT_SECOND_TN_IM] = {second_tn_im, 16'd0};
  assign addend_source[SELECT_G11] = {accumulator_re[4][ACCUMULATOR-1:14], 16'd0};
  assign addend_source[SELECT_G22] = {accumulator_re[5][ACCUMULATOR-1:14], 16'd0};
  assign addend_source[SELECT_G12_RE] = {accumulator_re[6][ACCUMULATOR-1:14], 16'd0};
  assign addend_source[SELECT_G12_IM] = {accumulator_im[4][ACCUMULATOR-1:14], 16'd0};
  assign addend_source[SELECT_RESULT] = result_value;

  always_comb begin
    addend_next = '0;
    for (int index = 0; index < SELECTS; index++) begin
      addend_next = addend_next | (addend_source[index] & {SUM{addend_select[index]}});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (control_operand.valid) begin
      product_sum <= tree_sum;
      product_carry <= tree_carry;
      addend_value <= addend_next;
    end
  end

  // ---------------------------------------------------------------------------
  // MAC stage 2: addend + sum + carry, then the accumulators and the result

  logic [SUM-1:0] adder_x [2];
  logic [SUM-1:0] adder_y [2];
  logic [1:0]     adder_carry;
  logic [SUM-1:0] adder_total [2];
  wire  [SUM-2:0] stage_majority = (addend_value[SUM-2:0] & product_sum[SUM-2:0])
                                   | (addend_value[SUM-2:0] & product_carry[SUM-2:0])
                                   | (product_sum[SUM-2:0] & product_carry[SUM-2:0]);

  assign adder_x[0] = addend_value ^ product_sum ^ product_carry;
  assign adder_y[0] = {stage_majority, 1'b0};
  assign adder_carry[0] = 1'b0;
  assign total = adder_total[0];

  // Floor test: determinant - floor value
  assign adder_x[1] = SUM'($signed(determinant));
  assign adder_y[1] = ~SUM'($signed(floor_value));
  assign adder_carry[1] = 1'b1;
  assign floor_below = adder_total[1][33];

  // Parallel prefix adders. The levels are kept so that logic optimization
  // does not fold the prefix tree back into a ripple chain.
  for (genvar index = 0; index < 2; index++) begin : g_adder
    localparam int WIDTH = index == 0 ? SUM : 34;
    (* keep *) logic [WIDTH-1:0] carry_generate [PREFIX_LEVELS+1] /* verilator split_var */;
    (* keep *) logic [WIDTH-1:0] carry_propagate [PREFIX_LEVELS+1] /* verilator split_var */;
    wire [WIDTH-1:0] x = adder_x[index][WIDTH-1:0];
    wire [WIDTH-1:0] y = adder_y[index][WIDTH-1:0];
    wire [WIDTH-1:0] half_sum = x ^ y;

    assign carry_generate[0] = {x[WIDTH-1:1] & y[WIDTH-1:1], (x[0] & y[0]) | (half_sum[0] & adder_carry[index])};
    assign carry_propagate[0] = half_sum;

    for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_prefix
      for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
        if (((bit_index >> level) & 1) == 1) begin : g_merge
          localparam int FROM = ((bit_index >> level) << level) - 1;
          assign carry_generate[level+1][bit_index] = carry_generate[level][bit_index]
              | (carry_propagate[level][bit_index] & carry_generate[level][FROM]);
          assign carry_propagate[level+1][bit_index] = carry_propagate[level][bit_index]
              & carry_propagate[level][FROM];
        end else begin : g_pass
          assign carry_generate[level+1][bit_index] = carry_generate[level][bit_index];
          assign carry_propagate[level+1][bit_index] = carry_propagate[level][bit_index];
        end
      end
    end

    assign adder_total[index] = SUM'(half_sum ^ {carry_generate[PREFIX_LEVELS][WIDTH-2:0], adder_carry[index]});

    wire unused_carry = ^{carry_generate[PREFIX_LEVELS][WIDTH-1], carry_propagate[PREFIX_LEVELS]};
  end

  always_ff @(posedge gated_clk) begin
    if (control_tree.valid) result_value <= total;
    if (control_tree.valid && control_tree.accumulate) begin
      if (control_tree.pass) begin
        accumulator_im[imaginary_index(control_tree.target)] <= total[ACCUMULATOR-1:0];
      end else begin
        accumulator_re[control_tree.target] <= total[ACCUMULATOR-1:0];
      end
    end
  end

  // The first products of a row and of the update load their accumulators
  // instead of adding, so the accumulators are never cleared
  always_ff @(posedge gated_clk) begin
    if (stage == STAGE_SETUP) begin
      set_fresh <= 2'b11;
      gain_fresh <= 1'b1;
    end else begin
      if (issue_stage[4].kind == ISSUE_GATHER) set_fresh[issue_stage[4].set] <= 1'b0;
      if (release_set) set_fresh[finish_set] <= 1'b1;
      if (issue_stage[4].kind == ISSUE_BASIS_ROW) gain_fresh <= 1'b0;
    end
  end

  assign pipeline_empty = issue_stage[0].kind == ISSUE_NONE & issue_stage[1].kind == ISSUE_NONE
                          & issue_stage[2].kind == ISSUE_NONE & issue_stage[3].kind == ISSUE_NONE
                          & issue_stage[4].kind == ISSUE_NONE
                          & !control_operand.valid & !control_tree.valid & !control_result.valid;

  // ---------------------------------------------------------------------------
  // Results, real part first

  logic [31:0] first_column;
  logic [31:0] sum_low;
  logic [15:0] column_low;
  logic [31:0] result_wide;
  logic [15:0] result_narrow;

  wire unused_result_control = ^{control_result.addend, control_result.accumulate, control_result.target,
                                 control_result.count, control_result.two_pass};

  assign result_wide = saturate32(result_value[SUM-1:16]);
  assign result_narrow = saturate16(result_value[SUM-1:16]);

  always_ff @(posedge gated_clk) begin
    if (control_result.valid) begin
      case (control_result.result)
        RESULT_SUMS: if (!control_result.pass) sum_low <= result_wide;
        RESULT_GAIN_DIAGONAL: begin
          if (control_result.pass) g22_next <= result_wide;
          else g11_next <= result_wide;
        end
        RESULT_GAIN_CROSS: begin
          if (control_result.pass) g12_im_next <= result_wide;
          else g12_re_next <= result_wide;
        end
        RESULT_PRODUCT: product_value <= result_value[31:0];
        RESULT_DETERMINANT: determinant <= result_value[32:0];
        RESULT_FIRST_COLUMN: begin
          if (control_result.pass) first_column[31:16] <= result_narrow;
          else first_column[15:0] <= result_narrow;
        end
        RESULT_SECOND_COLUMN: if (!control_result.pass) column_low <= result_narrow;
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Basis memories: the published one serves the resolver on slot cycles and
  // the tracker on own cycles, the working one is the tracker's alone

  logic        work_read;
  logic        work_write;
  logic [5:0]  work_address;
  logic [63:0] work_data;
  logic        init_write;
  logic [63:0] init_data;
  logic [1:0]  memory_read;
  logic [1:0]  memory_write;
  logic [5:0]  memory_address [2];
  logic [63:0] memory_write_data [2];
  logic [63:0] memory_read_data [2];
  logic [2:0]  basis_select_delay;

  always_comb begin
    work_read = 1'b0;
    work_write = 1'b0;
    work_address = '0;
    work_data = '0;
    if (control_result.valid && control_result.pass && control_result.result == RESULT_SUMS) begin
      work_write = 1'b1;
      work_address = 6'd16 + {1'b0, control_result.row, control_result.column};
      work_data = {result_wide, sum_low};
    end else if (control_result.valid && control_result.pass && control_result.result == RESULT_SECOND_COLUMN) begin
      work_write = 1'b1;
      work_address = {2'b00, control_result.row};
      work_data = {result_narrow, column_low, first_column};
      // Restart the weaker column from (e1, e2) after a low determinant
      if (basis_fallback && !basis_strong) begin
        work_data[63:32] = control_result.row == 4'd1 ? 32'h0000_4000 : 32'd0;
      end
      if (basis_fallback && basis_strong) begin
        work_data[31:0] = control_result.row == 4'd0 ? 32'h0000_4000 : 32'd0;
      end
    end else if (issue_stage[2].kind == ISSUE_COPY) begin
      work_write = 1'b1;
      work_address = {2'b00, issue_stage[2].row};
      work_data = published_data;
    end else if (basis_reads && (basis_phase == 4'd1 || basis_phase == 4'd3)) begin
      work_read = 1'b1;
      work_address = 6'd16 + {basis_row[3:0], basis_phase[1]};
    end
  end

  // Write W = (e1, e2) and C = 0 into both memories
  assign init_write = init_busy & own_cycle;
  assign init_data = init_word == 6'd0 ? 64'h0000_0000_0000_4000
                   : init_word == 6'd1 ? 64'h0000_4000_0000_0000 : 64'd0;

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      if (published_select == memory[0]) begin
        memory_read[memory] = (basis_read & slot) | own_read;
        memory_write[memory] = init_write;
        memory_address[memory] = init_write ? init_word : (slot ? basis_address : own_address);
        memory_write_data[memory] = init_data;
      end else begin
        memory_read[memory] = work_read;
        memory_write[memory] = init_write | work_write;
        memory_address[memory] = init_write ? init_word : work_address;
        memory_write_data[memory] = init_write ? init_data : work_data;
      end
    end
  end

  // Mirror the wrappers' launch on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_tail <= 1'b0;
    end else begin
      access_tail <= gate_enable & ((|memory_read) | (|memory_write));
    end
  end

  assign published_data = published_select ? memory_read_data[1] : memory_read_data[0];
  assign working_data = published_select ? memory_read_data[0] : memory_read_data[1];

  // Steer the resolver's data by the memory it was read from
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_select_delay <= '0;
    end else begin
      basis_select_delay <= {basis_select_delay[1:0], published_select};
    end
  end

  assign basis_data = basis_select_delay[2] ? memory_read_data[1] : memory_read_data[0];

  sram_1p_64x64 u_basis0 (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .read         (memory_read[0]),
    .write        (memory_write[0]),
    .address      (memory_address[0]),
    .write_data   (memory_write_data[0]),
    .read_data    (memory_read_data[0]),
    .bist_enable  (bist_enable),
    .bist_port_b  (bist_port_b),
    .bist_select  (bist_select),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (fail[0])
  );

  sram_1p_64x64 u_basis1 (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .read         (memory_read[1]),
    .write        (memory_write[1]),
    .address      (memory_address[1]),
    .write_data   (memory_write_data[1]),
    .read_data    (memory_read_data[1]),
    .bist_enable  (bist_enable),
    .bist_port_b  (bist_port_b),
    .bist_select  (bist_select),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (fail[1])
  );

endmodule
