--- a/tb/hje_tb_pkg.sv
+++ b/tb/hje_tb_pkg.sv
@@ -233,6 +233,7 @@
     int slice_probes[SLICES];
     int slice_matches[SLICES];
     int slice_stash[SLICES];
+    int slice_dropped[SLICES];
 
     function int feasible(int bits, logic [63:0] kept_word[int unsigned],
                           bit kept_flag[int unsigned], bit report);
@@ -306,6 +307,7 @@
         slice_probes[s] = 0;
         slice_matches[s] = 0;
         slice_stash[s] = 0;
+        slice_dropped[s] = 0;
       end
 
       // inputs
@@ -313,6 +315,7 @@
         if (build_of.exists(builds[i][31:0])) fail($sformatf("bench: build payload %h repeats", builds[i][31:0]));
         build_of[builds[i][31:0]] = builds[i];
         slice_builds[slice_of(builds[i][63:32])]++;
+        slice_dropped[slice_of(builds[i][63:32])]++;
       end
       foreach (probes[i]) begin
         if (probe_of.exists(probes[i][31:0])) fail($sformatf("bench: probe payload %h repeats", probes[i][31:0]));
@@ -368,6 +371,7 @@
       foreach (kept_flag[payload]) begin
         logic [31:0] key = kept_word[payload][63:32];
         kept_by_key[key] = kept_by_key.exists(key) ? kept_by_key[key] + 1 : 1;
+        slice_dropped[slice_of(key)]--;
         if (kept_flag[payload]) begin
           kept_stash++;
           slice_stash[slice_of(key)]++;
--- a/tb/hje_tb_fabric.sv
+++ b/tb/hje_tb_fabric.sv
@@ -93,6 +93,18 @@
     int idle_cycles = 0;
     bit idle_reported = 0;
 
