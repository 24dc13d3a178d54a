// Fabric port controller model: per-destination buffers, loopback and link checks.
package hje_tb_fabric_pkg;

  import hje_tb_pkg::*;

  class Fabric;

    // SETTINGS
    int delay = 8;
    int dest_delay[NODES];
    int tx_stall_percent = 0;
    int rx_gap_percent = 0;
    int grant = FABRIC_BUFFERS;             // credits per destination; a reset header sends 4 as 0
    bit break_reset_run = 0;
    bit hold_tx_on_reset = 0;               // hold tx_ready low from the engine's first reset header
    bit tx_held = 0;
    logic [2:0] node = 3'd0;
    Rng rng;

    // PORT VALUES DRIVEN TOWARD THE ENGINE
    bit tx_ready = 0;
    bit rx_valid = 0;
    logic [127:0] rx_data = '0;

    longint cycle = 0;

    // TRANSMIT PARSING
    // Framing follows the beats alone, as in the port controller. A reset
    // header in a header position starts a new link unless a run is passing,
    // and the first header of another kind ends the run.
    bit in_run = 0;
    int data_left = 0;
    FabricBatch frame;
    bit frame_cut = 0;                      // the engine's reset cut this frame
    int run_check = -1;                     // reset headers in a row since the engine's reset; -2 once checked
    int frame_count = 0;
    int in_use[NODES];                      // batches sent to a destination and not yet returned
    int pending_return[NODES];
    int slots = 0;                          // free lane-buffer slots of the engine

    // BUFFERED AND INJECTED BATCHES
    FabricBatch buffer[$];
    FabricBatch inject[$];

    // DELIVERY
    logic [127:0] beats[$];
    FabricBatch delivering;
    bit delivering_header_bad = 0;
    bit delivering_lost = 0;                // delivered while the engine discards beats
    int header_returns[NODES];
    bit header_pending = 0;
    bit withdraw = 0;                       // drop the beat on offer, so the reset run goes first
    int resets_to_send = 0;
    int reset_row = 0;                      // reset headers taken by the engine in a row
    bit link_up = 0;                        // our reset run has been taken
    bit listening = 0;                      // the engine took 17 reset headers in a row since its reset
    longint link_up_cycle = 0;

    // INJECTED FAULTS AND EARLY END OF STREAM
    bit flip_header = 0;
    bit stray_reset = 0;                    // a reset header where a header belongs, link up
    bit oversend = 0;                       // send one batch with no free slot left
    int oversent = 0;
    int flip_data = 0;                      // full batches still to corrupt
    bit link_broken = 0;                    // a header error stopped the engine's receive side
    int header_flips = 0;
    int data_flips = 0;
    bit convert_armed = 0;
    int convert_epoch = 0;
    int convert_dest = 0;

    // LOGS, BY EPOCH = 2 * PHASE + JOIN BIT
    logic [63:0] rx_log[4][$];
    logic [63:0] tx_log[4][$];
    int tx_batches[4];
    int eos_next[4];
    bit closed[4][NODES];
    int epochs_done[4];
    int batches_sent = 0;
    int batches_received = 0;
    longint last_eos_cycle = 0;
    longint inject_first_cycle = -1;        // first and last beats of injected batches
    longint inject_last_cycle = -1;
    int inject_tuples = 0;
    longint rx_last_beat_cycle = 0;

    // HOST SIDE OF THE CURRENT PHASE, FOR THE ARBITER CHECK
    int epoch = 0;
    int taken[NODES];
    int sent[NODES];
    bit host_done = 0;
    bit flush_complete = 0;
    int idle_cycles = 0;
    bit idle_reported = 0;

    function new(int unsigned seed);
      rng = new(seed ^ 32'h5A5A0F0F);
      for (int d = 0; d < NODES; d++) begin
        dest_delay[d] = 0;
        in_use[d] = 0;
        pending_return[d] = 0;
        header_returns[d] = 0;
        taken[d] = 0;
        sent[d] = 0;
      end
      for (int e = 0; e < 4; e++) begin
        eos_next[e] = 0;
        epochs_done[e] = 0;
        tx_batches[e] = 0;
        for (int d = 0; d < NODES; d++) closed[e][d] = 0;
      end
    endfunction

    // BENCH HOOKS
    // Bookkeeping only: the controller itself learns of the reset from the
    // engine's reset headers.
    function void engine_reset();
      run_check = -1;
      if (data_left > 0) frame_cut = 1;
      listening = 0;
      reset_row = 0;
      delivering_lost = 1;
      batches_sent = 0;
      batches_received = 0;
      data_flips = 0;
      link_broken = 0;
      for (int e = 0; e < 4; e++) begin
        eos_next[e] = 0;
        for (int d = 0; d < NODES; d++) closed[e][d] = 0;
      end
      host_done = 0;
      for (int d = 0; d < NODES; d++) begin
        taken[d] = 0;
        sent[d] = 0;
      end
    endfunction

    function void phase_begin(int phase_epoch);
      epoch = phase_epoch;
      host_done = 0;
      flush_complete = 0;
      idle_cycles = 0;
      idle_reported = 0;
      tx_batches[phase_epoch] = 0;
      for (int d = 0; d < NODES; d++) begin
        taken[d] = 0;
        sent[d] = 0;
      end
    endfunction

    function void host_taken(logic [63:0] tuple);
      taken[node_of(tuple[63:32])]++;
    endfunction

    function FabricBatch other_batch(logic [2:0] source, logic phase, logic join_bit, logic eos,
                                     logic [63:0] tuples[$]);
      FabricBatch batch = new;
      batch.tuples = tuples;
      batch.header = make_header(KIND_BATCH, source, node, phase, join_bit, eos, 6'(tuples.size()),
                                 16'd0, batch_crc(tuples));
      batch.own = 0;
      batch.corrupt = 0;
      batch.ready_cycle = cycle;
      return batch;
    endfunction

    function void inject_batch(logic [2:0] source, logic phase, logic join_bit, logic eos,
                               logic [63:0] tuples[$]);
      inject.push_back(other_batch(source, phase, join_bit, eos, tuples));
    endfunction

    // A batch of another node that waits in the controller's buffer.
    function void hold_batch(logic [2:0] source, logic phase, logic join_bit, logic eos,
                             logic [63:0] tuples[$], int wait_cycles);
      FabricBatch batch = other_batch(source, phase, join_bit, eos, tuples);
      batch.ready_cycle = cycle + wait_cycles;
      buffer.push_back(batch);
    endfunction

    // ONE CLOCK EDGE
    // Called at every rising edge of clk with the engine's outputs as they
    // were before the edge; the fields above then hold the next inputs.
    function void clock_edge(logic tx_valid, logic [127:0] tx_data, logic rx_ready, bit in_reset);
      cycle++;
      if (tx_valid === 1'b1 && tx_ready) take_tx(tx_data, in_reset);
      if (rx_valid && rx_ready === 1'b1) begin
        if (in_reset) delivering_lost = 1;
        rx_taken(in_reset);
        rx_valid = 0;
      end
      if (withdraw) begin
        rx_valid = 0;
        withdraw = 0;
      end
      check_arbiter(tx_valid === 1'b1 && !in_reset);
      tx_ready = !tx_held && !rng.percent(tx_stall_percent);
      if (!rx_valid) next_rx_beat();
    endfunction

    // TRANSMIT SIDE
    // Every beat from the end of the engine's reset on: exactly 17 reset
    // headers, then a credit header.
    function void check_run(logic [127:0] beat);
      bit reset_header = beat[127:124] == KIND_RESET && crc16_of(beat) == beat[15:0];
      if (run_check == -1) run_check = 0;
      if (reset_header) begin
        run_check++;
        return;
      end
      if (run_check != RESET_RUN) fail($sformatf("engine sent %0d reset headers in a row after its reset, not %0d", run_check, RESET_RUN));
      if (beat[127:124] != KIND_CREDIT || crc16_of(beat) != beat[15:0]) begin
        fail($sformatf("engine sent %h after its reset run, not a credit header", beat));
      end
      run_check = -2;
    endfunction

    function bit link_ready();
      return listening && link_up && !in_run && run_check == -2;
    endfunction

    function void take_tx(logic [127:0] beat, bit in_reset);
      logic [3:0] kind = beat[127:124];
      logic [2:0] dest = beat[120:118];
      int count = int'(beat[114:109]);
      int returned = int'(beat[96:93]);

      if (!in_reset && run_check != -2) check_run(beat);

      if (data_left > 0) begin
        frame.tuples.push_back(beat[63:0]);
        if (frame.tuples.size() < frame_count) frame.tuples.push_back(beat[127:64]);
        else if (beat[127:64] != 0 && !frame_cut) fail($sformatf("upper half of the last beat of an odd batch is %h", beat[127:64]));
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
        if (beat[120:109] != 0 || beat[92:61] != 0 || returned != LANE_SLOTS) begin
          fail($sformatf("engine reset header %h is malformed", beat));
        end
        slots = returned;
        if (!in_run) begin
          in_run = 1;
          restart_link();
        end
        return;
      end
      in_run = 0;

      case (kind)
        KIND_CREDIT: begin
          if (beat[120:109] != 0 || beat[92:61] != 0) fail($sformatf("engine credit header %h is malformed", beat));
          add_slots(returned);
        end
        KIND_BATCH: begin
          add_slots(returned);
          if (!listening && !in_reset) fail($sformatf("engine sent batch %h before it had received %0d reset headers", beat, RESET_RUN));
          if (beat[123:121] != node) fail($sformatf("batch %h names source %0d, NODE is %0d", beat, beat[123:121], node));
          if (count > BATCH_TUPLES) fail($sformatf("batch %h holds %0d tuples", beat, count));
          in_use[dest]++;
          if (in_use[dest] > grant) fail($sformatf("engine sent a batch to destination %0d without a credit", dest));
          frame = new;
          frame_cut = in_reset;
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
        fail($sformatf("engine returned slots up to %0d, it has %0d", slots, LANE_SLOTS));
        slots = LANE_SLOTS;
      end
    endfunction

    function void finish_frame();
      logic [127:0] head = frame.header;
      int dest = int'(head[120:118]);
      int e = 2 * int'(head[117]) + int'(head[116]);
      bit eos = head[115];

      // The controller drops a cut frame when the reset run reaches it.
      if (frame_cut) begin
        frame_cut = 0;
        return;
      end
      batches_sent++;
      tx_batches[e]++;
      if (batch_crc(frame.tuples) != head[92:61]) fail($sformatf("batch %h carries CRC-32 %h, its tuples give %h",
                                                                  head, head[92:61], batch_crc(frame.tuples)));
      foreach (frame.tuples[i]) begin
        if (node_of(frame.tuples[i][63:32]) != dest) fail($sformatf("tuple %h sent to node %0d", frame.tuples[i], dest));
        tx_log[e].push_back(frame.tuples[i]);
      end
      if (e == epoch) sent[dest] += frame.tuples.size();

      // transmit order
      if (closed[e][dest]) fail($sformatf("batch %h follows the end of stream of its destination", head));
      if (eos) begin
        if (frame.tuples.size() >= BATCH_TUPLES) fail($sformatf("end-of-stream batch %h is full", head));
        if (dest != eos_next[e]) fail($sformatf("end-of-stream batch to %0d sent when %0d was due", dest, eos_next[e]));
        closed[e][dest] = 1;
        eos_next[e] = dest + 1;
        last_eos_cycle = cycle;
        if (eos_next[e] == NODES) begin
          epochs_done[e]++;
          if (e == epoch) flush_complete = 1;
          eos_next[e] = 0;
          for (int d = 0; d < NODES; d++) closed[e][d] = 0;
        end
      end else if (frame.tuples.size() != BATCH_TUPLES) begin
        fail($sformatf("partial batch %h without end of stream", head));
      end

      // Another node's end-of-stream header may stand in for this one, so
      // the batch goes on without it, or not at all when it is empty.
      if (convert_armed && eos && e == convert_epoch && dest == convert_dest) begin
        convert_armed = 0;
        if (frame.tuples.size() == 0) begin
          pending_return[dest]++;
          return;
        end
        frame.header[115] = 1'b0;
      end

      frame.ready_cycle = cycle + delay + dest_delay[dest];
      buffer.push_back(frame);
      if (buffer.size() > NODES * FABRIC_BUFFERS) fail("port controller buffer overflow");
    endfunction

    // The engine's first reset header drops everything buffered for it and
    // answers with a reset run of our own.
    function void restart_link();
      buffer.delete();
      beats.delete();
      delivering = null;
      header_pending = 0;
      for (int d = 0; d < NODES; d++) begin
        in_use[d] = 0;
        pending_return[d] = 0;
      end
      resets_to_send = break_reset_run ? 2 * RESET_RUN : RESET_RUN;
      link_up = 0;
      withdraw = 1;
      if (hold_tx_on_reset) tx_held = 1;
    endfunction

    // ARBITER CHECK
    // The transmit side must not idle while a destination holds a full batch
    // and a credit, or owes its end-of-stream batch and holds a credit.
    function void check_arbiter(bit tx_valid);
      bit owed = 0;
      // A batch sent with no free slot holds its header, and the credits in
      // it, at the engine's receive side until a slot frees.
      if (tx_valid || !tx_ready || !link_ready() || link_broken || slots < 0) begin
        idle_cycles = 0;
        return;
      end
      for (int d = 0; d < NODES; d++) begin
        if (taken[d] - sent[d] >= BATCH_TUPLES && in_use[d] < grant) owed = 1;
      end
      if (host_done && !flush_complete) begin
        int d = eos_next[epoch];
        if (taken[d] - sent[d] < BATCH_TUPLES && in_use[d] < grant) owed = 1;
      end
      idle_cycles = owed ? idle_cycles + 1 : 0;
      if (idle_cycles > 48 && !idle_reported) begin
        idle_reported = 1;
        fail("transmit idles while a destination holds a batch to send and a credit");
      end
    endfunction

    // RECEIVE SIDE
    function void next_rx_beat();
      if (beats.size() == 0) select_frame();
      if (beats.size() == 0) return;
      if (resets_to_send == 0 && rng.percent(rx_gap_percent)) return;
      rx_valid = 1;
      rx_data = beats.pop_front();
    endfunction

    function void select_frame();
      FabricBatch batch = null;
      bit blocked[NODES];
      logic [15:0] credit = '0;

      if (resets_to_send > 0) begin
        // a broken run first: sixteen reset headers and a credit header
        if (break_reset_run && resets_to_send == RESET_RUN + 1) begin
          beats.push_back(make_header(KIND_CREDIT, 3'd0, 3'd0, 0, 0, 0, 6'd0, 16'd0, 32'd0));
        end else begin
          beats.push_back(make_header(KIND_RESET, 3'd0, 3'd0, 0, 0, 0, 6'd0, {8{2'(grant % 4)}}, 32'd0));
        end
        resets_to_send--;
        return;
      end
      if (!link_up) return;

      if (stray_reset) begin
        stray_reset = 0;
        link_broken = 1;
        beats.push_back(make_header(KIND_RESET, 3'd0, 3'd0, 0, 0, 0, 6'd0, 16'd0, 32'd0));
        delivering = null;
        return;
      end

      // injected batches first, then the oldest batch due of each destination
      if (inject.size() > 0 && (inject[0].tuples.size() == 0 || slots > 0)) begin
        batch = inject.pop_front();
      end else begin
        for (int d = 0; d < NODES; d++) blocked[d] = 0;
        foreach (buffer[i]) begin
          int dest = int'(buffer[i].header[120:118]);
          if (blocked[dest]) continue;
          if (buffer[i].ready_cycle <= cycle && (buffer[i].tuples.size() == 0 || slots > 0 || oversend)) begin
            batch = buffer[i];
            buffer.delete(i);
            break;
          end
          blocked[dest] = 1;
        end
      end

      if (batch != null && batch.tuples.size() > 0 && slots == 0) begin
        oversend = 0;
        oversent++;
      end
      if (batch != null && batch.own) pending_return[int'(batch.header[120:118])]++;
      if (batch == null) begin
        bit any = 0;
        for (int d = 0; d < NODES; d++) any |= pending_return[d] > 0;
        if (!any) return;
      end

      for (int d = 0; d < NODES; d++) begin
        header_returns[d] = pending_return[d] > 3 ? 3 : pending_return[d];
        pending_return[d] -= header_returns[d];
        credit[2 * d +: 2] = 2'(header_returns[d]);
      end
      header_pending = 1;

      if (batch == null) begin
        beats.push_back(make_header(KIND_CREDIT, 3'd0, 3'd0, 0, 0, 0, 6'd0, credit, 32'd0));
        delivering = null;
        return;
      end

      begin
        logic [127:0] head = batch.header;
        head = make_header(KIND_BATCH, head[123:121], node, head[117], head[116], head[115],
                           head[114:109], credit, head[92:61]);
        delivering_header_bad = 0;
        delivering_lost = !listening;
        if (flip_header) begin
          flip_header = 0;
          header_flips++;
          link_broken = 1;
          delivering_header_bad = 1;
          begin
            int position = 16 + rng.below(112);
            head[position] = !head[position];
          end
        end
        beats.push_back(head);
      end
      if (batch.tuples.size() > 0) slots--;
      for (int i = 0; i < batch.tuples.size(); i += 2) begin
        logic [127:0] beat = {64'd0, batch.tuples[i]};
        if (i + 1 < batch.tuples.size()) beat[127:64] = batch.tuples[i + 1];
        beats.push_back(beat);
      end
      if (flip_data > 0 && batch.own && batch.tuples.size() == BATCH_TUPLES && !batch.header[115]) begin
        flip_data--;
        data_flips++;
        batch.corrupt = 1;
        begin
          int beat = 1 + rng.below(BATCH_TUPLES / 2);
          int position = rng.below(128);
          beats[beat][position] = !beats[beat][position];
        end
      end
      delivering = batch;
    endfunction

    function void rx_taken(bit in_reset);
      rx_last_beat_cycle = cycle;
      if (header_pending) begin
        header_pending = 0;
        for (int d = 0; d < NODES; d++) in_use[d] -= header_returns[d];
      end
      if (rx_data[127:124] == KIND_RESET && crc16_of(rx_data) == rx_data[15:0] && beats.size() == 0 && delivering == null) begin
        reset_row = in_reset ? 0 : reset_row + 1;
        if (reset_row == RESET_RUN) listening = 1;
        if (resets_to_send == 0 && !link_up) begin
          link_up = 1;
          link_up_cycle = cycle;
        end
        return;
      end
      if (!listening) reset_row = 0;
      if (delivering != null && !delivering.own) begin
        if (inject_first_cycle < 0) inject_first_cycle = cycle;
        inject_last_cycle = cycle;
        if (beats.size() == 0) inject_tuples += delivering.tuples.size();
      end
      if (beats.size() == 0 && delivering != null) begin
        int e = 2 * int'(delivering.header[117]) + int'(delivering.header[116]);
        if (!delivering.corrupt && !delivering_header_bad && !delivering_lost) begin
          foreach (delivering.tuples[i]) rx_log[e].push_back(delivering.tuples[i]);
          if (delivering.tuples.size() > 0) batches_received++;
        end
        delivering = null;
      end
    endfunction

  endclass

endpackage
