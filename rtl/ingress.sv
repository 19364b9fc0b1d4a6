// Ingress FIFO and snapshot assembly

module ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         raw_rst_n,
  input  logic         desp_clk,
  input  logic         desp_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic [95:0]  s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic         snapshot_valid,
  output logic [383:0] snapshot_data,
  input  logic         snapshot_take,
  input  logic         accept_snapshots,

  output logic         config_valid,
  output logic [7:0]   config_opcode,
  output logic [23:0]  config_address,
  output logic [63:0]  config_data,
  input  logic         config_ready,

  output logic         misaligned
);

  localparam int DEPTH = 8;
  localparam int BEAT_BITS = 98;

  function automatic logic [3:0] to_gray(logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // Release resets into desp_clk
  // The pointers and synchronizers follow rst_n alone. A despreader reset
  // must not move the write pointer, because the core could sample a
  // multi-bit jump.
  logic desp_core_rst_n;
  logic desp_link_rst_n;

  reset_sync u_desp_rst_core (
    .clk       (desp_clk),
    .rst_n_in  (raw_rst_n),
    .test_mode (test_mode),
    .rst_n_out (desp_core_rst_n)
  );

  reset_sync u_desp_rst_link (
    .clk       (desp_clk),
    .rst_n_in  (raw_rst_n & desp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (desp_link_rst_n)
  );

  // Synchronize the core side into desp_clk
  logic       acknowledge;
  logic       acknowledge_sync;
  logic [3:0] read_pointer_gray;
  logic [3:0] read_pointer_gray_sync;

  sync_2ff u_sync_acknowledge (
    .clk   (desp_clk),
    .rst_n (desp_core_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_2ff #(.WIDTH(4)) u_sync_read_pointer (
    .clk   (desp_clk),
    .rst_n (desp_core_rst_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_gray_sync)
  );

  // Link handshake, write side
  // The request is set asynchronously by either reset and cleared once the
  // core has acknowledged. The stream opens when the acknowledge has fallen.
  logic link_request;
  logic link_open;
  logic link_open_next;

  assign link_open_next = link_open | (!link_request && !acknowledge_sync);

  always_ff @(posedge desp_clk or negedge desp_link_rst_n) begin
    if (!desp_link_rst_n) begin
      link_request <= 1'b1;
      link_open    <= 1'b0;
    end else begin
      if (link_request && acknowledge_sync) link_request <= 1'b0;
      link_open <= link_open_next;
    end
  end

  // Write pointer
  logic       write_beat;
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_pointer_gray;
  logic       full_next;

  assign write_beat = s_axis_tvalid & s_axis_tready;
  assign write_pointer_next = write_pointer + 4'(write_beat);
  assign full_next = (write_pointer_next ^ from_gray(read_pointer_gray_sync)) == 4'b1000;

  always_ff @(posedge desp_clk or negedge desp_core_rst_n) begin
    if (!desp_core_rst_n) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else begin
      write_pointer      <= write_pointer_next;
      write_pointer_gray <= to_gray(write_pointer_next);
    end
  end

  // Ready
  always_ff @(posedge desp_clk or negedge desp_link_rst_n) begin
    if (!desp_link_rst_n) s_axis_tready <= 1'b0;
    else                  s_axis_tready <= link_open_next && !full_next;
  end

  // FIFO entries
  // Each entry has its own gate, opened by the handshake of the beat it
  // stores, so a write never waits for a gate.
  logic [BEAT_BITS-1:0] entry_data [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] beat;

    clock_gate u_cg (
      .clk         (desp_clk),
      .enable      (write_beat && write_pointer[2:0] == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) beat <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};

    assign entry_data[e] = beat;
  end

  // Synchronize the write side into clk
  logic       link_request_sync;
  logic [3:0] write_pointer_gray_sync;

  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_request),
    .q     (link_request_sync)
  );

  sync_2ff #(.WIDTH(4)) u_sync_write_pointer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_gray_sync)
  );

  // Root clock gate for the data registers
  // The enable is one cycle ahead of the first load, so the first beat of a
  // burst waits one extra cycle. Later beats of the burst do not.
  logic data_enable;
  logic data_clk;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Head of the FIFO
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head;
  logic                 head_tuser;
  logic                 head_tlast;
  logic [95:0]          head_tdata;

  assign head_tuser = head[97];
  assign head_tlast = head[96];
  assign head_tdata = head[95:0];

  assign config_valid   = head_valid & head_tuser;
  assign config_opcode  = head_tdata[95:88];
  assign config_address = head_tdata[87:64];
  assign config_data    = head_tdata[63:0];

  // Decide what happens to the head beat
  // A fourth beat that is kept waits at the head while the hold buffer is
  // full. Every other snapshot beat is consumed at once.
  logic [2:0] beat_count;
  logic       head_snapshot;
  logic       head_closes;
  logic       head_keep;
  logic       hold_free;
  logic       head_stall;
  logic       head_consumed;
  logic       hold_load;

  assign head_snapshot = head_valid & !head_tuser;
  assign head_closes   = head_snapshot & head_tlast;
  assign head_keep     = head_closes && beat_count == 3'd3 && accept_snapshots;
  assign hold_free     = !snapshot_valid || snapshot_take;
  assign head_stall    = head_keep && !hold_free;
  assign head_consumed = head_tuser ? config_ready : !head_stall;
  assign hold_load     = head_keep && hold_free && !link_request_sync;

  // Read the FIFO
  logic       fifo_nonempty;
  logic       fifo_read;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic       head_valid_next;

  assign fifo_nonempty = write_pointer_gray_sync != read_pointer_gray;
  assign fifo_read = fifo_nonempty && data_enable && !link_request_sync
                     && (!head_valid || head_consumed);
  assign read_pointer_next = read_pointer + 4'd1;
  assign head_valid_next = !link_request_sync && (fifo_read || (head_valid && !head_consumed));

  // Link handshake, read side
  // While the request is seen, the read pointer follows the write pointer,
  // the head and the partial snapshot are dropped and nothing is read. The
  // write side is idle then, so the synchronized pointer is stable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge       <= 1'b0;
      read_pointer      <= '0;
      read_pointer_gray <= '0;
      head_valid        <= 1'b0;
      data_enable       <= 1'b0;
    end else begin
      acknowledge <= link_request_sync;
      head_valid  <= head_valid_next;
      data_enable <= fifo_nonempty || head_valid_next;
      if (link_request_sync) begin
        read_pointer      <= from_gray(write_pointer_gray_sync);
        read_pointer_gray <= write_pointer_gray_sync;
      end else if (fifo_read) begin
        read_pointer      <= read_pointer_next;
        read_pointer_gray <= to_gray(read_pointer_next);
      end
    end
  end

  // Count snapshot beats since the last TLAST
  // The count saturates at 4, so any group longer than four beats is
  // misaligned as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      misaligned <= 1'b0;
    end else begin
      misaligned <= 1'b0;
      if (link_request_sync) begin
        beat_count <= '0;
      end else if (head_snapshot && !head_stall) begin
        if (head_tlast) begin
          beat_count <= '0;
          misaligned <= beat_count != 3'd3;
        end else if (beat_count != 3'd4) begin
          beat_count <= beat_count + 3'd1;
        end
      end
    end
  end

  // Hold buffer state
  // Outside the running state the buffer is emptied, so accumulation never
  // starts from a snapshot that arrived before run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                 snapshot_valid <= 1'b0;
    else if (!accept_snapshots) snapshot_valid <= 1'b0;
    else if (hold_load)         snapshot_valid <= 1'b1;
    else if (snapshot_take)     snapshot_valid <= 1'b0;
  end

  // Data registers
  // Each beat slot is written through a constant offset. A variable offset
  // is read by Yosys as a shift by a negative amount, and Verilator returns
  // zero for the partly out-of-range select that stands for it in the netlist.
  logic [287:0] assembly;

  always_ff @(posedge data_clk) begin
    if (fifo_read) head <= entry_data[read_pointer[2:0]];
    if (head_snapshot && !head_tlast && !link_request_sync)
      for (int part = 0; part < 3; part++)
        if (beat_count == 3'(part)) assembly[96 * part +: 96] <= head_tdata;
    if (hold_load) snapshot_data <= {head_tdata, assembly};
  end

endmodule
