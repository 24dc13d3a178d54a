// Small register FIFO with one clock gate per entry.
module hje_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic [$clog2(DEPTH):0] count
);

  localparam int PTR_W = $clog2(DEPTH);

  // POINTERS
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W:0]     count_next;

  assign count_next = count + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
    end
  end

  // ENTRIES
  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    hje_icg u_gate (
      .clk     (clk),
      .enable  (push && write_ptr == PTR_W'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entries[e] = data;
  end

  assign head = entries[read_ptr];

endmodule
