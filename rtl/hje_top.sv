// Huangpu-HJE engine top: shuffle partition, four join slices and the glue between them.
module hje_top
  import hje_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]  scan_in,      // [5:0] is stitched in the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]  scan_out,
  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic [127:0] host_in_data,
  output logic         res_out_valid,
  input  logic         res_out_ready,
  output logic [127:0] res_out_data,
  output logic         fab_tx_valid,
  input  logic         fab_tx_ready,
  output logic [127:0] fab_tx_data,
  input  logic         fab_rx_valid,
  output logic         fab_rx_ready,
  input  logic [127:0] fab_rx_data,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  // RESETS
  logic       core_reset;
  logic       reg_reset;
  logic       part_rst;
  logic       top_rst;
  logic       parts_ready;
  logic       shuffle_done;
  logic [3:0] slice_done;

  hje_top_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .part_done   ({slice_done, shuffle_done}),
    .core_reset  (core_reset),
    .reg_reset   (reg_reset),
    .part_rst    (part_rst),
    .top_rst     (top_rst),
    .parts_ready (parts_ready)
  );

  // REGISTER PORT
  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  hje_top_regport u_regport (
    .clk         (clk),
    .core_reset  (core_reset),
    .parts_ready (parts_ready),
    .scan_en     (scan_en),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_rdata   (acc_rdata),
    .reg_clk     (reg_clk),
    .reg_reset   (reg_reset),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  // REGISTER BLOCK
  logic [2:0]  node;
  logic [31:0] count;
  logic [2:0]  status_sel;
  logic        start_build;
  logic        start_probe;
  logic        start_join;
  logic [2:0]  seq_state;
  logic        seq_join;
  logic        cmd_start;
  logic        cmd_probe;
  logic        cmd_join;
  logic        match_taken;
  logic [1:0]  tuples_taken;
  logic        link_error;
  logic [31:0] shuffle_status;
  logic [31:0] slice_status [4];

  hje_top_regs u_regs (
    .clk            (clk),
    .rst            (top_rst),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .node           (node),
    .count          (count),
    .status_sel     (status_sel),
    .start_build    (start_build),
    .start_probe    (start_probe),
    .start_join     (start_join),
    .seq_state      (seq_state),
    .seq_join       (seq_join),
    .parts_ready    (parts_ready),
    .build_start    (cmd_start && !cmd_probe),
    .phase_start    (cmd_start),
    .match_taken    (match_taken),
    .tuples_taken   (tuples_taken),
    .link_error     (link_error),
    .shuffle_status (shuffle_status),
    .slice0_status  (slice_status[0]),
    .slice1_status  (slice_status[1]),
    .slice2_status  (slice_status[2]),
    .slice3_status  (slice_status[3])
  );

  // SEQUENCER
  logic       tx_done;
  logic       rx_done;
  logic [3:0] slice_idle;
  logic       dispatch_idle;
  logic       merge_idle;
  logic       join_clear;

  hje_top_sequencer u_sequencer (
    .clk           (clk),
    .rst           (top_rst),
    .start_build   (start_build),
    .start_probe   (start_probe),
    .start_join    (start_join),
    .tx_done       (tx_done),
    .rx_done       (rx_done),
    .slice_idle    (slice_idle),
    .dispatch_idle (dispatch_idle),
    .merge_idle    (merge_idle),
    .seq_state     (seq_state),
    .seq_join      (seq_join),
    .cmd_start     (cmd_start),
    .cmd_probe     (cmd_probe),
    .cmd_join      (cmd_join),
    .join_clear    (join_clear)
  );

  // HOST INGRESS
  logic         host_valid;
  logic [127:0] host_data;
  logic         host_credit;

  hje_top_ingress u_ingress (
    .clk           (clk),
    .rst           (top_rst),
    .scan_en       (scan_en),
    .parts_ready   (parts_ready),
    .phase_start   (cmd_start),
    .phase_count   (count),
    .host_in_valid (host_in_valid),
    .host_in_ready (host_in_ready),
    .host_in_data  (host_in_data),
    .host_valid    (host_valid),
    .host_data     (host_data),
    .host_credit   (host_credit),
    .tuples_taken  (tuples_taken)
  );

  // SHUFFLE PARTITION
  logic [1:0]        lane_valid;
  logic [LANE_W-1:0] lane0_data;
  logic [LANE_W-1:0] lane1_data;
  logic [1:0]        lane_credit;

  hje_shuffle u_shuffle (
    .clk          (clk),
    .rst          (part_rst),
    .rst_done     (shuffle_done),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:6]),
    .scan_out     (scan_out[11:6]),
    .cfg_node     (node),
    .cmd_start    (cmd_start),
    .cmd_probe    (cmd_probe),
    .cmd_join     (cmd_join),
    .cmd_count    (count),
    .seq_state    (seq_state),
    .seq_join     (seq_join),
    .host_valid   (host_valid),
    .host_data    (host_data),
    .host_credit  (host_credit),
    .fab_tx_valid (fab_tx_valid),
    .fab_tx_ready (fab_tx_ready),
    .fab_tx_data  (fab_tx_data),
    .fab_rx_valid (fab_rx_valid),
    .fab_rx_ready (fab_rx_ready),
    .fab_rx_data  (fab_rx_data),
    .lane_valid   (lane_valid),
    .lane0_data   (lane0_data),
    .lane1_data   (lane1_data),
    .lane_credit  (lane_credit),
    .tx_done      (tx_done),
    .rx_done      (rx_done),
    .link_error   (link_error),
    .status_sel   (status_sel),
    .status_word  (shuffle_status)
  );

  // DISPATCH
  logic [3:0][1:0]       slice_valid;
  logic [SLICE_IN_W-1:0] slice_in0_data;
  logic [SLICE_IN_W-1:0] slice_in1_data;
  logic [3:0]            slice_credit;

  hje_top_dispatch u_dispatch (
    .clk            (clk),
    .rst            (top_rst),
    .scan_en        (scan_en),
    .lane_valid     (lane_valid),
    .lane0_data     (lane0_data),
    .lane1_data     (lane1_data),
    .lane_credit    (lane_credit),
    .slice_valid    (slice_valid),
    .slice_in0_data (slice_in0_data),
    .slice_in1_data (slice_in1_data),
    .slice_credit   (slice_credit),
    .idle           (dispatch_idle)
  );

  // JOIN SLICES
  logic [3:0]         match_valid;
  logic [MATCH_W-1:0] match_data [4];
  logic [3:0]         match_credit;

  hje_slice u_slice0 (
    .clk          (clk),
    .rst          (part_rst),
    .rst_done     (slice_done[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[17:12]),
    .scan_out     (scan_out[17:12]),
    .join_clear   (join_clear),
    .in_valid     (slice_valid[0]),
    .in0_data     (slice_in0_data),
    .in1_data     (slice_in1_data),
    .in_credit    (slice_credit[0]),
    .match_valid  (match_valid[0]),
    .match_data   (match_data[0]),
    .match_credit (match_credit[0]),
    .idle         (slice_idle[0]),
    .status_sel   (status_sel),
    .status_word  (slice_status[0])
  );

  hje_slice u_slice1 (
    .clk          (clk),
    .rst          (part_rst),
    .rst_done     (slice_done[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:18]),
    .scan_out     (scan_out[23:18]),
    .join_clear   (join_clear),
    .in_valid     (slice_valid[1]),
    .in0_data     (slice_in0_data),
    .in1_data     (slice_in1_data),
    .in_credit    (slice_credit[1]),
    .match_valid  (match_valid[1]),
    .match_data   (match_data[1]),
    .match_credit (match_credit[1]),
    .idle         (slice_idle[1]),
    .status_sel   (status_sel),
    .status_word  (slice_status[1])
  );

  hje_slice u_slice2 (
    .clk          (clk),
    .rst          (part_rst),
    .rst_done     (slice_done[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[29:24]),
    .scan_out     (scan_out[29:24]),
    .join_clear   (join_clear),
    .in_valid     (slice_valid[2]),
    .in0_data     (slice_in0_data),
    .in1_data     (slice_in1_data),
    .in_credit    (slice_credit[2]),
    .match_valid  (match_valid[2]),
    .match_data   (match_data[2]),
    .match_credit (match_credit[2]),
    .idle         (slice_idle[2]),
    .status_sel   (status_sel),
    .status_word  (slice_status[2])
  );

  hje_slice u_slice3 (
    .clk          (clk),
    .rst          (part_rst),
    .rst_done     (slice_done[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[35:30]),
    .scan_out     (scan_out[35:30]),
    .join_clear   (join_clear),
    .in_valid     (slice_valid[3]),
    .in0_data     (slice_in0_data),
    .in1_data     (slice_in1_data),
    .in_credit    (slice_credit[3]),
    .match_valid  (match_valid[3]),
    .match_data   (match_data[3]),
    .match_credit (match_credit[3]),
    .idle         (slice_idle[3]),
    .status_sel   (status_sel),
    .status_word  (slice_status[3])
  );

  // RESULT MERGE
  hje_top_merge u_merge (
    .clk           (clk),
    .rst           (top_rst),
    .scan_en       (scan_en),
    .parts_ready   (parts_ready),
    .match_valid   (match_valid),
    .match0_data   (match_data[0]),
    .match1_data   (match_data[1]),
    .match2_data   (match_data[2]),
    .match3_data   (match_data[3]),
    .match_credit  (match_credit),
    .res_out_valid (res_out_valid),
    .res_out_ready (res_out_ready),
    .res_out_data  (res_out_data),
    .match_taken   (match_taken),
    .idle          (merge_idle)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched in the layout.
  assign scan_out[5:0] = '0;

endmodule
