// Register map, counters and status capture in the core clock.
module hje_top_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic [2:0]  node,
  output logic [31:0] count,
  output logic [2:0]  status_sel,
  output logic        start_build,
  output logic        start_probe,
  output logic        start_join,
  input  logic [2:0]  seq_state,
  input  logic        seq_join,
  input  logic        parts_ready,
  input  logic        build_start,    // accepted build start, clears MATCHES
  input  logic        phase_start,    // accepted phase start, clears TUPLES
  input  logic        match_taken,
  input  logic [1:0]  tuples_taken,
  input  logic        link_error,
  input  logic [31:0] shuffle_status,
  input  logic [31:0] slice0_status,
  input  logic [31:0] slice1_status,
  input  logic [31:0] slice2_status,
  input  logic [31:0] slice3_status
);

  // ADDRESSES
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_NODE = 8'h01;
  localparam logic [7:0] ADDR_COUNT = 8'h02;
  localparam logic [7:0] ADDR_CTRL = 8'h03;
  localparam logic [7:0] ADDR_STATE = 8'h04;
  localparam logic [7:0] ADDR_SELECT = 8'h05;
  localparam logic [7:0] ADDR_SLICE_STATUS = 8'h06;
  localparam logic [7:0] ADDR_SHUFFLE_STATUS = 8'h07;
  localparam logic [7:0] ADDR_MATCHES = 8'h08;
  localparam logic [7:0] ADDR_TUPLES = 8'h09;

  localparam logic [31:0] ENGINE_ID = 32'h484A4530;

  // WRITES
  logic       write;
  logic [1:0] slice_sel;

  assign write = acc_valid && acc_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      node <= '0;
      count <= '0;
      status_sel <= '0;
      slice_sel <= '0;
      start_build <= 1'b0;
      start_probe <= 1'b0;
      start_join <= 1'b0;
    end else begin
      if (write && acc_addr == ADDR_NODE) begin
        node <= acc_wdata[2:0];
      end
      if (write && acc_addr == ADDR_COUNT) begin
        count <= acc_wdata;
      end
      if (write && acc_addr == ADDR_SELECT) begin
        status_sel <= acc_wdata[6:4];
        slice_sel <= acc_wdata[1:0];
      end
      start_build <= write && acc_addr == ADDR_CTRL && acc_wdata[0];
      start_probe <= write && acc_addr == ADDR_CTRL && acc_wdata[1];
      start_join <= acc_wdata[2];
    end
  end

  // STATUS CAPTURE
  logic        link_error_q;
  logic [31:0] shuffle_status_q;
  logic [31:0] slice_status_q [4];

  always_ff @(posedge clk) begin
    link_error_q <= link_error;
    shuffle_status_q <= shuffle_status;
    slice_status_q[0] <= slice0_status;
    slice_status_q[1] <= slice1_status;
    slice_status_q[2] <= slice2_status;
    slice_status_q[3] <= slice3_status;
  end

  // COUNTERS
  logic        match_event;
  logic [1:0]  tuples_event;
  logic [31:0] match_count;
  logic [31:0] tuple_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_event <= 1'b0;
      tuples_event <= '0;
      match_count <= '0;
      tuple_count <= '0;
    end else begin
      match_event <= match_taken;
      tuples_event <= tuples_taken;
      if (build_start) begin
        match_count <= '0;
      end else begin
        match_count <= match_count + 32'(match_event);
      end
      if (phase_start) begin
        tuple_count <= '0;
      end else begin
        tuple_count <= tuple_count + 32'(tuples_event);
      end
    end
  end

  // READS
  always_comb begin
    case (acc_addr)
      ADDR_ID: acc_rdata = ENGINE_ID;
      ADDR_NODE: acc_rdata = {29'd0, node};
      ADDR_COUNT: acc_rdata = count;
      ADDR_STATE: acc_rdata = {26'd0, seq_join, parts_ready, link_error_q, seq_state};
      ADDR_SELECT: acc_rdata = {25'd0, status_sel, 2'd0, slice_sel};
      ADDR_SLICE_STATUS: acc_rdata = slice_status_q[slice_sel];
      ADDR_SHUFFLE_STATUS: acc_rdata = shuffle_status_q;
      ADDR_MATCHES: acc_rdata = match_count;
      ADDR_TUPLES: acc_rdata = tuple_count;
      default: acc_rdata = '0;
    endcase
  end

endmodule
