// Port tests of hje_top for the link reset, link errors, host ingress rate, dropped register accesses and
// register accesses after a reset.
module hje_port_tb;

  import hje_tb_pkg::*;
  import hje_port_fabric_pkg::*;

  // RUN OPTIONS
  real         period_ns = 0.943;
  int          period_ps = 943;
  int unsigned seed = 1;
  string       test = "";
  Rng          rng = new(1);

  localparam int REG_PERIOD_PS = 5000;
  localparam int REG_TIMEOUT = 60;          // reg_clk cycles for one access
  localparam logic [31:0] STATE_READY = 32'h10;

  // CLOCKS AND RESETS
  logic   clk = 1'b0;
  logic   reg_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   reg_rst_n = 1'b0;
  int     reg_phase_ps = 1300;
  int     min_reset_ps = 20000;
  longint cycle = 0;
  bit     started = 0;                      // the power-on reset has been held long enough to act

  // DUT PORTS
  logic [35:0]  scan_out;
  logic         host_in_valid = 1'b0;
  logic         host_in_ready;
  logic [127:0] host_in_data = '0;
  logic         res_out_valid;
  logic [127:0] res_out_data;
  logic         fab_tx_valid;
  logic         fab_tx_ready = 1'b0;
  logic [127:0] fab_tx_data;
  logic         fab_rx_valid = 1'b0;
  logic         fab_rx_ready;
  logic [127:0] fab_rx_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  hje_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out),
    .host_in_valid (host_in_valid),
    .host_in_ready (host_in_ready),
    .host_in_data  (host_in_data),
    .res_out_valid (res_out_valid),
    .res_out_ready (1'b1),
    .res_out_data  (res_out_data),
    .fab_tx_valid  (fab_tx_valid),
    .fab_tx_ready  (fab_tx_ready),
    .fab_tx_data   (fab_tx_data),
    .fab_rx_valid  (fab_rx_valid),
    .fab_rx_ready  (fab_rx_ready),
    .fab_rx_data   (fab_rx_data),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  // CLOCK GENERATION
  // reg_clk starts at a phase that the seed picks, so runs meet clk at
  // different offsets.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    rng = new(seed);
    period_ps = int'(period_ns * 1000.0);
    min_reset_ps = 16 * period_ps > 4 * REG_PERIOD_PS ? 16 * period_ps : 4 * REG_PERIOD_PS;
    reg_phase_ps = 100 + rng.below(REG_PERIOD_PS - 200);
    fork
      forever begin
        #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
        #((period_ps / 2) * 1ps) clk = 1'b0;
      end
      begin
        #(reg_phase_ps * 1ps);
        forever begin
          reg_clk = 1'b1;
          #((REG_PERIOD_PS / 2) * 1ps) reg_clk = 1'b0;
          #((REG_PERIOD_PS / 2) * 1ps);
        end
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  // FABRIC PORT CONTROLLER
  PortController fabric = new;

  always @(posedge clk) begin
    if (started) begin
      fabric.clock_edge(fab_tx_valid, fab_tx_data, fab_rx_ready);
      fab_tx_ready <= fabric.tx_ready;
      fab_rx_valid <= fabric.rx_valid;
      fab_rx_data <= fabric.rx_data;
    end
  end

  // HOST STREAM
  logic [127:0] host_beats[$];
  int           host_taken = 0;
  int           host_ready_low = 0;        // cycles of the stream with a beat waiting and host_in_ready low
  longint       host_first = 0;
  longint       host_last = 0;

  always @(posedge clk) begin
    if (host_in_valid && host_in_ready === 1'b1) begin
      if (host_taken == 0) host_first = cycle;
      host_last = cycle;
      host_taken++;
      void'(host_beats.pop_front());
    end else if (host_in_valid && host_taken > 0) begin
      host_ready_low++;
    end
    host_in_valid <= host_beats.size() > 0;
    host_in_data <= host_beats.size() > 0 ? host_beats[0] : '0;
  end

  function automatic void host_stream(logic [63:0] tuples[$]);
    host_taken = 0;
    host_ready_low = 0;
    for (int i = 0; i < tuples.size(); i += 2) begin
      // the unused half of an odd count's last beat carries junk on purpose
      host_beats.push_back({(i + 1 < tuples.size()) ? tuples[i + 1] : {rng.next(), rng.next()}, tuples[i]});
    end
  endfunction

  // RESULTS
  logic [127:0] results[$];

  always @(posedge clk) begin
    if (started && res_out_valid === 1'b1) results.push_back(res_out_data);
  end

  // HOST SIDE OF THE REGISTER PORT
  // The host acts 100 ps after each rising edge of reg_clk, on the engine's
  // outputs as they stood before that edge, taken at the falling edge. Its
  // own drives then change clear of the edge, in every simulator alike.
  localparam int HOST_DELAY_PS = 100;

  logic        host_ack = 1'b0;             // reg_ack as the host sees it at the last edge
  logic [31:0] host_rdata = '0;

  task automatic reg_edge();
    @(posedge reg_clk);
    #(HOST_DELAY_PS * 1ps);
  endtask

  // REGISTER PORT CHECKS
  // reg_ack may rise only at an edge where the engine samples reg_req high,
  // and not while rst_n is low. The one exception is an acknowledge already
  // on its way when rst_n falls, for a request raised before the fall, which
  // the reset reaches within four reg_clk cycles because rst_n is
  // synchronized before it acts.
  logic   ack_before = 1'b0;
  logic   req_before = 1'b0;
  longint request_raised_ps = 0;
  longint reset_fell_ps = -1;
  int     acks_in_flight = 0;

  // reg_edges counts rising edges of reg_clk. ack_edge is the edge on which
  // reg_ack last rose, and reset_edge the first edge after the last rise of
  // a reset pin.
  int reg_edges = 0;
  int ack_edge = -1;
  int reset_edge = -1;

  always @(posedge reg_clk) reg_edges++;

  always @(negedge reg_clk) begin
    if (reg_ack === 1'b1 && ack_before !== 1'b1) ack_edge = reg_edges;
    if (started && reg_ack === 1'b1 && ack_before === 1'b0 && req_before !== 1'b1) begin
      fail("reg_ack rose at an edge where reg_req was low, an acknowledge of a dropped access");
    end
    ack_before = reg_ack;
    req_before = reg_req;
    host_ack = reg_ack;
    host_rdata = reg_rdata;
  end

  always @(posedge reg_ack) begin
    if (started && rst_n !== 1'b1) begin
      automatic longint since_ps = now_ps() - reset_fell_ps;
      if (request_raised_ps < reset_fell_ps && since_ps <= 4 * REG_PERIOD_PS) begin
        acks_in_flight++;
        $display("[%0t] reg_ack rose %0d ps after rst_n fell, for a request raised before the fall", $time, since_ps);
      end else begin
        fail($sformatf("reg_ack rose while rst_n was low, %0d ps after it fell", since_ps));
      end
    end
  end

  // REGISTER ACCESS
  task automatic raise_request(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    request_raised_ps = now_ps();
  endtask

  // Waits for the acknowledge and lowers the request. ok is 0 after a
  // time-out.
  task automatic finish_request(output logic [31:0] rdata, output bit ok);
    int waited = 0;
    do begin
      reg_edge();
      waited++;
    end while (host_ack !== 1'b1 && waited < REG_TIMEOUT);
    ok = host_ack === 1'b1;
    rdata = host_rdata;
    reg_req = 1'b0;
  endtask

  task automatic wait_ack_low();
    int waited = 0;
    reg_edge();
    while (host_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      reg_edge();
      waited++;
    end
  endtask

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bit ok;
    wait_ack_low();
    raise_request(write, addr, wdata);
    finish_request(rdata, ok);
    if (!ok) fail($sformatf("no acknowledge within %0d reg_clk cycles for an access of address %h (write %0d)",
                            REG_TIMEOUT, addr, write));
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read_word(input logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  function automatic string register_name(logic [7:0] addr);
    case (addr)
      REG_NODE: return "NODE";
      REG_COUNT: return "COUNT";
      REG_STATE: return "STATE";
      REG_SHUFFLE_STATUS: return "SHUFFLE_STATUS";
      REG_MATCHES: return "MATCHES";
      default: return $sformatf("register %h", addr);
    endcase
  endfunction

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] want, input string what);
    logic [31:0] word;
    reg_read_word(addr, word);
    if (word !== want) fail($sformatf("%s reads %h %s, want %h", register_name(addr), word, what, want));
  endtask

  task automatic shuffle_word(input int index, output logic [31:0] word);
    reg_write_word(REG_SELECT, 32'(index) << 4);
    reg_read_word(REG_SHUFFLE_STATUS, word);
  endtask

  // Polls the sequencer state until it reads want, then checks the whole
  // register.
  task automatic wait_state(input int want, input logic [31:0] full, input int limit_cycles, input string what);
    logic [31:0] word;
    longint stop = cycle + limit_cycles;
    do reg_read_word(REG_STATE, word);
    while (int'(word[2:0]) != want && cycle < stop);
    if (word !== full) fail($sformatf("STATE reads %h %s, want %h", word, what, full));
  endtask

  // RESETS
  task automatic core_reset(input int length_ps);
    rst_n = 1'b0;
    reset_fell_ps = now_ps();
    #(length_ps * 1ps);
    rst_n = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(min_reset_ps * 1ps);
    started = 1;
    #((min_reset_ps / 2) * 1ps);
    reg_rst_n = 1'b1;
    #1300ps;
    rst_n = 1'b1;
  endtask

  // Waits for shuffle status word 0 bit [3] and then for STATE to read idle
  // with every partition out of reset.
  localparam int LINK_CYCLES = 3000;

  task automatic wait_link_up(input string what);
    logic [31:0] word = '0;
    longint stop = cycle + LINK_CYCLES;
    reg_write_word(REG_SELECT, 32'd0);
    while (!word[3] && cycle < stop) reg_read_word(REG_SHUFFLE_STATUS, word);
    if (!word[3]) begin
      fail($sformatf("link not up %s: shuffle status word 0 reads %h after %0d cycles", what, word, LINK_CYCLES));
      return;
    end
    expect_register(REG_STATE, STATE_READY, what);
  endtask

  task automatic wait_fabric_idle(input int limit_cycles, input string what);
    longint stop = cycle + limit_cycles;
    @(negedge clk);
    while (!fabric.idle() && cycle < stop) @(negedge clk);
    if (!fabric.idle()) fail($sformatf("fabric beats still waiting %s after %0d cycles", what, limit_cycles));
  endtask

  // KEYS
  // A key for a node, slice and bucket, so that the few keys of a case never
  // share a bucket.
  function automatic logic [31:0] placed_key(int node, int slice, int bucket);
    logic [31:0] want = 32'(node) | (32'(slice) << 3) | (32'(bucket) << 5);
    return key_with_hash(want, 32'h00003FFF, rng.next());
  endfunction

  function automatic logic [31:0] key_for_node(int node);
    return key_with_hash(32'(node), 32'h7, rng.next());
  endfunction

  // JOIN WITH ONE NODE MODELLED
  // The controller returns this node's batches for itself and sends the end
  // of stream of the seven other nodes, whose own tuples are left out.
  task automatic run_join(input logic [2:0] node, input logic join_bit);
    logic [63:0]  builds[$];
    logic [63:0]  probes[$];
    logic [63:0]  none[$];
    logic [127:0] want[$];
    int           matched = 0;

    for (int i = 0; i < 6; i++) begin
      builds.push_back({placed_key(node, i % 4, 16 * i + 3), 32'h0B000000 | 32'(i)});
      probes.push_back({builds[i][63:32], 32'h0F000000 | 32'(i)});
    end
    builds.push_back({key_for_node((node + 3) % 8), 32'h0B000006});
    builds.push_back({key_for_node((node + 5) % 8), 32'h0B000007});
    probes.push_back({builds[6][63:32], 32'h0F000006});
    probes.push_back({placed_key(node, 1, 200), 32'h0F000007});
    probes.push_back({builds[7][63:32], 32'h0F000008});
    foreach (probes[p]) begin
      foreach (builds[b]) begin
        if (builds[b][63:32] == probes[p][63:32] && node_of(probes[p][63:32]) == int'(node)) begin
          want.push_back({32'd0, 1'b0, 2'(slice_of(probes[p][63:32])), builds[b][63:32], builds[b][31:0],
                          probes[p][31:0]});
        end
      end
    end
    results.delete();

    // build
    reg_write_word(REG_NODE, 32'(node));
    reg_write_word(REG_COUNT, 32'(builds.size()));
    reg_write_word(REG_CTRL, 32'h1 | (32'(join_bit) << 2));
    for (int source = 0; source < NODES; source++) begin
      if (source != node) fabric.send_batch(3'(source), 1'b0, join_bit, 1'b1, none);
    end
    host_stream(builds);
    wait_state(STATE_BUILD_DONE, STATE_READY | (32'(join_bit) << 5) | 32'(STATE_BUILD_DONE), 4000, "after the build");
    if (errors > 0) return;

    // probe
    reg_write_word(REG_COUNT, 32'(probes.size()));
    reg_write_word(REG_CTRL, 32'h2 | (32'(join_bit) << 2));
    for (int source = 0; source < NODES; source++) begin
      if (source != node) fabric.send_batch(3'(source), 1'b1, join_bit, 1'b1, none);
    end
    host_stream(probes);
    wait_state(STATE_PROBE_DONE, STATE_READY | (32'(join_bit) << 5) | 32'(STATE_PROBE_DONE), 4000, "after the probe");
    if (errors > 0) return;

    // matches
    foreach (results[r]) begin
      int found = -1;
      foreach (want[w]) begin
        if (found < 0 && results[r] == want[w]) found = w;
      end
      if (found < 0) begin
        fail($sformatf("unexpected match %h", results[r]));
      end else begin
        want.delete(found);
        matched++;
      end
    end
    foreach (want[w]) fail($sformatf("match %h missing", want[w]));
    expect_register(REG_MATCHES, 32'(matched), "after the probe");
    $display("[%0t] join on node %0d: %0d builds, %0d probes, %0d matches", $time, node, builds.size(),
             probes.size(), matched);
  endtask

  // CASE: RESET RUN AFTER A CUT FRAME
  // Each data beat of the cut batch is also a valid reset header, so the
  // engine sees 16 of them and then the controller's run of 17.
  task automatic test_reset_run();
    logic [63:0]  cut[$];
    logic [127:0] data_beat;
    logic [31:0]  word;

    for (int i = 0; i < 16; i++) begin
      cut.push_back({32'h00000000, 32'h000089A5});
      cut.push_back({32'hF2000006, 32'h00000000});
    end
    data_beat = {cut[1], cut[0]};
    if (data_beat[127:124] != KIND_RESET || crc16_of(data_beat) != data_beat[15:0] || data_beat[108:93] != 16'h0030) begin
      fail($sformatf("bench: data beat %h is not the reset header that the case needs", data_beat));
    end
    if (node_of(32'h00000000) != 7 || node_of(32'hF2000006) != 7) fail("bench: the cut batch's keys do not hash to node 7");

    wait_link_up("after power-on");
    fabric.node = 3'd7;
    reg_write_word(REG_NODE, 32'd7);
    reg_write_word(REG_COUNT, 32'd64);
    reg_write_word(REG_CTRL, 32'h1);
    expect_register(REG_STATE, STATE_READY | 32'(STATE_BUILD), "after the build start");

    // header of the batch that the reset cuts
    fabric.send_header_only(3'd1, 1'b0, 1'b0, 1'b0, cut);
    wait_fabric_idle(200, "before the reset");
    fabric.hold_tx = 1;
    repeat (4) @(negedge clk);
    core_reset(min_reset_ps);

    // the rest of the cut frame, while the controller has not seen the run
    repeat (16) fabric.send_raw(data_beat);
    wait_fabric_idle(300, "of the cut frame");
    repeat (8) @(negedge clk);
    if (fabric.runs_answered != 1) fail("bench: the controller saw the engine's reset run before the cut frame ended");
    fabric.hold_tx = 0;

    wait_link_up("after the reset that cut the frame");
    shuffle_word(4, word);
    if (word !== 32'h44444444) fail($sformatf("transmit credits read %h after the link reset, want 44444444", word));
    if (errors > 0) return;
    run_join(3'd7, 1'b1);
  endtask

  // CASE: HEADER ERROR WITH EVERY SLOT TAKEN
  // Eight early build batches fill the lane buffers, then a failing batch
  // header arrives with more beats behind it.
  localparam int LATER_BEATS = 24;
  localparam int ERROR_CYCLES = 8;

  task automatic header_error_case(input bit count_over);
    logic [2:0]   node = 3'(rng.below(NODES));
    logic [63:0]  tuples[$];
    logic [127:0] header;
    logic [31:0]  word;
    int           count;
    int           source;
    longint       taken_before;
    longint       stalls_before;
    longint       stop;
    int           later_taken;
    int           stalls;
    string        check = "a wrong CRC-16";

    fabric.node = node;
    reg_write_word(REG_NODE, 32'(node));
    for (int b = 0; b < LANE_SLOTS; b++) begin
      tuples.delete();
      count = 1 + rng.below(BATCH_TUPLES);
      repeat (count) tuples.push_back({key_for_node(node), rng.next()});
      source = (int'(node) + 1 + rng.below(NODES - 1)) % NODES;
      fabric.send_batch(3'(source), 1'b0, 1'b0, 1'b0, tuples);
    end
    wait_fabric_idle(600, "of the eight batches");
    if (fabric.slots != 0) fail($sformatf("bench: %0d lane-buffer slots left after eight batches", fabric.slots));
    shuffle_word(2, word);
    if (word !== 32'd8) fail($sformatf("shuffle status word 2 reads %0d batches received, want 8", word));
    expect_register(REG_STATE, STATE_READY, "with every slot taken");

    // failing header, then a credit header and random beats
    count = count_over ? 33 + rng.below(31) : 1 + rng.below(BATCH_TUPLES);
    source = (int'(node) + 1 + rng.below(NODES - 1)) % NODES;
    header = make_header(KIND_BATCH, 3'(source), node, 1'b0, 1'b0, 1'b0, 6'(count), 16'd0, rng.next());
    if (!count_over) header[15:0] ^= 16'(1 + rng.below(16'hFFFF));
    @(negedge clk);
    taken_before = fabric.rx_taken;
    stalls_before = fabric.rx_stalls;
    fabric.send_raw(header);
    fabric.send_raw(make_header(KIND_CREDIT, 3'd0, 3'd0, 1'b0, 1'b0, 1'b0, 6'd0, 16'h5555, 32'd0));
    repeat (LATER_BEATS - 1) fabric.send_raw({rng.next(), rng.next(), rng.next(), rng.next()});

    stop = cycle + LATER_BEATS + 200;
    while (fabric.rx_taken < taken_before + 1 + LATER_BEATS && cycle < stop) @(negedge clk);
    later_taken = int'(fabric.rx_taken - taken_before) - 1;
    stalls = int'(fabric.rx_stalls - stalls_before);
    if (count_over) check = "a good CRC-16";
    $display("[%0t] batch header with %s and count %0d: %0d of %0d later beats taken, fab_rx_ready low for %0d cycles",
             $time, check, count, later_taken, LATER_BEATS, stalls);
    if (later_taken < LATER_BEATS) begin
      fail($sformatf("the failing header was held: %0d of %0d later beats taken after %0d cycles",
                     later_taken < 0 ? 0 : later_taken, LATER_BEATS, LATER_BEATS + 200));
      return;
    end
    if (stalls > ERROR_CYCLES) fail($sformatf("fab_rx_ready low for %0d cycles after the failing header, at most %0d",
                                              stalls, ERROR_CYCLES));
    expect_register(REG_STATE, STATE_READY | 32'h8, "after the failing header");
    shuffle_word(0, word);
    if (word[0] !== 1'b1) fail($sformatf("shuffle status word 0 reads %h after the failing header, link error clear", word));
    shuffle_word(4, word);
    if (word !== 32'h44444444) fail($sformatf("transmit credits read %h, the discarded credit header was taken", word));
  endtask

  task automatic test_header_error_full();
    wait_link_up("after power-on");
    header_error_case(1'b0);
    if (errors > 0) return;
    @(negedge clk);
    core_reset(min_reset_ps);
    wait_link_up("after the second reset");
    header_error_case(1'b1);
  endtask

  // CASE: HOST INGRESS RATE
  localparam int STREAM_TUPLES = 900;
  localparam int ROLL_MARGIN = 32;

  task automatic test_ingress_rate();
    logic [2:0]  node = 3'(rng.below(NODES));
    int          others[$];
    int          targets[$];
    int          spread = 2 + rng.below(6);
    logic [63:0] tuples[$];
    logic [63:0] want[NODES][$];
    logic [63:0] got[NODES][$];
    logic [63:0] none[$];
    int          position[NODES];
    int          rolls = 0;
    int          first_sent;
    int          eos_next = 0;
    bit          closed[NODES];
    longint      stop;
    int          cycles;

    // destinations and stream
    for (int d = 0; d < NODES; d++) begin
      if (d != node) others.push_back(d);
      closed[d] = 0;
    end
    repeat (spread) begin
      int pick = rng.below(others.size());
      targets.push_back(others[pick]);
      others.delete(pick);
    end
    // A beat whose lower tuple closes a batch and whose upper tuple opens the
    // next one in the same queue is what the rate depends on. One in the last
    // beats can be hidden by the buffers in front of the hash stage, so only
    // those before the last ROLL_MARGIN beats count, and a stream without one
    // is drawn again.
    for (int attempt = 0; attempt < 20 && rolls == 0; attempt++) begin
      tuples.delete();
      for (int d = 0; d < NODES; d++) position[d] = 0;
      for (int i = 0; i < STREAM_TUPLES; i++) begin
        tuples.push_back({key_for_node(targets[rng.below(spread)]), 32'h10000000 | 32'(i)});
      end
      for (int i = 0; i < STREAM_TUPLES; i += 2) begin
        int lower = node_of(tuples[i][63:32]);
        int upper = node_of(tuples[i + 1][63:32]);
        if (lower == upper && position[lower] % BATCH_TUPLES == BATCH_TUPLES - 1 &&
            i / 2 < STREAM_TUPLES / 2 - ROLL_MARGIN) rolls++;
        position[lower]++;
        position[upper]++;
      end
    end
    if (rolls == 0) fail("bench: no stream drawn closes one batch and opens the next in one queue");
    foreach (tuples[i]) want[node_of(tuples[i][63:32])].push_back(tuples[i]);

    wait_link_up("after power-on");
    fabric.node = node;
    first_sent = fabric.sent.size();
    reg_write_word(REG_NODE, 32'(node));
    reg_write_word(REG_COUNT, 32'(STREAM_TUPLES));
    reg_write_word(REG_CTRL, 32'h1);
    host_stream(tuples);

    stop = cycle + 4 * STREAM_TUPLES;
    @(negedge clk);
    while (host_taken < STREAM_TUPLES / 2 && cycle < stop) @(negedge clk);
    cycles = int'(host_last - host_first) + 1;
    $display("[%0t] ingress on node %0d to %0d destinations: %0d beats taken in %0d cycles, host_in_ready low in %0d cycles, %0d beats roll a batch over before the last %0d",
             $time, node, spread, host_taken, cycles, host_ready_low, rolls, ROLL_MARGIN);
    if (host_taken != STREAM_TUPLES / 2) begin
      fail($sformatf("%0d of %0d host beats taken", host_taken, STREAM_TUPLES / 2));
      return;
    end
    if (cycles != STREAM_TUPLES / 2) fail($sformatf("%0d host beats took %0d cycles, want %0d", STREAM_TUPLES / 2,
                                                    cycles, STREAM_TUPLES / 2));

    // the phase ends with the other nodes' end of stream
    for (int source = 0; source < NODES; source++) begin
      if (source != node) fabric.send_batch(3'(source), 1'b0, 1'b0, 1'b1, none);
    end
    wait_state(STATE_BUILD_DONE, STATE_READY | 32'(STATE_BUILD_DONE), 3000, "after the stream");

    // every tuple left in its destination's order, in full batches and one
    // end-of-stream batch each, flushed from destination 0 to 7
    for (int s = first_sent; s < fabric.sent.size(); s++) begin
      SentBatch batch = fabric.sent[s];
      int dest = int'(batch.header[120:118]);
      if (closed[dest]) fail($sformatf("batch %h follows the end of stream of its destination", batch.header));
      if (batch.header[115]) begin
        if (dest != eos_next) fail($sformatf("end-of-stream batch to %0d sent when %0d was due", dest, eos_next));
        if (batch.tuples.size() >= BATCH_TUPLES) fail($sformatf("end-of-stream batch %h is full", batch.header));
        eos_next = dest + 1;
        closed[dest] = 1;
      end else if (batch.tuples.size() != BATCH_TUPLES) begin
        fail($sformatf("batch %h holds %0d tuples without end of stream", batch.header, batch.tuples.size()));
      end
      foreach (batch.tuples[t]) got[dest].push_back(batch.tuples[t]);
    end
    if (eos_next != NODES) fail($sformatf("end of stream sent to %0d destinations, want %0d", eos_next, NODES));
    for (int d = 0; d < NODES; d++) begin
      bit same = got[d].size() == want[d].size();
      for (int t = 0; same && t < got[d].size(); t++) begin
        if (got[d][t] != want[d][t]) same = 0;
      end
      if (!same) fail($sformatf("destination %0d got %0d tuples, not the %0d of the stream in order", d,
                                got[d].size(), want[d].size()));
    end
  endtask

  // CASE: REGISTER ACCESS DROPPED AT A CORE RESET
  // The host raises a write of COUNT, rst_n falls before the acknowledge,
  // and the host drops the request at the next reg_clk edge for one cycle.
  // Its next request must get an acknowledge of its own once the engine is
  // out of reset. Moving the drop over the access moves the dropped
  // acknowledge before, onto and after the edge that first sees reg_req low.
  int drops = 0;
  int completed_first = 0;

  task automatic drop_case(input bit read_next, input int edges, input int offset_ps, input int index);
    logic [31:0] word;
    bit          ok;
    string       next = "write";
    string       what;

    if (read_next) next = "read";
    what = $sformatf("(%s after a drop %0d cycles and %0d ps into the access)", next, edges, offset_ps);

    reg_write_word(REG_COUNT, 32'h0A5A0000 | 32'(index));

    // request that is dropped
    wait_ack_low();
    raise_request(1'b1, REG_COUNT, 32'h660);
    repeat (edges) reg_edge();
    #(offset_ps * 1ps);
    fork
      core_reset(min_reset_ps);
    join_none
    reg_edge();
    if (host_ack === 1'b1) begin
      completed_first++;
      $display("[%0t] %s: acknowledged before the drop", $time, what);
    end else begin
      drops++;
      $display("[%0t] %s: dropped", $time, what);
    end
    reg_req = 1'b0;

    // next request, once reg_ack is low
    wait_ack_low();
    raise_request(!read_next, read_next ? REG_STATE : REG_COUNT, 32'h14AC);
    finish_request(word, ok);
    if (!ok) begin
      fail($sformatf("no acknowledge for the request after the drop %s", what));
      return;
    end
    if (rst_n !== 1'b1) fail($sformatf("request after the drop acknowledged with rst_n low %s", what));
    if (read_next && word !== STATE_READY) begin
      fail($sformatf("read of STATE after the drop returned %h, want %h %s", word, STATE_READY, what));
    end
    if (!read_next) begin
      expect_register(REG_COUNT, 32'h14AC, {"after the write ", what});
      reg_read_word(REG_STATE, word);
      if (word[4] !== 1'b1) fail($sformatf("STATE reads %h after the write %s", word, what));
    end
    wait_link_up(what);
  endtask

  task automatic test_dropped_access();
    int index = 0;
    wait_link_up("after power-on");
    for (int read_next = 0; read_next < 2; read_next++) begin
      for (int edges = 1; edges <= 4; edges++) begin
        for (int offset = 0; offset < 3; offset++) begin
          drop_case(read_next[0], edges, 300 + 1800 * offset + rng.below(200), index++);
          if (errors > 0) return;
        end
      end
    end
    $display("[%0t] %0d accesses dropped at a core reset, %0d acknowledged before the drop", $time, drops,
             completed_first);
    if (drops == 0) fail("bench: no access was dropped");
  endtask

  // CASE: REGISTER ACCESS DROPPED BEFORE ITS START
  // The host raises a read of ID, lowers reg_req drop_edges edges later and
  // drives another access on the free bus: a write of COUNT or SELECT, or a
  // read of STATE. It then raises a read of COUNT, on the next edge
  // (immediate) or five edges later. Nothing but the ID read may be
  // performed, the COUNT read gets an acknowledge of its own no earlier than
  // the fifth edge after it was raised, with COUNT's value, and COUNT and
  // SELECT keep what the host wrote.
  int early_drops = 0;

  task automatic early_drop_case(input int drop_edges, input bit immediate, input int bus_kind, input int index);
    logic [31:0] count_value = 32'h00001400 | 32'(index);
    logic [31:0] select_value = 32'(index % 4) | (32'((index / 4) % 5) << 4);
    logic [31:0] word;
    logic [7:0]  bad_addr;
    logic [31:0] bad_wdata = rng.next();
    bit          bad_write;
    bit          ok;
    int          raised;
    string       what;

    case (bus_kind)
      0: begin bad_write = 1'b1; bad_addr = REG_COUNT; end
      1: begin bad_write = 1'b1; bad_addr = REG_SELECT; end
      default: begin bad_write = 1'b0; bad_addr = REG_STATE; end
    endcase
    bad_wdata[31:28] = 4'hB;
    what = $sformatf("(ID read dropped %0d edges after its rise, %s %s on the free bus, COUNT read raised %s)",
                     drop_edges, bad_write ? "write of" : "read of", register_name(bad_addr),
                     immediate ? "on the next edge" : "five edges later");

    reg_write_word(REG_COUNT, count_value);
    reg_write_word(REG_SELECT, select_value);

    wait_ack_low();
    raise_request(1'b0, REG_ID, 32'd0);
    repeat (drop_edges) reg_edge();
    reg_req = 1'b0;
    reg_write = bad_write;
    reg_addr = bad_addr;
    reg_wdata = bad_wdata;
    early_drops++;

    repeat (immediate ? 1 : 5) reg_edge();
    while (host_ack !== 1'b0) reg_edge();
    raise_request(1'b0, REG_COUNT, 32'd0);
    raised = reg_edges;
    finish_request(word, ok);
    if (!ok) begin
      fail($sformatf("no acknowledge for the COUNT read %s", what));
      return;
    end
    if (ack_edge - raised < 5) begin
      fail($sformatf("COUNT read acknowledged %0d edges after it was raised, want 5 or more, %s",
                     ack_edge - raised, what));
    end
    if (drop_edges == 1 && ack_edge - raised > 6) begin
      fail($sformatf("COUNT read acknowledged %0d edges after it was raised with the port idle, want 5 or 6, %s",
                     ack_edge - raised, what));
    end
    if (word !== count_value) fail($sformatf("COUNT read returned %h, want %h %s", word, count_value, what));
    expect_register(REG_COUNT, count_value, {"after ", what});
    expect_register(REG_SELECT, select_value, {"after ", what});
  endtask

  task automatic test_early_drop();
    int index = 0;
    wait_link_up("after power-on");
    for (int drop_edges = 1; drop_edges <= 4; drop_edges++) begin
      for (int immediate = 1; immediate >= 0; immediate--) begin
        for (int bus_kind = 0; bus_kind < 3; bus_kind++) begin
          early_drop_case(drop_edges, immediate[0], bus_kind, index++);
          if (errors > 0) return;
        end
      end
    end
    $display("[%0t] %0d requests dropped in their first four edges", $time, early_drops);
    wait_link_up("after the drops");
  endtask

  // CASE: REGISTER ACCESS AFTER A RESET
  // reg_rst_n alone, rst_n alone or both are held low for the minimum length
  // and released, and the host raises a read of ID on edge 1 to 6 after the
  // pin rises (the later pin for both). reg_ack must rise no earlier than the
  // ninth edge after the rise and no later than the tenth, and on the fifth or
  // sixth edge after the request once that is later.
  int reset_ack_edges[3][2];               // earliest and latest acknowledge edge after the rise, per reset

  task automatic reset_access_case(input int kind, input int request_edge);
    logic [31:0] word;
    bit          ok;
    int          since_rise;
    int          since_request;
    int          raised;
    string       names[3] = '{"reg_rst_n", "rst_n", "both reset pins"};
    string       what = $sformatf("(read of ID raised on edge %0d after %s rose)", request_edge, names[kind]);

    wait_ack_low();
    reg_edge();
    if (kind != 1) reg_rst_n = 1'b0;
    if (kind != 0) begin
      rst_n = 1'b0;
      reset_fell_ps = now_ps();
    end
    #(min_reset_ps * 1ps);
    #(rng.below(REG_PERIOD_PS) * 1ps);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    // reset_edge is the first edge after the rise
    reset_edge = reg_edges + 1;
    repeat (request_edge) reg_edge();
    raise_request(1'b0, REG_ID, 32'd0);
    raised = reg_edges;
    finish_request(word, ok);
    if (!ok) begin
      fail($sformatf("no acknowledge %s", what));
      return;
    end
    since_rise = ack_edge - reset_edge + 1;
    since_request = ack_edge - raised;
    $display("[%0t] %s: reg_ack rose on edge %0d after the rise, %0d after the request", $time, what,
             since_rise, since_request);
    if (since_rise < reset_ack_edges[kind][0]) reset_ack_edges[kind][0] = since_rise;
    if (since_rise > reset_ack_edges[kind][1]) reset_ack_edges[kind][1] = since_rise;
    if (since_rise < 9) fail($sformatf("reg_ack rose on edge %0d after the reset pin rose, want the ninth or later %s",
                                       since_rise, what));
    if (since_request < 5 || (since_request > 6 && since_rise > 10)) begin
      fail($sformatf("reg_ack rose %0d edges after the request and on edge %0d after the rise %s", since_request,
                     since_rise, what));
    end
    if (word !== ENGINE_ID) fail($sformatf("ID reads %h %s", word, what));
  endtask

  task automatic test_reset_access();
    for (int kind = 0; kind < 3; kind++) begin
      reset_ack_edges[kind][0] = 1000;
      reset_ack_edges[kind][1] = 0;
    end
    expect_register(REG_ID, ENGINE_ID, "after power-on");
    for (int round = 0; round < 4; round++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int request_edge = 1; request_edge <= 6; request_edge++) begin
          reset_access_case(kind, request_edge);
          if (errors > 0) return;
        end
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      $display("[%0t] reset %0d: acknowledge on edge %0d to %0d after the rise", $time, kind,
               reset_ack_edges[kind][0], reset_ack_edges[kind][1]);
    end
    wait_link_up("after the resets");
  endtask

  // MAIN
  function automatic void finish_run();
    $display("run %s seed %0d ended at cycle %0d with %0d errors", test, seed, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", errors, test);
    end
    $finish;
  endfunction

  initial begin
    automatic longint watchdog_cycles = 40000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #1ps;
    fork
      begin
        wait (cycle > watchdog_cycles);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
        finish_run();
      end
    join_none

    power_on();
    case (test)
      "reset_run": test_reset_run();
      "header_error_full": test_header_error_full();
      "ingress_rate": test_ingress_rate();
      "dropped_access": test_dropped_access();
      "early_drop": test_early_drop();
      "reset_access": test_reset_access();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    repeat (4) @(posedge clk);
    finish_run();
  end

endmodule
