// Port controller model for the build rate bench: a remote stream that never runs dry.
package hje_rate_fabric_pkg;

  import hje_tb_pkg::*;

  class RateFabric;

    logic [2:0] node = 3'd0;
    logic       join_bit = 1'b0;
    Rng         rng;
    longint     cycle = 0;

    // PORT VALUES DRIVEN TOWARD THE ENGINE
    bit           rx_valid = 0;
    logic [127:0] rx_data = '0;

    // LINK RESET
    int  engine_resets = 0;                 // reset headers in the engine's run
    bit  engine_run_done = 0;               // its run and the credit header after it seen
    bit  in_run = 0;
    int  resets_to_send = 0;
    bit  offering_reset = 0;
    bit  link_up = 0;                       // our run taken by the engine
    int  slots = 0;                         // lane-buffer credits held

    // TRANSMIT PARSING
    int        data_left = 0;
    int        frame_count = 0;
    FabricBatch frame;
    int        in_use[NODES];               // engine batches whose credit is not yet back
    longint    return_due[$];
    int        return_dest[$];
    int        pending_return[NODES];
    int        eos_next = 0;
    bit        closed[NODES];
    int        engine_batches = 0;
    logic [63:0] tx_log[$];

    // RECEIVE FEED
    // The remote nodes start with the engine's first batch of the build, so
    // that the feed keeps one alignment to the engine's own stream whatever
    // the register port's crossing takes.
    bit          feeding = 0;
    FabricBatch  remote[$];
    FabricBatch  own[$];
    FabricBatch  delivering;
    // A flag beside the handle, because Verilator 5.046 miscompiles a test of
    // a handle against null inside a longer && condition.
    bit          in_frame = 0;
    logic [127:0] beats[$];
    bit          header_pending = 0;
    int          header_returns[NODES];
    logic [63:0] rx_log[$];
    int          batches_delivered = 0;     // batches with tuples
    int          eos_delivered = 0;

    // MEASUREMENT
    longint first_beat = -1;
    longint last_beat = -1;
    int     credit_wait = 0;
    int     engine_stalls = 0;

    function new(int unsigned seed);
      rng = new(seed ^ 32'h3C96A55A);
      for (int d = 0; d < NODES; d++) begin
        in_use[d] = 0;
        pending_return[d] = 0;
        header_returns[d] = 0;
        closed[d] = 0;
      end
    endfunction

    function bit link_ready();
      return link_up && engine_run_done;
    endfunction

    // ONE CLOCK EDGE
    // Called at every rising edge of clk with the engine's outputs as they
    // were before it. fab_tx_ready is held high, so every valid beat is taken.
    function void clock_edge(logic tx_valid, logic [127:0] tx_data, logic rx_ready);
      cycle++;
      if (tx_valid === 1'b1) take_tx(tx_data);
      if (rx_valid && rx_ready === 1'b1) begin
        rx_taken();
        rx_valid = 0;
      end else if (rx_valid && in_frame) begin
        engine_stalls++;
      end
      while (return_due.size() > 0 && return_due[0] <= cycle) begin
        pending_return[return_dest[0]]++;
        void'(return_due.pop_front());
        void'(return_dest.pop_front());
      end
      if (!rx_valid) next_rx_beat();

      // The next cycle carries no batch beat although a batch waits.
      if (first_beat >= 0 && !in_frame && slots == 0 && batch_waiting()) credit_wait++;
    endfunction

    function bit batch_waiting();
      if (remote.size() > 0) return 1;
      if (own.size() == 0) return 0;
      return own[0].ready_cycle <= cycle && own[0].tuples.size() > 0;
    endfunction

    // An empty batch needs no lane-buffer credit.
    function bit own_ready();
      if (own.size() == 0) return 0;
      if (own[0].ready_cycle > cycle) return 0;
      return own[0].tuples.size() == 0 || slots > 0;
    endfunction

    // TRANSMIT SIDE
    function void take_tx(logic [127:0] beat);
      logic [3:0] kind = beat[127:124];
      logic [2:0] dest = beat[120:118];
      int count = int'(beat[114:109]);
      int returned = int'(beat[96:93]);

      if (data_left > 0) begin
        frame.tuples.push_back(beat[63:0]);
        if (frame.tuples.size() < frame_count) frame.tuples.push_back(beat[127:64]);
        else if (beat[127:64] != 0) fail($sformatf("upper half of the last beat of an odd batch is %h", beat[127:64]));
        data_left--;
        if (data_left == 0) finish_frame();
        return;
      end

      if (crc16_of(beat) != beat[15:0]) begin
        fail($sformatf("engine header %h has a bad CRC-16", beat));
        return;
      end
      if (beat[60:16] != 0 || beat[108:97] != 0 || returned > LANE_SLOTS) begin
        fail($sformatf("engine header %h has bits set outside its fields", beat));
      end

      if (kind == KIND_RESET) begin
        if (engine_run_done) fail($sformatf("engine sent reset header %h with the link up", beat));
        if (returned != LANE_SLOTS || beat[120:109] != 0 || beat[92:61] != 0) fail($sformatf("engine reset header %h is malformed", beat));
        engine_resets++;
        if (!in_run) begin
          in_run = 1;
          slots = returned;
          resets_to_send = RESET_RUN;
          link_up = 0;
        end
        return;
      end
      in_run = 0;
      if (!engine_run_done) begin
        if (engine_resets != RESET_RUN) fail($sformatf("engine sent %0d reset headers in its run, not %0d", engine_resets, RESET_RUN));
        if (kind != KIND_CREDIT) fail($sformatf("engine sent %h after its reset run, not a credit header", beat));
        engine_run_done = 1;
      end

      case (kind)
        KIND_CREDIT: begin
          if (beat[120:109] != 0 || beat[92:61] != 0) fail($sformatf("engine credit header %h is malformed", beat));
          add_slots(returned);
        end
        KIND_BATCH: begin
          add_slots(returned);
          feeding = 1;
          if (beat[123:121] != node) fail($sformatf("batch %h names source %0d, NODE is %0d", beat, beat[123:121], node));
          if (beat[117] != 1'b0 || beat[116] != join_bit) fail($sformatf("batch %h is not of this build", beat));
          if (count > BATCH_TUPLES) fail($sformatf("batch %h holds %0d tuples", beat, count));
          in_use[dest]++;
          if (in_use[dest] > FABRIC_BUFFERS) fail($sformatf("engine sent a batch to destination %0d without a credit", dest));
          frame = new;
          frame.header = beat;
          frame.own = 1;
          frame.corrupt = 0;
          frame_count = count;
          data_left = (count + 1) / 2;
          if (data_left == 0) finish_frame();
        end
        default: fail($sformatf("engine header %h has kind %0d", beat, kind));
      endcase
    endfunction

    function void add_slots(int returned);
      slots += returned;
      if (slots > LANE_SLOTS) begin
        fail($sformatf("engine returned lane-buffer credits up to %0d, it has %0d slots", slots, LANE_SLOTS));
        slots = LANE_SLOTS;
      end
    endfunction

    function void finish_frame();
      int dest = int'(frame.header[120:118]);
      bit eos = frame.header[115];

      engine_batches++;
      if (batch_crc(frame.tuples) != frame.header[92:61]) begin
        fail($sformatf("batch %h carries CRC-32 %h, its tuples give %h", frame.header, frame.header[92:61], batch_crc(frame.tuples)));
      end
      foreach (frame.tuples[i]) begin
        if (node_of(frame.tuples[i][63:32]) != dest) fail($sformatf("tuple %h sent to node %0d", frame.tuples[i], dest));
        tx_log.push_back(frame.tuples[i]);
      end

      // transmit order
      if (closed[dest]) fail($sformatf("batch %h follows the end of stream of its destination", frame.header));
      if (eos) begin
        if (frame.tuples.size() >= BATCH_TUPLES) fail($sformatf("end-of-stream batch %h is full", frame.header));
        if (dest != eos_next) fail($sformatf("end-of-stream batch to %0d sent when %0d was due", dest, eos_next));
        closed[dest] = 1;
        eos_next = dest + 1;
      end else if (frame.tuples.size() != BATCH_TUPLES) begin
        fail($sformatf("partial batch %h without end of stream", frame.header));
      end

      // A batch for this node comes back over the link, and its credit with
      // it. The other nodes free theirs within three cycles.
      if (dest == int'(node)) begin
        frame.ready_cycle = cycle + 4;
        own.push_back(frame);
      end else begin
        return_due.push_back(cycle + longint'(1 + rng.below(3)));
        return_dest.push_back(dest);
      end
    endfunction

    // RECEIVE SIDE
    function void next_rx_beat();
      if (beats.size() == 0) select_frame();
      if (beats.size() == 0) return;
      rx_valid = 1;
      rx_data = beats.pop_front();
    endfunction

    function void select_frame();
      FabricBatch batch;
      bit any_return = 0;

      offering_reset = 0;
      if (resets_to_send > 0) begin
        beats.push_back(make_header(KIND_RESET, 3'd0, 3'd0, 0, 0, 0, 6'd0, {8{2'(FABRIC_BUFFERS % 4)}}, 32'd0));
        resets_to_send--;
        offering_reset = 1;
        return;
      end
      if (!link_up) return;

      // this node's own batches first, then the remote stream
      if (own_ready()) begin
        batch = own.pop_front();
        pending_return[node]++;
      end else if (feeding && remote.size() > 0 && slots > 0) begin
        batch = remote.pop_front();
      end

      // Without a batch, returned credits go in a credit header of their own.
      if (batch == null) begin
        for (int d = 0; d < NODES; d++) any_return |= pending_return[d] > 0;
        if (any_return) beats.push_back(make_header(KIND_CREDIT, 3'd0, 3'd0, 0, 0, 0, 6'd0, take_returns(), 32'd0));
        return;
      end

      beats.push_back(make_header(KIND_BATCH, batch.header[123:121], node, 1'b0, join_bit, batch.header[115],
                                  6'(batch.tuples.size()), take_returns(), batch_crc(batch.tuples)));
      if (batch.tuples.size() > 0) slots--;
      for (int i = 0; i < batch.tuples.size(); i += 2) begin
        logic [127:0] beat = {64'd0, batch.tuples[i]};
        if (i + 1 < batch.tuples.size()) beat[127:64] = batch.tuples[i + 1];
        beats.push_back(beat);
      end
      delivering = batch;
      in_frame = 1;
    endfunction

    // Up to three credits of each destination ride in one header.
    function logic [15:0] take_returns();
      logic [15:0] credit = '0;
      for (int d = 0; d < NODES; d++) begin
        header_returns[d] = pending_return[d] > 3 ? 3 : pending_return[d];
        pending_return[d] -= header_returns[d];
        credit[2 * d +: 2] = 2'(header_returns[d]);
      end
      header_pending = 1;
      return credit;
    endfunction

    function void rx_taken();
      if (header_pending) begin
        header_pending = 0;
        for (int d = 0; d < NODES; d++) in_use[d] -= header_returns[d];
      end
      if (offering_reset) begin
        if (resets_to_send == 0) link_up = 1;
        return;
      end
      if (!in_frame) return;
      if (delivering.tuples.size() > 0) begin
        if (first_beat < 0) first_beat = cycle;
        last_beat = cycle;
      end
      if (beats.size() == 0) begin
        foreach (delivering.tuples[i]) rx_log.push_back(delivering.tuples[i]);
        if (delivering.tuples.size() > 0) batches_delivered++;
        if (delivering.header[115]) eos_delivered++;
        delivering = null;
        in_frame = 0;
      end
    endfunction

  endclass

endpackage
