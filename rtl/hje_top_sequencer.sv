// Build and probe sequencer.
module hje_top_sequencer
  import hje_pkg::*;
#(
  parameter int DONE_HOLD = 8
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       start_build,
  input  logic       start_probe,
  input  logic       start_join,
  input  logic       tx_done,
  input  logic       rx_done,
  input  logic [3:0] slice_idle,
  input  logic       dispatch_idle,
  input  logic       merge_idle,
  output logic [2:0] seq_state,
  output logic       seq_join,
  output logic       cmd_start,
  output logic       cmd_probe,
  output logic       cmd_join,
  output logic       join_clear
);

  // DONE INPUTS
  logic       tx_done_q;
  logic       rx_done_q;
  logic [3:0] slice_idle_q;

  always_ff @(posedge clk) begin
    tx_done_q <= tx_done;
    rx_done_q <= rx_done;
    slice_idle_q <= slice_idle;
  end

  // QUIET DETECTION
  // A phase counts as done only after tx_done has been seen low since the
  // start, and only once the done condition has held for DONE_HOLD cycles.
  // The first rules out a done left over from the last phase, the second
  // covers entries still on the wires between the partitions and the top.
  localparam int HOLD_W = $clog2(DONE_HOLD) + 1;
  localparam logic [HOLD_W-1:0] HOLD_CYCLES = HOLD_W'(DONE_HOLD);

  logic              armed;
  logic              quiet;
  logic [HOLD_W-1:0] quiet_cycles;
  logic              finished;

  assign quiet = tx_done_q && rx_done_q && (&slice_idle_q) && dispatch_idle
              && (merge_idle || seq_state != SEQ_PROBE);
  assign finished = armed && quiet_cycles == HOLD_CYCLES;

  // TRANSITIONS
  logic take_build;
  logic take_probe;

  assign take_build = start_build && (seq_state == SEQ_IDLE || seq_state == SEQ_PROBE_DONE);
  assign take_probe = start_probe && seq_state == SEQ_BUILD_DONE;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_state <= SEQ_IDLE;
      seq_join <= 1'b0;
      cmd_start <= 1'b0;
      cmd_probe <= 1'b0;
      cmd_join <= 1'b0;
      join_clear <= 1'b0;
      armed <= 1'b0;
      quiet_cycles <= '0;
    end else begin
      cmd_start <= take_build || take_probe;
      join_clear <= take_build;

      if (take_build) begin
        seq_state <= SEQ_BUILD;
        seq_join <= start_join;
        cmd_probe <= 1'b0;
        cmd_join <= start_join;
      end else if (take_probe) begin
        seq_state <= SEQ_PROBE;
        cmd_probe <= 1'b1;
        cmd_join <= seq_join;
      end else if (finished && seq_state == SEQ_BUILD) begin
        seq_state <= SEQ_BUILD_DONE;
      end else if (finished && seq_state == SEQ_PROBE) begin
        seq_state <= SEQ_PROBE_DONE;
      end

      if (take_build || take_probe) begin
        armed <= 1'b0;
      end else if (!tx_done_q) begin
        armed <= 1'b1;
      end

      if (take_build || take_probe || !armed || !quiet) begin
        quiet_cycles <= '0;
      end else if (quiet_cycles != HOLD_CYCLES) begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end
    end
  end

endmodule
