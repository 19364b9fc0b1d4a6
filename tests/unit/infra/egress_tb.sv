// Egress ordering, drop and backpressure test

`timescale 1ns/1ps

module egress_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int errors = 0;

  always #3.571 clk = ~clk;

  logic         report_valid = 1'b0;
  logic [703:0] report_data = '0;
  logic         report_dropped;
  logic         answer_valid = 1'b0;
  logic [63:0]  answer_data = '0;
  logic         answer_ready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tuser, m_axis_tlast, m_axis_tvalid;
  logic         m_axis_tready = 1'b0;

  egress u_egress (.*, .scan_en (1'b0));

  // Sent and expected traffic
  logic [703:0] reports_sent[$];
  logic         report_pending = 1'b0;
  logic [63:0]  answers_expected[$];
  logic [703:0] reports_expected[$];
  int reports_dropped = 0;
  int reports_received = 0;
  int answers_received = 0;
  int ready_percent = 100;
  int transfers = 0;

  // Tell a dropped report from the pulse in the next cycle
  always @(posedge clk) begin
    if (report_pending) begin
      logic [703:0] report;
      report = reports_sent.pop_front();
      if (report_dropped) reports_dropped++;
      else reports_expected.push_back(report);
    end else if (report_dropped) begin
      $display("  FAIL report_dropped without a report");
      errors++;
    end
    report_pending <= report_valid;
    if (report_valid) reports_sent.push_back(report_data);
  end

  // Sink with random ready, checking AXI4-Stream rules and packet contents
  logic         held_valid = 1'b0;
  logic [65:0]  held_beat;
  logic [63:0]  packet[$];
  logic         in_packet_user = 1'b0;
  int           packet_users[$];

  always @(posedge clk) begin
    if (rst_n && held_valid && (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held_beat)) begin
      $display("  FAIL beat changed or withdrawn before its transfer at %0t", $time);
      errors++;
    end
    held_valid <= m_axis_tvalid && !m_axis_tready;
    held_beat <= {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    if ($test$plusargs("trace")) $display("TR %0t v%b r%b u%b l%b d%h rf%b af%b ir%b b%0d sk%b", $time, m_axis_tvalid, m_axis_tready, m_axis_tuser, m_axis_tlast, m_axis_tdata, u_egress.report_full, u_egress.answer_full, u_egress.in_report, u_egress.beat, u_egress.skid_valid);
    if (m_axis_tvalid && m_axis_tready) begin
      transfers++;
      if (packet.size() > 0 && m_axis_tuser != in_packet_user) begin
        $display("  FAIL packets interleaved at %0t", $time);
        errors++;
      end
      in_packet_user = m_axis_tuser;
      packet.push_back(m_axis_tdata);
      if (m_axis_tlast) begin
        packet_users.push_back(int'(m_axis_tuser));
        if (m_axis_tuser) begin
          if (packet.size() != 1 || answers_expected.size() == 0 || packet[0] !== answers_expected[0]) begin
            $display("  FAIL answer %0d wrong: %h", answers_received, packet[0]);
            errors++;
          end
          if (answers_expected.size() > 0) void'(answers_expected.pop_front());
          answers_received++;
        end else begin
          logic [703:0] want;
          want = '0;
          if (reports_expected.size() > 0) want = reports_expected.pop_front();
          else begin
            $display("  FAIL unexpected report");
            errors++;
          end
          if (packet.size() != 11) begin
            $display("  FAIL report of %0d beats", packet.size());
            errors++;
          end else begin
            for (int k = 0; k < 11; k++) begin
              if (packet[k] !== want[64 * k +: 64]) begin
                $display("  FAIL report %0d beat %0d: %h, expected %h", reports_received, k, packet[k], want[64 * k +: 64]);
                errors++;
              end
            end
          end
          reports_received++;
        end
        packet.delete();
      end
    end
  end

  always @(negedge clk) begin
    m_axis_tready <= ($urandom_range(0, 99) < ready_percent);
  end

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.5;
  endtask

  int report_number = 0;

  task automatic send_report();
    report_valid = 1'b1;
    for (int k = 0; k < 11; k++) report_data[64 * k +: 64] = {8'hA5, 8'(k), 16'(report_number), $urandom()};
    report_number++;
    step();
    report_valid = 1'b0;
  endtask

  // Answers arrive as from the configuration unit: one in flight at most
  int answer_number = 0;

  task automatic send_answer();
    while (!answer_ready) step();
    answer_valid = 1'b1;
    answer_data = {32'hA45E_0000 + 32'(answer_number), $urandom()};
    answers_expected.push_back(answer_data);
    answer_number++;
    step();
    answer_valid = 1'b0;
    step();
  endtask

  task automatic drain();
    int cycles = 0;
    ready_percent = 100;
    while ((m_axis_tvalid || reports_expected.size() > 0 || answers_expected.size() > 0) && cycles < 1000) begin
      step();
      cycles++;
    end
    step(3);
    if (reports_expected.size() != 0 || answers_expected.size() != 0 || m_axis_tvalid) begin
      $display("  FAIL %0d reports and %0d answers never left", reports_expected.size(), answers_expected.size());
      errors++;
      reports_expected.delete();
      answers_expected.delete();
    end
    if (u_egress.clock_enable) begin
      $display("  FAIL clock gate still enabled when idle");
      errors++;
    end
  endtask

  initial begin
    #0.5 rst_n = 1'b0;
    $display("egress_tb: reset");
    ready_percent = 100;
    step(3);
    if (m_axis_tvalid !== 1'b0 || answer_ready !== 1'b1) begin
      $display("  FAIL outputs not idle in reset");
      errors++;
    end
    rst_n = 1'b1;
    step(2);

    $display("egress_tb: one report at full rate");
    begin
      automatic int first = -1, last = -1, cycle = 0;
      send_report();
      while (cycle < 40) begin
        if (m_axis_tvalid && first < 0) first = cycle;
        if (m_axis_tvalid && m_axis_tlast) last = cycle;
        step();
        cycle++;
      end
      if (last - first != 10) begin
        $display("  FAIL report took %0d cycles", last - first + 1);
        errors++;
      end
    end
    drain();

    $display("egress_tb: reports every 11 cycles at full rate");
    begin
      automatic int dropped_before = reports_dropped;
      automatic int busy_cycles = 0;
      fork
        repeat (4) begin
          send_report();
          step(10);
        end
        repeat (50) begin
          step();
          if (m_axis_tvalid) busy_cycles++;
        end
      join
      if (reports_dropped != dropped_before || busy_cycles != 44) begin
        $display("  FAIL %0d drops and %0d busy cycles, expected none and 44", reports_dropped - dropped_before, busy_cycles);
        errors++;
      end
    end
    drain();

    $display("egress_tb: answer goes ahead of a waiting report");
    ready_percent = 0;
    step(2);
    send_report();
    send_answer();
    step(2);
    if (!(m_axis_tvalid && !m_axis_tuser)) begin
      $display("  FAIL the first report beat should already be out");
      errors++;
    end
    send_report();
    step(5);
    ready_percent = 100;
    // Report 1 started before the answer; the answer must come right after it
    packet_users.delete();
    step(60);
    if (packet_users.size() != 2 || packet_users[0] != 0 || packet_users[1] != 1) begin
      $display("  FAIL packet order %p", packet_users);
      errors++;
    end
    drain();

    $display("egress_tb: answer first when both wait at a boundary");
    ready_percent = 0;
    send_answer();
    send_report();
    send_answer();
    step(4);
    packet_users.delete();
    ready_percent = 100;
    step(60);
    if (packet_users.size() != 3 || packet_users[0] != 1 || packet_users[1] != 0 || packet_users[2] != 1) begin
      $display("  FAIL packet order %p", packet_users);
      errors++;
    end
    drain();

    $display("egress_tb: answer first when both wait behind a full skid buffer");
    ready_percent = 0;
    send_answer();
    send_answer();
    send_answer();
    send_report();
    step(4);
    packet_users.delete();
    ready_percent = 100;
    step(40);
    if (packet_users.size() != 4 || packet_users[0] != 1 || packet_users[1] != 1 || packet_users[2] != 1 || packet_users[3] != 0) begin
      $display("  FAIL packet order %p", packet_users);
      errors++;
    end
    drain();

    $display("egress_tb: drops under backpressure");
    begin
      automatic int dropped_before = reports_dropped;
      ready_percent = 0;
      send_report();
      step(3);
      send_report();
      step(3);
      send_report();
      step(2);
      if (reports_dropped - dropped_before != 2) begin
        $display("  FAIL %0d drops, expected 2", reports_dropped - dropped_before);
        errors++;
      end
      drain();
    end

    $display("egress_tb: a held report blocks every later one");
    begin
      automatic int dropped_before = reports_dropped;
      ready_percent = 0;
      step(2);
      send_report();
      step(600);
      send_report();
      step(600);
      send_report();
      step(2);
      if (reports_dropped - dropped_before != 2) begin
        $display("  FAIL %0d drops behind a long hold, expected 2", reports_dropped - dropped_before);
        errors++;
      end
      drain();
    end

    // Let exactly `taken` beats through, so that the last beat is either
    // still waiting (8) or already in the skid buffer (9) when the next
    // report comes
    $display("egress_tb: a report has left once its last beat is in the skid buffer");
    for (int taken = 8; taken <= 9; taken++) begin
      automatic int dropped_before = reports_dropped;
      automatic int transfers_before;
      ready_percent = 0;
      step(2);
      send_report();
      step(3);
      transfers_before = transfers;
      ready_percent = 100;
      step(taken);
      ready_percent = 0;
      step(3);
      send_report();
      step(2);
      if (transfers - transfers_before != taken) begin
        $display("  FAIL %0d beats taken, expected %0d", transfers - transfers_before, taken);
        errors++;
      end
      if (reports_dropped - dropped_before != (taken == 9 ? 0 : 1)) begin
        $display("  FAIL %0d drops with %0d beats taken", reports_dropped - dropped_before, taken);
        errors++;
      end
      drain();
    end

    $display("egress_tb: random traffic and ready");
    for (int round = 0; round < 6; round++) begin
      automatic int round_percent = (round == 0) ? 10 : 20 * round;
      ready_percent = round_percent;
      for (int i = 0; i < 400; i++) begin
        automatic int choice = $urandom_range(0, 99);
        if (choice < 6) send_report();
        else if (choice < 20) send_answer();
        else step();
      end
      drain();
      $display("  ready %0d%%: %0d reports, %0d dropped, %0d answers so far", round_percent,
               reports_received, reports_dropped, answers_received);
    end

    if (reports_dropped == 0 || reports_received < 20 || answers_received < 100) begin
      $display("  FAIL too little traffic exercised");
      errors++;
    end
    $display("egress_tb: %0d transfers", transfers);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
