// Input buffer of the join slice, with its head entry as stage S of the pipeline.
module hje_slice_input #(
  parameter int ENTRY_W = 81,
  parameter int DEPTH = 7
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [1:0]         in_valid,
  input  logic [ENTRY_W-1:0] in0_entry,
  input  logic [ENTRY_W-1:0] in1_entry,
  input  logic               advance,      // head leaves for stage R
  output logic               head_valid,
  output logic [ENTRY_W-1:0] head,
  output logic               in_credit,
  output logic               empty
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // LANE REGISTERS
  logic [1:0]         lane_valid;
  logic [ENTRY_W-1:0] lane0;
  logic [ENTRY_W-1:0] lane1;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane0 <= in0_entry;
    lane1 <= in1_entry;
  end

  // HEAD LOAD AND BYPASS
  logic               head_load;
  logic               stored_empty;
  logic               bypass;
  logic               pop;
  logic               first_lane0;
  logic [1:0]         write_count;
  logic [COUNT_W-1:0] count;

  assign stored_empty = (count == '0);
  assign head_load = !head_valid || advance;
  assign bypass = head_load && stored_empty && (lane_valid != 2'b00);
  assign pop = head_load && !stored_empty;
  assign first_lane0 = lane_valid[0] && !bypass;
  assign write_count = 2'(lane_valid[0]) + 2'(lane_valid[1]) - 2'(bypass);

  // POINTERS
  // One-hot pointers, because the depth is not a power of two.
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] write_next_slot;
  logic [DEPTH-1:0] read_slot;

  assign write_next_slot = {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
    end else begin
      if (write_count == 2'd1) begin
        write_slot <= write_next_slot;
      end else if (write_count == 2'd2) begin
        write_slot <= {write_next_slot[DEPTH-2:0], write_next_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      count <= count + COUNT_W'(write_count) - COUNT_W'(pop);
    end
  end

  // STORED ENTRIES
  logic [ENTRY_W-1:0] stored_masked [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic               enable;
    logic               entry_clk;
    logic [ENTRY_W-1:0] data;

    assign enable = (write_slot[k] && write_count != 2'd0) || (write_next_slot[k] && write_count == 2'd2);

    hje_icg u_gate (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_slot[k] && first_lane0) begin
        data <= lane0;
      end else begin
        data <= lane1;
      end
    end

    assign stored_masked[k] = read_slot[k] ? data : '0;
  end

  // HEAD ENTRY
  logic [ENTRY_W-1:0] stored_head;
  logic [ENTRY_W-1:0] head_next;
  logic               head_clk;

  always_comb begin
    stored_head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      stored_head = stored_head | stored_masked[k];
    end
  end

  always_comb begin
    if (!stored_empty) begin
      head_next = stored_head;
    end else if (lane_valid[0]) begin
      head_next = lane0;
    end else begin
      head_next = lane1;
    end
  end

  hje_icg u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= !stored_empty || lane_valid != 2'b00;
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= advance;
    end
  end

  assign empty = lane_valid == 2'b00 && stored_empty && !head_valid;

endmodule
