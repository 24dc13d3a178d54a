// Dispatch crossbar from the two shuffle lanes to the four slice inputs.
module hje_top_dispatch
  import hje_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [1:0]            lane_valid,
  input  logic [LANE_W-1:0]     lane0_data,
  input  logic [LANE_W-1:0]     lane1_data,
  output logic [1:0]            lane_credit,
  output logic [3:0][1:0]       slice_valid,
  output logic [SLICE_IN_W-1:0] slice_in0_data,   // shared by all slices
  output logic [SLICE_IN_W-1:0] slice_in1_data,
  input  logic [3:0]            slice_credit,
  output logic                  idle
);

  // LANE BUFFERS
  localparam int COUNT_W = $clog2(LANE_CREDITS) + 1;

  logic [LANE_W-1:0]  head [2];
  logic [COUNT_W-1:0] held [2];
  logic [1:0]         empty;
  logic [1:0]         send;

  hje_top_fifo #(
    .WIDTH (LANE_W),
    .DEPTH (LANE_CREDITS)
  ) u_lane0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (lane_valid[0]),
    .push_data (lane0_data),
    .pop       (send[0]),
    .head      (head[0]),
    .count     (held[0])
  );

  hje_top_fifo #(
    .WIDTH (LANE_W),
    .DEPTH (LANE_CREDITS)
  ) u_lane1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (lane_valid[1]),
    .push_data (lane1_data),
    .pop       (send[1]),
    .head      (head[1]),
    .count     (held[1])
  );

  assign empty[0] = (held[0] == '0);
  assign empty[1] = (held[1] == '0);

  // SLICE CREDITS
  localparam int CREDIT_W = $clog2(SLICE_IN_CREDITS) + 1;
  localparam logic [CREDIT_W-1:0] FULL_CREDITS = CREDIT_W'(SLICE_IN_CREDITS);

  logic [CREDIT_W-1:0] credits [4];
  logic [3:0]          has_one;
  logic [3:0]          has_two;
  logic [3:0]          all_home;

  for (genvar s = 0; s < 4; s++) begin : gen_credit
    assign has_one[s] = (credits[s] != '0);
    assign has_two[s] = (credits[s] > CREDIT_W'(1));
    assign all_home[s] = (credits[s] == FULL_CREDITS);
  end

  // LANE ARBITRATION
  // Both lanes may target one slice in the same cycle, lane 0 first, and
  // then lane 1 needs a second credit of that slice. When the slice has one
  // credit left the lanes take it in turn, since a fixed winner leaves the
  // other lane's slot in the lane buffers for longer.
  logic [1:0] target [2];
  logic       same_target;
  logic       contest;
  logic       lane1_turn;
  logic [3:0] taken0;
  logic [3:0] taken1;

  assign target[0] = head[0][LANE_SLICE_LSB +: 2];
  assign target[1] = head[1][LANE_SLICE_LSB +: 2];
  assign same_target = (target[0] == target[1]);
  assign contest = !empty[0] && !empty[1] && same_target && has_one[target[0]] && !has_two[target[0]];

  assign send[0] = !empty[0] && has_one[target[0]] && !(contest && lane1_turn);
  assign send[1] = !empty[1] && ((send[0] && same_target) ? has_two[target[1]] : has_one[target[1]]);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane1_turn <= 1'b0;
    end else if (contest) begin
      lane1_turn <= !lane1_turn;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : gen_taken
    assign taken0[s] = send[0] && target[0] == 2'(s);
    assign taken1[s] = send[1] && target[1] == 2'(s);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        credits[s] <= FULL_CREDITS;
      end
      slice_valid <= '0;
      lane_credit <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        credits[s] <= credits[s] + CREDIT_W'(slice_credit[s]) - CREDIT_W'(taken0[s]) - CREDIT_W'(taken1[s]);
        slice_valid[s] <= {taken1[s], taken0[s]};
      end
      lane_credit <= send;
    end
  end

  // SLICE INPUT REGISTERS
  // One register per lane drives the same input bus of every slice, and
  // slice_valid says which slice takes it.
  logic [1:0] data_clk;

  for (genvar l = 0; l < 2; l++) begin : gen_out
    hje_icg u_data_gate (
      .clk     (clk),
      .enable  (send[l]),
      .scan_en (scan_en),
      .gclk    (data_clk[l])
    );
  end

  always_ff @(posedge data_clk[0]) begin
    slice_in0_data <= {head[0][LANE_PROBE_BIT], head[0][SLICE_IN_PROBE_BIT-1:0]};
  end

  always_ff @(posedge data_clk[1]) begin
    slice_in1_data <= {head[1][LANE_PROBE_BIT], head[1][SLICE_IN_PROBE_BIT-1:0]};
  end

  assign idle = (&empty) && (&all_home);

endmodule
