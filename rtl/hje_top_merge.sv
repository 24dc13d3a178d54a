// Result merge: four match buffers, round robin, result FIFO and the res_out register.
module hje_top_merge
  import hje_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               parts_ready,
  input  logic [3:0]         match_valid,
  input  logic [MATCH_W-1:0] match0_data,
  input  logic [MATCH_W-1:0] match1_data,
  input  logic [MATCH_W-1:0] match2_data,
  input  logic [MATCH_W-1:0] match3_data,
  output logic [3:0]         match_credit,
  output logic               res_out_valid,
  input  logic               res_out_ready,
  output logic [127:0]       res_out_data,
  output logic               match_taken,
  output logic               idle
);

  // RESULT WORD
  // {stash_hit, slice[1:0], key, build payload, probe payload}
  localparam int RESULT_W = MATCH_W + 2;
  localparam int RESULT_DEPTH = 4;
  localparam int SLOTS = RESULT_DEPTH + 1;    // FIFO entries and the res_out register

  // MATCH BUFFERS
  localparam int COUNT_W = $clog2(MATCH_CREDITS) + 1;

  logic [MATCH_W-1:0] match_data [4];
  logic [MATCH_W-1:0] head [4];
  logic [COUNT_W-1:0] held [4];
  logic [3:0]         empty;
  logic [3:0]         grant;

  assign match_data[0] = match0_data;
  assign match_data[1] = match1_data;
  assign match_data[2] = match2_data;
  assign match_data[3] = match3_data;

  for (genvar s = 0; s < 4; s++) begin : gen_buffer
    hje_top_fifo #(
      .WIDTH (MATCH_W),
      .DEPTH (MATCH_CREDITS)
    ) u_buffer (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (match_valid[s]),
      .push_data (match_data[s]),
      .pop       (grant[s]),
      .head      (head[s]),
      .count     (held[s])
    );

    assign empty[s] = (held[s] == '0);
  end

  // ROUND ROBIN
  // free counts result slots not yet promised, so a granted match never
  // waits in the stage register.
  logic [2:0] free;
  logic [1:0] last;
  logic       any_grant;
  logic [1:0] winner;

  // The requests are rotated so that bit k is buffer last + 1 + k, and the
  // first of them wins. With none of the first three the offset is 3, which
  // is the fourth buffer or, with no request at all, last itself.
  logic [3:0] request;
  logic [2:0] rotated;
  logic [1:0] offset;
  logic [3:0] pick;

  assign request = ~empty;

  always_comb begin
    case (last)
      2'd0: rotated = {request[3], request[2], request[1]};
      2'd1: rotated = {request[0], request[3], request[2]};
      2'd2: rotated = {request[1], request[0], request[3]};
      default: rotated = request[2:0];
    endcase
  end

  assign offset = rotated[0] ? 2'd0 : (rotated[1] ? 2'd1 : (rotated[2] ? 2'd2 : 2'd3));
  assign winner = last + 2'd1 + offset;
  assign pick = (request == 4'b0000) ? 4'b0000 : (4'b0001 << winner);
  assign grant = (free == '0 || !parts_ready) ? 4'b0000 : pick;

  assign any_grant = (grant != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 2'd3;
      match_credit <= '0;
    end else begin
      if (any_grant) begin
        last <= winner;
      end
      match_credit <= grant;
    end
  end

  // STAGE REGISTER
  logic                stage_valid;
  logic [RESULT_W-1:0] stage_next;
  logic [RESULT_W-1:0] stage_data;
  logic                stage_clk;

  always_comb begin
    stage_next = '0;
    for (int s = 0; s < 4; s++) begin
      stage_next = stage_next | ({RESULT_W{grant[s]}} & {head[s][MATCH_W-1], 2'(s), head[s][MATCH_W-2:0]});
    end
  end

  hje_icg u_stage_gate (
    .clk     (clk),
    .enable  (any_grant),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= stage_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= any_grant;
    end
  end

  // RESULT FIFO
  logic                out_free;
  logic                fifo_push;
  logic                fifo_pop;
  logic [RESULT_W-1:0] fifo_head;
  logic [2:0]          fifo_count;
  logic                fifo_empty;
  logic                load_out;

  assign out_free = !res_out_valid || res_out_ready;
  assign fifo_pop = out_free && !fifo_empty;
  assign fifo_push = stage_valid && !(out_free && fifo_empty);
  assign load_out = out_free && (stage_valid || !fifo_empty);

  hje_top_fifo #(
    .WIDTH (RESULT_W),
    .DEPTH (RESULT_DEPTH)
  ) u_result (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data (stage_data),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .count     (fifo_count)
  );

  assign fifo_empty = (fifo_count == '0);

  // RES_OUT REGISTER
  logic [RESULT_W-1:0] out_data;
  logic                out_clk;

  hje_icg u_out_gate (
    .clk     (clk),
    .enable  (load_out),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= fifo_empty ? stage_data : fifo_head;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_out_valid <= 1'b0;
    end else if (out_free) begin
      res_out_valid <= stage_valid || !fifo_empty;
    end
  end

  assign res_out_data = {{(128 - RESULT_W){1'b0}}, out_data};
  assign match_taken = res_out_valid && res_out_ready;

  // SLOT ACCOUNTING
  localparam logic [2:0] ALL_SLOTS = 3'(SLOTS);

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= ALL_SLOTS;
    end else begin
      free <= free - 3'(any_grant) + 3'(match_taken);
    end
  end

  assign idle = (&empty) && free == ALL_SLOTS;

endmodule
