// Match FIFO of the join slice, with probe reservations and the credited match output.
module hje_slice_match
  import hje_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               reserve,         // a probe enters stage R
  input  logic               result_valid,    // a probe's hits are in stage M
  input  logic [2:0]         hit,             // slot 0, slot 1, stash
  input  logic [31:0]        key,
  input  logic [31:0]        probe_payload,
  input  logic [2:0][31:0]   build_payload,
  output logic               room,
  output logic               empty,
  output logic               match_valid,
  output logic [MATCH_W-1:0] match_data,
  input  logic               match_credit
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int FREE_W = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(MATCH_CREDITS + 1);

  logic [PTR_W:0]    write_ptr;
  logic [PTR_W:0]    read_ptr;
  logic [1:0]        hit_count;
  logic              send;
  logic [CREDIT_W-1:0] credits;

  assign hit_count = 2'(hit[0]) + 2'(hit[1]) + 2'(hit[2]);
  assign send = (write_ptr != read_ptr) && (credits != '0);

  // WRITE POSITIONS
  // Hits fill consecutive entries in the order slot 0, slot 1, stash.
  logic [PTR_W-1:0] position [3];

  assign position[0] = write_ptr[PTR_W-1:0];
  assign position[1] = write_ptr[PTR_W-1:0] + PTR_W'(hit[0]);
  assign position[2] = write_ptr[PTR_W-1:0] + PTR_W'(hit[0]) + PTR_W'(hit[1]);

  // ENTRIES
  logic [MATCH_W-1:0] stored [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic [2:0]         select;
    logic               entry_clk;
    logic [31:0]        payload;
    logic [MATCH_W-1:0] data;

    for (genvar j = 0; j < 3; j++) begin : gen_select
      assign select[j] = hit[j] && position[j] == PTR_W'(k);
    end

    hje_icg u_gate (
      .clk     (clk),
      .enable  (select != 3'b000),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_comb begin
      if (select[0]) begin
        payload = build_payload[0];
      end else if (select[1]) begin
        payload = build_payload[1];
      end else begin
        payload = build_payload[2];
      end
    end

    always_ff @(posedge entry_clk) begin
      data <= {select[2], key, payload, probe_payload};
    end

    assign stored[k] = data;
  end

  // POINTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      credits <= CREDIT_W'(MATCH_CREDITS);
    end else begin
      write_ptr <= write_ptr + (PTR_W + 1)'(hit_count);
      read_ptr <= read_ptr + (PTR_W + 1)'(send);
      credits <= credits + CREDIT_W'(match_credit) - CREDIT_W'(send);
    end
  end

  // RESERVATIONS
  // A probe reserves three entries as it enters stage R and returns the ones
  // it did not fill in stage M. This keeps the FIFO from overflowing while
  // match credits are withheld.
  logic [FREE_W-1:0] free;
  logic [FREE_W-1:0] released;
  logic [FREE_W-1:0] taken;

  assign released = result_valid ? FREE_W'(2'd3 - hit_count) : '0;
  assign taken = reserve ? FREE_W'(3) : '0;
  assign room = (free >= FREE_W'(3));

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= FREE_W'(DEPTH);
    end else begin
      free <= free + released + FREE_W'(send) - taken;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    match_data <= stored[read_ptr[PTR_W-1:0]];
  end

  assign empty = (write_ptr == read_ptr) && !match_valid;

endmodule
