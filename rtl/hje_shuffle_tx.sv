// Shuffle transmit: link reset, batch and credit headers, data beats and the fabric output register.
module hje_shuffle_tx
  import hje_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [2:0]        node,
  input  logic              phase_probe,
  input  logic              phase_join,
  input  logic              start,
  input  logic              grant_valid,
  input  logic [2:0]        grant_dest,
  input  logic              grant_eos,
  input  logic [1:0]        grant_slot,
  input  logic              grant_final,
  output logic              grant_take,
  output logic [2:0]        read_queue,
  output logic [1:0]        read_slot,
  output logic              read_open,
  input  logic [31:0]       read_crc,
  input  logic [7:0][4:0]   open_count,
  input  logic [7:0][1:0]   open_slot,
  output logic [7:0]        bank_read,
  output logic [5:0]        bank_addr,
  input  logic [7:0][127:0] bank_data,
  output logic [7:0]        retire,
  input  logic [1:0]        slots_freed,
  output logic              fab_tx_valid,
  input  logic              fab_tx_ready,
  output logic [127:0]      fab_tx_data,
  output logic              resets_sent,
  output logic              run_sent,       // reset run and the credit header after it accepted
  output logic              tx_done,
  output logic              tx_idle,
  output logic [31:0]       batches_sent
);

  localparam logic [1:0] BEAT_DATA = 2'd0;
  localparam logic [1:0] BEAT_BATCH = 2'd1;
  localparam logic [1:0] BEAT_CREDIT = 2'd2;
  localparam logic [1:0] BEAT_RESET = 2'd3;
  localparam int BUFFER_DEPTH = 3;

  // HEADER CRC
  // CRC-16/CCITT-FALSE of bits [127:16], most significant bit first. It is an
  // XOR of header bits and a constant, with rows found at elaboration.
  function automatic logic [15:0] serial_crc(input logic [111:0] bits);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 111; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ({16{crc[15] ^ bits[i]}} & 16'h1021);
    end
    return crc;
  endfunction

  function automatic logic [15:0][111:0] check_rows();
    logic [15:0][111:0] rows;
    logic [15:0]        crc;
    for (int j = 0; j < 112; j++) begin
      crc = serial_crc(112'd1 << j) ^ serial_crc(112'd0);
      for (int i = 0; i < 16; i++) begin
        rows[i][j] = crc[i];
      end
    end
    return rows;
  endfunction

  localparam logic [15:0][111:0] CHECK_ROWS = check_rows();
  localparam logic [15:0] CHECK_BASE = serial_crc(112'd0);

  function automatic logic [15:0] header_crc(input logic [111:0] bits, input logic with_base);
    logic [15:0] crc;
    for (int i = 0; i < 16; i++) begin
      crc[i] = ^(CHECK_ROWS[i] & bits) ^ (with_base && CHECK_BASE[i]);
    end
    return crc;
  endfunction

  // HEADER PREPARATION
  // A grant is taken only while no header waits, so one header is prepared at
  // a time. Its CRC-16 leaves out the credit field, which is filled in as the
  // beat enters the buffer.
  logic         prep_valid;
  logic [2:0]   prep_queue;
  logic         prep_eos;
  logic         prep_final;
  logic [1:0]   prep_slot;
  logic [5:0]   prep_count;
  logic [31:0]  prep_crc;
  logic         header_valid;
  logic         header_issued;
  logic [127:0] header_bits;
  logic [15:0]  header_check;
  logic [2:0]   header_queue;
  logic [1:0]   header_slot;
  logic [4:0]   header_rows;
  logic         header_odd;
  logic         header_full;
  logic         header_final;
  logic         header_release;
  logic [127:0] prep_bits;

  assign grant_take = grant_valid && !prep_valid && !header_valid;
  assign read_queue = grant_dest;
  assign read_slot = grant_slot;
  assign read_open = grant_eos;

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid <= 1'b0;
    end else begin
      prep_valid <= grant_take;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_take) begin
      prep_queue <= grant_dest;
      prep_eos <= grant_eos;
      prep_final <= grant_final;
      prep_slot <= grant_eos ? open_slot[grant_dest] : grant_slot;
      prep_count <= grant_eos ? {1'b0, open_count[grant_dest]} : 6'd32;
      prep_crc <= read_crc;
    end
  end

  always_comb begin
    prep_bits = 128'd0;
    prep_bits[HDR_KIND_LSB +: 4] = KIND_BATCH;
    prep_bits[HDR_SRC_LSB +: 3] = node;
    prep_bits[HDR_DST_LSB +: 3] = prep_queue;
    prep_bits[HDR_PHASE_BIT] = phase_probe;
    prep_bits[HDR_JOIN_BIT] = phase_join;
    prep_bits[HDR_EOS_BIT] = prep_eos;
    prep_bits[HDR_COUNT_LSB +: 6] = prep_count;
    prep_bits[HDR_CRC32_LSB +: 32] = prep_crc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid <= 1'b0;
    end else if (prep_valid) begin
      header_valid <= 1'b1;
    end else if (header_release) begin
      header_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prep_valid) begin
      header_bits <= prep_bits;
      header_check <= header_crc(prep_bits[127:16], 1'b1);
      header_queue <= prep_queue;
      header_slot <= prep_slot;
      header_rows <= 5'((prep_count + 6'd1) >> 1);
      header_odd <= prep_count[0];
      header_full <= prep_count[5];
      header_final <= prep_final;
    end
  end

  // ISSUE
  // Every beat takes a place in the buffer when it is issued. A data beat is
  // read in the cycle it is issued and enters the buffer with the headers one
  // cycle later, so three places carry one beat a cycle.
  logic [4:0] resets_left;
  logic [1:0] reserved;
  logic       space;
  logic       issue_reset;
  logic       issue_data;
  logic       issue_header;
  logic       issue_credit;
  logic       issue;
  logic       data_active;
  logic [2:0] data_queue;
  logic [3:0] data_row;
  logic [3:0] data_last_row;
  logic       data_odd;
  logic       data_full;
  logic       data_final;
  logic       data_end;
  logic [3:0] credits_owed;
  logic       marker_due;
  logic       rd_valid;
  logic [1:0] rd_kind;
  logic       rd_mask;
  logic       rd_final;
  logic [7:0] rd_queue;

  assign space = reserved != 2'(BUFFER_DEPTH);
  assign resets_sent = resets_left == 5'd0;
  assign data_end = data_row == data_last_row;

  assign issue_reset = space && !resets_sent;
  assign issue_data = space && resets_sent && data_active;
  // The reset run ends at the controller only with a header of another kind,
  // so one credit header follows the run even with nothing to return. A second
  // core reset would otherwise extend the first run and get no answer.
  assign issue_header = space && resets_sent && !marker_due && !data_active && header_valid && !header_issued;
  assign issue_credit = space && resets_sent && !data_active && !(header_valid && !header_issued && !marker_due) && (credits_owed != 4'd0 || marker_due) && !(rd_valid && rd_kind != BEAT_DATA);
  assign issue = issue_reset || issue_data || issue_header || issue_credit;

  assign bank_read = issue_data ? (8'd1 << data_queue) : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      resets_left <= 5'(RESET_RUN);
      marker_due <= 1'b1;
      data_active <= 1'b0;
      header_issued <= 1'b0;
      retire <= 8'd0;
    end else begin
      if (issue_reset) begin
        resets_left <= resets_left - 5'd1;
      end
      if (issue_credit) begin
        marker_due <= 1'b0;
      end
      if (issue_header) begin
        data_active <= header_rows != 5'd0;
      end else if (issue_data && data_end) begin
        data_active <= 1'b0;
      end
      if (issue_header) begin
        header_issued <= 1'b1;
      end else if (header_release) begin
        header_issued <= 1'b0;
      end
      retire <= (issue_data && data_end && data_full) ? (8'd1 << data_queue) : 8'd0;
    end
  end

  // The read address is a copy of the next row in flops of its own, because
  // it drives all sixteen banks.
  logic [1:0] slot_next;
  logic [3:0] row_next;

  always_comb begin
    slot_next = bank_addr[5:4];
    row_next = data_row;
    if (issue_header) begin
      slot_next = header_slot;
      row_next = 4'd0;
    end else if (issue_data) begin
      row_next = data_row + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    data_row <= row_next;
    bank_addr <= {slot_next, row_next};
  end

  always_ff @(posedge clk) begin
    if (issue_header) begin
      data_queue <= header_queue;
      data_last_row <= 4'(header_rows - 5'd1);
      data_odd <= header_odd;
      data_full <= header_full;
      data_final <= header_final;
    end
  end

  // READ DATA STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_kind <= BEAT_DATA;
    end else begin
      rd_valid <= issue;
      if (issue_reset) begin
        rd_kind <= BEAT_RESET;
      end else if (issue_header) begin
        rd_kind <= BEAT_BATCH;
      end else if (issue_credit) begin
        rd_kind <= BEAT_CREDIT;
      end else begin
        rd_kind <= BEAT_DATA;
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_mask <= data_odd && data_end;
    rd_queue <= bank_read;
    if (issue_header) begin
      rd_final <= header_final && header_rows == 5'd0;
    end else if (issue_data) begin
      rd_final <= data_final && data_end;
    end else begin
      rd_final <= 1'b0;
    end
  end

  // BEAT ASSEMBLY
  // Credit and reset headers carry only kind, source and credit field.
  logic [127:0] read_beat;
  logic [127:0] link_header;
  logic [3:0]   link_kind;
  logic [127:0] base_bits;
  logic [15:0]  base_check;
  logic [3:0]   credit_field;
  logic [127:0] credit_bits;
  logic [127:0] header_beat;
  logic [127:0] beat;
  logic         capture;

  always_comb begin
    read_beat = 128'd0;
    for (int q = 0; q < 8; q++) begin
      read_beat = read_beat | ({128{rd_queue[q]}} & bank_data[q]);
    end
    if (rd_mask) begin
      read_beat[127:64] = 64'd0;
    end
  end

  always_comb begin
    link_kind = (rd_kind == BEAT_RESET) ? KIND_RESET : KIND_CREDIT;
    link_header = 128'd0;
    link_header[HDR_KIND_LSB +: 4] = link_kind;
    link_header[HDR_SRC_LSB +: 3] = node;
  end

  always_comb begin
    if (rd_kind == BEAT_BATCH) begin
      base_bits = header_bits;
      base_check = header_check;
    end else begin
      base_bits = link_header;
      base_check = header_crc(link_header[127:16], 1'b1);
    end
  end

  assign credit_field = (rd_kind == BEAT_RESET) ? 4'(LANE_SLOTS) : credits_owed;

  always_comb begin
    credit_bits = 128'd0;
    credit_bits[HDR_CREDIT_LSB +: 4] = credit_field;
    header_beat = base_bits | credit_bits;
    header_beat[HDR_CRC16_LSB +: 16] = base_check ^ header_crc(credit_bits[127:16], 1'b0);
  end

  assign beat = (rd_kind == BEAT_DATA) ? read_beat : header_beat;
  assign capture = rd_valid && (rd_kind == BEAT_BATCH || rd_kind == BEAT_CREDIT);
  assign header_release = rd_valid && rd_kind == BEAT_BATCH;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= 4'd0;
    end else if (capture) begin
      credits_owed <= 4'(slots_freed);
    end else begin
      credits_owed <= credits_owed + 4'(slots_freed);
    end
  end

  // BUFFER
  logic [127:0] buffer_beat [BUFFER_DEPTH];
  logic         buffer_final [BUFFER_DEPTH];
  logic         buffer_batch [BUFFER_DEPTH];
  logic [1:0]   buffer_count;
  logic [1:0]   buffer_head;
  logic [1:0]   buffer_tail;
  logic         load;

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
    logic         entry_clk;
    logic [127:0] entry_beat;
    logic         entry_final;
    logic         entry_batch;

    hje_icg u_entry_icg (
      .clk     (clk),
      .enable  (rd_valid && buffer_tail == entry),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat <= beat;
      entry_final <= rd_final;
      entry_batch <= rd_kind == BEAT_BATCH;
    end

    assign buffer_beat[entry] = entry_beat;
    assign buffer_final[entry] = entry_final;
    assign buffer_batch[entry] = entry_batch;
  end

  assign load = buffer_count != 2'd0 && (!fab_tx_valid || fab_tx_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
      reserved <= 2'd0;
    end else begin
      buffer_count <= buffer_count + 2'(rd_valid) - 2'(load);
      reserved <= reserved + 2'(issue) - 2'(load);
      if (rd_valid) begin
        buffer_tail <= (buffer_tail == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_tail + 2'd1;
      end
      if (load) begin
        buffer_head <= (buffer_head == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_head + 2'd1;
      end
    end
  end

  // OUTPUT REGISTER
  // fab_tx_ready reaches only the load enable, the pointers and the counters.
  logic [127:0] head_beat;
  logic         head_final;
  logic         head_batch;
  logic         out_clk;
  logic         out_final;
  logic         out_batch;
  logic         accept;

  always_comb begin
    if (buffer_head == 2'd0) begin
      head_beat = buffer_beat[0];
      head_final = buffer_final[0];
      head_batch = buffer_batch[0];
    end else if (buffer_head == 2'd1) begin
      head_beat = buffer_beat[1];
      head_final = buffer_final[1];
      head_batch = buffer_batch[1];
    end else begin
      head_beat = buffer_beat[2];
      head_final = buffer_final[2];
      head_batch = buffer_batch[2];
    end
  end

  hje_icg u_out_icg (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    fab_tx_data <= head_beat;
    out_final <= head_final;
    out_batch <= head_batch;
  end

  assign accept = fab_tx_valid && fab_tx_ready;

  // Only reset headers leave before the credit header that ends the run, so
  // the first other beat accepted is that header.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_sent <= 1'b0;
    end else if (accept && fab_tx_data[HDR_KIND_LSB +: 4] != KIND_RESET) begin
      run_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_tx_valid <= 1'b0;
    end else if (!fab_tx_valid || fab_tx_ready) begin
      fab_tx_valid <= buffer_count != 2'd0;
    end
  end

  // PHASE STATUS
  // The batch count follows the output register by a cycle, so that
  // fab_tx_ready does not reach the counter.
  logic phase_open;
  logic sent_batch;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_open <= 1'b0;
      tx_done <= 1'b0;
      tx_idle <= 1'b0;
      sent_batch <= 1'b0;
      batches_sent <= 32'd0;
    end else begin
      if (start) begin
        phase_open <= 1'b1;
        tx_done <= 1'b0;
      end else if (accept && out_final) begin
        phase_open <= 1'b0;
        tx_done <= 1'b1;
      end
      tx_idle <= !phase_open && resets_sent && !marker_due && !grant_valid && !prep_valid && !header_valid && !data_active && !rd_valid && buffer_count == 2'd0 && !fab_tx_valid;
      sent_batch <= accept && out_batch;
      if (sent_batch) begin
        batches_sent <= batches_sent + 32'd1;
      end
    end
  end

endmodule
