// Fabric port controller model of the port tests, with raw beats for the link cases.
package hje_port_fabric_pkg;

  import hje_tb_pkg::*;

  // One frame toward the engine: a batch, a credit header, a reset run or
  // raw beats that the case chose.
  class Frame;
    logic [127:0] beats[$];
    bit           takes_slot;               // a batch with tuples, sent against a lane-buffer credit
    bit           reset_run;
  endclass

  // A batch that the engine sent.
  class SentBatch;
    logic [127:0] header;
    logic [63:0]  tuples[$];
  endclass

  class PortController;

    // SETTINGS
    logic [2:0] node = 3'd0;                // NODE of the engine, for its batch headers
    bit         hold_tx = 0;                // keep fab_tx_ready low

    // PORT VALUES TOWARD THE ENGINE
    bit           tx_ready = 0;
    bit           rx_valid = 0;
    logic [127:0] rx_data = '0;

    longint cycle = 0;

    // ENGINE TO CONTROLLER
    int       data_left = 0;
    int       batch_count = 0;
    SentBatch batch;
    bit       in_run = 0;                   // inside a reset run of the engine
    int       run_length = 0;
    int       runs_answered = 0;
    int       slots = 0;                    // free lane-buffer slots of the engine
    int       owed[NODES];                  // transmit credits still to return
    SentBatch sent[$];

    // CONTROLLER TO ENGINE
    Frame   frames[$];
    Frame   active;
    int     beat_index = 0;
    longint rx_taken = 0;                   // beats taken by the engine
    longint rx_stalls = 0;                  // cycles with a beat on offer and fab_rx_ready low
    longint run_done_cycle = -1;            // our reset run fully taken

    function new();
      for (int d = 0; d < NODES; d++) owed[d] = 0;
    endfunction

    // FRAMES FROM THE CASES
    function Frame batch_frame(logic [2:0] source, logic phase, logic join_bit, logic eos,
                               logic [63:0] tuples[$]);
      Frame frame = new;
      frame.beats.push_back(make_header(KIND_BATCH, source, node, phase, join_bit, eos,
                                        6'(tuples.size()), 16'd0, batch_crc(tuples)));
      for (int i = 0; i < tuples.size(); i += 2) begin
        frame.beats.push_back({(i + 1 < tuples.size()) ? tuples[i + 1] : 64'd0, tuples[i]});
      end
      frame.takes_slot = tuples.size() != 0;
      return frame;
    endfunction

    function void send_batch(logic [2:0] source, logic phase, logic join_bit, logic eos,
                             logic [63:0] tuples[$]);
      frames.push_back(batch_frame(source, phase, join_bit, eos, tuples));
    endfunction

    // The header of a batch with tuples alone, whose data beats are sent
    // later as raw beats or never.
    function void send_header_only(logic [2:0] source, logic phase, logic join_bit, logic eos,
                                   logic [63:0] tuples[$]);
      Frame frame = batch_frame(source, phase, join_bit, eos, tuples);
      logic [127:0] header = frame.beats[0];
      frame.beats.delete();
      frame.beats.push_back(header);
      frames.push_back(frame);
    endfunction

    function void send_raw(logic [127:0] beat);
      Frame frame = new;
      frame.beats.push_back(beat);
      frame.takes_slot = 0;
      frames.push_back(frame);
    endfunction

    function bit idle();
      int owing = 0;
      foreach (owed[d]) owing += owed[d];
      return frames.size() == 0 && active == null && !rx_valid && owing == 0;
    endfunction

    // ONE CLOCK EDGE
    // Called at every rising edge of clk with the engine's outputs as they
    // were before the edge. The port fields then hold the next inputs.
    function void clock_edge(logic tx_valid, logic [127:0] tx_data, logic rx_ready);
      cycle++;
      if (rx_valid && rx_ready !== 1'b1) rx_stalls++;
      if (rx_valid && rx_ready === 1'b1) begin
        rx_taken++;
        beat_index++;
        if (beat_index == active.beats.size()) begin
          if (active.reset_run) run_done_cycle = cycle;
          active = null;
        end
        rx_valid = 0;
      end
      if (tx_valid === 1'b1 && tx_ready) take_beat(tx_data);
      tx_ready = !hold_tx;
      offer();
    endfunction

    // RECEIVE SIDE OF THE ENGINE
    // Transmit credits go out in a credit header at the next frame boundary.
    function void offer();
      if (active == null) begin
        int owing = 0;
        foreach (owed[d]) owing += owed[d];
        if (owing > 0) begin
          logic [15:0] field = '0;
          for (int d = 0; d < NODES; d++) begin
            int count = owed[d] > 3 ? 3 : owed[d];
            field[2 * d +: 2] = 2'(count);
            owed[d] -= count;
          end
          active = new;
          active.beats.push_back(make_header(KIND_CREDIT, 3'd0, 3'd0, 1'b0, 1'b0, 1'b0, 6'd0, field, 32'd0));
        end else if (frames.size() > 0 && (!frames[0].takes_slot || slots > 0)) begin
          active = frames.pop_front();
          if (active.takes_slot) slots--;
        end
        beat_index = 0;
      end
      if (active != null) begin
        rx_valid = 1;
        rx_data = active.beats[beat_index];
      end
    endfunction

    // TRANSMIT SIDE OF THE ENGINE
    function void take_beat(logic [127:0] beat);
      logic [3:0] kind = beat[127:124];
      int freed = int'(beat[96:93]);

      if (data_left > 0) begin
        batch.tuples.push_back(beat[63:0]);
        if (batch.tuples.size() < batch_count) begin
          batch.tuples.push_back(beat[127:64]);
        end else if (beat[127:64] != 0) begin
          fail($sformatf("odd batch %h ends in padding %h", batch.header, beat[127:64]));
        end
        data_left--;
        if (data_left == 0) batch_done();
        return;
      end

      if (crc16_of(beat) != beat[15:0]) begin
        fail($sformatf("engine header %h fails its CRC-16", beat));
        return;
      end
      if (beat[60:16] != 0 || beat[108:97] != 0) fail($sformatf("engine header %h has bits set outside its fields", beat));

      if (kind == KIND_RESET) begin
        if (beat[120:109] != 0 || beat[92:61] != 0 || freed != LANE_SLOTS) begin
          fail($sformatf("engine reset header %h is malformed", beat));
        end
        if (!in_run) answer_reset(freed);
        in_run = 1;
        run_length++;
        return;
      end
      if (in_run) begin
        if (run_length != RESET_RUN) fail($sformatf("engine sent a run of %0d reset headers", run_length));
        if (kind != KIND_CREDIT) fail($sformatf("engine sent %h after its reset run, not a credit header", beat));
        in_run = 0;
      end

      case (kind)
        KIND_CREDIT: begin
          if (beat[120:109] != 0 || beat[92:61] != 0) fail($sformatf("engine credit header %h is malformed", beat));
          return_slots(freed);
        end
        KIND_BATCH: begin
          return_slots(freed);
          if (run_done_cycle < 0) fail($sformatf("engine sent batch %h before our reset run was taken", beat));
          if (beat[123:121] != node) fail($sformatf("batch %h names source %0d, NODE is %0d", beat, beat[123:121], node));
          batch_count = int'(beat[114:109]);
          if (batch_count > BATCH_TUPLES) fail($sformatf("batch %h holds %0d tuples", beat, batch_count));
          owed[beat[120:118]]++;
          batch = new;
          batch.header = beat;
          data_left = (batch_count + 1) / 2;
          if (data_left == 0) batch_done();
        end
        default: fail($sformatf("engine header %h has kind %0d", beat, kind));
      endcase
    endfunction

    function void return_slots(int freed);
      slots += freed;
      if (slots > LANE_SLOTS) begin
        fail($sformatf("engine returned lane-buffer slots up to %0d", slots));
        slots = LANE_SLOTS;
      end
    endfunction

    // The first reset header where a header belongs drops everything
    // buffered for the engine, takes its slot count and starts our own run.
    function void answer_reset(int free_slots);
      Frame run = new;
      runs_answered++;
      run_length = 0;
      run_done_cycle = -1;
      slots = free_slots;
      frames.delete();
      active = null;
      rx_valid = 0;
      for (int d = 0; d < NODES; d++) owed[d] = 0;
      repeat (RESET_RUN) begin
        run.beats.push_back(make_header(KIND_RESET, 3'd0, 3'd0, 1'b0, 1'b0, 1'b0, 6'd0, 16'd0, 32'd0));
      end
      run.takes_slot = 0;
      run.reset_run = 1;
      frames.push_front(run);
    endfunction

    function void batch_done();
      logic [2:0] dest = batch.header[120:118];
      if (batch_crc(batch.tuples) != batch.header[92:61]) begin
        fail($sformatf("batch %h carries CRC-32 %h, its tuples give %h", batch.header, batch.header[92:61],
                       batch_crc(batch.tuples)));
      end
      foreach (batch.tuples[i]) begin
        if (node_of(batch.tuples[i][63:32]) != int'(dest)) begin
          fail($sformatf("tuple %h sent to node %0d, its key hashes to %0d", batch.tuples[i], dest,
                         node_of(batch.tuples[i][63:32])));
        end
      end
      sent.push_back(batch);
      // batches for the engine's own node come back to it
      if (dest == node) begin
        frames.push_back(batch_frame(node, batch.header[117], batch.header[116], batch.header[115], batch.tuples));
      end
    endfunction

  endclass

endpackage
