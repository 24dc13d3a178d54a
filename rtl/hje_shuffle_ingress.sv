// Shuffle ingress: host beats under credits, the phase's tuple count and the destination hash.
module hje_shuffle_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         host_valid,
  input  logic [127:0] host_data,
  output logic         host_credit,
  input  logic         start,
  input  logic [31:0]  start_count,
  input  logic         advance,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_upper,      // tuple in [127:64] present
  output logic         beat_last,
  output logic [7:0]   beat_dest0,      // one-hot destination of each tuple
  output logic [7:0]   beat_dest1,
  output logic         empty_phase
);

  // DESTINATION HASH
  // h is the CRC-32C of the key. Its low three bits are an XOR of key bits
  // and a constant, found at elaboration.
  function automatic logic [31:0] crc32c(input logic [31:0] key);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 32; i++) begin
      crc = (crc >> 1) ^ ({32{crc[0] ^ key[i]}} & 32'h82F63B78);
    end
    return ~crc;
  endfunction

  function automatic logic [2:0][31:0] node_rows();
    logic [2:0][31:0] rows;
    logic [31:0]      hash;
    for (int j = 0; j < 32; j++) begin
      hash = crc32c(32'd1 << j) ^ crc32c(32'd0);
      for (int i = 0; i < 3; i++) begin
        rows[i][j] = hash[i];
      end
    end
    return rows;
  endfunction

  localparam logic [2:0][31:0] NODE_ROWS = node_rows();
  localparam logic [31:0] NODE_BASE = crc32c(32'd0);

  function automatic logic [7:0] destination(input logic [31:0] key);
    logic [2:0] node;
    for (int i = 0; i < 3; i++) begin
      node[i] = ^(NODE_ROWS[i] & key) ^ NODE_BASE[i];
    end
    return 8'd1 << node;
  endfunction

  // INPUT REGISTER
  // The pins go straight to these flops. The register holds its beat only while
  // the FIFO is full, and the credits keep the top from sending then.
  logic         input_valid;
  logic [127:0] input_data;
  logic         input_hold;
  logic         input_enable;
  logic         input_clk;

  assign input_enable = !input_hold || rst;

  hje_icg u_input_icg (
    .clk     (clk),
    .enable  (input_enable),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= host_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_data <= host_data;
  end

  // FIFO
  logic [127:0] fifo_data [3];
  logic [1:0]   fifo_count;
  logic [1:0]   fifo_head;
  logic [1:0]   fifo_tail;
  logic         fifo_empty;
  logic         fifo_full;
  logic         push;
  logic         pop;
  logic         bypass;
  logic [31:0]  remaining;
  logic         stream_open;

  assign fifo_empty = fifo_count == 2'd0;
  assign fifo_full = fifo_count == 2'd3;
  assign stream_open = remaining != 32'd0;
  assign pop = advance && stream_open && (input_valid || !fifo_empty);
  assign bypass = pop && fifo_empty;
  assign push = input_valid && !bypass && (!fifo_full || pop);
  assign input_hold = input_valid && !bypass && !push;

  for (genvar entry = 0; entry < 3; entry++) begin : g_fifo
    logic         entry_clk;
    logic [127:0] entry_data;

    hje_icg u_entry_icg (
      .clk     (clk),
      .enable  (push && fifo_tail == entry),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= input_data;
    end

    assign fifo_data[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 2'd0;
      fifo_head <= 2'd0;
      fifo_tail <= 2'd0;
    end else begin
      fifo_count <= fifo_count + 2'(push) - 2'(pop && !fifo_empty);
      if (push) begin
        fifo_tail <= (fifo_tail == 2'd2) ? 2'd0 : fifo_tail + 2'd1;
      end
      if (pop && !fifo_empty) begin
        fifo_head <= (fifo_head == 2'd2) ? 2'd0 : fifo_head + 2'd1;
      end
    end
  end

  // TUPLE COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 32'd0;
    end else if (start) begin
      remaining <= start_count;
    end else if (pop) begin
      remaining <= (remaining == 32'd1) ? 32'd0 : remaining - 32'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      empty_phase <= 1'b0;
      host_credit <= 1'b0;
    end else begin
      empty_phase <= start && start_count == 32'd0;
      host_credit <= pop;
    end
  end

  // HASH STAGE
  logic [127:0] source;
  logic         beat_clk;

  // The source does not wait for pop, which depends on the enqueue stage.
  always_comb begin
    if (fifo_empty) begin
      source = input_data;
    end else if (fifo_head == 2'd0) begin
      source = fifo_data[0];
    end else if (fifo_head == 2'd1) begin
      source = fifo_data[1];
    end else begin
      source = fifo_data[2];
    end
  end

  hje_icg u_beat_icg (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= source;
    beat_upper <= remaining != 32'd1;
    beat_last <= remaining <= 32'd2;
    beat_dest0 <= destination(source[63:32]);
    beat_dest1 <= destination(source[127:96]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= pop;
    end
  end

endmodule
