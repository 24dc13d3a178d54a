// Valid flags of the join slice in clock-gated groups, with one set port and one read select.
module hje_slice_valid #(
  parameter int ENTRIES = 512,
  parameter int WIDTH = 2,
  parameter int GROUP = 8
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       clear,
  input  logic [WIDTH-1:0]           set_bits,     // zero when nothing is set
  input  logic [$clog2(ENTRIES)-1:0] set_index,
  input  logic [$clog2(ENTRIES)-1:0] read_index,
  output logic [WIDTH-1:0]           read_bits
);

  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int LOCAL_W = $clog2(GROUP);
  localparam int GROUPS = ENTRIES / GROUP;

  // SET DECODE
  logic [WIDTH-1:0]           set_mask [GROUP];
  logic                       any_set;
  logic [INDEX_W-LOCAL_W-1:0] set_group;

  assign any_set = (set_bits != '0);
  assign set_group = set_index[INDEX_W-1:LOCAL_W];

  always_comb begin
    for (int e = 0; e < GROUP; e++) begin
      set_mask[e] = (set_index[LOCAL_W-1:0] == LOCAL_W'(e)) ? set_bits : '0;
    end
  end

  // GATED GROUPS
  logic [WIDTH-1:0] flags [ENTRIES];

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic             enable;
    logic             group_clk;
    logic [WIDTH-1:0] bits [GROUP];

    assign enable = clear || (any_set && set_group == (INDEX_W - LOCAL_W)'(g));

    hje_icg u_gate (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int e = 0; e < GROUP; e++) begin
        bits[e] <= clear ? '0 : (bits[e] | set_mask[e]);
      end
    end

    for (genvar e = 0; e < GROUP; e++) begin : gen_flag
      assign flags[g * GROUP + e] = bits[e];
    end
  end

  // READ SELECT
  assign read_bits = flags[read_index];

endmodule
