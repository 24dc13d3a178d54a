// B0 testbench of one join slice: the dropped-build flag, the slice's memories and their gated wrappers.
module hje_b0_slice_tb;

  import hje_tb_pkg::*;

  localparam int ENTRY_W = hje_pkg::SLICE_IN_W;
  localparam int MATCH_W = hje_pkg::MATCH_W;
  localparam int IN_CREDITS = hje_pkg::SLICE_IN_CREDITS;
  localparam int MATCH_CREDITS = hje_pkg::MATCH_CREDITS;
  localparam int BUCKETS = 512;
  localparam int STASH_ENTRIES = 128;

  // RUN OPTIONS
  real         period_ns = 0.943;
  int          period_ps = 943;
  int unsigned seed = 1;
  string       test = "drop_flag";
  Rng          rng = new(1);
  Rng          stall_rng = new(2);           // each driver draws from its own, so that the
  Rng          credit_rng = new(3);           // streams do not hang on process order

  // CLOCK AND DUT
  logic clk = 1'b0;
  longint cycle = 0;

  logic                   rst = 1'b1;
  logic                   rst_done;
  logic [5:0]             scan_out;
  logic                   join_clear = 1'b0;
  logic [1:0]             in_valid = 2'b00;
  logic [ENTRY_W-1:0]     in0_data = '0;
  logic [ENTRY_W-1:0]     in1_data = '0;
  logic                   in_credit;
  logic                   match_valid;
  logic [MATCH_W-1:0]     match_data;
  logic                   match_credit = 1'b0;
  logic                   idle;
  logic [2:0]             status_sel = 3'd0;
  logic [31:0]            status_word;

  hje_slice dut (
    .clk          (clk),
    .rst          (rst),
    .rst_done     (rst_done),
    .scan_en      (1'b0),
    .scan_in      (6'd0),
    .scan_out     (scan_out),
    .join_clear   (join_clear),
    .in_valid     (in_valid),
    .in0_data     (in0_data),
    .in1_data     (in1_data),
    .in_credit    (in_credit),
    .match_valid  (match_valid),
    .match_data   (match_data),
    .match_credit (match_credit),
    .idle         (idle),
    .status_sel   (status_sel),
    .status_word  (status_word)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    rng = new(seed);
    stall_rng = new(seed + 1000);
    credit_rng = new(seed + 2000);
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // MEMORY WRAPPER TESTS
  logic bank_start = 1'b0;
  logic bank_done;
  logic stash_start = 1'b0;
  logic stash_done;

  hje_b0_sram_test #(.ADDR_BITS(8), .DATA_BITS(128)) u_bank_test (
    .clk       (clk),
    .period_ps (period_ps),
    .seed      (seed),
    .start     (bank_start),
    .done      (bank_done)
  );

  hje_b0_sram_test #(.ADDR_BITS(7), .DATA_BITS(64)) u_stash_test (
    .clk       (clk),
    .period_ps (period_ps),
    .seed      (seed + 1),
    .start     (stash_start),
    .done      (stash_done)
  );

  // REFERENCE TABLE
  // One pipeline takes the entries in the order sent, so every placement is
  // known: the first free slot, else a free stash entry, else dropped.
  logic [63:0]        slot_tuple [BUCKETS][2];
  bit                 slot_used [BUCKETS][2];
  logic [63:0]        stash_tuple [STASH_ENTRIES];
  bit                 stash_used [STASH_ENTRIES];
  int                 model_builds = 0;
  int                 model_probes = 0;
  int                 model_matches = 0;
  int                 model_stash = 0;
  int                 model_drops = 0;
  logic [MATCH_W-1:0] expected_matches[$];

  function automatic void model_clear();
    foreach (slot_used[b]) slot_used[b] = '{0, 0};
    foreach (stash_used[s]) stash_used[s] = 0;
    model_builds = 0;
    model_probes = 0;
    model_matches = 0;
    model_stash = 0;
    model_drops = 0;
  endfunction

  function automatic void model_build(int bucket, int stash, logic [63:0] tuple);
    model_builds++;
    if (!slot_used[bucket][0]) begin
      slot_used[bucket][0] = 1;
      slot_tuple[bucket][0] = tuple;
    end else if (!slot_used[bucket][1]) begin
      slot_used[bucket][1] = 1;
      slot_tuple[bucket][1] = tuple;
    end else if (!stash_used[stash]) begin
      stash_used[stash] = 1;
      stash_tuple[stash] = tuple;
      model_stash++;
    end else begin
      model_drops++;
    end
  endfunction

  function automatic void model_probe(int bucket, int stash, logic [63:0] tuple);
    logic [31:0] key = tuple[63:32];
    model_probes++;
    for (int s = 0; s < 2; s++) begin
      if (slot_used[bucket][s] && slot_tuple[bucket][s][63:32] == key) begin
        expected_matches.push_back({1'b0, key, slot_tuple[bucket][s][31:0], tuple[31:0]});
        model_matches++;
      end
    end
    if (stash_used[stash] && stash_tuple[stash][63:32] == key) begin
      expected_matches.push_back({1'b1, key, stash_tuple[stash][31:0], tuple[31:0]});
      model_matches++;
    end
  endfunction

  // INPUT DRIVER
  // Entries are sent against the slice's input credits, one or two a cycle.
  logic [ENTRY_W-1:0] pending[$];
  int                 in_credits = 0;
  int                 pair_percent = 30;
  int                 gap_percent = 0;

  function automatic logic [ENTRY_W-1:0] entry(bit probe, int bucket, int stash, logic [63:0] tuple);
    return {probe, 7'(stash), 9'(bucket), tuple};
  endfunction

  function automatic void build(int bucket, int stash, logic [31:0] key, logic [31:0] payload);
    model_build(bucket, stash, {key, payload});
    pending.push_back(entry(1'b0, bucket, stash, {key, payload}));
  endfunction

  function automatic void probe(int bucket, int stash, logic [31:0] key, logic [31:0] payload);
    model_probe(bucket, stash, {key, payload});
    pending.push_back(entry(1'b1, bucket, stash, {key, payload}));
  endfunction

  always @(posedge clk) begin
    if (rst) in_credits = IN_CREDITS;
    else if (in_credit === 1'b1) in_credits++;
  end

  initial begin
    forever begin
      @(posedge clk);
      #((period_ps / 4) * 1ps);
      in_valid = 2'b00;
      if (!rst && rst_done && pending.size() > 0 && in_credits > 0 && !stall_rng.percent(gap_percent)) begin
        in0_data = pending.pop_front();
        in_valid[0] = 1'b1;
        in_credits--;
        if (pending.size() > 0 && in_credits > 0 && stall_rng.percent(pair_percent)) begin
          in1_data = pending.pop_front();
          in_valid[1] = 1'b1;
          in_credits--;
        end
      end
    end
  end

  // MATCH RECEIVER
  // Credits go back after a random delay while hold_percent is set, which
  // fills the slice's match FIFO and stalls its probes.
  int matches_owed = 0;
  int matches_seen = 0;
  int hold_percent = 0;

  logic [MATCH_W-1:0] want_match;

  always @(posedge clk) begin
    if (match_valid === 1'b1) begin
      matches_seen++;
      matches_owed++;
      if (expected_matches.size() == 0) begin
        fail($sformatf("unexpected match %h", match_data));
      end else begin
        want_match = expected_matches.pop_front();
        if (match_data !== want_match) fail($sformatf("match %h, expected %h", match_data, want_match));
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      #((period_ps / 4) * 1ps);
      match_credit = 1'b0;
      if (rst) matches_owed = 0;
      else if (matches_owed > 0 && !credit_rng.percent(hold_percent)) begin
        match_credit = 1'b1;
        matches_owed--;
      end
    end
  end

  // FLAG MONITOR
  // status_word shows the word selected two edges before. Word 0 bit 0 may
  // rise only after a dropped build was sent, and once read set it must read
  // set until a clear or reset is sent.
  logic [2:0] select_delay [2];
  bit         flag_read = 0;
  int         drops_sent = 0;                // dropped builds sent since the last clear
  longint     quiet_until = 0;               // a clear or reset is still on its way
  int         flag_samples = 0;

  always @(posedge clk) begin
    select_delay[1] <= select_delay[0];
    select_delay[0] <= status_sel;
  end

  always @(negedge clk) begin
    if (!rst && cycle > quiet_until && select_delay[1] == 3'd0) begin
      flag_samples++;
      if (status_word[0] === 1'b1) begin
        if (drops_sent == 0) fail("dropped-build flag set with no dropped build since the clear");
        flag_read = 1;
      end else if (flag_read) begin
        fail("dropped-build flag fell without a clear");
      end else if (status_word[0] !== 1'b0) begin
        fail("dropped-build flag unknown");
      end
    end
  end

  // SEQUENCE HELPERS
  function automatic void note_sent();
    drops_sent = model_drops;
  endfunction

  task automatic wait_idle();
    int quiet = 0;
    longint limit = cycle + 4000;
    while (quiet < 6) begin
      @(posedge clk);
      if (pending.size() == 0 && in_valid == 2'b00 && idle === 1'b1 && matches_owed == 0) quiet++;
      else quiet = 0;
      if (cycle > limit) begin
        fail("slice did not go idle");
        return;
      end
    end
    drops_sent = model_drops;
  endtask

  task automatic clear_join();
    @(posedge clk);
    #((period_ps / 4) * 1ps);
    join_clear = 1'b1;
    quiet_until = cycle + 5;
    flag_read = 0;
    drops_sent = 0;
    @(posedge clk);
    #((period_ps / 4) * 1ps);
    join_clear = 1'b0;
    model_clear();
    repeat (5) @(posedge clk);
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #((period_ps / 4) * 1ps);
    rst = 1'b1;
    quiet_until = cycle + 1000000;
    repeat (cycles) @(posedge clk);
    #((period_ps / 4) * 1ps);
    rst = 1'b0;
    model_clear();
    expected_matches.delete();
    pending.delete();
    flag_read = 0;
    drops_sent = 0;
    wait (rst_done === 1'b1);
    quiet_until = cycle + 5;
    repeat (5) @(posedge clk);
  endtask

  task automatic read_word(int word, output logic [31:0] value);
    @(posedge clk);
    #((period_ps / 4) * 1ps);
    status_sel = 3'(word);
    repeat (3) @(posedge clk);
    #1ps;
    value = status_word;
    @(posedge clk);
    #((period_ps / 4) * 1ps);
    status_sel = 3'd0;
    repeat (2) @(posedge clk);
  endtask

  task automatic check_words(string where);
    logic [31:0] value;
    read_word(0, value);
    if (value[0] !== (model_drops != 0)) fail($sformatf("%s: flag reads %b after %0d dropped builds", where, value[0], model_drops));
    if (value[1] !== 1'b1) fail($sformatf("%s: slice not idle in word 0 (%h)", where, value));
    if (value[31:2] !== '0) fail($sformatf("%s: word 0 reads %h", where, value));
    read_word(1, value);
    if (value !== 32'(model_builds)) fail($sformatf("%s: %0d builds counted, expected %0d", where, value, model_builds));
    read_word(2, value);
    if (value !== 32'(model_probes)) fail($sformatf("%s: %0d probes counted, expected %0d", where, value, model_probes));
    read_word(3, value);
    if (value !== 32'(model_matches)) fail($sformatf("%s: %0d matches counted, expected %0d", where, value, model_matches));
    read_word(4, value);
    if (value !== 32'(model_stash)) fail($sformatf("%s: %0d stash builds counted, expected %0d", where, value, model_stash));
    read_word(5, value);
    if (value !== '0) fail($sformatf("%s: word 5 reads %h", where, value));
    if (expected_matches.size() != 0) fail($sformatf("%s: %0d matches missing", where, expected_matches.size()));
  endtask

  // TESTS
  task automatic test_memories();
    bank_start = 1'b1;
    stash_start = 1'b1;
    wait (bank_done === 1'b1 && stash_done === 1'b1);
  endtask

  // Bucket 37 and stash entry 5 fill first. Bucket 300 lies in the other bank.
  task automatic test_drop_flag();
    clear_join();
    build(37, 5, 32'h1000_0001, 32'hA000_0001);
    build(37, 5, 32'h1000_0002, 32'hA000_0002);
    build(37, 5, 32'h1000_0003, 32'hA000_0003);
    build(300, 9, 32'h1000_0011, 32'hA000_0011);
    build(300, 9, 32'h1000_0012, 32'hA000_0012);
    build(300, 9, 32'h1000_0013, 32'hA000_0013);
    build(38, 5, 32'h1000_0021, 32'hA000_0021);
    wait_idle();
    check_words("full bucket with a free stash entry");

    // The dropped build, then builds and probes behind it in one stream.
    build(37, 5, 32'h1000_0004, 32'hA000_0004);
    note_sent();
    build(38, 5, 32'h1000_0022, 32'hA000_0022);
    build(38, 5, 32'h1000_0023, 32'hA000_0023);
    build(301, 20, 32'h1000_0031, 32'hA000_0031);
    probe(37, 5, 32'h1000_0001, 32'hB000_0001);
    probe(37, 5, 32'h1000_0004, 32'hB000_0004);
    probe(37, 5, 32'h1000_0003, 32'hB000_0003);
    probe(300, 9, 32'h1000_0013, 32'hB000_0013);
    probe(38, 5, 32'h1000_0022, 32'hB000_0022);
    wait_idle();
    check_words("after the first drop");
    if (model_drops != 2) fail("drop test lost its second drop");

    // Later builds that find room, and probes, leave the flag set.
    for (int i = 0; i < 24; i++) build(100 + i, 40 + i, 32'h2000_0000 + i, 32'hC000_0000 + i);
    for (int i = 0; i < 24; i++) probe(100 + i, 40 + i, 32'h2000_0000 + i, 32'hD000_0000 + i);
    wait_idle();
    check_words("after builds and probes that find room");

    // A new join clears the flag with the counters.
    clear_join();
    check_words("after the clear");
    build(37, 5, 32'h3000_0001, 32'hE000_0001);
    build(37, 5, 32'h3000_0002, 32'hE000_0002);
    build(37, 5, 32'h3000_0003, 32'hE000_0003);
    probe(37, 5, 32'h1000_0001, 32'hF000_0001);
    probe(37, 5, 32'h3000_0003, 32'hF000_0003);
    wait_idle();
    check_words("second join, no drop");
    build(37, 5, 32'h3000_0004, 32'hE000_0004);
    note_sent();
    wait_idle();
    check_words("second join, one drop");

    // A core reset clears it as well.
    core_reset(4);
    check_words("after a core reset");
    build(37, 5, 32'h3000_0001, 32'hE000_0001);
    probe(37, 5, 32'h3000_0001, 32'hE000_0001);
    wait_idle();
    check_words("after a core reset, one build");
    if (flag_samples < 100) fail($sformatf("flag read only %0d times", flag_samples));
  endtask

  // Several joins over few buckets and stash entries, so that drops come
  // often, with probes, stalls on both sides and status reads in between.
  task automatic test_random();
    int total_drops = 0;
    for (int join_number = 0; join_number < 6; join_number++) begin
      int buckets = 2 + rng.below(6);
      int builds = 8 + rng.below(40);
      int keys = builds + 4;
      int base = rng.below(BUCKETS - 8);
      int stash_base = rng.below(STASH_ENTRIES - 4);
      bit sparse = (join_number == 2);
      clear_join();
      pair_percent = rng.below(80);
      gap_percent = rng.below(30);
      hold_percent = rng.below(70);
      for (int i = 0; i < builds; i++) begin
        int bucket = sparse ? (i * 7) % BUCKETS : base + rng.below(buckets);
        int stash = sparse ? i : stash_base + rng.below(3);
        logic [31:0] key = 32'h5000_0000 + 32'(rng.below(keys));
        build(bucket, stash, key, rng.next());
        if (model_drops > drops_sent) note_sent();
        if (rng.percent(15)) probe(base + rng.below(buckets), stash_base + rng.below(3),
                                   32'h5000_0000 + 32'(rng.below(keys)), rng.next());
      end
      if (rng.percent(50)) begin
        logic [31:0] value;
        read_word(1 + rng.below(4), value);
      end
      for (int i = 0; i < 2 * builds; i++) begin
        probe(sparse ? (i * 7) % BUCKETS : base + rng.below(buckets),
              sparse ? i : stash_base + rng.below(3),
              32'h5000_0000 + 32'(rng.below(keys)), rng.next());
      end
      wait_idle();
      check_words($sformatf("join %0d", join_number));
      total_drops += model_drops;
    end
    $display("random: %0d dropped builds over six joins", total_drops);
    if (total_drops == 0) fail("random joins dropped no build");
  endtask

  // MAIN
  function automatic void finish_run();
    $display("run %s seed %0d ended at cycle %0d with %0d errors", test, seed, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    automatic longint watchdog_cycles = 60000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    fork
      begin
        wait (cycle > watchdog_cycles);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
        finish_run();
      end
    join_none

    model_clear();
    repeat (6) @(posedge clk);
    #((period_ps / 4) * 1ps);
    rst = 1'b0;
    wait (rst_done === 1'b1);
    quiet_until = cycle + 5;
    repeat (4) @(posedge clk);
    case (test)
      "memories": test_memories();
      "drop_flag": test_drop_flag();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (4) @(posedge clk);
    finish_run();
  end

endmodule
