// Self-checking testbench of hje_top on a loopback fabric.
module hje_tb;

  import hje_tb_pkg::*;
  import hje_tb_fabric_pkg::*;

  // RUN OPTIONS
  real period_ns = 0.943;
  int unsigned seed = 1;
  string test = "workload";
  Rng rng = new(1);

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  int clk_high_ps = 471;
  int clk_low_ps = 472;
  int reg_phase_ps = 1000;
  longint cycle = 0;
  bit clocks_running = 0;
  bit reset_acted = 0;                      // the first reset has been held long enough to act

  // DUT PORTS
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic host_in_valid = 1'b0;
  logic host_in_ready;
  logic [127:0] host_in_data = '0;
  logic res_out_valid;
  logic res_out_ready = 1'b0;
  logic [127:0] res_out_data;
  logic fab_tx_valid;
  logic fab_tx_ready = 1'b0;
  logic [127:0] fab_tx_data;
  logic fab_rx_valid = 1'b0;
  logic fab_rx_ready;
  logic [127:0] fab_rx_data = '0;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  hje_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .host_in_valid (host_in_valid),
    .host_in_ready (host_in_ready),
    .host_in_data  (host_in_data),
    .res_out_valid (res_out_valid),
    .res_out_ready (res_out_ready),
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
  // clk takes its period from +period_ns in whole picoseconds, and reg_clk
  // starts at a phase that the seed picks, so the two never line up alike.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    rng = new(seed);
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    reg_phase_ps = 1 + rng.below(4999);
    clocks_running = 1;
    fork
      forever begin
        #(clk_low_ps * 1ps) clk = 1'b1;
        #(clk_high_ps * 1ps) clk = 1'b0;
      end
      begin
        #(reg_phase_ps * 1ps);
        forever begin
          reg_clk = 1'b1;
          #2500ps reg_clk = 1'b0;
          #2500ps;
        end
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic real min_reset_ns();
    real core_ns = 16.0 * period_ns;
    return core_ns > 20.0 ? core_ns : 20.0;
  endfunction

  // HOST STREAM
  logic [127:0] host_beats[$];
  bit host_junk = 1;                        // offer beats that must not be taken
  bit host_is_junk = 1;
  int host_gap_percent = 0;
  int host_tuples_left = 0;
  int host_taken = 0;
  longint host_first_cycle = 0;
  longint host_last_cycle = 0;
  longint host_ctrl_cycle = 0;              // cycle of the request that starts the phase
  int reset_cycles = 0;                     // cycles of the current core reset

  // RESULTS
  logic [127:0] match_log[$];
  int res_ready_percent = 100;
  bit res_hold_low = 0;
  bit res_waiting = 0;
  logic [127:0] res_waiting_data;
  logic [31:0] latency_payload = '1;
  longint latency_beat_cycle = -1;
  int latency = -1;

  // A batch waits in the lane buffer until its CRC-32 is checked, which takes
  // 7 cycles from its last data beat on fab_rx to lane-buffer read data. The
  // probe-to-result bound starts at that read, so the figure leaves them out.
  localparam int RECEIVE_CYCLES = 7;

  // REGISTER MASTER
  bit reg_busy = 0;
  bit reg_ack_seen = 0;
  logic reg_ack_sampled = 1'b0;             // reg_ack as the host samples it at the next rising edge
  logic [31:0] reg_rdata_sampled = '0;
  int reg_reset_cycles = 0;
  int core_reset_reg_cycles = 0;            // reg_clk cycles of the current core reset

  // FABRIC PORT CONTROLLER
  Fabric fabric = new(1);
  int core_resets = 0;
  bit link_pending = 0;                     // a core reset since status last read link up

  // The controller starts with the first reset released, as the outputs of
  // an engine that starts from a random state mean nothing before that.
  always @(posedge clk) begin
    if (reset_acted) begin
      fabric.clock_edge(fab_tx_valid, fab_tx_data, fab_rx_ready, !rst_n);
      fab_tx_ready <= fabric.tx_ready;
      fab_rx_valid <= fabric.rx_valid;
      fab_rx_data <= fabric.rx_data;
    end else begin
      fab_tx_ready <= 1'b0;
      fab_rx_valid <= 1'b0;
    end
  end

  // A core reset loses every batch and match in flight. The reset tasks call
  // this directly, as an event control on rst_n did not wake in Verilator
  // when a task drove the edge.
  function automatic void core_reset_begins();
    if (clocks_running) begin
      // host rule: no second core reset before the link reads up
      if (link_pending) fail("core reset issued before shuffle status read link up after the previous one");
      link_pending = 1;
      core_resets++;
      fabric.engine_reset();
      for (int e = 0; e < 4; e++) begin
        fabric.rx_log[e].delete();
        fabric.tx_log[e].delete();
      end
      fabric.inject.delete();
      match_log.delete();
      host_beats.delete();
      host_tuples_left = 0;
      host_junk = 1;
      host_is_junk = 1;
    end
  endfunction

  // HOST DRIVER

  always @(posedge clk) begin
    bit taken;
    taken = host_in_valid && host_in_ready === 1'b1 && rst_n && reset_acted;
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;

    if (taken) begin
      if (host_is_junk) begin
        fail($sformatf("host beat %h taken outside a phase or beyond its count", host_in_data));
      end else begin
        if (host_ctrl_cycle == 0 || cycle < host_ctrl_cycle) fail("host beat taken before the phase was started");
        if (host_taken == 0) host_first_cycle = cycle;
        host_last_cycle = cycle;
        fabric.host_taken(host_in_data[63:0]);
        host_taken++;
        host_tuples_left--;
        if (host_tuples_left > 0) begin
          fabric.host_taken(host_in_data[127:64]);
          host_taken++;
          host_tuples_left--;
        end
        if (host_tuples_left == 0) fabric.host_done = 1;
      end
    end

    if (host_in_valid && !taken && !host_is_junk) begin
      // hold the beat until it is taken
    end else if (host_beats.size() > 0 && !rng.percent(host_gap_percent)) begin
      host_in_valid <= 1'b1;
      host_in_data <= host_beats.pop_front();
      host_is_junk <= 1'b0;
    end else if (host_junk && host_tuples_left == 0 && !rng.percent(host_gap_percent)) begin
      host_in_valid <= 1'b1;
      host_in_data <= {rng.next(), rng.next(), rng.next(), rng.next()};
      host_is_junk <= 1'b1;
    end else begin
      host_in_valid <= 1'b0;
      host_is_junk <= 1'b1;
    end
  end

  // RESULT COLLECTOR

  always @(posedge clk) begin
    if (rst_n && reset_acted) begin
      if (res_waiting && (res_out_valid !== 1'b1 || res_out_data !== res_waiting_data)) begin
        fail($sformatf("res_out dropped or changed match %h before it was taken", res_waiting_data));
      end
      if (res_out_valid === 1'b1 && res_out_ready) match_log.push_back(res_out_data);
      res_waiting <= res_out_valid === 1'b1 && !res_out_ready;
      res_waiting_data <= res_out_data;
      if (res_out_valid === 1'b1 && res_out_data[31:0] == latency_payload && latency < 0 && latency_beat_cycle >= 0) begin
        latency = int'(cycle - latency_beat_cycle);
      end
    end else begin
      res_waiting <= 1'b0;
    end
    res_out_ready <= !res_hold_low && rng.percent(res_ready_percent);
  end

  // The beat that brings the tracked probe into the engine.
  always @(posedge clk) begin
    if (fab_rx_valid && fab_rx_ready === 1'b1 && rst_n && latency_beat_cycle < 0) begin
      if (fab_rx_data[31:0] == latency_payload || fab_rx_data[95:64] == latency_payload) begin
        latency_beat_cycle = cycle;
      end
    end
  end

  // PORTS IN RESET
  // No port may take or offer a transfer once the reset has been held for
  // four cycles, which covers its synchronizer.
  always @(posedge clk) begin
    if (!rst_n && reset_cycles > 4 && reset_acted) begin
      if (host_in_ready !== 1'b0) fail("host_in_ready is not low in core reset");
      if (fab_rx_ready !== 1'b0) fail("fab_rx_ready is not low in core reset");
      if (fab_tx_valid !== 1'b0) fail("fab_tx_valid is not low in core reset");
      if (res_out_valid !== 1'b0) fail("res_out_valid is not low in core reset");
    end
    if (rst_n && reset_acted && cycle > 64) begin
      if ($isunknown({host_in_ready, fab_rx_ready, fab_tx_valid, res_out_valid})) begin
        fail("a control output is unknown after reset");
      end
    end
  end

  // REGISTER PORT
  // The register outputs change only on rising edges of reg_clk, so their
  // value at the falling edge is what the host samples at the next rising
  // one. Reading them straight after a rising edge would race the update.
  always @(posedge reg_clk) begin
    reg_reset_cycles <= reg_rst_n ? 0 : reg_reset_cycles + 1;
    core_reset_reg_cycles <= rst_n ? 0 : core_reset_reg_cycles + 1;
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n && reset_acted) begin
      if (reg_ack === 1'b1 && !reg_ack_seen && !reg_req) fail("reg_ack rose with no request");
      if ($isunknown(reg_ack)) fail("reg_ack is unknown after reset");
    end
    if (!reg_rst_n && reg_reset_cycles >= 3 && reset_acted && reg_ack !== 1'b0) fail("reg_ack is not low from the third reg_clk edge of a register reset");
    if (!rst_n && core_reset_reg_cycles >= 4 && reset_acted && reg_ack !== 1'b0) fail("reg_ack is not low four reg_clk cycles into a core reset");
    reg_ack_seen <= reg_ack === 1'b1;
    reg_ack_sampled = reg_ack;
    reg_rdata_sampled = reg_rdata;
  end

  // One access. A register reset aborts it, as it resets the master, and the
  // access starts again in the first cycle after the reset ends.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;
    reg_busy = 1;
    forever begin
      @(posedge reg_clk);
      while (!reg_rst_n || reg_ack_sampled === 1'b1) begin
        @(posedge reg_clk);
        if (++waited > 400) begin
          fail($sformatf("register port stays busy before access to %h", addr));
          reg_busy = 0;
          return;
        end
      end
      reg_req <= 1'b1;
      reg_write <= write;
      reg_addr <= addr;
      reg_wdata <= wdata;
      if (write && addr == REG_CTRL) host_ctrl_cycle = cycle;
      if (write && addr == REG_NODE) fabric.node = wdata[2:0];
      waited = 0;
      do begin
        @(posedge reg_clk);
        if (++waited > 400) begin
          fail($sformatf("no acknowledge for access to %h", addr));
          reg_req <= 1'b0;
          reg_busy = 0;
          return;
        end
      end while (reg_rst_n && reg_ack_sampled !== 1'b1);
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        continue;
      end
      rdata = reg_rdata_sampled;
      reg_req <= 1'b0;
      waited = 0;
      do begin
        @(posedge reg_clk);
        if (++waited > 400) begin
          fail($sformatf("reg_ack stays high after access to %h", addr));
          break;
        end
      end while (reg_rst_n && reg_ack_sampled === 1'b1);
      reg_busy = 0;
      return;
    end
  endtask

  task automatic reg_wr(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_rd(logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic expect_reg(logic [7:0] addr, logic [31:0] mask, logic [31:0] want, string what);
    logic [31:0] data;
    reg_rd(addr, data);
    if ((data & mask) !== (want & mask)) fail($sformatf("%s reads %h, expected %h under mask %h", what, data, want, mask));
  endtask

  task automatic read_status(bit shuffle, int slice, int word, output logic [31:0] data);
    reg_wr(REG_SELECT, (word << 4) | slice);
    reg_rd(shuffle ? REG_SHUFFLE_STATUS : REG_SLICE_STATUS, data);
  endtask

  // RESETS
  task automatic core_reset(real length_ns);
    if (rst_n) core_reset_begins();
    rst_n = 1'b0;
    #(length_ns * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(real length_ns);
    reg_rst_n = 1'b0;
    #(length_ns * 1ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_reset(real length_ns);
    if (rst_n) core_reset_begins();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(length_ns * 1ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Link up: the engine sent its reset run and took ours.
  task automatic wait_link(string where);
    int waited = 0;
    logic [31:0] data;
    while (!fabric.link_ready()) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail($sformatf("link does not come up %s", where));
        return;
      end
    end

    // the engine's own view, shuffle status word 0 bit 3
    waited = 0;
    forever begin
      read_status(1, 0, 0, data);
      if (data[3] === 1'b1) begin
        link_pending = 0;
        break;
      end
      if (++waited > 8) begin
        fail($sformatf("shuffle status reads %h, not link up, %s", data, where));
        break;
      end
    end
  endtask

  task automatic bring_up(real length_ns);
    both_reset(length_ns);
    reset_acted = 1;
    wait_link("after the first reset");
    expect_reg(REG_ID, '1, ENGINE_ID, "ID");
    expect_reg(REG_STATE, 32'h1F, 32'h10, "STATE after reset");
    check_register_map();
  endtask

  // Read back what was written, read-only and unused addresses, and the
  // reset values.
  task automatic check_register_map();
    logic [31:0] value = rng.next();
    expect_reg(REG_NODE, '1, 32'd0, "NODE after reset");
    expect_reg(REG_COUNT, '1, 32'd0, "COUNT after reset");
    expect_reg(REG_SELECT, '1, 32'd0, "SELECT after reset");
    reg_wr(REG_COUNT, value);
    reg_wr(REG_NODE, value);
    reg_wr(REG_ID, ~ENGINE_ID);
    reg_wr(REG_STATE, '1);
    reg_wr(8'h0A + 8'(rng.below(246)), '1);
    expect_reg(REG_COUNT, '1, value, "COUNT read back");
    expect_reg(REG_NODE, '1, {29'd0, value[2:0]}, "NODE read back");
    expect_reg(REG_CTRL, '1, 32'd0, "CTRL");
    expect_reg(REG_ID, '1, ENGINE_ID, "ID after a write to it");
    expect_reg(REG_STATE, 32'h1F, 32'h10, "STATE after a write to it");
    expect_reg(8'h0A + 8'(rng.below(246)), '1, 32'd0, "an unused address");
    expect_reg(REG_MATCHES, '1, 32'd0, "MATCHES after reset");
    expect_reg(REG_TUPLES, '1, 32'd0, "TUPLES after reset");
    reg_wr(REG_COUNT, 32'd0);
    reg_wr(REG_NODE, 32'd0);
  endtask

  // PHASES
  int node = 0;
  int join_bit = 0;
  int phase_timeout = 0;
  bit both_starts = 0;                      // CTRL writes set [0] and [1] together

  function automatic void queue_beats(logic [63:0] tuples[$]);
    for (int i = 0; i < tuples.size(); i += 2) begin
      logic [127:0] beat = {rng.next(), rng.next(), tuples[i]};
      if (i + 1 < tuples.size()) beat[127:64] = tuples[i + 1];
      host_beats.push_back(beat);
    end
  endfunction

  task automatic wait_state(int want, int timeout_cycles, string what);
    logic [31:0] data;
    longint start = cycle;
    forever begin
      reg_rd(REG_STATE, data);
      if (int'(data[2:0]) == want) return;
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%s: STATE reads %h after %0d cycles, expected state %0d", what, data, cycle - start, want));
        return;
      end
      wait_cycles(32);
    end
  endtask

  // Send one phase and wait for its done state.
  task automatic run_phase(bit probe, logic [63:0] tuples[$], bit wait_done = 1);
    int e = 2 * probe + join_bit;
    host_junk = 0;
    wait_cycles(2);
    host_ctrl_cycle = 0;
    host_taken = 0;
    host_tuples_left = tuples.size();
    fabric.phase_begin(e);
    fabric.node = 3'(node);
    if (probe == 0) match_log.delete();
    reg_wr(REG_COUNT, tuples.size());
    queue_beats(tuples);
    host_junk = 1;
    reg_wr(REG_CTRL, (probe ? 32'h2 : (32'h1 | (join_bit << 2))) | (both_starts ? 32'h3 : 32'h0));
    if (tuples.size() == 0) fabric.host_done = 1;
    if (wait_done) finish_phase(probe, tuples);
  endtask

  task automatic finish_phase(bit probe, logic [63:0] tuples[$]);
    int e = 2 * probe + join_bit;
    logic [63:0] sent[$];
    logic [63:0] want[$];
    wait_state(probe ? STATE_PROBE_DONE : STATE_BUILD_DONE, 4000 + 8 * tuples.size(),
               probe ? "probe" : "build");
    expect_reg(REG_TUPLES, '1, tuples.size(), "TUPLES");
    expect_reg(REG_STATE, 32'h38, {26'd0, 1'(join_bit), 5'h10}, "STATE flags");
    if (host_beats.size() != 0) fail($sformatf("%0d host beats were never taken", host_beats.size()));
    sent = fabric.tx_log[e];
    want = tuples;
    sent.sort();
    want.sort();
    if (sent != want) fail($sformatf("phase %0d: %0d tuples sent on the link, %0d taken from the host", e, sent.size(), want.size()));
    fabric.tx_log[e].delete();
  endtask

  // Check one finished join and clear its logs.
  task automatic verify_join();
    Scoreboard board = new;
    logic [31:0] data;
    board.builds = fabric.rx_log[join_bit];
    board.probes = fabric.rx_log[2 + join_bit];
    board.match_log = match_log;
    board.check();
    expect_reg(REG_MATCHES, '1, match_log.size(), "MATCHES");
    for (int s = 0; s < SLICES; s++) begin
      read_status(0, s, 0, data);
      if (data[1:0] !== 2'b10) fail($sformatf("slice %0d status word 0 reads %h, expected idle and no overflow flag", s, data));
      read_status(0, s, 1, data);
      if (data !== board.slice_builds[s]) fail($sformatf("slice %0d counts %0d builds, it received %0d", s, data, board.slice_builds[s]));
      read_status(0, s, 2, data);
      if (data !== board.slice_probes[s]) fail($sformatf("slice %0d counts %0d probes, it received %0d", s, data, board.slice_probes[s]));
      read_status(0, s, 3, data);
      if (data !== board.slice_matches[s]) fail($sformatf("slice %0d counts %0d matches, it sent %0d", s, data, board.slice_matches[s]));
      read_status(0, s, 4, data);
      if (data !== board.slice_stash[s]) fail($sformatf("slice %0d counts %0d builds in the stash, %0d were seen", s, data, board.slice_stash[s]));
    end
    read_status(1, 0, 0, data);
    if (data[3] !== 1'b1 || data[1:0] !== 2'b10) fail($sformatf("shuffle status word 0 reads %h, expected link up, transmit idle, no error", data));
    read_status(1, 0, 1, data);
    if (data !== fabric.batches_sent) fail($sformatf("shuffle counts %0d batches sent, the link carried %0d", data, fabric.batches_sent));
    read_status(1, 0, 3, data);
    if (data !== fabric.data_flips) fail($sformatf("shuffle counts %0d dropped batches, %0d were corrupted", data, fabric.data_flips));
    fabric.rx_log[join_bit].delete();
    fabric.rx_log[2 + join_bit].delete();
    match_log.delete();
  endtask

  task automatic run_join(logic [63:0] build[$], logic [63:0] probe[$]);
    reg_wr(REG_NODE, node);
    run_phase(0, build);
    run_phase(1, probe);
    verify_join();
    join_bit ^= 1;
  endtask

  // STIMULUS
  int payload_base = 0;

  // Payloads are unique in their low 20 bits, and bits [30:20] are random
  // so that every payload bit toggles. Bit 31 tells probes from builds.
  function automatic logic [63:0] build_tuple(logic [31:0] key);
    payload_base++;
    return {key, 1'b0, rng.next()[10:0], 20'(payload_base)};
  endfunction

  function automatic logic [63:0] probe_tuple(logic [31:0] key);
    payload_base++;
    return {key, 1'b1, rng.next()[10:0], 20'(payload_base)};
  endfunction

  function automatic void shuffle(ref logic [63:0] tuples[$]);
    for (int i = tuples.size() - 1; i > 0; i--) begin
      int j = rng.below(i + 1);
      logic [63:0] swap = tuples[i];
      tuples[i] = tuples[j];
      tuples[j] = swap;
    end
  endfunction

  // Random builds over a pool of keys, one probe for each key built, and
  // more probes of pool keys and of keys never built.
  function automatic void random_join(int builds, int probes, int distinct,
                                      ref logic [63:0] build[$], ref logic [63:0] probe[$]);
    logic [31:0] pool[$];
    bit probed[logic [31:0]];
    for (int i = 0; i < distinct; i++) pool.push_back(rng.next());
    for (int i = 0; i < builds; i++) build.push_back(build_tuple(pool[rng.below(distinct)]));
    foreach (build[i]) begin
      if (!probed.exists(build[i][63:32])) probe.push_back(probe_tuple(build[i][63:32]));
      probed[build[i][63:32]] = 1;
    end
    while (probe.size() < probes) begin
      probe.push_back(probe_tuple(rng.percent(20) ? rng.next() : pool[rng.below(distinct)]));
    end
    shuffle(probe);
  endfunction

  // Key for this node with the given slice, bucket and stash index.
  function automatic logic [31:0] key_here(int slice, int bucket, int stash_index);
    logic [31:0] want = (stash_index << 14) | (bucket << 5) | (slice << 3) | node;
    return key_with_hash(want, 32'h001FFFFF, rng.next());
  endfunction

  // Key with the given slice, bucket and stash index.
  function automatic logic [31:0] key_at(int slice, int bucket, int stash_index, bit fix_stash);
    logic [31:0] want = (stash_index << 14) | (bucket << 5) | (slice << 3);
    logic [31:0] mask = fix_stash ? 32'h001FFFF8 : 32'h00003FF8;
    return key_with_hash(want, mask, rng.next());
  endfunction

  // TESTS
  task automatic test_workload();
    logic [63:0] build[$];
    logic [63:0] probe[$];
    int fd;
    int unsigned case_seed;
    int builds, probes, distinct, model_build_batches, model_probe_batches, model_slots;
    real build_rate, probe_rate, receive_rate;
    longint start;

    // sizes and the model's figures come from the case file
    fd = $fopen("tests/cases/workload.txt", "r");
    if (fd == 0) begin
      fail("tests/cases/workload.txt cannot be read");
      return;
    end
    begin
      string line;
      int fields = 0;
      while (!$feof(fd) && fields != 7) begin
        if ($fgets(line, fd) == 0) break;
        if (line.len() > 1 && line.substr(0, 1) != "//") begin
          fields = $sscanf(line, "%d %d %d %d %d %d %d", case_seed, builds, probes, distinct,
                           model_build_batches, model_probe_batches, model_slots);
        end
      end
      $fclose(fd);
      if (fields != 7) begin
        fail("tests/cases/workload.txt holds no case");
        return;
      end
    end
    workload(case_seed, builds, probes, distinct, build, probe);

    res_ready_percent = 95;
    node = 5;
    reg_wr(REG_NODE, node);

    start = cycle;
    run_phase(0, build);
    build_rate = real'(builds) / real'(host_last_cycle - host_first_cycle + 1);
    $display("FIGURE host_tuples_per_cycle %0.3f", build_rate);
    if (fabric.tx_batches[join_bit] != model_build_batches) begin
      fail($sformatf("build sent %0d batches, the model sends %0d", fabric.tx_batches[join_bit], model_build_batches));
    end
    run_phase(1, probe);
    probe_rate = real'(probes) / real'(host_last_cycle - host_first_cycle + 1);
    $display("FIGURE probe_tuples_per_cycle %0.3f", probe_rate);
    if (fabric.tx_batches[2 + join_bit] != model_probe_batches) begin
      fail($sformatf("probe sent %0d batches, the model sends %0d", fabric.tx_batches[2 + join_bit], model_probe_batches));
    end
    begin
      Scoreboard board = new;
      board.builds = fabric.rx_log[join_bit];
      board.probes = fabric.rx_log[2 + join_bit];
      board.match_log = match_log;
      board.check();
      if (board.bucket_bits == 9 && board.kept_slots != model_slots) begin
        fail($sformatf("%0d builds kept in slots, the model keeps %0d", board.kept_slots, model_slots));
      end
    end
    verify_join();
    join_bit ^= 1;
    $display("FIGURE cycles %0d", cycle - start);

    // A second join must not see the first one's table, so it also probes
    // keys that only the first join built.
    begin
      logic [63:0] old_keys[$] = build;
      build.delete();
      probe.delete();
      payload_base = 32'h00100000;
      random_join(300, 400, 200, build, probe);
      for (int i = 0; i < old_keys.size(); i += 8) probe.push_back(probe_tuple(old_keys[i][63:32]));
    end
    res_ready_percent = 80;
    run_join(build, probe);

    // Probe batches of other nodes at the link's full rate, with random
    // slice bits. Two lanes that meet on one slice must both go in a cycle,
    // or the receive rate falls to about 1.6 tuples a cycle.
    build.delete();
    probe.delete();
    res_ready_percent = 100;
    run_phase(0, build);
    fabric.inject_first_cycle = -1;
    fabric.inject_last_cycle = -1;
    fabric.inject_tuples = 0;
    for (int b = 0; b < 96; b++) begin
      logic [63:0] batch[$];
      for (int i = 0; i < BATCH_TUPLES; i++) batch.push_back(probe_tuple(rng.next()));
      fabric.inject_batch(3'(b % NODES), 1'b1, 1'(join_bit), 1'b0, batch);
    end
    while (fabric.inject.size() != 0 || fabric.delivering != null) @(posedge clk);
    receive_rate = real'(fabric.inject_tuples) / real'(fabric.inject_last_cycle - fabric.inject_first_cycle + 1);
    $display("FIGURE receive_tuples_per_cycle %0.3f", receive_rate);
    if (receive_rate < 1.75) fail($sformatf("probe batches were taken at %0.3f tuples a cycle, below 1.75", receive_rate));
    run_phase(1, probe);
    verify_join();
    join_bit ^= 1;
  endtask

  // Keys built three times fill both slots and the stash entry, so every
  // probe makes three match_log while res_out is held back.
  task automatic test_stall();
    logic [63:0] build[$];
    logic [63:0] probe[$];
    logic [31:0] keys[$];
    for (int i = 0; i < 24; i++) keys.push_back(key_at(i % 4, (i * 37 + 11) % 256, (i * 5 + 3) % 128, 1));
    foreach (keys[i]) repeat (3) build.push_back(build_tuple(keys[i]));
    shuffle(build);
    for (int i = 0; i < 500; i++) begin
      probe.push_back(probe_tuple(rng.percent(10) ? rng.next() : keys[i < 24 ? i : rng.below(24)]));
    end
    host_gap_percent = 10;
    fabric.tx_stall_percent = 10;
    node = 2;
    reg_wr(REG_NODE, node);
    run_phase(0, build);

    // Probe with res_out held low, then let it drain in bursts. Once every
    // lane-buffer slot is taken the controller sends one batch too many,
    // which the engine must hold until a slot frees.
    res_hold_low = 1;
    fabric.oversend = 1;
    run_phase(1, probe, 0);

    // Ten batches of 31 probes from other nodes fill every slot, the last
    // one too, with batches whose lane 1 ends a row before lane 0.
    for (int b = 0; b < 10; b++) begin
      logic [63:0] batch[$];
      for (int i = 0; i < 31; i++) batch.push_back(probe_tuple(keys[rng.below(24)]));
      fabric.inject_batch(3'(b % NODES), 1'b1, 1'(join_bit), 1'b0, batch);
    end
    wait_cycles(3000);
    for (int i = 0; i < 12; i++) begin
      res_hold_low = 0;
      wait_cycles(40 + rng.below(40));
      res_hold_low = 1;
      wait_cycles(200 + rng.below(200));
    end
    res_hold_low = 0;
    res_ready_percent = 70;
    finish_phase(1, probe);
    if (fabric.oversent != 1) fail("the controller never found the lane-buffer slots all taken");
    if (match_log.size() < 3 * 400) fail($sformatf("only %0d match_log from keys built three times", match_log.size()));
    verify_join();
    join_bit ^= 1;
  endtask

  // Buckets and stash entries that overflow, through both lanes.
  task automatic test_overflow();
    logic [63:0] build[$];
    logic [63:0] probe[$];
    logic [31:0] keys[$];
    logic [31:0] key;

    // Builds that meet in one slice's pipeline, all in one batch in host
    // order, so lane 0 carries the even tuples. Two builds to one bucket
    // back to back both keep a slot. With buckets A and B full, a build to A
    // and one to B with the same stash index arrive in one beat, lane 0
    // first: the stash keeps A's and B's is dropped.
    node = 6;
    reg_wr(REG_NODE, node);
    begin
      logic [31:0] data;
      logic [63:0] stash_kept;
      logic [63:0] stash_dropped;
      build.push_back(build_tuple(key_here(0, 10, 1)));
      build.push_back(build_tuple(key_here(0, 10, 2)));
      build.push_back(build_tuple(key_here(1, 20, 5)));
      build.push_back(build_tuple(key_here(1, 20, 6)));
      build.push_back(build_tuple(key_here(1, 30, 7)));
      build.push_back(build_tuple(key_here(1, 30, 8)));
      stash_kept = build_tuple(key_here(1, 20, 40));
      stash_dropped = build_tuple(key_here(1, 30, 40));
      build.push_back(stash_kept);
      build.push_back(stash_dropped);
      foreach (build[i]) probe.push_back(probe_tuple(build[i][63:32]));
      reg_wr(REG_NODE, node);
      run_phase(0, build);
      run_phase(1, probe);
      read_status(0, 1, 4, data);
      if (data !== 1) fail($sformatf("slice 1 counts %0d builds in the stash, expected 1", data));
      foreach (match_log[i]) begin
        if (match_log[i][63:32] == stash_dropped[31:0]) fail("the build that met a full stash entry in the pipeline was kept");
        if (match_log[i][63:32] == stash_kept[31:0] && !match_log[i][98]) fail("the first build to the stash entry is not in the stash");
      end
      if (match_log.size() != 7) fail($sformatf("%0d matches from the pipeline cases, expected 7", match_log.size()));
      verify_join();
      join_bit ^= 1;
      build.delete();
      probe.delete();
    end

    // two full buckets that share one stash entry
    for (int i = 0; i < 3; i++) keys.push_back(key_at(1, 100, 20, 1));
    for (int i = 0; i < 3; i++) build.push_back(build_tuple(keys[i]));
    build.push_back(build_tuple(keys[0]));
    build.push_back(build_tuple(keys[1]));
    for (int i = 0; i < 4; i++) build.push_back(build_tuple(key_at(1, 300, 20, 1)));

    // one bucket of six keys, each overflow to its own stash entry
    for (int i = 0; i < 6; i++) build.push_back(build_tuple(key_at(2, 7, 0, 0)));

    // one key built four times
    key = key_at(3, 55, 9, 1);
    repeat (4) build.push_back(build_tuple(key));

    // twenty buckets of three and a random background
    for (int b = 0; b < 20; b++) begin
      int slice = rng.below(4);
      int bucket = rng.below(512);
      repeat (3) build.push_back(build_tuple(key_at(slice, bucket, 0, 0)));
    end
    for (int i = 0; i < 200; i++) build.push_back(build_tuple(rng.next()));
    shuffle(build);

    foreach (build[i]) probe.push_back(probe_tuple(build[i][63:32]));
    for (int i = 0; i < 100; i++) probe.push_back(probe_tuple(rng.next()));
    shuffle(probe);

    node = 6;
    res_ready_percent = 90;
    run_join(build, probe);

    // the same again after a clear, so that the table starts full of the old join
    payload_base += 4096;
    foreach (build[i]) build[i][31:0] = build[i][31:0] + 32'd4096;
    foreach (probe[i]) probe[i][31:0] = probe[i][31:0] + 32'd4096;
    shuffle(build);
    run_join(build, probe);
  endtask

  // End-of-stream order with skewed destinations and a slow destination 0,
  // a zero-count phase, odd counts and the probe-to-result latency.
  task automatic test_flush();
    logic [63:0] build[$];
    logic [63:0] probe[$];
    int per_dest[NODES] = '{200, 31, 0, 64, 1, 300, 17, 32};
    longint flush_start;

    for (int d = 0; d < NODES; d++) begin
      for (int i = 0; i < per_dest[d]; i++) begin
        build.push_back(build_tuple(key_with_hash(32'(d), 32'h7, rng.next())));
      end
    end
    build.push_back(build_tuple(key_with_hash(32'd5, 32'h7, rng.next())));
    foreach (build[i]) probe.push_back(probe_tuple(build[i][63:32]));
    for (int i = 0; i < 33; i++) probe.push_back(probe_tuple(rng.next()));
    shuffle(probe);
    fabric.dest_delay[0] = 400;
    fabric.tx_stall_percent = 20;
    node = 1;
    reg_wr(REG_NODE, node);
    run_phase(0, build, 0);
    while (host_tuples_left != 0) @(posedge clk);
    flush_start = cycle;
    finish_phase(0, build);
    $display("FIGURE flush_cycles %0d", fabric.last_eos_cycle - flush_start);
    run_phase(1, probe);
    verify_join();
    join_bit ^= 1;
    fabric.dest_delay[0] = 0;
    fabric.tx_stall_percent = 0;

    // zero-count build, probe of one
    build.delete();
    probe.delete();
    probe.push_back(probe_tuple(rng.next()));
    run_join(build, probe);

    // one tracked probe on an idle engine
    build.delete();
    probe.delete();
    for (int i = 0; i < 7; i++) build.push_back(build_tuple(rng.next()));
    probe.push_back(probe_tuple(build[3][63:32]));
    foreach (build[i]) if (i != 3) probe.push_back(probe_tuple(build[i][63:32]));
    latency_payload = probe[0][31:0];
    latency_beat_cycle = -1;
    latency = -1;
    reg_wr(REG_NODE, node);
    run_phase(0, build);
    run_phase(1, probe[0:0]);
    if (latency < 0) fail("the tracked probe gave no match");
    $display("FIGURE link_to_result_cycles %0d", latency);
    $display("FIGURE probe_to_result_cycles %0d", latency - RECEIVE_CYCLES);
    if (latency - RECEIVE_CYCLES > 16) begin
      fail($sformatf("probe took %0d cycles from lane-buffer read data to res_out_valid, the limit is 16", latency - RECEIVE_CYCLES));
    end
    verify_join_partial(build, probe[0:0]);
  endtask

  // The latency join probes one key only, so its other builds are unseen.
  task automatic verify_join_partial(logic [63:0] build[$], logic [63:0] probe[$]);
    if (match_log.size() != 1 || match_log[0][31:0] != probe[0][31:0] || match_log[0][95:64] != probe[0][63:32]) begin
      fail($sformatf("the tracked probe gave %0d matches", match_log.size()));
    end
    fabric.rx_log[join_bit].delete();
    fabric.rx_log[2 + join_bit].delete();
    match_log.delete();
    join_bit ^= 1;
  endtask

  // Data bit flips drop six batches, and a header bit flip stops the link
  // until a core reset.
  task automatic test_link_errors();
    logic [63:0] build[$];
    logic [63:0] probe[$];
    logic [31:0] data;
    int stalled = 0;

    node = 4;
    random_join(600, 700, 500, build, probe);
    fabric.flip_data = 6;
    run_join(build, probe);
    if (fabric.data_flips != 6) fail($sformatf("%0d batches were corrupted, not 6", fabric.data_flips));

    // header flip in the middle of a build
    build.delete();
    probe.delete();
    random_join(600, 600, 500, build, probe);
    reg_wr(REG_NODE, node);
    run_phase(0, build, 0);
    while (host_taken <= 200) @(posedge clk);
    fabric.flip_header = 1;
    for (int i = 0; i < 1500; i++) begin
      @(posedge clk);
      stalled = (fab_rx_valid && fab_rx_ready !== 1'b1) ? stalled + 1 : 0;
      if (stalled == 20) fail("receive side stops taking beats after a header error");
    end
    expect_reg(REG_STATE, 32'hF, 32'h9, "STATE after a header error");
    read_status(1, 0, 0, data);
    if (data[0] !== 1'b1) fail($sformatf("shuffle status word 0 reads %h after a header error", data));
    wait_cycles(500);
    expect_reg(REG_STATE, 32'hF, 32'h9, "STATE stays in build with the link error");

    // a core reset clears it
    core_reset(min_reset_ns() + 3.0);
    wait_link("after the header error");
    expect_reg(REG_STATE, 32'h1F, 32'h10, "STATE after the core reset");
    join_bit = 0;
    build.delete();
    probe.delete();
    random_join(300, 300, 250, build, probe);
    run_join(build, probe);

    // a reset header where a header belongs, with the link up
    fabric.stray_reset = 1;
    wait_cycles(100);
    expect_reg(REG_STATE, 32'h8, 32'h8, "STATE after a reset header with the link up");
    core_reset(min_reset_ns());
    wait_link("after the reset header with the link up");
    expect_reg(REG_STATE, 32'h1F, 32'h10, "STATE after the core reset");
    join_bit = 0;
    build.delete();
    probe.delete();
    random_join(200, 200, 150, build, probe);
    run_join(build, probe);
  endtask

  // Core reset alone in mid-frame: on the transmit side, on the receive side
  // with a broken reset run from the controller, then on both at once.
  task automatic wait_mid_frame(int direction);
    int waited = 0;
    forever begin
      bit sending = fabric.data_left > 0 && (fabric.frame_count + 1) / 2 - fabric.data_left >= 6;
      bit receiving = fabric.delivering != null && fabric.delivering.tuples.size() == BATCH_TUPLES
                      && fabric.beats.size() >= 4 && fabric.beats.size() <= 12;
      if (direction == 0 && sending) return;
      if (direction == 1 && receiving) return;
      if (direction == 2 && sending && receiving) return;
      @(posedge clk);
      if (++waited > 20000) begin
        fail($sformatf("no frame in flight for a reset in direction %0d", direction));
        return;
      end
    end
  endtask

  task automatic test_core_reset();
    logic [63:0] build[$];
    logic [63:0] probe[$];
    logic [63:0] old[$];
    logic [63:0] none[$];
    logic [31:0] data;
    int waited;

    // The controller holds fab_tx_ready low from the engine's first reset
    // header and answers at once. The link must not read up before the
    // engine's own run and its credit header have left.
    fabric.hold_tx_on_reset = 1;
    core_reset(min_reset_ns());
    waited = 0;
    while (!fabric.listening && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
    read_status(1, 0, 0, data);
    if (!fabric.tx_held || data[3] !== 1'b0) fail($sformatf("shuffle status reads %h with the engine's reset run held", data));
    fabric.hold_tx_on_reset = 0;
    fabric.tx_held = 0;
    wait_link("after the held reset run");
    core_reset(min_reset_ns());
    wait_link("after a core reset that followed a held reset run");

    // K = 1: a build of 64 tuples to each destination sends two full
    // batches to each and then the eight end-of-stream batches in order.
    // The controller holds each batch a while, so a second batch to one
    // destination must wait for the credit of the first.
    fabric.grant = 1;
    core_reset(min_reset_ns());
    wait_link("with K = 1");
    node = 0;
    join_bit = 0;
    for (int i = 0; i < 64 * NODES; i++) build.push_back(build_tuple(key_with_hash(32'(i % NODES), 32'h7, rng.next())));
    foreach (build[i]) probe.push_back(probe_tuple(build[i][63:32]));
    for (int d = 0; d < NODES; d++) fabric.dest_delay[d] = 300;
    run_join(build, probe);
    for (int d = 0; d < NODES; d++) fabric.dest_delay[d] = 0;
    if (fabric.tx_batches[0] != 3 * NODES) fail($sformatf("K = 1 build sent %0d batches, expected %0d", fabric.tx_batches[0], 3 * NODES));
    fabric.grant = FABRIC_BUFFERS;
    core_reset(min_reset_ns());
    wait_link("with K = 4 again");
    join_bit = 0;

    for (int direction = 0; direction < 3; direction++) begin
      build.delete();
      probe.delete();
      random_join(1500, 10, 1200, build, probe);
      node = 3 + direction;
      reg_wr(REG_NODE, node);
      run_phase(0, build, 0);
      wait_mid_frame(direction);
      #(rng.below(900) * 1ps);
      fabric.break_reset_run = direction != 0;
      fork
        core_reset(min_reset_ns() + rng.below(10));
        begin
          // an access in the first register cycle after the reset ends
          @(posedge rst_n);
          @(posedge reg_clk);
          expect_reg(REG_ID, '1, ENGINE_ID, "ID in the first access after a core reset");
        end
      join
      expect_reg(REG_STATE, 32'h0F, 32'h0, "STATE after a core reset");
      wait_link("after a core reset in mid-frame");
      fabric.break_reset_run = 0;
      join_bit = 0;
    end

    // A second core reset as soon as the link is up. Only the credit header
    // after the first reset run lets the controller see a new run.
    core_reset(min_reset_ns());
    wait_link("after a second core reset with no traffic between");

    // Batches of the next join wait in a lane-buffer slot and in the
    // controller, with seven of its end-of-stream headers counted, when the
    // core resets. The join after the reset, with join bit 1, must see none.
    node = 2;
    build.delete();
    probe.delete();
    random_join(400, 400, 300, build, probe);
    reg_wr(REG_NODE, node);
    run_phase(0, build);
    run_phase(1, probe, 0);
    while (host_taken <= 100) @(posedge clk);
    for (int i = 0; i < 20; i++) old.push_back(build_tuple(rng.next()));
    fabric.inject_batch(3'd6, 1'b0, 1'b1, 1'b0, old[0:9]);
    for (int source = 1; source < 8; source++) fabric.inject_batch(3'(source), 1'b0, 1'b1, 1'b1, none);
    finish_phase(1, probe);
    verify_join();
    fabric.hold_batch(3'd5, 1'b0, 1'b1, 1'b0, old[10:19], 100000);
    core_reset(min_reset_ns());
    wait_link("after a core reset with batches of the next join held");
    join_bit = 1;
    build.delete();
    probe.delete();
    random_join(300, 300, 200, build, probe);
    foreach (old[i]) probe.push_back(probe_tuple(old[i][63:32]));
    run_join(build, probe);

    // a whole join with the counts that the resets left
    build.delete();
    probe.delete();
    random_join(900, 900, 700, build, probe);
    run_join(build, probe);
  endtask

  // Register reset, core reset and both together in each cycle of a
  // register transfer, with a phase command just previous each.
  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] select_value;
    node = 7;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 8; offset++) begin
        int state;
        int previous;
        reg_rd(REG_STATE, data);
        previous = int'(data[2:0]);
        if (previous == STATE_IDLE || previous == STATE_PROBE_DONE) begin
          reg_wr(REG_NODE, node);
          reg_wr(REG_COUNT, 0);
          reg_wr(REG_CTRL, 32'h1 | (join_bit << 2));
          join_bit ^= 1;
          previous = STATE_BUILD;
        end else if (previous == STATE_BUILD_DONE) begin
          reg_wr(REG_COUNT, 0);
          reg_wr(REG_CTRL, 32'h2);
          previous = STATE_PROBE;
        end
        fork
          expect_reg(REG_ID, '1, ENGINE_ID, $sformatf("ID read across reset kind %0d at cycle %0d", kind, offset));
          begin
            @(posedge reg_req);
            repeat (offset) @(posedge reg_clk);
            #(rng.below(5000) * 1ps);
            case (kind)
              0: register_reset(min_reset_ns());
              1: core_reset(min_reset_ns());
              default: both_reset(min_reset_ns());
            endcase
            // an access in the first cycle after the reset, if the port is free
            @(posedge reg_clk);
            if (!reg_busy) expect_reg(REG_ID, '1, ENGINE_ID, "ID in the first access after a reset");
          end
        join
        if (kind != 0) begin
          wait_link("after a reset in a register transfer");
          join_bit = 0;
        end
        reg_rd(REG_STATE, data);
        state = int'(data[2:0]);
        if (kind != 0 && state != STATE_IDLE) fail($sformatf("STATE reads %0d after a core reset at cycle %0d of a transfer", state, offset));
        if (kind == 0 && state != previous && state != previous + 1) begin
          fail($sformatf("STATE reads %0d after a register reset at cycle %0d, expected %0d or %0d", state, offset, previous, previous + 1));
        end
        select_value = rng.next() & 32'h73;
        reg_wr(REG_SELECT, select_value);
        expect_reg(REG_SELECT, 32'h73, select_value, "SELECT after a reset");
        wait_state(kind == 0 ? (previous == STATE_BUILD ? STATE_BUILD_DONE : STATE_PROBE_DONE) : STATE_IDLE,
                   2000, "zero-count phase after a reset");
      end
    end
    begin
      logic [63:0] build[$];
      logic [63:0] probe[$];
      join_bit = 0;
      reg_rd(REG_STATE, data);
      if (int'(data[2:0]) == STATE_BUILD_DONE) begin
        reg_wr(REG_CTRL, 32'h2);
        wait_state(STATE_PROBE_DONE, 2000, "zero-count probe");
      end
      join_bit = data[5] ^ 1'b1;
      random_join(200, 200, 150, build, probe);
      run_join(build, probe);
    end
  endtask

  // Each reset at its minimum length, from a random start state.
  task automatic test_min_reset();
    logic [63:0] build[$];
    logic [63:0] probe[$];
    random_join(200, 250, 150, build, probe);
    node = 0;
    run_join(build, probe);
    for (int kind = 0; kind < 3; kind++) begin
      build.delete();
      probe.delete();
      random_join(800, 10, 600, build, probe);
      reg_wr(REG_NODE, node);
      run_phase(0, build, 0);
      begin
        int start = 100 + rng.below(400);
        while (host_taken <= start) @(posedge clk);
      end
      fork
        begin
          #((1 + rng.below(30)) * 1ns);
          case (kind)
            0: core_reset(min_reset_ns());
            1: register_reset(min_reset_ns());
            default: both_reset(min_reset_ns());
          endcase
        end
        expect_reg(REG_ID, '1, ENGINE_ID, "ID across a minimum-length reset");
      join
      if (kind == 1) begin
        // the build goes on and finishes
        finish_phase(0, build);
        run_phase(1, probe);
        verify_join();
        join_bit ^= 1;
      end else begin
        wait_link("after a minimum-length reset");
        expect_reg(REG_STATE, 32'h1F, 32'h10, "STATE after a minimum-length reset");
        join_bit = 0;
      end
      build.delete();
      probe.delete();
      random_join(300, 300, 200, build, probe);
      run_join(build, probe);
    end
  endtask

  // Batches and end-of-stream headers of the next phase arrive early, as
  // other nodes would send them.
  task automatic test_early();
    logic [63:0] build[$];
    logic [63:0] probe[$];
    logic [63:0] early[$];
    logic [63:0] next_build[$];
    logic [63:0] next_probe[$];
    logic [63:0] none[$];

    node = 2;
    random_join(700, 700, 500, build, probe);
    reg_wr(REG_NODE, node);
    run_phase(0, build, 0);
    while (host_taken <= 300) @(posedge clk);

    // probe batch and probe end of stream of this join during its build
    for (int i = 0; i < 9; i++) early.push_back(probe_tuple(build[rng.below(build.size())][63:32]));
    fabric.inject_batch(3'd5, 1'b1, 1'(join_bit), 1'b0, early);
    fabric.inject_batch(3'd6, 1'b1, 1'(join_bit), 1'b1, none);
    fabric.convert_epoch = 2 + join_bit;
    fabric.convert_dest = 0;
    fabric.convert_armed = 1;
    finish_phase(0, build);

    // next join's build batch and end of stream during this probe
    for (int i = 0; i < 11; i++) next_build.push_back(build_tuple(rng.next()));
    run_phase(1, probe, 0);
    while (host_taken <= 200) @(posedge clk);
    fabric.inject_batch(3'd2, 1'b0, 1'(join_bit ^ 1), 1'b0, next_build);
    fabric.inject_batch(3'd4, 1'b0, 1'(join_bit ^ 1), 1'b1, none);
    finish_phase(1, probe);
    if (fabric.convert_armed) fail("the probe's end-of-stream batch to destination 0 was never sent");
    verify_join();
    join_bit ^= 1;

    // next join: the held batch is built after the clear
    fabric.convert_epoch = join_bit;
    fabric.convert_dest = 0;
    fabric.convert_armed = 1;
    build.delete();
    probe.delete();
    random_join(300, 300, 250, build, probe);
    foreach (next_build[i]) probe.push_back(probe_tuple(next_build[i][63:32]));
    foreach (early[i]) probe.push_back(probe_tuple(early[i][63:32]));
    run_join(build, probe);
  endtask

  // Several small joins with every port stalling at random.
  // The controller grants K = 4, then 1 and 2 from a core reset between rounds.
  task automatic test_random();
    for (int round = 0; round < 4; round++) begin
      logic [63:0] build[$];
      logic [63:0] probe[$];
      int builds = round == 1 ? 0 : 1 + rng.below(400);
      if (round == 1 || round == 3) begin
        fabric.grant = round == 1 ? 1 : 2;
        core_reset(min_reset_ns() + rng.below(20));
        wait_link($sformatf("with K = %0d", fabric.grant));
        join_bit = 0;
      end
      host_gap_percent = rng.below(40);
      fabric.tx_stall_percent = rng.below(40);
      fabric.rx_gap_percent = rng.below(40);
      fabric.delay = 1 + rng.below(40);
      for (int d = 0; d < NODES; d++) fabric.dest_delay[d] = rng.below(30);
      res_ready_percent = 40 + rng.below(60);
      both_starts = round >= 2;
      node = rng.below(8);
      if (builds > 0) random_join(builds, builds + rng.below(100), 1 + rng.below(builds), build, probe);
      else for (int i = 0; i < 3; i++) probe.push_back(probe_tuple(rng.next()));
      run_join(build, probe);
    end
  endtask

  // CROSS-CHECK AGAINST THE MODEL'S VECTORS
  task automatic check_vectors();
    int fd = $fopen("tests/cases/hash_vectors.txt", "r");
    int index = 0;
    string line;
    if (fd == 0) begin
      fail("tests/cases/hash_vectors.txt cannot be read");
      return;
    end
    while (!$feof(fd)) begin
      logic [31:0] key, hash, crc;
      logic [63:0] word;
      logic [127:0] head;
      logic [63:0] pair[$];
      if ($fgets(line, fd) == 0) break;
      if (line.len() < 8 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h %h %h %h %h", key, hash, word, crc, head) != 5) continue;
      pair.push_back(word);
      pair.push_back(word ^ 64'd1);
      if (key_hash(key) != hash) fail($sformatf("hash of %h is %h, the model gives %h", key, key_hash(key), hash));
      if (batch_crc(pair) != crc) fail($sformatf("CRC-32 of %h is %h, the model gives %h", word, batch_crc(pair), crc));
      if (make_header(KIND_BATCH, 3'(index), 3'(node_of(key)), 1'(index), 1'(index >> 1), 1'(index >> 2),
                      6'd2, 16'(index), crc) != head) fail($sformatf("header %0d differs from the model's", index));
      index++;
    end
    $fclose(fd);
    if (index == 0) fail("tests/cases/hash_vectors.txt holds no vectors");
  endtask

  // MAIN SEQUENCE
  initial begin
    automatic longint watchdog_cycles = 400000;
    wait (clocks_running);
    fabric = new(seed);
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

    check_vectors();
    if (key_hash(32'h12345678) != 32'hB2131DF3) fail("hash of 12345678 differs from the published vector");
    if (test == "min_reset") bring_up(min_reset_ns());
    else bring_up(min_reset_ns() + 20.0 + rng.below(20));

    case (test)
      "workload": test_workload();
      "stall": test_stall();
      "overflow": test_overflow();
      "flush": test_flush();
      "link_errors": test_link_errors();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "min_reset": test_min_reset();
      "early": test_early();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  function automatic void finish_run();
    $display("run %s seed %0d ended at cycle %0d with %0d errors", test, seed, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