+    // CREDITS AT EACH SEND, FOR THE GRANT RULE
+    // Held credits are the controller's view, grant less in_use, which is
+    // never below the engine's own count when it made the grant.
+    int full_checked = 0;                   // full batches held to the rule
+    int full_sent[NODES];                   // full batches of the current phase
+    int last_full_held[NODES];              // credits held as the last full batch left
+    longint last_full_cycle[NODES];
+    int returned_since_full[NODES];
+    int eos_held[NODES];                    // the same as the end-of-stream batch left
+    int eos_returned[NODES];
+    longint eos_cycle[NODES];
+
     function new(int unsigned seed);
       rng = new(seed ^ 32'h5A5A0F0F);
       for (int d = 0; d < NODES; d++) begin
@@ -102,6 +114,7 @@
         header_returns[d] = 0;
         taken[d] = 0;
         sent[d] = 0;
+        clear_send_record(d);
       end
       for (int e = 0; e < 4; e++) begin
         eos_next[e] = 0;
@@ -132,6 +145,7 @@
       for (int d = 0; d < NODES; d++) begin
         taken[d] = 0;
         sent[d] = 0;
+        clear_send_record(d);
       end
     endfunction
 
@@ -145,9 +159,20 @@
       for (int d = 0; d < NODES; d++) begin
         taken[d] = 0;
         sent[d] = 0;
+        clear_send_record(d);
       end
     endfunction
 
+    function void clear_send_record(int d);
+      full_sent[d] = 0;
+      last_full_held[d] = -1;
+      last_full_cycle[d] = -1;
+      returned_since_full[d] = 0;
+      eos_held[d] = -1;
+      eos_returned[d] = 0;
+      eos_cycle[d] = -1;
+    endfunction
+
     function void host_taken(logic [63:0] tuple);
       taken[node_of(tuple[63:32])]++;
     endfunction
@@ -266,6 +291,7 @@
           if (!listening && !in_reset) fail($sformatf("engine sent batch %h before it had received %0d reset headers", beat, RESET_RUN));
           if (beat[123:121] != node) fail($sformatf("batch %h names source %0d, NODE is %0d", beat, beat[123:121], node));
           if (count > BATCH_TUPLES) fail($sformatf("batch %h holds %0d tuples", beat, count));
+          if (!in_reset) record_send(beat);
           in_use[dest]++;
           if (in_use[dest] > grant) fail($sformatf("engine sent a batch to destination %0d without a credit", dest));
           frame = new;
@@ -281,6 +307,26 @@
       endcase
     endfunction
 
+    // A full batch needs two credits of its destination, so that the last
+    // one is left for the end-of-stream batch.
+    function void record_send(logic [127:0] beat);
+      int dest = int'(beat[120:118]);
+      int held = grant - in_use[dest];
+      if (beat[115]) begin
+        eos_held[dest] = held;
+        eos_returned[dest] = returned_since_full[dest];
+        eos_cycle[dest] = cycle;
+        return;
+      end
+      if (int'(beat[114:109]) != BATCH_TUPLES) return;
+      full_checked++;
+      if (held < 2) fail($sformatf("full batch %h left with %0d credit of destination %0d held", beat, held, dest));
+      full_sent[dest]++;
+      last_full_held[dest] = held;
+      last_full_cycle[dest] = cycle;
+      returned_since_full[dest] = 0;
+    endfunction
+
     function void add_slots(int returned);
       slots += returned;
       if (slots > LANE_SLOTS) begin
@@ -363,7 +409,7 @@
 
     // ARBITER CHECK
     // The transmit side must not idle while a destination holds a full batch
-    // and a credit, or owes its end-of-stream batch and holds a credit.
+    // and two credits, or owes its end-of-stream batch and holds a credit.
     function void check_arbiter(bit tx_valid);
       bit owed = 0;
       // A batch sent with no free slot holds its header, and the credits in
@@ -373,7 +419,7 @@
         return;
       end
       for (int d = 0; d < NODES; d++) begin
-        if (taken[d] - sent[d] >= BATCH_TUPLES && in_use[d] < grant) owed = 1;
+        if (taken[d] - sent[d] >= BATCH_TUPLES && in_use[d] < grant - 1) owed = 1;
       end
       if (host_done && !flush_complete) begin
         int d = eos_next[epoch];
@@ -502,7 +548,10 @@
       rx_last_beat_cycle = cycle;
       if (header_pending) begin
         header_pending = 0;
-        for (int d = 0; d < NODES; d++) in_use[d] -= header_returns[d];
+        for (int d = 0; d < NODES; d++) begin
+          in_use[d] -= header_returns[d];
+          returned_since_full[d] += header_returns[d];
+        end
       end
       if (rx_data[127:124] == KIND_RESET && crc16_of(rx_data) == rx_data[15:0] && beats.size() == 0 && delivering == null) begin
         reset_row = in_reset ? 0 : reset_row + 1;
--- a/tb/hje_tb.sv
+++ b/tb/hje_tb.sv
@@ -498,6 +498,21 @@
     if (wait_done) finish_phase(probe, tuples);
   endtask
 
+  // Start a phase of count tuples whose beats the test queues itself.
+  task automatic open_phase(bit probe, int count);
+    host_junk = 0;
+    wait_cycles(2);
+    host_ctrl_cycle = 0;
+    host_taken = 0;
+    host_tuples_left = count;
+    fabric.phase_begin(2 * probe + join_bit);
+    fabric.node = 3'(node);
+    if (probe == 0) match_log.delete();
+    reg_wr(REG_COUNT, count);
+    host_junk = 1;
+    reg_wr(REG_CTRL, probe ? 32'h2 : (32'h1 | (join_bit << 2)));
+  endtask
+
   task automatic finish_phase(bit probe, logic [63:0] tuples[$]);
     int e = 2 * probe + join_bit;
     logic [63:0] sent[$];
@@ -526,7 +541,10 @@
     expect_reg(REG_MATCHES, '1, match_log.size(), "MATCHES");
     for (int s = 0; s < SLICES; s++) begin
       read_status(0, s, 0, data);
-      if (data[1:0] !== 2'b10) fail($sformatf("slice %0d status word 0 reads %h, expected idle and no overflow flag", s, data));
+      if (data[1:0] !== {1'b1, board.slice_dropped[s] > 0}) begin
+        fail($sformatf("slice %0d status word 0 reads %h with %0d builds dropped, expected idle and the flag %0d",
+                       s, data, board.slice_dropped[s], board.slice_dropped[s] > 0));
+      end
       read_status(0, s, 1, data);
       if (data !== board.slice_builds[s]) fail($sformatf("slice %0d counts %0d builds, it received %0d", s, data, board.slice_builds[s]));
       read_status(0, s, 2, data);
@@ -1017,13 +1035,15 @@
     core_reset(min_reset_ns());
     wait_link("after a core reset that followed a held reset run");
 
-    // K = 1: a build of 64 tuples to each destination sends two full
-    // batches to each and then the eight end-of-stream batches in order.
-    // The controller holds each batch a while, so a second batch to one
-    // destination must wait for the credit of the first.
-    fabric.grant = 1;
+    // K = 1 stops every full batch. At K = 2 a build of 64 tuples to each
+    // destination sends two full batches to each and then the eight
+    // end-of-stream batches in order. The controller holds each batch a
+    // while, so a second full batch to one destination must wait for the
+    // credit of the first.
+    expect_credit_deadlock();
+    fabric.grant = 2;
     core_reset(min_reset_ns());
-    wait_link("with K = 1");
+    wait_link("with K = 2");
     node = 0;
     join_bit = 0;
     for (int i = 0; i < 64 * NODES; i++) build.push_back(build_tuple(key_with_hash(32'(i % NODES), 32'h7, rng.next())));
@@ -1031,7 +1051,7 @@
     for (int d = 0; d < NODES; d++) fabric.dest_delay[d] = 300;
     run_join(build, probe);
     for (int d = 0; d < NODES; d++) fabric.dest_delay[d] = 0;
-    if (fabric.tx_batches[0] != 3 * NODES) fail($sformatf("K = 1 build sent %0d batches, expected %0d", fabric.tx_batches[0], 3 * NODES));
+    if (fabric.tx_batches[0] != 3 * NODES) fail($sformatf("K = 2 build sent %0d batches, expected %0d", fabric.tx_batches[0], 3 * NODES));
     fabric.grant = FABRIC_BUFFERS;
     core_reset(min_reset_ns());
     wait_link("with K = 4 again");
@@ -1266,14 +1286,14 @@
   endtask
 
   // Several small joins with every port stalling at random.
-  // The controller grants K = 4, then 1 and 2 from a core reset between rounds.
+  // The controller grants K = 4, then K = 2 from a core reset before rounds 1 and 3.
   task automatic test_random();
     for (int round = 0; round < 4; round++) begin
       logic [63:0] build[$];
       logic [63:0] probe[$];
       int builds = round == 1 ? 0 : 1 + rng.below(400);
       if (round == 1 || round == 3) begin
-        fabric.grant = round == 1 ? 1 : 2;
+        fabric.grant = 2;
         core_reset(min_reset_ns() + rng.below(20));
         wait_link($sformatf("with K = %0d", fabric.grant));
         join_bit = 0;
@@ -1292,6 +1312,266 @@
     end
   endtask
 
+  // End of stream on the kept credit. One destination gets four full
+  // batches, the first 300 cycles ahead of the rest, and the controller
+  // holds that destination's batches for 600 cycles, so its credits return
+  // one at a time. The fourth full batch must wait for a returned credit,
+  // and the end-of-stream batch must follow it within 40 cycles on the
+  // credit that was kept, with no return between them. Waiting for a
+  // return instead takes about 250 cycles. The first round ends on a
+  // remainder of five tuples, the second on an empty batch.
+  task automatic test_eos_credit();
+    int dest_of_round[2] = '{0, 3};
+    int remainder[2] = '{5, 0};
+    node = 4;
+    reg_wr(REG_NODE, node);
+    for (int round = 0; round < 2; round++) begin
+      int dest = dest_of_round[round];
+      int waited = 0;
+      int gap;
+      logic [63:0] first[$];
+      logic [63:0] rest[$];
+      logic [63:0] build[$];
+      logic [63:0] probe[$];
+      for (int i = 0; i < BATCH_TUPLES; i++) first.push_back(build_tuple(key_with_hash(32'(dest), 32'h7, rng.next())));
+      for (int i = 0; i < 3 * BATCH_TUPLES + remainder[round]; i++) begin
+        rest.push_back(build_tuple(key_with_hash(32'(dest), 32'h7, rng.next())));
+      end
+      for (int d = 0; d < NODES; d++) begin
+        if (d != dest) repeat (3) rest.push_back(build_tuple(key_with_hash(32'(d), 32'h7, rng.next())));
+      end
+      shuffle(rest);
+      build = {first, rest};
+      foreach (build[i]) probe.push_back(probe_tuple(build[i][63:32]));
+      fabric.dest_delay[dest] = 600;
+
+      open_phase(0, build.size());
+      queue_beats(first);
+      while (fabric.full_sent[dest] == 0 && waited < 2000) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (waited == 2000) fail($sformatf("the first full batch to %0d never left", dest));
+      wait_cycles(300);
+      queue_beats(rest);
+      finish_phase(0, build);
+      fabric.dest_delay[dest] = 0;
+
+      gap = int'(fabric.eos_cycle[dest] - fabric.last_full_cycle[dest]);
+      $display("[%0t] destination %0d: last full batch left with %0d credits held, end of stream %0d cycles later with %0d held and %0d returned between",
+               $time, dest, fabric.last_full_held[dest], gap, fabric.eos_held[dest], fabric.eos_returned[dest]);
+      if (fabric.full_sent[dest] != 4) fail($sformatf("destination %0d got %0d full batches, expected 4", dest, fabric.full_sent[dest]));
+      if (fabric.eos_cycle[dest] < 0) fail($sformatf("destination %0d got no end-of-stream batch", dest));
+      if (fabric.eos_returned[dest] != 0 || fabric.eos_held[dest] != 1) begin
+        fail($sformatf("end of stream to %0d left with %0d credits held, %0d returned since the last full batch, expected the one kept",
+                       dest, fabric.eos_held[dest], fabric.eos_returned[dest]));
+      end
+      if (gap > 40) fail($sformatf("end of stream to %0d left %0d cycles after the last full batch", dest, gap));
+
+      run_phase(1, probe);
+      verify_join();
+      join_bit ^= 1;
+    end
+  endtask
+
+  // K = 1 under the A1 rule. A full batch needs two credits and the
+  // controller grants one, so no full batch may leave. Five batches to every
+  // destination, in turn, fill all eight queues and then stall the host, and
+  // the build never reaches its end of stream. Only that outcome passes.
+  task automatic expect_credit_deadlock();
+    logic [63:0] build[$];
+    logic [31:0] data;
+    int plateau;
+    int ready_cycles = 0;
+
+    fabric.grant = 1;
+    core_reset(min_reset_ns());
+    wait_link("with K = 1");
+    node = 0;
+    join_bit = 0;
+    for (int i = 0; i < 5 * BATCH_TUPLES * NODES; i++) build.push_back(build_tuple(key_with_hash(32'(i % NODES), 32'h7, rng.next())));
+    reg_wr(REG_NODE, node);
+    run_phase(0, build, 0);
+
+    // bounded watch once the queues have had time to fill
+    wait_cycles(1500);
+    plateau = host_taken;
+    for (int i = 0; i < 2500; i++) begin
+      @(posedge clk);
+      if (host_in_ready !== 1'b0) ready_cycles++;
+    end
+    $display("[%0t] K = 1: %0d host tuples taken of %0d, %0d batches sent, host_in_ready high in %0d of 2500 cycles",
+             $time, host_taken, build.size(), fabric.tx_batches[0], ready_cycles);
+    if (ready_cycles != 0) fail($sformatf("host_in_ready rose in %0d cycles with every queue full at K = 1", ready_cycles));
+    if (host_taken != plateau) fail($sformatf("host tuples taken went from %0d to %0d at K = 1", plateau, host_taken));
+    if (host_taken < 4 * BATCH_TUPLES * NODES || host_taken >= build.size()) begin
+      fail($sformatf("%0d host tuples taken at K = 1, expected the four batches of every queue and not the fifth", host_taken));
+    end
+    if (fabric.tx_batches[0] != 0 || fabric.data_left != 0) fail($sformatf("%0d batches left at K = 1", fabric.tx_batches[0]));
+    if (fabric.eos_next[0] != 0 || fabric.flush_complete) fail("an end-of-stream batch left at K = 1");
+
+    // the engine's own view
+    expect_reg(REG_STATE, 32'h1F, 32'h11, "STATE with the build stopped at K = 1");
+    read_status(1, 0, 0, data);
+    if (data[3:0] !== 4'b1000) fail($sformatf("shuffle status word 0 reads %h at K = 1, expected link up and transmit busy", data));
+    read_status(1, 0, 1, data);
+    if (data !== 0) fail($sformatf("shuffle counts %0d batches sent at K = 1", data));
+    read_status(1, 0, 4, data);
+    if (data !== 32'h11111111) fail($sformatf("shuffle transmit credits read %h at K = 1", data));
+  endtask
+
+  task automatic test_credit_deadlock();
+    logic [63:0] build[$];
+    logic [63:0] probe[$];
+    expect_credit_deadlock();
+
+    // a core reset with K = 4 frees the link
+    fabric.grant = FABRIC_BUFFERS;
+    core_reset(min_reset_ns());
+    wait_link("with K = 4 after the stopped build");
+    join_bit = 0;
+    node = 3;
+    random_join(1200, 600, 900, build, probe);
+    run_join(build, probe);
+  endtask
+
+  // DROPPED-BUILD FLAG
+  // Builds go in one full batch at a time, so that the flag can be read
+  // through the register port between them.
+  int spare_bucket = 0;
+
+  // Builds that fit, one to each spare bucket of the join.
+  function automatic void add_fitting(ref logic [63:0] tuples[$], input int count);
+    for (int i = 0; i < count; i++) begin
+      tuples.push_back(build_tuple(key_here(spare_bucket % SLICES, 200 + spare_bucket / SLICES, rng.below(128))));
+      spare_bucket++;
+    end
+  endfunction
+
+  task automatic wait_slice_builds(int want[SLICES], string what);
+    logic [31:0] data;
+    longint start = cycle;
+    for (int s = 0; s < SLICES; s++) begin
+      forever begin
+        read_status(0, s, 1, data);
+        if (data == want[s]) break;
+        if (cycle - start > 4000) begin
+          fail($sformatf("slice %0d counts %0d builds %s, expected %0d", s, data, what, want[s]));
+          return;
+        end
+      end
+    end
+  endtask
+
+  task automatic send_builds(logic [63:0] chunk[$], ref logic [63:0] build[$], ref int built[SLICES],
+                             input string what);
+    foreach (chunk[i]) begin
+      build.push_back(chunk[i]);
+      built[slice_of(chunk[i][63:32])]++;
+    end
+    queue_beats(chunk);
+    wait_slice_builds(built, what);
+  endtask
+
+  task automatic expect_flags(logic [SLICES-1:0] want, string what);
+    logic [31:0] data;
+    for (int s = 0; s < SLICES; s++) begin
+      read_status(0, s, 0, data);
+      if (data[0] !== want[s]) fail($sformatf("slice %0d dropped-build flag reads %b %s, expected %b", s, data[0], what, want[s]));
+    end
+  endtask
+
+  task automatic expect_stash(int slice, int want, string what);
+    logic [31:0] data;
+    read_status(0, slice, 4, data);
+    if (data !== want) fail($sformatf("slice %0d counts %0d builds in the stash %s, expected %0d", slice, data, what, want));
+  endtask
+
+  task automatic test_drop_flag();
+    logic [63:0] build[$];
+    logic [63:0] probe[$];
+    logic [63:0] chunk[$];
+    int built[SLICES];
+    logic [31:0] data;
+
+    node = 1;
+    reg_wr(REG_NODE, node);
+
+    // slots and a free stash entry
+    spare_bucket = 0;
+    built = '{0, 0, 0, 0};
+    open_phase(0, 3 * BATCH_TUPLES);
+    expect_flags(4'b0000, "at the first build start");
+    repeat (3) chunk.push_back(build_tuple(key_here(0, 100, 33)));
+    add_fitting(chunk, BATCH_TUPLES - 3);
+    send_builds(chunk, build, built, "after the first batch");
+    expect_stash(0, 1, "after three builds to one bucket");
+    expect_flags(4'b0000, "after builds into slots and a free stash entry");
+
+    // the first dropped build
+    chunk.delete();
+    chunk.push_back(build_tuple(key_here(0, 100, 33)));
+    add_fitting(chunk, BATCH_TUPLES - 1);
+    send_builds(chunk, build, built, "after the second batch");
+    expect_stash(0, 1, "after a build to a full bucket and stash entry");
+    expect_flags(4'b0001, "after the first dropped build");
+
+    // a stash build and builds that fit leave it set
+    chunk.delete();
+    repeat (3) chunk.push_back(build_tuple(key_here(0, 101, 34)));
+    add_fitting(chunk, BATCH_TUPLES - 3);
+    send_builds(chunk, build, built, "after the third batch");
+    expect_stash(0, 2, "after three builds to a second bucket");
+    expect_flags(4'b0001, "after a build into a free stash entry");
+    finish_phase(0, build);
+    expect_flags(4'b0001, "in build done");
+
+    // neither an ignored build start nor a register reset clears it
+    reg_wr(REG_CTRL, 32'h1 | ((join_bit ^ 1) << 2));
+    expect_reg(REG_STATE, 32'h7, STATE_BUILD_DONE, "STATE after a build start in build done");
+    register_reset(min_reset_ns());
+    expect_flags(4'b0001, "after an ignored build start and a register reset");
+    foreach (build[i]) probe.push_back(probe_tuple(build[i][63:32]));
+    run_phase(1, probe);
+    expect_flags(4'b0001, "in probe done");
+    verify_join();
+    join_bit ^= 1;
+
+    // a new join clears it, and a drop in slice 3 sets only that slice's
+    build.delete();
+    probe.delete();
+    chunk.delete();
+    spare_bucket = 0;
+    built = '{0, 0, 0, 0};
+    open_phase(0, 2 * BATCH_TUPLES);
+    expect_flags(4'b0000, "after the next build start");
+    add_fitting(chunk, BATCH_TUPLES);
+    send_builds(chunk, build, built, "after the first batch of the next join");
+    expect_flags(4'b0000, "after builds that fit");
+    chunk.delete();
+    repeat (4) chunk.push_back(build_tuple(key_here(3, 50, 7)));
+    add_fitting(chunk, BATCH_TUPLES - 4);
+    send_builds(chunk, build, built, "after the second batch of the next join");
+    expect_flags(4'b1000, "after a drop in slice 3");
+    finish_phase(0, build);
+    foreach (build[i]) probe.push_back(probe_tuple(build[i][63:32]));
+    run_phase(1, probe);
+    verify_join();
+    join_bit ^= 1;
+
+    // a core reset clears it with the counters
+    core_reset(min_reset_ns());
+    wait_link("after a core reset with a dropped-build flag set");
+    join_bit = 0;
+    expect_flags(4'b0000, "after a core reset");
+    read_status(0, 3, 1, data);
+    if (data !== 0) fail($sformatf("slice 3 counts %0d builds after a core reset", data));
+    build.delete();
+    probe.delete();
+    random_join(300, 300, 200, build, probe);
+    run_join(build, probe);
+  endtask
+
   // CROSS-CHECK AGAINST THE MODEL'S VECTORS
   task automatic check_vectors();
     int fd = $fopen("tests/cases/hash_vectors.txt", "r");
@@ -1359,12 +1639,16 @@
       "min_reset": test_min_reset();
       "early": test_early();
       "random": test_random();
+      "eos_credit": test_eos_credit();
+      "credit_deadlock": test_credit_deadlock();
+      "drop_flag": test_drop_flag();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
   end
 
   function automatic void finish_run();
+    $display("credit rule held for %0d full batches", fabric.full_checked);
     $display("run %s seed %0d ended at cycle %0d with %0d errors", test, seed, cycle, errors);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
--- a/design.json
+++ b/design.json
@@ -79,7 +79,9 @@
       "+test=reg_reset",
       "+test=min_reset",
       "+test=early",
-      "+test=random +seed=1"
+      "+test=random +seed=1",
+      "+test=eos_credit",
+      "+test=drop_flag"
     ]
   },
   "spec": "doc/plan.rst",
--- a/designs/hje_shuffle.json
+++ b/designs/hje_shuffle.json
@@ -68,7 +68,9 @@
       "+test=reg_reset",
       "+test=min_reset",
       "+test=early",
-      "+test=random +seed=1"
+      "+test=random +seed=1",
+      "+test=eos_credit",
+      "+test=credit_deadlock"
     ]
   },
   "spec": "doc/plan.rst",
--- a/designs/hje_slice.json
+++ b/designs/hje_slice.json
@@ -68,7 +68,8 @@
       "+test=reg_reset",
       "+test=min_reset",
       "+test=early",
-      "+test=random +seed=1"
+      "+test=random +seed=1",
+      "+test=drop_flag"
     ]
   },
   "spec": "doc/plan.rst",
