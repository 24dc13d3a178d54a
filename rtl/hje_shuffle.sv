// Shuffle partition: hashes host tuples into batches for the fabric and receives batches for the slices.
module hje_shuffle
  import hje_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  output logic                   rst_done,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,     // stitched in the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [2:0]             cfg_node,
  input  logic                   cmd_start,
  input  logic                   cmd_probe,
  input  logic                   cmd_join,
  input  logic [31:0]            cmd_count,
  input  logic [2:0]             seq_state,
  input  logic                   seq_join,
  input  logic                   host_valid,
  input  logic [127:0]           host_data,
  output logic                   host_credit,
  output logic                   fab_tx_valid,
  input  logic                   fab_tx_ready,
  output logic [127:0]           fab_tx_data,
  input  logic                   fab_rx_valid,
  output logic                   fab_rx_ready,
  input  logic [127:0]           fab_rx_data,
  output logic [1:0]             lane_valid,
  output logic [LANE_W-1:0]      lane0_data,
  output logic [LANE_W-1:0]      lane1_data,
  input  logic [1:0]             lane_credit,
  output logic                   tx_done,
  output logic                   rx_done,
  output logic                   link_error,
  input  logic [2:0]             status_sel,
  output logic [31:0]            status_word
);

  // RESET AND CONTROL PINS
  // rst is registered once here before it fans out, so the partition leaves
  // reset one cycle after the top, in the cycle that rst_done rises.
  logic        reset;
  logic [2:0]  node;
  logic        start;
  logic        start_probe;
  logic        start_join;
  logic [31:0] start_count;
  logic [2:0]  state;
  logic        state_join;
  logic [2:0]  select;
  logic        phase_probe;
  logic        phase_join;

  always_ff @(posedge clk) begin
    reset <= rst;
    rst_done <= !rst;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else begin
      start <= cmd_start;
    end
  end

  always_ff @(posedge clk) begin
    node <= cfg_node;
    start_probe <= cmd_probe;
    start_join <= cmd_join;
    start_count <= cmd_count;
    state <= seq_state;
    state_join <= seq_join;
    select <= status_sel;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_probe <= 1'b0;
      phase_join <= 1'b0;
    end else if (start) begin
      phase_probe <= start_probe;
      phase_join <= start_join;
    end
  end

  assign scan_out = '0;

  // INGRESS
  logic         advance;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_upper;
  logic         beat_last;
  logic [7:0]   beat_dest0;
  logic [7:0]   beat_dest1;
  logic         empty_phase;

  hje_shuffle_ingress u_ingress (
    .clk         (clk),
    .rst         (reset),
    .scan_en     (scan_en),
    .host_valid  (host_valid),
    .host_data   (host_data),
    .host_credit (host_credit),
    .start       (start),
    .start_count (start_count),
    .advance     (advance),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_upper  (beat_upper),
    .beat_last   (beat_last),
    .beat_dest0  (beat_dest0),
    .beat_dest1  (beat_dest1),
    .empty_phase (empty_phase)
  );

  // ENQUEUE
  logic [7:0]      write_even;
  logic [7:0]      write_odd;
  logic [7:0]      select_even;
  logic [7:0]      select_odd;
  logic [7:0][5:0] addr_even;
  logic [7:0][5:0] addr_odd;
  logic [7:0]      retire;
  logic [7:0][4:0] open_count;
  logic [7:0][1:0] open_slot;
  logic [7:0]      crc_queue0;
  logic [7:0]      crc_queue1;
  logic            crc_pair;
  logic            crc_roll;
  logic            crc_close0;
  logic            crc_close1;
  logic [1:0]      crc_slot0;
  logic [1:0]      crc_slot1;
  logic [31:0]     crc_term0;
  logic [31:0]     crc_term1;
  logic            stream_done;

  hje_shuffle_enqueue u_enqueue (
    .clk         (clk),
    .rst         (reset),
    .start       (start),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_upper  (beat_upper),
    .beat_last   (beat_last),
    .beat_dest0  (beat_dest0),
    .beat_dest1  (beat_dest1),
    .advance     (advance),
    .write_even  (write_even),
    .write_odd   (write_odd),
    .select_even (select_even),
    .select_odd  (select_odd),
    .addr_even   (addr_even),
    .addr_odd    (addr_odd),
    .retire      (retire),
    .open_count  (open_count),
    .open_slot   (open_slot),
    .crc_queue0  (crc_queue0),
    .crc_queue1  (crc_queue1),
    .crc_pair    (crc_pair),
    .crc_roll    (crc_roll),
    .crc_close0  (crc_close0),
    .crc_close1  (crc_close1),
    .crc_slot0   (crc_slot0),
    .crc_slot1   (crc_slot1),
    .crc_term0   (crc_term0),
    .crc_term1   (crc_term1),
    .stream_done (stream_done)
  );

  // QUEUES
  logic [7:0]        bank_read;
  logic [5:0]        bank_addr;
  logic [7:0][127:0] bank_data;

  for (genvar q = 0; q < 8; q++) begin : g_queue
    hje_shuffle_queue u_queue (
      .clk         (clk),
      .beat_data   (beat_data),
      .write_even  (write_even[q]),
      .write_odd   (write_odd[q]),
      .select_even (select_even[q]),
      .select_odd  (select_odd[q]),
      .addr_even   (addr_even[q]),
      .addr_odd    (addr_odd[q]),
      .read        (bank_read[q]),
      .read_addr   (bank_addr),
      .read_data   (bank_data[q])
    );
  end

  // BATCH CRC
  logic [7:0]  closed;
  logic [2:0]  read_queue;
  logic [1:0]  read_slot;
  logic        read_open;
  logic [31:0] read_crc;

  hje_shuffle_crc u_crc (
    .clk        (clk),
    .rst        (reset),
    .scan_en    (scan_en),
    .start      (start),
    .crc_queue0 (crc_queue0),
    .crc_queue1 (crc_queue1),
    .crc_pair   (crc_pair),
    .crc_roll   (crc_roll),
    .crc_close0 (crc_close0),
    .crc_close1 (crc_close1),
    .crc_slot0  (crc_slot0),
    .crc_slot1  (crc_slot1),
    .crc_term0  (crc_term0),
    .crc_term1  (crc_term1),
    .closed     (closed),
    .read_queue (read_queue),
    .read_slot  (read_slot),
    .read_open  (read_open),
    .read_crc   (read_crc)
  );

  // ARBITER
  // The flush waits one cycle after the last beat for the CRC stage to count
  // that beat's closed batches.
  logic            flush_begin;
  logic            link_up;
  logic            credit_set;
  logic            credit_return;
  logic [15:0]     credit_value;
  logic            resets_sent;
  logic            run_sent;
  logic            grant_take;
  logic            grant_valid;
  logic [2:0]      grant_dest;
  logic            grant_eos;
  logic [1:0]      grant_slot;
  logic            grant_final;
  logic [7:0][2:0] credits;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_begin <= 1'b0;
    end else begin
      flush_begin <= stream_done || empty_phase;
    end
  end

  hje_shuffle_arbiter u_arbiter (
    .clk           (clk),
    .rst           (reset),
    .start         (start),
    .flush_begin   (flush_begin),
    .link_open     (link_up && resets_sent),
    .closed        (closed),
    .credit_set    (credit_set),
    .credit_return (credit_return),
    .credit_value  (credit_value),
    .grant_take    (grant_take),
    .grant_valid   (grant_valid),
    .grant_dest    (grant_dest),
    .grant_eos     (grant_eos),
    .grant_slot    (grant_slot),
    .grant_final   (grant_final),
    .credits       (credits)
  );

  // TRANSMIT
  logic [1:0]  slots_freed;
  logic        tx_idle;
  logic [31:0] batches_sent;

  hje_shuffle_tx u_tx (
    .clk          (clk),
    .rst          (reset),
    .scan_en      (scan_en),
    .node         (node),
    .phase_probe  (phase_probe),
    .phase_join   (phase_join),
    .start        (start),
    .grant_valid  (grant_valid),
    .grant_dest   (grant_dest),
    .grant_eos    (grant_eos),
    .grant_slot   (grant_slot),
    .grant_final  (grant_final),
    .grant_take   (grant_take),
    .read_queue   (read_queue),
    .read_slot    (read_slot),
    .read_open    (read_open),
    .read_crc     (read_crc),
    .open_count   (open_count),
    .open_slot    (open_slot),
    .bank_read    (bank_read),
    .bank_addr    (bank_addr),
    .bank_data    (bank_data),
    .retire       (retire),
    .slots_freed  (slots_freed),
    .fab_tx_valid (fab_tx_valid),
    .fab_tx_ready (fab_tx_ready),
    .fab_tx_data  (fab_tx_data),
    .resets_sent  (resets_sent),
    .run_sent     (run_sent),
    .tx_done      (tx_done),
    .tx_idle      (tx_idle),
    .batches_sent (batches_sent)
  );

  // RECEIVE
  logic [31:0] rx_status_word;

  hje_shuffle_rx u_rx (
    .clk            (clk),
    .rst            (reset),
    .seq_state      (state),
    .seq_join       (state_join),
    .cmd_start      (start),
    .cmd_probe      (start_probe),
    .cmd_join       (start_join),
    .fab_rx_valid   (fab_rx_valid),
    .fab_rx_data    (fab_rx_data),
    .fab_rx_ready   (fab_rx_ready),
    .lane_valid     (lane_valid),
    .lane0_data     (lane0_data),
    .lane1_data     (lane1_data),
    .lane_credit    (lane_credit),
    .link_up        (link_up),
    .credit_set     (credit_set),
    .credit_return  (credit_return),
    .credit_value   (credit_value),
    .slots_freed    (slots_freed),
    .rx_done        (rx_done),
    .link_error     (link_error),
    .rx_status_word (rx_status_word),
    .status_sel     (select)
  );

  // STATUS
  // The receive side registers its word, so the transmit words wait a cycle
  // to meet it.
  logic [2:0]  select_late;
  logic [31:0] credit_word;

  for (genvar d = 0; d < 8; d++) begin : g_credit_word
    assign credit_word[4*d +: 4] = {1'b0, credits[d]};
  end

  always_ff @(posedge clk) begin
    select_late <= select;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_word <= 32'd0;
    end else begin
      case (select_late)
        3'd0: status_word <= {28'd0, rx_status_word[3] && run_sent, rx_status_word[2], tx_idle, rx_status_word[0]};
        3'd1: status_word <= batches_sent;
        3'd2: status_word <= rx_status_word;
        3'd3: status_word <= rx_status_word;
        3'd4: status_word <= credit_word;
        default: status_word <= 32'd0;
      endcase
    end
  end

endmodule
