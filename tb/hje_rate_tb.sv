// Sustained build rate of one node, with the receive side fed as fast as its credits allow.
module hje_rate_tb;

  import hje_tb_pkg::*;
  import hje_rate_fabric_pkg::*;

  // RUN OPTIONS
  real         period_ns = 0.943;
  int unsigned seed = 1;
  string       test = "build_rate";
  Rng          rng = new(1);

  // The seven remote nodes send 2,341 tuples each: 73 full batches and an
  // end-of-stream batch of five.
  localparam int REMOTE_TUPLES = 16387;
  localparam int HOST_TUPLES = 16384;

  // CLOCKS AND RESETS
  logic   clk = 1'b0;
  logic   reg_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   reg_rst_n = 1'b0;
  int     clk_high_ps = 471;
  int     clk_low_ps = 472;
  longint cycle = 0;
  bit     clocks_running = 0;

  // DUT PORTS
  logic [35:0]  scan_out;
  logic         host_in_valid = 1'b0;
  logic         host_in_ready;
  logic [127:0] host_in_data = '0;
  logic         res_out_valid;
  logic [127:0] res_out_data;
  logic         fab_tx_valid;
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
    .fab_tx_ready  (1'b1),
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
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    rng = new(seed);
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    clocks_running = 1;
    fork
      forever begin
        #(clk_low_ps * 1ps) clk = 1'b1;
        #(clk_high_ps * 1ps) clk = 1'b0;
      end
      begin
        #((1 + rng.below(4999)) * 1ps);
        forever begin
          reg_clk = 1'b1;
          #2500ps reg_clk = 1'b0;
          #2500ps;
        end
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;

  // PORT CONTROLLER
  // It acts from the end of the first reset on, as the engine's outputs mean
  // nothing before that.
  RateFabric fabric = new(1);
  bit        fabric_on = 0;

  always @(posedge clk) begin
    if (fabric_on) begin
      fabric.clock_edge(fab_tx_valid, fab_tx_data, fab_rx_ready);
      fab_rx_valid <= fabric.rx_valid;
      fab_rx_data <= fabric.rx_data;
    end
  end

  // HOST DRIVER
  // Beats are offered back to back. host_in_ready stays low until the build
  // starts.
  logic [127:0] host_beats[$];
  int           host_tuples_left = 0;
  int           host_taken = 0;
  longint       host_first_cycle = -1;
  longint       host_last_cycle = -1;

  always @(posedge clk) begin
    if (fabric_on) begin
      if (host_in_valid && host_in_ready === 1'b1) begin
        if (host_tuples_left == 0) fail($sformatf("host beat %h taken beyond the count", host_in_data));
        if (host_first_cycle < 0) host_first_cycle = cycle;
        host_last_cycle = cycle;
        host_taken += host_tuples_left > 1 ? 2 : 1;
        host_tuples_left -= host_tuples_left > 1 ? 2 : 1;
      end
      if (!host_in_valid || host_in_ready === 1'b1) begin
        if (host_beats.size() > 0) begin
          host_in_valid <= 1'b1;
          host_in_data <= host_beats.pop_front();
        end else begin
          host_in_valid <= 1'b0;
        end
      end
    end
  end

  // REGISTER MASTER
  // The register outputs change on rising edges of reg_clk, so their value
  // at the falling edge is what the host samples at the next rising one.
  logic        reg_ack_sampled = 1'b0;
  logic [31:0] reg_rdata_sampled = '0;

  always @(negedge reg_clk) begin
    reg_ack_sampled = reg_ack;
    reg_rdata_sampled = reg_rdata;
  end

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;
    rdata = '0;
    @(posedge reg_clk);
    while (reg_ack_sampled === 1'b1) begin
      @(posedge reg_clk);
      if (++waited > 400) begin
        fail($sformatf("register port stays busy before access to %h", addr));
        return;
      end
    end
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > 400) begin
        fail($sformatf("no acknowledge for access to %h", addr));
        reg_req <= 1'b0;
        return;
      end
    end while (reg_ack_sampled !== 1'b1);
    rdata = reg_rdata_sampled;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > 400) begin
        fail($sformatf("reg_ack stays high after access to %h", addr));
        return;
      end
    end while (reg_ack_sampled === 1'b1);
  endtask

  task automatic reg_wr(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_rd(logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic read_status(bit shuffle, int slice, int word, output logic [31:0] data);
    reg_wr(REG_SELECT, (word << 4) | slice);
    reg_rd(shuffle ? REG_SHUFFLE_STATUS : REG_SLICE_STATUS, data);
  endtask

  // STIMULUS
  // Keys are drawn uniformly and kept when their hash names this node.
  function automatic logic [31:0] key_here(int node);
    logic [31:0] key;
    do key = rng.next(); while (node_of(key) != node);
    return key;
  endfunction

  // Each source's batches keep their order, and the sources interleave at
  // random, so every end-of-stream batch comes after its source's last full one.
  function automatic void remote_stream(int node, bit join_bit, ref FabricBatch stream[$]);
    FabricBatch per_source[NODES][$];
    int sources[$];
    int index = 0;
    for (int source = 0; source < NODES; source++) begin
      if (source != node) sources.push_back(source);
    end
    foreach (sources[s]) begin
      int left = REMOTE_TUPLES / sources.size();
      while (left > 0) begin
        logic [63:0] tuples[$];
        int count = left > BATCH_TUPLES ? BATCH_TUPLES : left;
        bit eos;
        if (left == BATCH_TUPLES) count = BATCH_TUPLES - 1;
        left -= count;
        eos = left == 0;
        for (int i = 0; i < count; i++) begin
          tuples.push_back({key_here(node), 1'b0, 3'(sources[s]), 28'(index)});
          index++;
        end
        begin
          FabricBatch batch = new;
          batch.tuples = tuples;
          batch.header = make_header(KIND_BATCH, 3'(sources[s]), 3'(node), 1'b0, join_bit, eos, 6'(count),
                                     16'd0, batch_crc(tuples));
          batch.own = 0;
          batch.corrupt = 0;
          batch.ready_cycle = 0;
          per_source[sources[s]].push_back(batch);
        end
      end
    end
    forever begin
      int open[$];
      int pick;
      foreach (sources[s]) if (per_source[sources[s]].size() > 0) open.push_back(sources[s]);
      if (open.size() == 0) break;
      pick = open[rng.below(open.size())];
      stream.push_back(per_source[pick].pop_front());
    end
  endfunction

  // TEST
  task automatic run_build(bit mixed);
    FabricBatch stream[$];
    logic [63:0] host_tuples[$];
    logic [63:0] sent[$];
    int node = rng.below(NODES);
    bit join_bit = rng.percent(50);
    int count = mixed ? HOST_TUPLES : 0;
    int want_slice[SLICES];
    int remote_total = 0;
    int own_total = 0;
    logic [31:0] data;
    longint start;
    longint window;
    real rate;

    // link up, as the engine and the controller both see it
    start = cycle;
    while (!fabric.link_ready()) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail("link does not come up after the reset");
        return;
      end
    end
    for (int tries = 0; ; tries++) begin
      read_status(1, 0, 0, data);
      if (data[3] === 1'b1) break;
      if (tries == 8) begin
        fail($sformatf("shuffle status word 0 reads %h, not link up", data));
        return;
      end
    end
    reg_rd(REG_STATE, data);
    if (data[4:0] !== 5'h10) fail($sformatf("STATE reads %h after link up, expected idle with every partition out of reset", data));

    // streams
    remote_stream(node, join_bit, stream);
    foreach (stream[i]) remote_total += stream[i].tuples.size();
    if (remote_total != REMOTE_TUPLES) fail($sformatf("bench: remote stream holds %0d tuples", remote_total));
    for (int i = 0; i < count; i++) host_tuples.push_back({rng.next(), 1'b1, 3'd0, 28'(i)});
    for (int i = 0; i < count; i += 2) host_beats.push_back({host_tuples[i + 1], host_tuples[i]});
    host_tuples_left = count;
    fabric.node = 3'(node);
    fabric.join_bit = join_bit;
    fabric.remote = stream;
    $display("[%0t] %s: node %0d, join bit %0d, %0d remote tuples in %0d batches, %0d host tuples",
             $time, test, node, join_bit, remote_total, stream.size(), count);

    // build start
    reg_wr(REG_NODE, node);
    reg_wr(REG_COUNT, count);
    reg_wr(REG_CTRL, 32'h1 | (join_bit << 2));
    start = cycle;

    forever begin
      reg_rd(REG_STATE, data);
      if (data[2:0] == STATE_BUILD_DONE) break;
      if (cycle - start > 60000) begin
        fail($sformatf("STATE reads %h %0d cycles after the build start, expected build done", data, cycle - start));
        return;
      end
      repeat (64) @(posedge clk);
    end

    // rate
    window = fabric.last_beat - fabric.first_beat + 1;
    if (fabric.first_beat < 0 || window <= 0) begin
      fail("no batch beat was taken on fab_rx");
      return;
    end
    rate = real'(fabric.rx_log.size()) / real'(window);
    $display("build_rate %0.3f tuples/cycle over %0d cycles (first batch beat to last) in test %s seed %0d",
             rate, window, test, seed);
    $display("credit_wait %0.1f%% of %0d cycles in test %s seed %0d",
             100.0 * real'(fabric.credit_wait) / real'(window), window, test, seed);
    foreach (host_tuples[i]) own_total += node_of(host_tuples[i][63:32]) == node;
    $display("received %0d tuples in %0d batches, %0d remote (%0.3f a cycle) and %0d from this node, %0d cycles with fab_rx_ready low under a batch beat",
             fabric.rx_log.size(), fabric.batches_delivered, remote_total, real'(remote_total) / real'(window), own_total,
             fabric.engine_stalls);
    if (mixed && host_first_cycle >= 0) begin
      $display("host_rate %0.3f tuples/cycle over %0d cycles in test %s seed %0d",
               real'(host_taken) / real'(host_last_cycle - host_first_cycle + 1),
               host_last_cycle - host_first_cycle + 1, test, seed);
    end

    // every tuple sent, delivered and built
    if (host_beats.size() != 0 || host_taken != count) fail($sformatf("%0d of %0d host tuples were taken", host_taken, count));
    sent = fabric.tx_log;
    sent.sort();
    host_tuples.sort();
    if (sent != host_tuples) fail($sformatf("%0d tuples sent on fab_tx, %0d taken from the host", sent.size(), host_tuples.size()));
    if (fabric.eos_next != NODES) fail($sformatf("engine sent end of stream to %0d destinations, not %0d", fabric.eos_next, NODES));
    if (fabric.remote.size() != 0) fail($sformatf("%0d remote batches were never sent", fabric.remote.size()));
    if (fabric.own.size() != 0 || fabric.in_frame) fail("batches of this node were still in the controller at build done");
    if (fabric.eos_delivered != NODES) fail($sformatf("%0d end-of-stream batches delivered, not %0d", fabric.eos_delivered, NODES));
    foreach (fabric.rx_log[i]) begin
      if (node_of(fabric.rx_log[i][63:32]) != node) fail($sformatf("bench: tuple %h delivered to node %0d", fabric.rx_log[i], node));
    end
    if (fabric.rx_log.size() != remote_total + own_total) begin
      fail($sformatf("%0d tuples delivered, the remote stream holds %0d and this node sent itself %0d",
                     fabric.rx_log.size(), remote_total, own_total));
    end
    for (int s = 0; s < SLICES; s++) want_slice[s] = 0;
    foreach (fabric.rx_log[i]) want_slice[slice_of(fabric.rx_log[i][63:32])]++;
    for (int s = 0; s < SLICES; s++) begin
      read_status(0, s, 1, data);
      if (data !== want_slice[s]) fail($sformatf("slice %0d counts %0d builds, %0d tuples for it were delivered", s, data, want_slice[s]));
      read_status(0, s, 0, data);
      if (data[1] !== 1'b1) fail($sformatf("slice %0d status word 0 reads %h at build done, not idle", s, data));
    end
    read_status(1, 0, 2, data);
    if (data !== fabric.batches_delivered) fail($sformatf("shuffle counts %0d batches received, %0d were delivered", data, fabric.batches_delivered));
    read_status(1, 0, 3, data);
    if (data !== 0) fail($sformatf("shuffle counts %0d batches dropped for CRC-32", data));
    reg_rd(REG_TUPLES, data);
    if (data !== count) fail($sformatf("TUPLES reads %0d, COUNT was %0d", data, count));
    reg_rd(REG_STATE, data);
    if (data[5:3] !== {join_bit, 2'b10}) fail($sformatf("STATE reads %h at build done, expected join bit %0d, partitions ready, no link error", data, join_bit));
  endtask

  // MAIN SEQUENCE
  initial begin
    automatic longint watchdog_cycles = 100000;
    wait (clocks_running);
    fabric = new(seed);
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    fork
      begin
        wait (cycle > watchdog_cycles);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
        finish_run();
      end
      begin
        wait (errors >= 10);
        $display("stopping after %0d errors", errors);
        finish_run();
      end
    join_none

    // both resets, longer than the 16 clk and 4 reg_clk cycles they need
    #40ns;
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    fabric_on = 1;

    case (test)
      "build_rate": run_build(0);
      "build_rate_mixed": run_build(1);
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
