// Join slice: a bucketed hash table with a stash, built and probed from the dispatch lanes.
module hje_slice
  import hje_pkg::*;
#(
  parameter int BUCKETS = 512    // 256 or 512
) (
  input  logic                   clk,
  input  logic                   rst,
  output logic                   rst_done,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   join_clear,
  input  logic [1:0]             in_valid,
  input  logic [SLICE_IN_W-1:0]  in0_data,
  input  logic [SLICE_IN_W-1:0]  in1_data,
  output logic                   in_credit,
  output logic                   match_valid,
  output logic [MATCH_W-1:0]     match_data,
  input  logic                   match_credit,
  output logic                   idle,
  input  logic [2:0]             status_sel,
  output logic [31:0]            status_word
);

  localparam int BUCKET_BITS = $clog2(BUCKETS);
  localparam int ROW_BITS = BUCKET_BITS - 1;
  localparam int ENTRY_W = 1 + STASH_W + BUCKET_BITS + TUPLE_W;
  // Thirteen entries keep one-hit probes issuing every cycle. Three more let a
  // probe with three hits issue while the output drains.
  localparam int MATCH_DEPTH = 16;

  // RESET AND CLEAR
  // The clear is registered once at the pin and then fans out to every valid
  // group and counter. A core reset clears the table as a new join does.
  logic clear;

  always_ff @(posedge clk) begin
    clear <= rst || join_clear;
  end

  always_ff @(posedge clk) begin
    rst_done <= !rst;
  end

  assign scan_out = '0;

  // INPUT BUFFER AND STAGE S
  logic [ENTRY_W-1:0]     in0_entry;
  logic [ENTRY_W-1:0]     in1_entry;
  logic                   input_empty;
  logic                   s_valid;
  logic                   s_go;
  logic [ENTRY_W-1:0]     s_entry;
  logic                   s_probe;
  logic [STASH_W-1:0]     s_stash;
  logic [BUCKET_BITS-1:0] s_bucket;
  logic [TUPLE_W-1:0]     s_tuple;

  assign in0_entry = {in0_data[SLICE_IN_PROBE_BIT], in0_data[SLICE_IN_STASH_LSB +: STASH_W], in0_data[SLICE_IN_BUCKET_LSB +: BUCKET_BITS], in0_data[TUPLE_W-1:0]};
  assign in1_entry = {in1_data[SLICE_IN_PROBE_BIT], in1_data[SLICE_IN_STASH_LSB +: STASH_W], in1_data[SLICE_IN_BUCKET_LSB +: BUCKET_BITS], in1_data[TUPLE_W-1:0]};

  // The head register in stage S is the last of the credited entries.
  hje_slice_input #(
    .ENTRY_W (ENTRY_W),
    .DEPTH   (SLICE_IN_CREDITS - 1)
  ) u_input (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in0_entry  (in0_entry),
    .in1_entry  (in1_entry),
    .advance    (s_go),
    .head_valid (s_valid),
    .head       (s_entry),
    .in_credit  (in_credit),
    .empty      (input_empty)
  );

  assign {s_probe, s_stash, s_bucket, s_tuple} = s_entry;

  // VALID SELECT AND FORWARD IN STAGE S
  // The build in stage W sets its valid bit at the end of this cycle, so its
  // new bits are ORed into the select when the bucket or stash index matches.
  logic                   r_valid;
  logic                   r_probe;
  logic                   match_room;
  logic [1:0]             bucket_flags;
  logic                   stash_flag;
  logic [1:0]             s_pair;
  logic                   s_stash_valid;
  logic [BUCKET_BITS-1:0] w_bucket;
  logic [STASH_W-1:0]     w_stash;
  logic [1:0]             w_slot;
  logic                   w_to_stash;

  hje_slice_valid #(
    .ENTRIES (BUCKETS),
    .WIDTH   (2),
    .GROUP   (8)
  ) u_bucket_valid (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (clear),
    .set_bits   (w_slot),
    .set_index  (w_bucket),
    .read_index (s_bucket),
    .read_bits  (bucket_flags)
  );

  hje_slice_valid #(
    .ENTRIES (1 << STASH_W),
    .WIDTH   (1),
    .GROUP   (16)
  ) u_stash_valid (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (clear),
    .set_bits   (w_to_stash),
    .set_index  (w_stash),
    .read_index (s_stash),
    .read_bits  (stash_flag)
  );

  assign s_pair = bucket_flags | ((s_bucket == w_bucket) ? w_slot : 2'b00);
  assign s_stash_valid = stash_flag || (s_stash == w_stash && w_to_stash);

  // A build in stage R owns the bank port in the next cycle for its write.
  assign s_go = s_valid && !(r_valid && !r_probe) && (!s_probe || match_room);

  // STAGE R
  logic [BUCKET_BITS-1:0] r_bucket;
  logic [STASH_W-1:0]     r_stash;
  logic [TUPLE_W-1:0]     r_tuple;
  logic [1:0]             r_pair;
  logic                   r_stash_valid;
  logic                   r_build;
  logic                   r_full;
  logic                   r_to_row;
  logic                   r_to_stash;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= s_go;
    end
  end

  always_ff @(posedge clk) begin
    r_probe <= s_probe;
    r_bucket <= s_bucket;
    r_stash <= s_stash;
    r_tuple <= s_tuple;
    r_pair <= s_pair;
    r_stash_valid <= s_stash_valid;
  end

  assign r_build = r_valid && !r_probe;
  assign r_full = r_pair[0] && r_pair[1];
  assign r_to_row = r_build && !r_full;
  assign r_to_stash = r_build && r_full && !r_stash_valid;

  // SRAM PORT REGISTERS
  // Every SRAM input but the bank write data comes from a flop. The address
  // is loaded as an operation leaves stage S and held through stage W,
  // because a build writes the row or stash entry that it read.
  logic [1:0] bank_enable;
  logic       bank_write;
  logic       stash_enable;
  logic       stash_write;
  logic [7:0] row_address;
  logic [STASH_W-1:0] stash_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= 2'b00;
      bank_write <= 1'b0;
      stash_enable <= 1'b0;
      stash_write <= 1'b0;
    end else begin
      bank_enable[0] <= (s_go && !s_bucket[ROW_BITS]) || (r_to_row && !r_bucket[ROW_BITS]);
      bank_enable[1] <= (s_go && s_bucket[ROW_BITS]) || (r_to_row && r_bucket[ROW_BITS]);
      bank_write <= r_to_row;
      stash_enable <= (s_go && s_probe) || r_to_stash;
      stash_write <= r_to_stash;
    end
  end

  always_ff @(posedge clk) begin
    if (s_go) begin
      row_address <= 8'(s_bucket[ROW_BITS-1:0]);
      stash_address <= s_stash;
    end
  end

  // STAGE W
  logic               w_probe;
  logic               w_drop;
  logic               w_build;
  logic [TUPLE_W-1:0] w_tuple;
  logic [1:0]         w_pair;
  logic               w_stash_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_probe <= 1'b0;
      w_slot <= 2'b00;
      w_to_stash <= 1'b0;
      w_drop <= 1'b0;
    end else begin
      w_probe <= r_valid && r_probe;
      w_slot[0] <= r_build && !r_pair[0];
      w_slot[1] <= r_build && r_pair[0] && !r_pair[1];
      w_to_stash <= r_to_stash;
      w_drop <= r_build && r_full && r_stash_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_bucket <= r_bucket;
    w_stash <= r_stash;
    w_tuple <= r_tuple;
    w_pair <= r_pair;
    w_stash_valid <= r_stash_valid;
  end

  // A build in stage W sets one of the four outcome flags.
  assign w_build = w_slot[0] || w_slot[1] || w_to_stash || w_drop;

  // BUCKET BANKS AND STASH
  // The row write keeps the other slot from the read data of stage R. This
  // mux is the only logic between the read and write pins of a bank.
  logic [127:0]       bank_read [2];
  logic [127:0]       bank_data [2];
  logic [TUPLE_W-1:0] stash_read;

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    assign bank_data[b] = w_slot[0] ? {bank_read[b][127:64], w_tuple} : {w_tuple, bank_read[b][63:0]};

    hje_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_enable[b]),
      .we    (bank_write),
      .addr  (row_address),
      .wdata (bank_data[b]),
      .rdata (bank_read[b])
    );
  end

  hje_sram_128x64 u_stash (
    .clk   (clk),
    .ce    (stash_enable),
    .we    (stash_write),
    .addr  (stash_address),
    .wdata (w_tuple),
    .rdata (stash_read)
  );

  // PROBE COMPARE
  logic [127:0] w_row;
  logic [31:0]  w_key;
  logic [2:0]   w_hit;

  assign w_row = w_bucket[ROW_BITS] ? bank_read[1] : bank_read[0];
  assign w_key = w_tuple[TUPLE_W-1:KEY_LSB];
  assign w_hit[0] = w_probe && w_pair[0] && w_row[63:32] == w_key;
  assign w_hit[1] = w_probe && w_pair[1] && w_row[127:96] == w_key;
  assign w_hit[2] = w_probe && w_stash_valid && stash_read[63:32] == w_key;

  // STAGE M
  logic             m_valid;
  logic [2:0]       m_hit;
  logic [31:0]      m_key;
  logic [31:0]      m_probe_payload;
  logic [2:0][31:0] m_build_payload;
  logic             match_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
      m_hit <= 3'b000;
    end else begin
      m_valid <= w_probe;
      m_hit <= w_hit;
    end
  end

  always_ff @(posedge clk) begin
    m_key <= w_key;
    m_probe_payload <= w_tuple[31:0];
    m_build_payload[0] <= w_row[31:0];
    m_build_payload[1] <= w_row[95:64];
    m_build_payload[2] <= stash_read[31:0];
  end

  hje_slice_match #(
    .DEPTH (MATCH_DEPTH)
  ) u_match (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .reserve       (s_go && s_probe),
    .result_valid  (m_valid),
    .hit           (m_hit),
    .key           (m_key),
    .probe_payload (m_probe_payload),
    .build_payload (m_build_payload),
    .room          (match_room),
    .empty         (match_empty),
    .match_valid   (match_valid),
    .match_data    (match_data),
    .match_credit  (match_credit)
  );

  // COUNTERS
  logic [31:0] build_count;
  logic [31:0] probe_count;
  logic [31:0] match_count;
  logic [31:0] stash_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      build_count <= '0;
      probe_count <= '0;
      match_count <= '0;
      stash_count <= '0;
    end else begin
      if (w_build) begin
        build_count <= build_count + 32'd1;
      end
      if (m_valid) begin
        probe_count <= probe_count + 32'd1;
      end
      if (match_valid) begin
        match_count <= match_count + 32'd1;
      end
      if (w_to_stash) begin
        stash_count <= stash_count + 32'd1;
      end
    end
  end

  // IDLE
  // Tuples at the input pins count as work, because idle is registered from
  // the state of the previous cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= in_valid == 2'b00 && input_empty && !r_valid && !w_probe && !w_build && !m_valid && match_empty;
    end
  end

  // DROPPED BUILD FLAG
  // Set by the first build that finds both slots and the stash entry full,
  // and cleared with the counters.
  logic build_dropped;

  always_ff @(posedge clk) begin
    if (clear) begin
      build_dropped <= 1'b0;
    end else if (w_drop) begin
      build_dropped <= 1'b1;
    end
  end

  // STATUS
  logic [2:0]  status_select;
  logic [31:0] status_next;

  always_ff @(posedge clk) begin
    status_select <= status_sel;
  end

  always_comb begin
    case (status_select)
      3'd0: status_next = {30'd0, idle, build_dropped};
      3'd1: status_next = build_count;
      3'd2: status_next = probe_count;
      3'd3: status_next = match_count;
      3'd4: status_next = stash_count;
      default: status_next = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    status_word <= status_next;
  end

endmodule
