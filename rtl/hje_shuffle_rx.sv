// Shuffle receive side: link framing, batch checks, lane buffers and lane output.
module hje_shuffle_rx
  import hje_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [2:0]        seq_state,
  input  logic              seq_join,
  // The start commands are not used here. End-of-stream counts clear on the
  // sequencer state instead, so that early headers of the next phase survive.
  // verilator lint_off UNUSEDSIGNAL
  input  logic              cmd_start,
  input  logic              cmd_probe,
  input  logic              cmd_join,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              fab_rx_valid,
  input  logic [127:0]      fab_rx_data,
  output logic              fab_rx_ready,
  output logic [1:0]        lane_valid,
  output logic [LANE_W-1:0] lane0_data,
  output logic [LANE_W-1:0] lane1_data,
  input  logic [1:0]        lane_credit,
  output logic              link_up,
  output logic              credit_set,
  output logic              credit_return,
  output logic [15:0]       credit_value,
  output logic [1:0]        slots_freed,
  output logic              rx_done,
  output logic              link_error,
  output logic [31:0]       rx_status_word,
  input  logic [2:0]        status_sel
);

  // CRC DEFINITIONS
  // CRC-16/CCITT-FALSE, most significant bit first
  function automatic logic [15:0] header_crc(input logic [15:0] state, input logic [111:0] bits);
    logic [15:0] crc;
    logic        feedback;
    crc = state;
    for (int i = 111; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0} ^ ({16{feedback}} & 16'h1021);
    end
    return crc;
  endfunction

  // reflected IEEE CRC-32 over one tuple, least significant bit first
  function automatic logic [31:0] tuple_crc(input logic [31:0] state, input logic [63:0] bits);
    logic [31:0] crc;
    logic        feedback;
    crc = state;
    for (int i = 0; i < 64; i++) begin
      feedback = crc[0] ^ bits[i];
      crc = (crc >> 1) ^ ({32{feedback}} & 32'hEDB88320);
    end
    return crc;
  endfunction

  function automatic logic [31:0] beat_crc(input logic [31:0] state, input logic [127:0] bits);
    return tuple_crc(tuple_crc(state, bits[63:0]), bits[127:64]);
  endfunction

  // CRC MATRICES
  // Every CRC bit is the parity of a fixed set of input bits. The sets are
  // taken from the serial definitions above, so that each bit is built as
  // one balanced XOR tree and not as the long chain of the serial form.
  function automatic logic [15:0][111:0] header_masks();
    logic [15:0][111:0] masks;
    logic [15:0]        column;
    for (int j = 0; j < 112; j++) begin
      column = header_crc(16'd0, 112'd1 << j);
      for (int i = 0; i < 16; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][127:0] data_masks();
    logic [31:0][127:0] masks;
    logic [31:0]        column;
    for (int j = 0; j < 128; j++) begin
      column = beat_crc(32'd0, 128'd1 << j);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  // a state carried over 128 zero bits, or over 64 for a single tuple
  function automatic logic [31:0][31:0] state_masks(input bit whole_beat);
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      if (whole_beat) begin
        column = beat_crc(32'd1 << j, 128'd0);
      end else begin
        column = tuple_crc(32'd1 << j, 64'd0);
      end
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [15:0][111:0] HEADER_MASK = header_masks();
  localparam logic [15:0]        HEADER_BASE = header_crc(16'hFFFF, 112'd0);
  localparam logic [31:0][127:0] DATA_MASK = data_masks();
  localparam logic [31:0][31:0]  BEAT_MASK = state_masks(1'b1);
  localparam logic [31:0][31:0]  TUPLE_MASK = state_masks(1'b0);
  localparam logic [31:0]        BEAT_BASE = beat_crc(32'hFFFFFFFF, 128'd0);

  // SKID BUFFER
  logic         head_valid;
  logic [127:0] head_data;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         accept;
  logic         pop;
  logic         head_load;
  logic         skid_valid_next;

  assign accept = fab_rx_valid & fab_rx_ready;
  assign head_load = ~head_valid | pop;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = ~head_load;
    end else begin
      skid_valid_next = accept & ~head_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      fab_rx_ready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      fab_rx_ready <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= skid_valid ? skid_data : fab_rx_data;
    end
    if (~skid_valid) begin
      skid_data <= fab_rx_data;
    end
  end

  // HEADER FIELDS AND CHECK
  logic [3:0]  header_kind;
  logic        header_phase;
  logic        header_join;
  logic        header_eos;
  logic [5:0]  header_count;
  logic [15:0] header_credit;
  logic [15:0] header_sum;
  logic        crc16_ok;
  logic        kind_batch;
  logic        kind_credit;
  logic        kind_reset;
  logic        header_good;

  assign header_kind = head_data[HDR_KIND_LSB+:4];
  assign header_phase = head_data[HDR_PHASE_BIT];
  assign header_join = head_data[HDR_JOIN_BIT];
  assign header_eos = head_data[HDR_EOS_BIT];
  assign header_count = head_data[HDR_COUNT_LSB+:6];
  assign header_credit = head_data[HDR_CREDIT_LSB+:16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      header_sum[i] = HEADER_BASE[i] ^ (^(head_data[127:16] & HEADER_MASK[i]));
    end
  end

  assign crc16_ok = header_sum == head_data[HDR_CRC16_LSB+:16];
  assign kind_batch = header_kind == KIND_BATCH;
  assign kind_credit = header_kind == KIND_CREDIT;
  assign kind_reset = header_kind == KIND_RESET;
  // A reset header is good only in the run before link up. Once the link is
  // up and that run has ended it is a header error like an unknown kind.
  assign header_good = crc16_ok & (kind_batch | kind_credit) & (header_count <= 6'd32);

  // FRAME PARSER
  logic       in_batch;
  logic [4:0] reset_run;
  logic       run_tail;
  logic       tail_reset;
  logic       at_header;
  logic       at_data;
  logic       slot_free_any;
  logic       stall;
  logic       reset_seen;
  logic       link_start;
  logic       take_header;
  logic       header_error;
  logic       take_credit;
  logic       take_batch;
  logic       take_fill;
  logic       take_data;

  assign at_header = link_up & ~link_error & ~in_batch;
  assign at_data = link_up & ~link_error & in_batch;

  // Up to 16 data beats of a frame cut by the reset can pass for reset
  // headers, so the run that brings the link up may go on after its
  // seventeenth header. Reset headers that follow it without a break are
  // discarded as the rest of that run.
  assign tail_reset = run_tail & kind_reset & crc16_ok;

  // A batch header waits for a free slot. The port controller sends only
  // against credits, so this holds only if it oversends. The stall leaves
  // the CRC-16 out of the pop path, and a failing header raises its error
  // while it waits.
  assign stall = at_header & kind_batch & (header_count != 6'd0) & ~slot_free_any;
  assign pop = head_valid & ~stall;

  assign reset_seen = pop & ~link_up & kind_reset & crc16_ok;
  assign link_start = reset_seen & (reset_run == 5'(RESET_RUN - 1));
  assign take_header = pop & at_header & ~tail_reset & header_good;
  assign header_error = head_valid & at_header & ~tail_reset & ~header_good;
  assign take_credit = take_header & (kind_credit | kind_batch);
  assign take_batch = take_header & kind_batch;
  assign take_fill = take_batch & (header_count != 6'd0);
  assign take_data = pop & at_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up <= 1'b0;
      link_error <= 1'b0;
      reset_run <= 5'd0;
      run_tail <= 1'b0;
      credit_set <= 1'b0;
      credit_return <= 1'b0;
      credit_value <= 16'd0;
    end else begin
      if (pop & ~link_up) begin
        reset_run <= reset_seen ? reset_run + 5'd1 : 5'd0;
      end
      if (link_start) begin
        link_up <= 1'b1;
      end
      if (link_start) begin
        run_tail <= 1'b1;
      end else if (pop & ~tail_reset) begin
        run_tail <= 1'b0;
      end
      if (header_error) begin
        link_error <= 1'b1;
      end
      credit_set <= link_start;
      credit_return <= take_credit;
      if (link_start | take_credit) begin
        credit_value <= header_credit;
      end
    end
  end

  // BATCH FILL
  logic [2:0]  free_slot;
  logic [2:0]  fill_slot;
  logic [3:0]  fill_beat;
  logic [3:0]  fill_last_beat;
  logic [31:0] fill_expect;
  logic [31:0] expect_even;
  logic [31:0] expect_odd;
  logic        beat_last;

  assign beat_last = fill_beat == fill_last_beat;

  // An odd batch ends in a zero upper half, so every beat is checked as two
  // tuples and the expected CRC is carried over those 64 zero bits here.
  // Padding that is not zero therefore drops the batch.
  assign expect_even = ~head_data[HDR_CRC32_LSB+:32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      expect_odd[i] = ^(expect_even & TUPLE_MASK[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_batch <= 1'b0;
    end else if (take_fill) begin
      in_batch <= 1'b1;
    end else if (take_data & beat_last) begin
      in_batch <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_fill) begin
      fill_slot <= free_slot;
      fill_beat <= 4'd0;
      fill_last_beat <= 4'((header_count - 6'd1) >> 1);
      fill_expect <= header_count[0] ? expect_odd : expect_even;
    end else if (take_data) begin
      fill_beat <= fill_beat + 4'd1;
    end
  end

  // LANE BUFFERS
  logic [6:0]  write_addr;
  logic        read0;
  logic        read1;
  logic [6:0]  read0_addr;
  logic [6:0]  read1_addr;
  logic [63:0] read0_data;
  logic [63:0] read1_data;

  assign write_addr = {fill_slot, fill_beat};

  // Lane 1 also takes the padding of an odd batch's last beat. That row is
  // never read.
  hje_rf_128x64 u_lane0_buffer (
    .clk   (clk),
    .wen   (take_data),
    .waddr (write_addr),
    .wdata (head_data[63:0]),
    .ren   (read0),
    .raddr (read0_addr),
    .rdata (read0_data)
  );

  hje_rf_128x64 u_lane1_buffer (
    .clk   (clk),
    .wen   (take_data),
    .waddr (write_addr),
    .wdata (head_data[127:64]),
    .ren   (read1),
    .raddr (read1_addr),
    .rdata (read1_data)
  );

  // CRC-32 CHECK, DATA TERM
  // The data term carries no feedback, so it is computed a stage ahead of
  // the running state to keep the state loop short.
  logic        check_valid;
  logic        check_first;
  logic        check_last;
  logic [2:0]  check_slot;
  logic [31:0] check_term;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= take_data;
    end
  end

  always_ff @(posedge clk) begin
    check_first <= fill_beat == 4'd0;
    check_last <= beat_last;
    check_slot <= fill_slot;
    for (int i = 0; i < 32; i++) begin
      check_term[i] <= ^(head_data & DATA_MASK[i]);
    end
  end

  // CRC-32 CHECK, RUNNING STATE
  // On the last beat the state is stored already XORed with the expected
  // value, so a good batch leaves zero.
  logic [31:0] crc_state;
  logic [31:0] state_shift;
  logic [31:0] state_next;
  logic [31:0] expect_mask;
  logic        crc_done;
  logic [2:0]  crc_slot;
  logic        batch_commit;
  logic        batch_drop;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      state_shift[i] = ^(crc_state & BEAT_MASK[i]);
    end
  end

  assign expect_mask = check_last ? fill_expect : 32'd0;
  assign state_next = (check_first ? BEAT_BASE : state_shift) ^ check_term;

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_done <= 1'b0;
    end else begin
      crc_done <= check_valid & check_last;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      crc_state <= state_next ^ expect_mask;
    end
    crc_slot <= check_slot;
  end

  assign batch_commit = crc_done & (crc_state == 32'd0);
  assign batch_drop = crc_done & (crc_state != 32'd0);

  // SLOT TABLE
  logic [7:0] slot_valid;
  logic [7:0] slot_ready;
  logic [7:0] slot_probe;
  logic [7:0] slot_join;
  logic [4:0] slot_last [8];        // tuple count less one
  logic [7:0] slot_fill;
  logic [7:0] slot_commit;
  logic [7:0] slot_drop;
  logic [7:0] slot_free;
  logic [7:0] lane0_done;
  logic [7:0] lane1_done;

  assign slot_free_any = ~&slot_valid;

  always_comb begin
    free_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (~slot_valid[s]) begin
        free_slot = 3'(s);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_fill[s] = take_fill & (free_slot == 3'(s));
      slot_commit[s] = batch_commit & (crc_slot == 3'(s));
      slot_drop[s] = batch_drop & (crc_slot == 3'(s));
    end
  end

  assign slot_free = slot_ready & lane0_done & lane1_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 8'd0;
      slot_ready <= 8'd0;
    end else begin
      slot_valid <= (slot_valid | slot_fill) & ~slot_drop & ~slot_free;
      slot_ready <= (slot_ready | slot_commit) & ~slot_free;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (slot_fill[s]) begin
        slot_probe[s] <= header_phase;
        slot_join[s] <= header_join;
        slot_last[s] <= 5'(header_count - 6'd1);
      end
    end
  end

  // SLOT AGE
  // Upper triangle only: older[i][j] for i < j is set when slot i was
  // filled before slot j.
  logic [7:0] older [8];
  logic [63:0] slot_before;         // [8*i+j] slot i older than slot j

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        if (slot_fill[j]) begin
          older[i][j] <= 1'b1;
        end else if (slot_fill[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i < j) begin
          slot_before[8*i+j] = older[i][j];
        end else if (i > j) begin
          slot_before[8*i+j] = ~older[j][i];
        end else begin
          slot_before[8*i+j] = 1'b0;
        end
      end
    end
  end

  // RELEASE RULE
  logic [2:0] state_q;
  logic       join_q;
  logic       build_open;
  logic       probe_open;
  logic [7:0] slot_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= SEQ_IDLE;
      join_q <= 1'b0;
    end else begin
      state_q <= seq_state;
      join_q <= seq_join;
    end
  end

  assign build_open = state_q == SEQ_BUILD;
  assign probe_open = (state_q == SEQ_BUILD_DONE) | (state_q == SEQ_PROBE);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_release[s] = slot_ready[s] & (slot_join[s] == join_q) & (slot_probe[s] ? probe_open : build_open);
    end
  end

  // LANE OUTPUT
  logic [7:0]  lane1_empty;
  logic [31:0] lane0_last_row;
  logic [31:0] lane1_last_row;
  logic        lane0_idle;
  logic        lane1_idle;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      lane0_last_row[4*s+:4] = slot_last[s][4:1];
      lane1_last_row[4*s+:4] = slot_last[s][4:1] - {3'd0, ~slot_last[s][0]};
      lane1_empty[s] = slot_last[s] == 5'd0;
    end
  end

  hje_shuffle_lane u_lane0 (
    .clk           (clk),
    .rst           (rst),
    .slot_release  (slot_release),
    .slot_before   (slot_before),
    .slot_commit   (slot_commit),
    .slot_empty    (8'd0),
    .slot_last_row (lane0_last_row),
    .slot_probe    (slot_probe),
    .slot_done     (lane0_done),
    .read_enable   (read0),
    .read_addr     (read0_addr),
    .read_data     (read0_data),
    .credit        (lane_credit[0]),
    .idle          (lane0_idle),
    .out_valid     (lane_valid[0]),
    .out_data      (lane0_data)
  );

  hje_shuffle_lane u_lane1 (
    .clk           (clk),
    .rst           (rst),
    .slot_release  (slot_release),
    .slot_before   (slot_before),
    .slot_commit   (slot_commit),
    .slot_empty    (lane1_empty),
    .slot_last_row (lane1_last_row),
    .slot_probe    (slot_probe),
    .slot_done     (lane1_done),
    .read_enable   (read1),
    .read_addr     (read1_addr),
    .read_data     (read1_data),
    .credit        (lane_credit[1]),
    .idle          (lane1_idle),
    .out_valid     (lane_valid[1]),
    .out_data      (lane1_data)
  );

  // SLOT CREDITS
  // Up to four slots can be returned in one cycle, and the rest are owed
  // to the next cycles because the pin carries two at most.
  logic [2:0] free_events;
  logic [3:0] owed;
  logic [3:0] owed_total;
  logic [1:0] owed_out;

  always_comb begin
    free_events = {2'd0, batch_drop};
    for (int s = 0; s < 8; s++) begin
      free_events = free_events + {2'd0, slot_free[s]};
    end
  end

  assign owed_total = owed + {1'b0, free_events};
  assign owed_out = (owed_total >= 4'd2) ? 2'd2 : owed_total[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= 4'd0;
      slots_freed <= 2'd0;
    end else begin
      owed <= owed_total - {2'd0, owed_out};
      slots_freed <= owed_out;
    end
  end

  // END-OF-STREAM COUNTS
  // Index {phase, join}. A count clears when the sequencer leaves that
  // phase's done state, never at a start, so early headers of the next
  // phase are kept.
  logic [3:0] eos_count [4];
  logic       was_build_done;
  logic       was_probe_done;
  logic       was_join;
  logic [3:0] eos_clear;
  logic [3:0] eos_add;

  always_ff @(posedge clk) begin
    if (rst) begin
      was_build_done <= 1'b0;
      was_probe_done <= 1'b0;
    end else begin
      was_build_done <= state_q == SEQ_BUILD_DONE;
      was_probe_done <= state_q == SEQ_PROBE_DONE;
    end
    was_join <= join_q;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      eos_add[i] = take_batch & header_eos & ({header_phase, header_join} == 2'(i));
    end
    eos_clear[0] = was_build_done & (state_q != SEQ_BUILD_DONE) & ~was_join;
    eos_clear[1] = was_build_done & (state_q != SEQ_BUILD_DONE) & was_join;
    eos_clear[2] = was_probe_done & (state_q != SEQ_PROBE_DONE) & ~was_join;
    eos_clear[3] = was_probe_done & (state_q != SEQ_PROBE_DONE) & was_join;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        eos_count[i] <= 4'd0;
      end else if (eos_clear[i]) begin
        eos_count[i] <= {3'd0, eos_add[i]};
      end else if (eos_add[i]) begin
        eos_count[i] <= eos_count[i] + 4'd1;
      end
    end
  end

  // RECEIVE DONE
  logic       phase_probe;
  logic       phase_active;
  logic       eos_all;
  logic [7:0] slot_of_phase;

  assign phase_probe = state_q == SEQ_PROBE;
  assign phase_active = build_open | phase_probe;
  assign eos_all = eos_count[{phase_probe, join_q}][3];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_of_phase[s] = slot_valid[s] & (slot_probe[s] == phase_probe) & (slot_join[s] == join_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_done <= 1'b0;
    end else begin
      rx_done <= phase_active & eos_all & ~|slot_of_phase & lane0_idle & lane1_idle;
    end
  end

  // STATUS
  logic [31:0] batches_received;
  logic [31:0] batches_dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      batches_received <= 32'd0;
      batches_dropped <= 32'd0;
      rx_status_word <= 32'd0;
    end else begin
      if (batch_commit) begin
        batches_received <= batches_received + 32'd1;
      end
      if (batch_drop) begin
        batches_dropped <= batches_dropped + 32'd1;
      end
      case (status_sel)
        3'd0: rx_status_word <= {28'd0, link_up, rx_done, 1'b0, link_error};
        3'd2: rx_status_word <= batches_received;
        3'd3: rx_status_word <= batches_dropped;
        default: rx_status_word <= 32'd0;
      endcase
    end
  end

endmodule
