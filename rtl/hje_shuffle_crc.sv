// Running IEEE CRC-32 of every queue's open batch and the CRCs of its closed batches.
module hje_shuffle_crc (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [7:0]  crc_queue0,
  input  logic [7:0]  crc_queue1,
  input  logic        crc_pair,
  input  logic        crc_roll,
  input  logic        crc_close0,
  input  logic        crc_close1,
  input  logic [1:0]  crc_slot0,
  input  logic [1:0]  crc_slot1,
  input  logic [31:0] crc_term0,
  input  logic [31:0] crc_term1,
  output logic [7:0]  closed,
  input  logic [2:0]  read_queue,
  input  logic [1:0]  read_slot,
  input  logic        read_open,
  output logic [31:0] read_crc
);

  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  // SHIFTS
  // A state advanced over one or two tuples of zeros is linear in the state.
  // The rows are found at elaboration, so that each bit is one balanced XOR tree.
  function automatic logic [31:0][31:0] shift_rows(input int tuples);
    logic [31:0][31:0] rows;
    logic [31:0]       crc;
    for (int j = 0; j < 32; j++) begin
      crc = 32'd1 << j;
      for (int i = 0; i < 64 * tuples; i++) begin
        crc = (crc >> 1) ^ ({32{crc[0]}} & 32'hEDB88320);
      end
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = crc[i];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][31:0] SHIFT1 = shift_rows(1);
  localparam logic [31:0][31:0] SHIFT2 = shift_rows(2);

  function automatic logic [31:0] shift(input logic [31:0][31:0] rows, input logic [31:0] state);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(rows[i] & state);
    end
    return result;
  endfunction

  // SHARED UPDATES
  // At most two queues take a tuple in a cycle, so two updates serve all
  // eight. The tuple terms come from the enqueue stage, and only the shift
  // of the state stays in the loop. A queue whose open batch is still empty
  // starts from the initial value, as does the batch that the upper tuple
  // opens when the lower one closes a batch of the same queue.
  logic [7:0][31:0] open_state;
  logic [7:0]       fresh;
  logic [31:0]      state0;
  logic [31:0]      state1;
  logic             fresh0;
  logic             fresh1;
  logic [31:0]      single0;
  logic [31:0]      double0;
  logic [31:0]      single1;
  logic [31:0]      next0;

  always_comb begin
    state0 = 32'd0;
    state1 = 32'd0;
    for (int q = 0; q < 8; q++) begin
      state0 = state0 | ({32{crc_queue0[q]}} & open_state[q]);
      state1 = state1 | ({32{crc_queue1[q]}} & open_state[q]);
    end
  end

  assign fresh0 = |(crc_queue0 & fresh);
  assign fresh1 = |(crc_queue1 & fresh);
  assign single0 = shift(SHIFT1, state0 | {32{fresh0}}) ^ crc_term0;
  assign double0 = shift(SHIFT2, state0 | {32{fresh0}}) ^ shift(SHIFT1, crc_term0) ^ crc_term1;
  assign single1 = shift(SHIFT1, state1 | {32{fresh1 | crc_roll}}) ^ crc_term1;
  assign next0 = crc_pair ? double0 : single0;

  // QUEUE STATES AND CLOSED BATCHES
  // A closing batch leaves its CRC in the queue state, and the slot takes it
  // from there in the next cycle, when the arbiter also learns of the batch.
  // When the same beat opens the next batch the state moves on, and the
  // closed CRC waits in a register of its own. At most one queue rolls over
  // in a cycle.
  logic [7:0][3:0][31:0] batch_crc;
  logic [7:0]            closing;
  logic                  rolled;
  logic [31:0]           roll_crc;

  always_ff @(posedge clk) begin
    if (rst) begin
      rolled <= 1'b0;
    end else begin
      rolled <= crc_roll;
    end
  end

  always_ff @(posedge clk) begin
    if (crc_roll) begin
      roll_crc <= single0;
    end
  end

  for (genvar q = 0; q < 8; q++) begin : g_queue
    logic        state_clk;
    logic [31:0] state;
    logic [1:0]  store_slot;

    assign closing[q] = (crc_queue0[q] && (crc_pair ? crc_close1 : crc_close0)) || (crc_queue1[q] && !crc_pair && crc_close1);

    hje_icg u_state_icg (
      .clk     (clk),
      .enable  (crc_queue0[q] || crc_queue1[q]),
      .scan_en (scan_en),
      .gclk    (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (crc_queue0[q] && !crc_roll) begin
        state <= next0;
      end else begin
        state <= single1;
      end
    end

    assign open_state[q] = state;

    always_ff @(posedge clk) begin
      if (rst) begin
        fresh[q] <= 1'b1;
        closed[q] <= 1'b0;
      end else begin
        if (start || (closing[q] && !crc_roll)) begin
          fresh[q] <= 1'b1;
        end else if (crc_queue0[q] || crc_queue1[q]) begin
          fresh[q] <= 1'b0;
        end
        closed[q] <= closing[q];
      end
    end

    always_ff @(posedge clk) begin
      store_slot <= crc_queue0[q] ? crc_slot0 : crc_slot1;
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic        slot_clk;
      logic [31:0] value;

      hje_icg u_slot_icg (
        .clk     (clk),
        .enable  (closed[q] && store_slot == slot),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= rolled ? roll_crc : state;
      end

      assign batch_crc[q][slot] = value;
    end
  end

  // HEADER READ
  // The open state serves the end-of-stream batch. The final XOR is applied here.
  logic [31:0] read_state;

  always_comb begin
    if (!read_open) begin
      read_state = batch_crc[read_queue][read_slot];
    end else if (fresh[read_queue]) begin
      read_state = CRC_INIT;
    end else begin
      read_state = open_state[read_queue];
    end
  end

  assign read_crc = ~read_state;

endmodule
