// Host ingress: west-edge skid buffer and one stage to the shuffle under credits.
module hje_top_ingress
  import hje_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         parts_ready,
  input  logic         phase_start,
  input  logic [31:0]  phase_count,
  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic [127:0] host_in_data,
  output logic         host_valid,
  output logic [127:0] host_data,
  input  logic         host_credit,
  output logic [1:0]   tuples_taken
);

  // SKID BUFFER
  logic         push;
  logic         send;
  logic [127:0] skid_head;
  logic [1:0]   skid_count;
  logic [1:0]   skid_next;

  assign push = host_in_valid && host_in_ready;

  hje_top_fifo #(
    .WIDTH (128),
    .DEPTH (2)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (host_in_data),
    .pop       (send),
    .head      (skid_head),
    .count     (skid_count)
  );

  assign skid_next = skid_count + 2'(push) - 2'(send);

  // TUPLES LEFT IN THE PHASE
  logic [31:0] remaining;
  logic        last_beat;
  logic        more_next;

  assign last_beat = (remaining[31:1] == '0);
  assign tuples_taken = !push ? 2'd0 : (last_beat ? 2'd1 : 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
    end else if (phase_start) begin
      remaining <= phase_count;
    end else if (push) begin
      remaining <= last_beat ? 32'd0 : remaining - 32'd2;
    end
  end

  always_comb begin
    if (phase_start) begin
      more_next = (phase_count != '0);
    end else if (push) begin
      more_next = !last_beat && (remaining != 32'd2);
    end else begin
      more_next = (remaining != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_in_ready <= 1'b0;
    end else begin
      host_in_ready <= parts_ready && more_next && skid_next != 2'd2;
    end
  end

  // CREDITS TO THE SHUFFLE
  localparam logic [2:0] FULL_CREDITS = 3'(HOST_CREDITS);

  logic [2:0] credits;

  assign send = skid_count != '0 && credits != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= FULL_CREDITS;
      host_valid <= 1'b0;
    end else begin
      credits <= credits - 3'(send) + 3'(host_credit);
      host_valid <= send;
    end
  end

  // OUTPUT STAGE
  logic data_clk;

  hje_icg u_data_gate (
    .clk     (clk),
    .enable  (send),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    host_data <= skid_head;
  end

endmodule
