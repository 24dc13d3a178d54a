// B0 testbench of the shuffle partition: the transmit credit rule, the flush at K = 2 and the gated register file wrappers.
module hje_b0_shuffle_tb;

  import hje_tb_pkg::*;

  localparam int LANE_W = hje_pkg::LANE_W;

  // RUN OPTIONS
  real         period_ns = 0.943;
  int          period_ps = 943;
  int unsigned seed = 1;
  string       test = "last_credit";
  int          grant = 2;                     // credits per destination (K)
  Rng          rng = new(1);
  Rng          stall_rng = new(2);           // each driver draws from its own, so that the
  Rng          ready_rng  = new(3);           // streams do not hang on process order
  Rng          lane_rng = new(4);

  // CLOCK AND DUT
  logic   clk = 1'b0;
  longint cycle = 0;

  logic              rst = 1'b1;
  logic              rst_done;
  logic [5:0]        scan_out;
  logic [2:0]        cfg_node = 3'd2;
  logic              cmd_start = 1'b0;
  logic              cmd_probe = 1'b0;
  logic              cmd_join = 1'b0;
  logic [31:0]       cmd_count = '0;
  logic [2:0]        seq_state = 3'd0;
  logic              seq_join = 1'b0;
  logic              host_valid = 1'b0;
  logic [127:0]      host_data = '0;
  logic              host_credit;
  logic              fab_tx_valid;
  logic              fab_tx_ready = 1'b0;
  logic [127:0]      fab_tx_data;
  logic              fab_rx_valid = 1'b0;
  logic              fab_rx_ready;
  logic [127:0]      fab_rx_data = '0;
  logic [1:0]        lane_valid;
  logic [LANE_W-1:0] lane0_data;
  logic [LANE_W-1:0] lane1_data;
  logic [1:0]        lane_credit = 2'b00;
  logic              tx_done;
  logic              rx_done;
  logic              link_error;
  logic [2:0]        status_sel = 3'd0;
  logic [31:0]       status_word;

  hje_shuffle dut (
    .clk          (clk),
    .rst          (rst),
    .rst_done     (rst_done),
    .scan_en      (1'b0),
    .scan_in      (6'd0),
    .scan_out     (scan_out),
    .cfg_node     (cfg_node),
    .cmd_start    (cmd_start),
    .cmd_probe    (cmd_probe),
    .cmd_join     (cmd_join),
    .cmd_count    (cmd_count),
    .seq_state    (seq_state),
    .seq_join     (seq_join),
    .host_valid   (host_valid),
    .host_data    (host_data),
    .host_credit  (host_credit),
    .fab_tx_valid (fab_tx_valid),
    .fab_tx_ready (fab_tx_ready),
    .fab_tx_data  (fab_tx_data),
    .fab_rx_valid (fab_rx_valid),
    .fab_rx_ready (fab_rx_ready),
    .fab_rx_data  (fab_rx_data),
    .lane_valid   (lane_valid),
    .lane0_data   (lane0_data),
    .lane1_data   (lane1_data),
    .lane_credit  (lane_credit),
    .tx_done      (tx_done),
    .rx_done      (rx_done),
    .link_error   (link_error),
    .status_sel   (status_sel),
    .status_word  (status_word)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("credits=%d", grant));
    rng = new(seed);
    stall_rng = new(seed + 1000);
    ready_rng = new(seed + 2000);
    lane_rng = new(seed + 3000);
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // REGISTER FILE WRAPPER TESTS
  logic queue_start = 1'b0;
  logic queue_done;
  logic lane_start = 1'b0;
  logic lane_done;

  hje_b0_rf_test #(.ADDR_BITS(6)) u_queue_test (
    .clk       (clk),
    .period_ps (period_ps),
    .seed      (seed),
    .start     (queue_start),
    .done      (queue_done)
  );

  hje_b0_rf_test #(.ADDR_BITS(7)) u_lane_test (
    .clk       (clk),
    .period_ps (period_ps),
    .seed      (seed + 1),
    .start     (lane_start),
    .done      (lane_done)
  );

  // HOST DRIVER
  logic [127:0] host_beats[$];
  int           host_credits = 0;
  int           host_gap_percent = 0;

  always @(posedge clk) begin
    if (!rst_done) host_credits = hje_pkg::HOST_CREDITS;
    else if (host_credit === 1'b1) host_credits++;
  end

  initial begin
    forever begin
      @(posedge clk);
      #((period_ps / 4) * 1ps);
      host_valid = 1'b0;
      if (rst_done === 1'b1 && host_beats.size() > 0 && host_credits > 0 && !stall_rng.percent(host_gap_percent)) begin
        host_data = host_beats.pop_front();
        host_valid = 1'b1;
        host_credits--;
      end
    end
  end

  // CONTROLLER: BEATS TOWARD THE ENGINE
  logic [127:0] rx_beats[$];

  always @(posedge clk) begin
    if (fab_rx_valid === 1'b1 && fab_rx_ready === 1'b1) void'(rx_beats.pop_front());
  end

  initial begin
    forever begin
      @(posedge clk);
      #((period_ps / 4) * 1ps);
      fab_rx_valid = rx_beats.size() > 0;
      if (rx_beats.size() > 0) fab_rx_data = rx_beats[0];
    end
  end

  // CONTROLLER: CREDITS
  // A batch's credit comes back return_delay[d] cycles after its header.
  // The credits of end-of-stream batches, and with hold_last_full those of
  // each destination's last full batch, are kept until the phase is over.
  int     held_credits[8];
  int     due_credits[8];
  int     credits[8];                         // as the controller counts them
  int     return_delay[8];
  bit     hold_last_full = 0;
  longint return_at[$];
  int     return_dest[$];

  function automatic void reset_credits();
    foreach (credits[d]) begin
      credits[d] = grant;
      held_credits[d] = 0;
      due_credits[d] = 0;
    end
    return_at.delete();
    return_dest.delete();
  endfunction

  function automatic void release_held();
    foreach (held_credits[d]) begin
      due_credits[d] += held_credits[d];
      held_credits[d] = 0;
    end
  endfunction

  always @(posedge clk) begin
    while (return_at.size() > 0 && return_at[0] <= cycle) begin
      void'(return_at.pop_front());
      due_credits[return_dest.pop_front()]++;
    end
  end

  // Due credits leave in credit headers of up to three per destination.
  initial begin
    forever begin
      logic [15:0] field;
      bit          any;
      int          count;
      @(posedge clk);
      field = '0;
      any = 0;
      foreach (due_credits[d]) begin
        count = (due_credits[d] > 3) ? 3 : due_credits[d];
        field[2*d +: 2] = 2'(count);
        due_credits[d] -= count;
        credits[d] += count;
        if (count > 0) any = 1;
      end
      if (any) rx_beats.push_back(make_header(KIND_CREDIT, 3'd0, 3'd0, 1'b0, 1'b0, 1'b0, 6'd0, field, 32'd0));
    end
  end

  // CONTROLLER: TRANSMIT MONITOR
  // Frames are followed beat by beat. Each batch is checked against the
  // tuples sent to its destination, its CRC-32, the flush order and the
  // credits that the controller has granted.
  int           tx_stall_percent = 0;
  int           resets_seen = 0;
  bit           run_done = 0;
  int           data_left = 0;
  int           frame_dest = 0;
  int           frame_count = 0;
  bit           frame_eos = 0;
  logic [31:0]  frame_crc;
  logic [63:0]  frame_tuples[$];
  logic [63:0]  expected[8][$];
  int           full_expected[8];
  int           full_sent[8];
  bit           eos_sent[8];
  int           next_eos = 0;
  int           batches_seen = 0;
  int           last_credit_waits = 0;        // full batches held while a destination had one credit
  bit           phase_probe = 0;
  bit           phase_join = 0;

  initial begin
    forever begin
      @(posedge clk);
      #((period_ps / 4) * 1ps);
      fab_tx_ready = !rst && !ready_rng.percent(tx_stall_percent);
    end
  end

  function automatic void take_header(logic [127:0] beat);
    logic [3:0] kind = beat[127:124];
    if (beat[15:0] !== crc16_of(beat)) fail($sformatf("header %h fails its CRC-16", beat));
    if (!run_done) begin
      if (kind == KIND_RESET && resets_seen < RESET_RUN) begin
        resets_seen++;
        if (beat[108:93] !== 16'd8) fail($sformatf("reset header grants %0d slots", beat[108:93]));
      end else if (kind == KIND_CREDIT && resets_seen == RESET_RUN) begin
        run_done = 1;
        slots = 8 + int'(beat[96:93]);
      end else begin
        fail($sformatf("header %h where the reset run belongs", beat));
      end
      return;
    end
    slots += int'(beat[96:93]);
    if (slots > 8) fail($sformatf("engine returned slots up to %0d of 8", slots));
    if (kind == KIND_CREDIT) return;
    if (kind != KIND_BATCH) begin
      fail($sformatf("header kind %0d after the reset run", kind));
      return;
    end
    frame_dest = int'(beat[120:118]);
    frame_eos = beat[115];
    frame_count = int'(beat[114:109]);
    frame_crc = beat[92:61];
    frame_tuples.delete();
    data_left = (frame_count + 1) / 2;
    batches_seen++;
    if (beat[123:121] !== cfg_node) fail("batch header names another source");
    if (beat[117] !== phase_probe || beat[116] !== phase_join) fail("batch header carries another phase or join bit");
    if (!frame_eos && frame_count != BATCH_TUPLES) fail($sformatf("batch of %0d tuples not marked end of stream", frame_count));
    if (frame_eos && frame_count >= BATCH_TUPLES) fail($sformatf("end-of-stream batch of %0d tuples", frame_count));
    if (eos_sent[frame_dest]) fail($sformatf("batch to destination %0d after its end of stream", frame_dest));

    // The credit rule. The controller's count is never below the engine's,
    // because every return is counted here before it reaches the engine.
    if (credits[frame_dest] < 1) begin
      fail($sformatf("batch to destination %0d with no credit", frame_dest));
    end else if (!frame_eos && credits[frame_dest] < 2) begin
      fail($sformatf("full batch to destination %0d on its last credit, end of stream still to go", frame_dest));
    end
    credits[frame_dest]--;
    if (frame_eos) begin
      if (frame_dest != next_eos) fail($sformatf("end of stream of destination %0d, expected %0d", frame_dest, next_eos));
      next_eos = frame_dest + 1;
      eos_sent[frame_dest] = 1;
    end else begin
      full_sent[frame_dest]++;
    end

    if (frame_eos || (hold_last_full && full_sent[frame_dest] == full_expected[frame_dest])) begin
      held_credits[frame_dest]++;
    end else begin
      return_at.push_back(cycle + return_delay[frame_dest]);
      return_dest.push_back(frame_dest);
    end
    if (data_left == 0) finish_frame();
  endfunction

  function automatic void finish_frame();
    if (batch_crc(frame_tuples) !== frame_crc) fail($sformatf("batch to destination %0d carries a wrong CRC-32", frame_dest));
  endfunction

  function automatic void take_data(logic [127:0] beat);
    for (int half = 0; half < 2; half++) begin
      if (frame_tuples.size() < frame_count) begin
        logic [63:0] tuple = beat[64 * half +: 64];
        frame_tuples.push_back(tuple);
        if (expected[frame_dest].size() == 0) fail($sformatf("extra tuple %h to destination %0d", tuple, frame_dest));
        else if (expected[frame_dest].pop_front() !== tuple) fail($sformatf("tuple %h out of order to destination %0d", tuple, frame_dest));
      end else if (beat[64 * half +: 64] !== '0) begin
        fail("padding of the last data beat is not zero");
      end
    end
    data_left--;
    if (data_left == 0) finish_frame();
  endfunction

  always @(posedge clk) begin
    if (!rst && fab_tx_valid === 1'b1 && fab_tx_ready === 1'b1) begin
      if (data_left > 0) take_data(fab_tx_data);
      else take_header(fab_tx_data);
    end
  end

  // RECEIVE SIDE
  // Batches to this node are sent against the lane-buffer slots that the
  // engine grants, and each lane must give its half of every batch in the
  // order the batches arrived, since the oldest slot leaves first.
  int          slots = 0;
  logic [63:0] lane_expected[2][$];
  int          lane_owed[2];
  int          lane_hold_percent = 0;
  int          lane_entries = 0;
  bit          receiving = 0;                // the build stays open for the receive side

  task automatic send_batch(int count, bit join_bit);
    logic [63:0] tuples[$];
    while (slots == 0) @(posedge clk);
    slots--;
    for (int i = 0; i < count; i++) begin
      logic [31:0] key = key_with_hash(32'(cfg_node), 32'd7, rng.next());
      tuples.push_back({key, rng.next()});
      lane_expected[i % 2].push_back(tuples[i]);
    end
    rx_beats.push_back(make_header(KIND_BATCH, 3'(rng.below(8)), cfg_node, 1'b0, join_bit, 1'b0, 6'(count),
                                   16'd0, batch_crc(tuples)));
    for (int i = 0; i < count; i += 2) rx_beats.push_back({(i + 1 < count) ? tuples[i + 1] : 64'd0, tuples[i]});
  endtask

  function automatic void take_lane(int lane, logic [LANE_W-1:0] data);
    logic [63:0] tuple = data[63:0];
    logic [31:0] hash = key_hash(tuple[63:32]);
    lane_entries++;
    if (lane_expected[lane].size() == 0) begin
      fail($sformatf("lane %0d gives tuple %h, none expected", lane, tuple));
      return;
    end
    if (lane_expected[lane].pop_front() !== tuple) fail($sformatf("lane %0d gives tuple %h out of batch order", lane, tuple));
    if (data[82] !== 1'b0 || data[81:80] !== hash[4:3] || data[79:73] !== hash[20:14] || data[72:64] !== hash[13:5]) begin
      fail($sformatf("lane %0d entry %h carries wrong hash fields", lane, data));
    end
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      lane_owed = '{4, 4};
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_valid[lane] === 1'b1) begin
          if (lane_owed[lane] == 0) fail($sformatf("lane %0d entry with no credit", lane));
          lane_owed[lane]--;
          take_lane(lane, lane ? lane1_data : lane0_data);
        end
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      #((period_ps / 4) * 1ps);
      for (int lane = 0; lane < 2; lane++) begin
        lane_credit[lane] = !rst && lane_owed[lane] < 4 && !lane_rng.percent(lane_hold_percent);
        if (lane_credit[lane]) lane_owed[lane]++;
      end
    end
  end

  // STATUS
  task automatic read_status(int word, output logic [31:0] value);
    @(posedge clk);
    #((period_ps / 4) * 1ps);
    status_sel = 3'(word);
    repeat (4) @(posedge clk);
    #1ps;
    value = status_word;
  endtask

  // SEQUENCE
  task automatic core_reset();
    @(posedge clk);
    #((period_ps / 4) * 1ps);
    rst = 1'b1;
    rx_beats.delete();
    host_beats.delete();
    repeat (8) @(posedge clk);
    #((period_ps / 4) * 1ps);
    rst = 1'b0;
    resets_seen = 0;
    run_done = 0;
    data_left = 0;
    reset_credits();
    for (int i = 0; i < RESET_RUN; i++) begin
      logic [15:0] field;
      for (int d = 0; d < 8; d++) field[2*d +: 2] = 2'(grant);
      rx_beats.push_back(make_header(KIND_RESET, 3'd0, 3'd0, 1'b0, 1'b0, 1'b0, 6'd0, field, 32'd0));
    end
  endtask

  task automatic wait_link_up();
    logic [31:0] value;
    longint limit = cycle + 500;
    do begin
      read_status(0, value);
      if (cycle > limit) begin
        fail("link not up");
        return;
      end
    end while (value[3] !== 1'b1);
    if (!run_done) fail("link up before the reset run and its credit header were sent");
  endtask

  // Tuples go to destinations as the count array asks, in a shuffled order,
  // and each destination's expected tuples are kept in host order.
  task automatic run_phase(bit probe, bit join_bit, int counts[8]);
    logic [63:0] tuples[$];
    int          total = 0;
    longint      limit;
    foreach (counts[d]) begin
      for (int i = 0; i < counts[d]; i++) begin
        logic [31:0] key = key_with_hash(32'(d), 32'd7, rng.next());
        tuples.push_back({key, rng.next()});
      end
      total += counts[d];
      full_expected[d] = counts[d] / BATCH_TUPLES;
      full_sent[d] = 0;
      eos_sent[d] = 0;
      expected[d].delete();
    end
    tuples.shuffle();
    foreach (tuples[i]) expected[key_hash(tuples[i][63:32]) % 8].push_back(tuples[i]);
    next_eos = 0;
    phase_probe = probe;
    phase_join = join_bit;

    @(posedge clk);
    #((period_ps / 4) * 1ps);
    cmd_start = 1'b1;
    cmd_probe = probe;
    cmd_join = join_bit;
    cmd_count = 32'(total);
    seq_state = probe ? 3'd3 : 3'd1;
    seq_join = join_bit;
    @(posedge clk);
    #((period_ps / 4) * 1ps);
    cmd_start = 1'b0;
    repeat (2) @(posedge clk);
    for (int i = 0; i < total; i += 2) begin
      host_beats.push_back({(i + 1 < total) ? tuples[i + 1] : 64'd0, tuples[i]});
    end

    limit = cycle + 200 + 8 * total;
    wait (next_eos == 8 || cycle > limit);
    wait (tx_done === 1'b1 || cycle > limit);
    if (cycle > limit) fail($sformatf("phase of %0d tuples still sending after %0d cycles", total, 200 + 8 * total));
    foreach (expected[d]) begin
      if (expected[d].size() != 0) fail($sformatf("%0d tuples to destination %0d never sent", expected[d].size(), d));
      if (full_sent[d] != full_expected[d]) fail($sformatf("%0d full batches to destination %0d, expected %0d", full_sent[d], d, full_expected[d]));
    end
    if (!receiving) seq_state = probe ? 3'd4 : 3'd2;

    // The controller drains and returns every credit it kept.
    release_held();
    repeat (100) @(posedge clk);
  endtask

  // TESTS
  task automatic test_memories();
    queue_start = 1'b1;
    lane_start = 1'b1;
    wait (queue_done === 1'b1 && lane_done === 1'b1);
  endtask

  // Destination 5 gets three full batches and seven tuples more, and its
  // credits come back only after 150 cycles. With K = 2 the first full batch
  // leaves one credit, which must stay with the end-of-stream batch.
  task automatic test_last_credit();
    int          counts[8] = '{0, 0, 0, 0, 0, 103, 0, 0};
    logic [31:0] value;
    foreach (return_delay[d]) return_delay[d] = 10;
    return_delay[5] = 150;
    hold_last_full = 1;
    fork
      run_phase(1'b0, 1'b0, counts);
      begin
        wait (full_sent[5] == 1);
        repeat (100) @(posedge clk);
        read_status(4, value);
        if (value[23:20] !== 4'd1) fail($sformatf("destination 5 holds %0d credits while its batches wait, expected 1", value[23:20]));
        if (full_sent[5] != 1) fail("a second full batch left on the last credit");
        last_credit_waits++;
        status_sel = 3'd0;
      end
    join
    if (last_credit_waits == 0) fail("the case of a held last credit never arose");

    // A second phase where every destination's last full batch keeps its
    // credit for good, so that every end-of-stream batch rides on the kept
    // credit.
    counts = '{64, 33, 95, 0, 32, 1, 70, 127};
    foreach (return_delay[d]) return_delay[d] = 5 + 20 * d;
    run_phase(1'b1, 1'b0, counts);
  endtask

  // Random streams under K credits, with stalls on both sides and credits
  // that come back late, over a build and a probe of two joins.
  task automatic test_flush();
    int counts[8];
    hold_last_full = 1;
    host_gap_percent = 10;
    for (int phase = 0; phase < 4; phase++) begin
      int total = 0;
      tx_stall_percent = rng.below(40);
      foreach (counts[d]) begin
        counts[d] = rng.percent(15) ? 0 : rng.below(110);
        return_delay[d] = 3 + rng.below(90);
        total += counts[d];
      end
      run_phase(phase[0], phase[1], counts);
    end
  endtask

  // Batches of random sizes arrive while the lanes stall for long stretches,
  // so that slots are freed and filled again out of their index order.
  task automatic test_receive();
    int     counts[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int     batches = 0;
    longint limit;
    receiving = 1;
    fork
      run_phase(1'b0, 1'b0, counts);
      begin
        for (int round = 0; round < 8; round++) begin
          lane_hold_percent = (round % 2 == 0) ? 97 : 20;
          repeat (3 + rng.below(6)) begin
            send_batch(1 + rng.below(32), 1'b0);
            batches++;
          end
          repeat (20 + rng.below(60)) @(posedge clk);
        end
        lane_hold_percent = 0;
      end
    join
    limit = cycle + 2000;
    wait ((lane_expected[0].size() == 0 && lane_expected[1].size() == 0) || cycle > limit);
    if (cycle > limit) fail($sformatf("%0d and %0d lane entries never came", lane_expected[0].size(), lane_expected[1].size()));
    repeat (20) @(posedge clk);
    if (slots != 8) fail($sformatf("%0d of 8 slots returned after the last batch", slots));
    $display("receive: %0d batches, %0d lane entries", batches, lane_entries);
  endtask

  // MAIN
  function automatic void finish_run();
    $display("run %s seed %0d credits %0d ended at cycle %0d after %0d batches with %0d errors",
             test, seed, grant, cycle, batches_seen, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    automatic longint watchdog_cycles = 40000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    fork
      begin
        wait (cycle > watchdog_cycles);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
        finish_run();
      end
    join_none
    fork
      begin
        wait (errors >= 10);
        $display("stopping after %0d errors", errors);
        finish_run();
      end
    join_none

    repeat (2) @(posedge clk);
    if (test == "memories") begin
      test_memories();
    end else begin
      core_reset();
      wait_link_up();
      case (test)
        "last_credit": test_last_credit();
        "flush": test_flush();
        "receive": test_receive();
        default: fail($sformatf("unknown test %s", test));
      endcase
      if (link_error !== 1'b0) fail("link error raised");
    end
    repeat (4) @(posedge clk);
    finish_run();
  end

endmodule
