// Transmit arbiter: link credits, round robin over full batches and the end-of-stream flush.
module hje_shuffle_arbiter
  import hje_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic            flush_begin,
  input  logic            link_open,
  input  logic [7:0]      closed,
  input  logic            credit_set,
  input  logic            credit_return,
  input  logic [15:0]     credit_value,
  input  logic            grant_take,
  output logic            grant_valid,
  output logic [2:0]      grant_dest,
  output logic            grant_eos,
  output logic [1:0]      grant_slot,
  output logic            grant_final,    // last end-of-stream batch of the phase
  output logic [7:0][2:0] credits
);

  // QUEUE AND FLUSH STATE
  logic [7:0][2:0] batches;         // closed batches not yet granted
  logic [7:0]      batch_ready;     // batches != 0
  logic [7:0][1:0] read_slot;
  logic [7:0]      after_last;      // destinations after the last full grant
  logic            flushing;
  logic [2:0]      flush_dest;
  logic [7:0]      flush_select;    // one-hot flush_dest

  // CREDIT TEST
  // A full batch leaves the destination's last credit to its end-of-stream
  // batch, so that the flush never waits for a full batch's credit to return.
  logic [7:0] credit_ok;
  logic [7:0] two_credits;
  logic [7:0] full_request;
  logic [7:0] eos_request;

  for (genvar d = 0; d < 8; d++) begin : g_request
    assign credit_ok[d] = credits[d] != 3'd0;
    assign two_credits[d] = credits[d] > 3'd1;
    assign full_request[d] = batch_ready[d] && two_credits[d];
    assign eos_request[d] = flush_select[d] && !batch_ready[d] && credit_ok[d];
  end

  // ROUND ROBIN
  // The first request after the last full grant wins, else the first of all.
  // A decision is applied in the cycle after it is made, and no decision is
  // made in that cycle, so the grant path starts from settled registers.
  logic       decided;
  logic [2:0] decided_dest;
  logic       decided_eos;
  logic       arbitrate;
  logic [7:0] masked;
  logic [7:0] candidates;
  logic [2:0] pick;
  logic       pick_found;

  assign masked = full_request & after_last;
  assign candidates = (|masked) ? masked : full_request;
  assign pick_found = |full_request;
  assign pick[2] = !(|candidates[3:0]);
  assign pick[1] = pick[2] ? !(|candidates[5:4]) : !(|candidates[1:0]);
  assign pick[0] = !candidates[{pick[2:1], 1'b0}];

  assign arbitrate = link_open && !decided && !grant_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      decided <= 1'b0;
      decided_dest <= 3'd0;
      decided_eos <= 1'b0;
    end else begin
      decided <= arbitrate && (pick_found || (|eos_request));
      decided_dest <= pick_found ? pick : flush_dest;
      decided_eos <= !pick_found;
    end
  end

  // GRANT
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      grant_dest <= 3'd0;
      grant_eos <= 1'b0;
      grant_slot <= 2'd0;
      grant_final <= 1'b0;
    end else if (decided) begin
      grant_valid <= 1'b1;
      grant_dest <= decided_dest;
      grant_eos <= decided_eos;
      grant_slot <= read_slot[decided_dest];
      grant_final <= decided_eos && flush_dest == 3'd7;
    end else if (grant_take) begin
      grant_valid <= 1'b0;
    end
  end

  // COUNTS
  // The credit field holds 2-bit counts, so a count of 0 in the header that
  // sets the credits stands for FABRIC_CREDITS.
  for (genvar d = 0; d < 8; d++) begin : g_count
    logic [1:0] value;
    logic       granted;
    logic [2:0] batches_next;

    assign value = credit_value[2*d +: 2];
    assign granted = decided && decided_dest == d;
    assign batches_next = batches[d] + 3'(closed[d]) - 3'(granted && !decided_eos);

    always_ff @(posedge clk) begin
      if (rst) begin
        credits[d] <= 3'd0;
        batches[d] <= 3'd0;
        batch_ready[d] <= 1'b0;
        read_slot[d] <= 2'd0;
      end else begin
        if (credit_set) begin
          credits[d] <= (value == 2'd0) ? 3'(FABRIC_CREDITS) : 3'(value);
        end else begin
          credits[d] <= credits[d] + (credit_return ? 3'(value) : 3'd0) - 3'(granted);
        end
        batches[d] <= batches_next;
        batch_ready[d] <= batches_next != 3'd0;
        if (granted && !decided_eos) begin
          read_slot[d] <= read_slot[d] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= 8'd0;
    end else if (decided && !decided_eos) begin
      after_last <= 8'hFE << decided_dest;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flushing <= 1'b0;
      flush_dest <= 3'd0;
    end else begin
      if (start) begin
        flushing <= 1'b0;
        flush_dest <= 3'd0;
      end else if (flush_begin) begin
        flushing <= 1'b1;
        flush_dest <= 3'd0;
      end else if (decided && decided_eos) begin
        flushing <= flush_dest != 3'd7;
        flush_dest <= flush_dest + 3'd1;
      end
    end
  end

  assign flush_select = flushing ? (8'd1 << flush_dest) : 8'd0;

endmodule
