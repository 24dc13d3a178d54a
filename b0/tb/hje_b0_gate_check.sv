// Gated clock checker: each edge of the gated clock is an edge of clk, and it rises exactly in the cycles whose enable was high at the end of the low phase.
module hje_b0_gate_check #(
  parameter string NAME = "gate"
) (
  input  logic clk,
  input  logic enable,
  input  logic gated_clk,
  input  logic check,
  output int   on_cycles,
  output int   off_cycles,
  output int   high_changes            // enable changes while clk is high
);

  import hje_tb_pkg::*;

  logic    low_enable;                  // enable as it stood while clk was low
  logic    expect_rise;
  realtime clk_rise = 0.0;
  realtime clk_fall = 0.0;
  realtime gate_rise = 0.0;
  realtime gate_fall = 0.0;
  int      rises = 0;
  bit      rose_last = 0;

  initial begin
    on_cycles = 0;
    off_cycles = 0;
    high_changes = 0;
  end

  always @(clk or enable) begin
    if (clk === 1'b0) begin
      low_enable = enable;
    end
  end

  always @(enable) begin
    if (clk === 1'b1 && check) begin
      high_changes++;
    end
  end

  // RISING EDGE OF CLK
  // The fall of the last gated pulse is checked here, half a cycle after it,
  // so that the order of events within one time step does not matter.
  always @(posedge clk) begin
    clk_rise = $realtime;
    expect_rise = low_enable;
    if (check && rose_last && gate_fall != clk_fall) begin
      fail($sformatf("%s: gated clock fell at %0t, clk at %0t", NAME, gate_fall, clk_fall));
    end
  end

  always @(posedge gated_clk) begin
    gate_rise = $realtime;
    rises++;
  end

  always @(negedge gated_clk) begin
    gate_fall = $realtime;
  end

  // FALLING EDGE OF CLK
  always @(negedge clk) begin
    clk_fall = $realtime;
    if (check) begin
      if (expect_rise !== 1'b0 && expect_rise !== 1'b1) begin
        fail($sformatf("%s: enable unknown at the rising edge", NAME));
      end else if (rises != int'(expect_rise)) begin
        fail($sformatf("%s: gated clock rose %0d times in a cycle whose enable was %b", NAME, rises, expect_rise));
      end else if (rises == 1 && gate_rise != clk_rise) begin
        fail($sformatf("%s: gated clock rose at %0t, clk at %0t", NAME, gate_rise, clk_rise));
      end
      if (expect_rise === 1'b1) begin
        on_cycles++;
      end else begin
        off_cycles++;
      end
    end
    rose_last = rises != 0;
    rises = 0;
  end

endmodule
